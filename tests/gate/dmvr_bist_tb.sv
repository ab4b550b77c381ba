// Memory BIST through the TAP
`timescale 1ns / 1ps
module dmvr_bist_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam real TCK_HALF = 10.0;

  `include "dmvr_gate_top.svh"
  `include "dmvr_gate_tap.svh"
  `include "dmvr_gate_bist.svh"
  `include "dmvr_gate_faults.svh"
  `include "dmvr_gate_delay.svh"

  initial begin
    fault_t faults [$];
    logic [MACROS-1:0] expected;
    logic [RESULT_BITS-1:0] result;
    logic [127:0] captured;

    // Expect exactly the planted faults' flags
    // Seen to fail on a bad input: the twelve faults of the spread run with
    // the plain macro models, which plant none, printed "MISS run 1: TAP
    // fail flags 0x000000000000000000000000, expected 0x080040020010808404202101"
    // and FAIL bist.
    if (read_faults(faults) != 0)
      miss("the fault list does not parse");
    expected = '0;
    foreach (faults[index])
      expected[12 * faults[index].lane + faults[index].macro] = 1'b1;
    $display("%0d planted faults, expecting the fail flags:%s", faults.size(), flag_list(expected));

    release_resets(16, 8);
    repeat (8) @(posedge clk);
    tap_idle();

    // Read BIST_RESULT before any run
    tap_instruction(BIST_RESULT);
    tap_shift(1'b0, RESULT_BITS, '0, captured);
    $display("before the run: done %b, busy %b, flags 0x%024h", captured[0], captured[1], captured[RESULT_BITS-1:2]);
    if (captured[RESULT_BITS-1:0] !== '0)
      miss("BIST_RESULT is not zero before the first run");

    // Run twice, so that a request after a finished run is taken too
    for (int run = 1; run <= 2; run++) begin
      bist_request();
      bist_wait(result);
      check_lane_buses();
      check_flags($sformatf("run %0d", run), result, expected);
    end
    if (runs_seen != 2)
      miss($sformatf("the lanes saw %0d runs, expected 2", runs_seen));

    report_delay_model();
    if (failures == 0) begin
      $display("PASS bist");
    end else begin
      $display("FAIL bist: %0d misses", failures);
      $error("bist failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("FAIL bist: watchdog at %0t", $time);
    $error("bist watchdog");
    $finish;
  end

endmodule
