// Scan shift and capture through every chain
`timescale 1ns / 1ps
module dmvr_scan_shift_tb;

  localparam real CLK_HALF = 5.0;
  localparam real PCLK_HALF = 5.0;
  localparam real TCK_HALF = 10.0;
  localparam int REPORT_LIMIT = 5;
  localparam int PHASES = 5;
  localparam int CAPTURE = 3;

  `include "dmvr_gate_top.svh"
  `include "dmvr_gate_delay.svh"

  // Take the chains, probes and capture inputs that the scan check writes
  // Seen to fail on a bad input: +flip_chain=5 +flip_cycle=7102 drops chain
  // 5's walking one on its way in. The bench printed "MISS chain 5 cycle
  // 7125: latch scan_lockup_7 is 1, expected 0", a wrong bit at each of the
  // chain's ten lockup latches and at scan_out in cycle 14180, and FAIL
  // scan-shift with 11 bits wrong.
  `include "chains.svh"

  string phase_names [PHASES] = '{"flush", "walking one", "load", "captured", "unload"};

  initial begin
    int vectors;
    int flip_chain;
    int flip_cycle;
    int wrong_bits;
    int checked [CHAINS][PHASES];
    int wrong [CHAINS][PHASES];
    int probe_checked [CHAINS];
    int probe_wrong [CHAINS];
    string vector_file;
    logic [15:0] drive;
    logic [3:0] phase;
    logic [63:0] parts;
    logic [15:0] expect_out;
    logic [15:0] care;
    logic [PROBES-1:0] probe_expect;
    logic [PROBES-1:0] probe_care;
    logic [15:0] observed;
    logic [PROBES-1:0] probes_seen;

    // Hold the tester's setup: test mode, scan enable, resets released
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    win_valid = CAPTURE_WIN_VALID;
    win_data = CAPTURE_WIN_DATA;
    org_valid = CAPTURE_ORG_VALID;
    org_data = CAPTURE_ORG_DATA;
    pwrite = CAPTURE_PWRITE;
    paddr = CAPTURE_PADDR;
    pwdata = CAPTURE_PWDATA;
    tdi = CAPTURE_TDI;
    wrong_bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      probe_checked[chain] = 0;
      probe_wrong[chain] = 0;
      for (int step = 0; step < PHASES; step++) begin
        checked[chain][step] = 0;
        wrong[chain][step] = 0;
      end
    end
    if (!$value$plusargs("flip_chain=%d", flip_chain))
      flip_chain = -1;
    if (!$value$plusargs("flip_cycle=%d", flip_cycle))
      flip_cycle = -1;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "vectors.hex";
    vectors = $fopen(vector_file, "r");
    if (vectors == 0) begin
      $display("FAIL scan-shift: cannot open %s", vector_file);
      $error("no vectors");
      $finish;
    end
    $display("shifting %0d chains for %0d cycles at a 10 ns clock, %0d lockup latches probed", CHAINS, CYCLES, PROBES);

    // Compare scan_out and the probes, then drive the next bit
    // Each step samples after the falling edge, where a lockup latch has
    // passed its bit, and then drives scan_in. The capture step drops
    // scan_en for one rising edge and raises it again before the next sample.
    #2;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($fscanf(vectors, "%h %h %h %h %h %h %h\n", drive, phase, parts, expect_out, care, probe_expect,
                  probe_care) != 7) begin
        miss($sformatf("vector line %0d does not parse", cycle + 1));
        break;
      end
      observed = scan_out;
      probes_seen = probe_bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out;
        int part;
        out = CHAIN_OUT[chain];
        part = parts[4 * out +: 4];
        if (care[out]) begin
          checked[chain][part]++;
          if (observed[out] !== expect_out[out]) begin
            wrong[chain][part]++;
            if (wrong[chain][part] <= REPORT_LIMIT)
              miss($sformatf("chain %0d cycle %0d (%s bit): scan_out[%0d] is %b, expected %b", chain, cycle,
                             phase_names[part], out, observed[out], expect_out[out]));
          end
        end
      end
      for (int probe = 0; probe < PROBES; probe++) begin
        if (probe_care[probe]) begin
          probe_checked[PROBE_CHAIN[probe]]++;
          if (probes_seen[probe] !== probe_expect[probe]) begin
            probe_wrong[PROBE_CHAIN[probe]]++;
            if (probe_wrong[PROBE_CHAIN[probe]] <= REPORT_LIMIT)
              miss($sformatf("chain %0d cycle %0d: latch %s is %b, expected %b", PROBE_CHAIN[probe], cycle,
                             PROBE_NAME[probe], probes_seen[probe], probe_expect[probe]));
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain == flip_chain && cycle == flip_cycle)
          drive[chain] = !drive[chain];
      scan_in = drive;
      if (phase == CAPTURE) begin
        scan_en = 1'b0;
        @(posedge clk);
        #1;
        scan_en = 1'b1;
        $display("capture at %0t", $time);
      end
      if (cycle % 5000 == 4999)
        $display("cycle %0d", cycle + 1);
      @(negedge clk);
      #2;
    end
    $fclose(vectors);

    // Report each chain's wrong and checked bits, by the part of the run they come from
    for (int chain = 0; chain < CHAINS; chain++) begin
      string line;
      line = $sformatf("chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
      for (int step = 0; step < PHASES; step++) begin
        line = {line, $sformatf(", %s %0d/%0d", phase_names[step], wrong[chain][step], checked[chain][step])};
        wrong_bits += wrong[chain][step];
      end
      line = {line, $sformatf(", latches %0d/%0d", probe_wrong[chain], probe_checked[chain])};
      wrong_bits += probe_wrong[chain];
      $display("%s", line);
    end
    report_delay_model();
    if (failures == 0 && wrong_bits == 0) begin
      $display("PASS scan-shift");
    end else begin
      $display("FAIL scan-shift: %0d bits wrong", wrong_bits);
      $error("scan-shift failed");
    end
    $finish;
  end

endmodule
