// Memory BIST through the TAP in mid-traffic
`timescale 1ns / 1ps
module dmvr_bist_traffic_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam real TCK_HALF = 10.0;
  localparam int WINDOW_BEATS = 23;
  localparam int ORIGINAL_BEATS = 16;
  localparam int RESULT_BEATS = 17;
  localparam int SPACING = 32;
  localparam int SUBBLOCKS = 200;
  localparam int BEFORE_RUN = 24;
  localparam int AFTER_RUN = 24;
  localparam int BURST_LIMIT = 400;
  localparam int DRAIN_CYCLES = 512;
  localparam logic [11:0] SUBBLOCKS_IN_ADDRESS = 12'h010;

  `include "dmvr_gate_top.svh"
  `include "dmvr_gate_tap.svh"
  `include "dmvr_gate_bist.svh"
  `include "dmvr_gate_faults.svh"
  `include "dmvr_gate_delay.svh"

  // Workload vectors of the reference model
  logic [511:0] window_rows [SUBBLOCKS * WINDOW_BEATS];
  logic [159:0] original_rows [SUBBLOCKS * ORIGINAL_BEATS];
  logic [207:0] result_rows [SUBBLOCKS * RESULT_BEATS];

  // Bursts as sent, and as the lanes took them
  longint burst_start [BURST_LIMIT];
  int     bursts_sent = 0;
  bit     stop_traffic = 1'b0;
  int     dealt_burst [$];
  longint dealt_cycle [$];
  int     dealt_lane [$];
  bit     burst_dealt [BURST_LIMIT];

  // Results as they leave
  logic [207:0] result_beats [$];
  int     results_seen = 0;
  int     results_wrong = 0;
  longint result_end [$];
  longint latency_first = -1;
  int     latency_changes = 0;

  // Send a burst every 32 cycles until told to stop
  // Beats are driven after the rising edge for the next one.
  task automatic send_traffic();
    int vector;
    win_valid = 1'b0;
    org_valid = 1'b0;
    while (!stop_traffic && bursts_sent < BURST_LIMIT) begin
      vector = bursts_sent % SUBBLOCKS;
      for (int beat = 0; beat < SPACING; beat++) begin
        @(posedge clk);
        #0.1;
        if (beat == 0)
          burst_start[bursts_sent] = core_cycle;
        win_valid = beat < WINDOW_BEATS;
        win_data = beat < WINDOW_BEATS ? window_rows[vector * WINDOW_BEATS + beat] : 'x;
        org_valid = beat < ORIGINAL_BEATS;
        org_data = beat < ORIGINAL_BEATS ? original_rows[vector * ORIGINAL_BEATS + beat] : 'x;
      end
      bursts_sent++;
    end
    @(posedge clk);
    #0.1;
    win_valid = 1'b0;
    org_valid = 1'b0;
    win_data = 'x;
    org_data = 'x;
  endtask

  // Note which burst each lane took, from the rise of its window valid
  // The lane sees the first beat two cycles after the top's port, while the
  // burst is still being sent, so bursts_sent is its number.
  logic [LANES-1:0] window_before = '0;
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_win_valid[lane] === 1'b1 && window_before[lane] !== 1'b1) begin
        dealt_burst.push_back(bursts_sent);
        dealt_cycle.push_back(core_cycle);
        dealt_lane.push_back(lane);
        burst_dealt[bursts_sent] = 1'b1;
      end
      window_before[lane] = lane_win_valid[lane];
    end
  end

  // Compare every result with the reference of the burst dealt in that turn
  bit watch_results = 1'b0;

  always @(negedge clk) begin
    if (watch_results && res_valid === 1'b1) begin
      result_beats.push_back({res_info, res_data});
      if (res_last === 1'b1) begin
        check_result();
        result_beats.delete();
      end
    end else if (watch_results && res_valid !== 1'b0) begin
      miss($sformatf("res_valid is %b", res_valid));
    end
  end

  task automatic check_result();
    int burst;
    int vector;
    int wrong;
    longint latency;
    if (results_seen >= dealt_burst.size()) begin
      miss($sformatf("result %0d leaves with no burst dealt for it", results_seen));
      results_seen++;
      return;
    end
    burst = dealt_burst[results_seen];
    vector = burst % SUBBLOCKS;
    wrong = 0;
    if (result_beats.size() != RESULT_BEATS)
      wrong++;
    foreach (result_beats[beat]) begin
      if (beat < RESULT_BEATS && result_beats[beat] !== result_rows[vector * RESULT_BEATS + beat]) begin
        wrong++;
        if (wrong <= 2)
          $display("result %0d beat %0d: 0x%052h, expected 0x%052h", results_seen, beat, result_beats[beat],
                   result_rows[vector * RESULT_BEATS + beat]);
      end
    end
    latency = core_cycle - burst_start[burst];
    if (latency_first < 0)
      latency_first = latency;
    else if (latency != latency_first)
      latency_changes++;
    result_end.push_back(core_cycle);
    if (wrong != 0) begin
      results_wrong++;
      miss($sformatf("result %0d, burst %0d (vector %0d): %0d of %0d beats wrong", results_seen, burst, vector, wrong,
                     result_beats.size()));
    end
    results_seen++;
  endtask

  // Read a counter and compare it
  task automatic expect_register(input logic [11:0] address, input string name, input longint wanted);
    logic [31:0] value;
    apb_read(address, value);
    $display("%s reads %0d, expected %0d", name, value, wanted);
    if (value !== 32'(wanted))
      miss($sformatf("%s reads %0d, expected %0d", name, value, wanted));
  endtask

  // Seen to fail on a bad input: +bist_faults=2:9:0:44:1 plants the fault in
  // an original word that the traffic uses, and the bench printed "MISS
  // result 2, burst 2 (vector 2): 1 of 17 beats wrong", a wrong SATD in six
  // results of lane 2, and FAIL bist-traffic.
  initial begin
    fault_t faults [$];
    logic [MACROS-1:0] expected;
    logic [RESULT_BITS-1:0] result;
    logic [127:0] captured;
    logic [31:0] status;
    int dealt_at_end;
    int refused_first;
    int refused_last;
    int refused;
    int strays;
    int last_before;
    int first_after;

    // Load the vectors and the planted faults
    $readmemh("tests/cases/workload_win.hex", window_rows);
    $readmemh("tests/cases/workload_org.hex", original_rows);
    $readmemh("tests/cases/workload_res.hex", result_rows);
    if ($isunknown(window_rows[SUBBLOCKS * WINDOW_BEATS - 1]) || $isunknown(original_rows[SUBBLOCKS * ORIGINAL_BEATS - 1])
        || $isunknown(result_rows[SUBBLOCKS * RESULT_BEATS - 1]))
      miss("the workload vectors are shorter than 200 subblocks");
    if (read_faults(faults) != 0)
      miss("the fault list does not parse");
    expected = '0;
    foreach (faults[index])
      expected[12 * faults[index].lane + faults[index].macro] = 1'b1;
    $display("%0d planted faults, expecting the fail flags:%s", faults.size(), flag_list(expected));

    release_resets(16, 8);
    repeat (8) @(posedge clk);
    watch_results = 1'b1;
    tap_idle();

    // Start the traffic, and request a run once it is flowing
    fork
      send_traffic();
    join_none
    wait (bursts_sent == BEFORE_RUN);
    $display("%0d bursts sent at %0t, %0d dealt", bursts_sent, $time, dealt_burst.size());
    bist_request();

    // Read STATUS while the run is busy
    #200;
    apb_read(STATUS_ADDRESS, status);
    $display("STATUS during the run 0x%01h at %0t", status[3:0], $time);
    if (status[1:0] !== 2'b10)
      miss($sformatf("STATUS during the run shows busy %b and port_open %b, expected 1 and 0", status[1], status[0]));

    // Wait for the end of the run, then keep the traffic going
    bist_wait(result);
    check_flags("after the run", result, expected);
    dealt_at_end = dealt_burst.size();
    while (dealt_burst.size() < dealt_at_end + AFTER_RUN)
      @(posedge clk);
    stop_traffic = 1'b1;
    repeat (400) @(posedge clk);
    $display("traffic stopped at %0t: %0d bursts sent, %0d dealt, %0d results", $time, bursts_sent, dealt_burst.size(),
             results_seen);

    // Judge the lanes' buses and the flags after the traffic
    check_lane_buses();
    tap_instruction(BIST_RESULT);
    tap_shift(1'b0, RESULT_BITS, '0, captured);
    check_flags("after the traffic", captured[RESULT_BITS-1:0], expected);

    // Find the refused bursts, which must be one run of bursts around the BIST run
    refused_first = -1;
    refused_last = -1;
    refused = 0;
    strays = 0;
    for (int burst = 0; burst < bursts_sent; burst++) begin
      if (!burst_dealt[burst]) begin
        if (refused_first < 0)
          refused_first = burst;
        else if (refused_last != burst - 1)
          strays++;
        refused_last = burst;
        refused++;
      end
    end
    last_before = refused_first - 1;
    first_after = refused_last + 1;
    $display("bursts 0 to %0d dealt, %0d to %0d refused, %0d to %0d dealt", last_before, refused_first, refused_last,
             first_after, bursts_sent - 1);
    if (refused == 0 || strays != 0)
      miss($sformatf("%0d bursts refused in %0d runs, expected one run of refused bursts", refused, strays + 1));

    // Hold the entry and exit to the order of the specification
    if (refused > 0 && last_before >= 0 && first_after < bursts_sent) begin
      $display("port closed between cycles %0d and %0d, bist_en %0d to %0d, lanes out of reset at %0d, port open again by %0d",
               burst_start[last_before], burst_start[refused_first], bist_rise[0], bist_fall[0], reset_end[0],
               burst_start[first_after]);
      $display("last result before the run at %0d, %0d cycles before bist_en rose", result_end[last_before],
               bist_rise[0] - result_end[last_before]);
      if (bist_rise[0] - burst_start[last_before] <= DRAIN_CYCLES)
        miss($sformatf("bist_en rose %0d cycles after the last dealt burst was sent, expected more than %0d",
                       bist_rise[0] - burst_start[last_before], DRAIN_CYCLES));
      if (result_end[last_before] >= bist_rise[0])
        miss("a result before the run left after bist_en rose");
      if (burst_start[first_after] <= reset_end[0])
        miss("a burst was dealt before the lanes left their reset");
    end else begin
      miss("no dealt burst before or after the refused ones");
    end

    // Check the dealer and the results
    foreach (dealt_lane[index]) begin
      if (dealt_lane[index] != index % LANES)
        miss($sformatf("dealt burst %0d went to lane %0d, expected %0d", index, dealt_lane[index], index % LANES));
      if (dealt_cycle[index] - burst_start[dealt_burst[index]] != dealt_cycle[0] - burst_start[dealt_burst[0]])
        miss($sformatf("dealt burst %0d reached lane %0d %0d cycles after it was sent, burst 0 after %0d", index,
                       dealt_lane[index], dealt_cycle[index] - burst_start[dealt_burst[index]],
                       dealt_cycle[0] - burst_start[dealt_burst[0]]));
    end
    $display("%0d results, %0d wrong, latency %0d cycles, %0d changes", results_seen, results_wrong, latency_first,
             latency_changes);
    if (results_seen != dealt_burst.size())
      miss($sformatf("%0d results for %0d dealt bursts", results_seen, dealt_burst.size()));
    if (latency_changes != 0)
      miss($sformatf("the latency changed %0d times", latency_changes));

    // Compare the counters
    expect_register(SUBBLOCKS_IN_ADDRESS, "SUBBLOCKS_IN", dealt_burst.size());
    expect_register(SUBBLOCKS_IN_ADDRESS + 12'h4, "SUBBLOCKS_OUT", results_seen);
    expect_register(SUBBLOCKS_IN_ADDRESS + 12'h8, "ERR_WINDOW", 0);
    expect_register(SUBBLOCKS_IN_ADDRESS + 12'hC, "ERR_ORIGINAL", 0);
    expect_register(SUBBLOCKS_IN_ADDRESS + 12'h10, "ERR_SPACING", 0);
    expect_register(REFUSED_ADDRESS, "REFUSED", refused);

    report_delay_model();
    if (failures == 0) begin
      $display("PASS bist-traffic");
    end else begin
      $display("FAIL bist-traffic: %0d misses", failures);
      $error("bist-traffic failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("FAIL bist-traffic: watchdog at %0t", $time);
    $error("bist-traffic watchdog");
    $finish;
  end

endmodule
