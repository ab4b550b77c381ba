// Top units testbench
`timescale 1ns / 1ps
module dmvr_top_units_tb;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 5.0;
  localparam real TCK_HALF = 10.0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_VERSION = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SUBBLOCKS_IN = 12'h010;
  localparam logic [11:0] ADDRESS_SUBBLOCKS_OUT = 12'h014;
  localparam logic [11:0] ADDRESS_ERR_WINDOW = 12'h018;
  localparam logic [11:0] ADDRESS_ERR_ORIGINAL = 12'h01C;
  localparam logic [11:0] ADDRESS_ERR_SPACING = 12'h020;
  localparam logic [11:0] ADDRESS_REFUSED = 12'h024;
  localparam logic [11:0] ADDRESS_FAIL0 = 12'h028;
  localparam logic [11:0] ADDRESS_FAIL1 = 12'h02C;
  localparam logic [11:0] ADDRESS_FAIL2 = 12'h030;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         win_valid = 1'b0;
  logic [511:0] win_data = '0;
  logic         org_valid = 1'b0;
  logic [159:0] org_data = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic [7:0]   lane_res_valid = '0;
  logic [7:0]   lane_res_last = '0;
  logic [159:0] lane_res_data [8];
  logic [47:0]  lane_res_info [8];
  logic [11:0]  lane_bist_fail [8];

  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         tdo;
  logic         res_valid;
  logic         res_last;
  logic [159:0] res_data;
  logic [47:0]  res_info;

  logic [7:0]   lane_rst_n;
  logic         port_rst_n;
  logic         valid_rst_n;
  logic         control_rst_n;
  logic         apb_rst_n;
  logic         lane_reset_request;
  logic [511:0] beat_win_data;
  logic [159:0] beat_org_data;
  logic [511:0] branch_win_data [4];
  logic [159:0] branch_org_data [4];
  logic [7:0]   lane_win_valid;
  logic [7:0]   lane_org_valid;
  logic         port_enable;
  logic         port_closed;
  logic         port_open;
  logic [5:0]   events;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic [31:0]  snapshot [6];
  logic         bist_request;
  logic         bist_request_ack;
  logic [3:0]   pair_bist_en;
  logic [1:0]   pair_bist_op [4];
  logic [6:0]   pair_bist_addr [4];
  logic [3:0]   pair_bist_data;
  logic [1:0]   bist_state;
  logic [95:0]  bist_fail;

  int failures = 0;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;
  // TCK can be stopped low, as IEEE 1149.1 allows in any controller state
  logic         tck_running = 1'b1;

  always #(TCK_HALF) if (tck_running || tck) tck = !tck;

  // Units wired as in dmvr_top, with the bench in place of the lanes
  dmvr_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .lane_reset_request(lane_reset_request),
    .lane_rst_n(lane_rst_n),
    .port_rst_n(port_rst_n),
    .valid_rst_n(valid_rst_n),
    .control_rst_n(control_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  dmvr_input_port u_input_port (
    .clk(clk),
    .rst_n(port_rst_n),
    .valid_rst_n(valid_rst_n),
    .port_enable(port_enable),
    .port_closed(port_closed),
    .win_valid(win_valid),
    .win_data(win_data),
    .org_valid(org_valid),
    .org_data(org_data),
    .beat_win_data(beat_win_data),
    .beat_org_data(beat_org_data),
    .lane_win_valid(lane_win_valid),
    .lane_org_valid(lane_org_valid),
    .port_open(port_open),
    .event_subblock_in(events[0]),
    .event_err_window(events[2]),
    .event_err_original(events[3]),
    .event_err_spacing(events[4]),
    .event_refused(events[5])
  );

  dmvr_input_spine u_input_spine (
    .clk(clk),
    .beat_win_data(beat_win_data),
    .beat_org_data(beat_org_data),
    .branch_win_data(branch_win_data),
    .branch_org_data(branch_org_data)
  );

  dmvr_result_merge u_result_merge (
    .clk(clk),
    .rst_n(control_rst_n),
    .lane_res_valid(lane_res_valid),
    .lane_res_last(lane_res_last),
    .lane_res_data(lane_res_data),
    .lane_res_info(lane_res_info),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_info(res_info)
  );

  assign events[1] = res_valid && res_last;

  dmvr_event_counters u_event_counters (
    .clk(clk),
    .rst_n(control_rst_n),
    .events(events),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot)
  );

  dmvr_regfile u_regfile (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .port_enable(port_enable),
    .port_open(port_open),
    .bist_state(bist_state),
    .bist_fail(bist_fail),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot)
  );

  dmvr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_state(bist_state),
    .bist_fail(bist_fail),
    .bist_request(bist_request),
    .bist_request_ack(bist_request_ack)
  );

  dmvr_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(control_rst_n),
    .bist_request(bist_request),
    .bist_request_ack(bist_request_ack),
    .port_closed(port_closed),
    .lane_reset_request(lane_reset_request),
    .pair_bist_en(pair_bist_en),
    .pair_bist_op(pair_bist_op),
    .pair_bist_addr(pair_bist_addr),
    .pair_bist_data(pair_bist_data),
    .lane_bist_fail(lane_bist_fail),
    .bist_state(bist_state),
    .bist_fail(bist_fail)
  );

  // Report a miss
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("MISS %s (at %0t)", what, $time);
    end
  endtask

  // Lane-side checks
  // No lane takes a beat in reset, and the lanes of a pair share one branch.
  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!lane_rst_n[lane] && (lane_win_valid[lane] || lane_org_valid[lane])) begin
        failures++;
        $display("MISS lane %0d sees a valid beat in reset (at %0t)", lane, $time);
      end
    end
    for (int pair = 1; pair < 4; pair++) begin
      if (pair_bist_en[pair] !== pair_bist_en[0] || pair_bist_op[pair] !== pair_bist_op[0]) begin
        failures++;
        $display("MISS BIST branch %0d differs from branch 0 (at %0t)", pair, $time);
      end
    end
  end

  // Count the beats each lane receives
  int lane_window_beats [8];
  int lane_original_beats [8];

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_win_valid[lane])
        lane_window_beats[lane]++;
      if (lane_org_valid[lane])
        lane_original_beats[lane]++;
    end
  end

  task automatic clear_lane_counts();
    for (int lane = 0; lane < 8; lane++) begin
      lane_window_beats[lane] = 0;
      lane_original_beats[lane] = 0;
    end
  endtask

  // APB access
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > 200)
        break;
    end
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    int waits;
    apb_access(1'b0, address, 32'd0, read_data, error, waits);
    check(!error, $sformatf("read of 0x%03h answers without error", address));
    check(waits <= 200, $sformatf("read of 0x%03h completes", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_access(1'b1, address, data, read_data, error, waits);
    check(!error && waits == 0, $sformatf("write of 0x%03h has no wait state and no error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    check(value == expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // Counter values through the APB
  typedef struct {
    int subblocks_in;
    int subblocks_out;
    int err_window;
    int err_original;
    int err_spacing;
    int refused;
  } counters_t;

  task automatic expect_counters(input counters_t expected, input string label);
    logic [31:0] value;
    apb_read(ADDRESS_SUBBLOCKS_IN, value);
    check(value == 32'(expected.subblocks_in), $sformatf("%s: SUBBLOCKS_IN %0d, expected %0d", label, value, expected.subblocks_in));
    apb_read(ADDRESS_SUBBLOCKS_OUT, value);
    check(value == 32'(expected.subblocks_out), $sformatf("%s: SUBBLOCKS_OUT %0d, expected %0d", label, value, expected.subblocks_out));
    apb_read(ADDRESS_ERR_WINDOW, value);
    check(value == 32'(expected.err_window), $sformatf("%s: ERR_WINDOW %0d, expected %0d", label, value, expected.err_window));
    apb_read(ADDRESS_ERR_ORIGINAL, value);
    check(value == 32'(expected.err_original), $sformatf("%s: ERR_ORIGINAL %0d, expected %0d", label, value, expected.err_original));
    apb_read(ADDRESS_ERR_SPACING, value);
    check(value == 32'(expected.err_spacing), $sformatf("%s: ERR_SPACING %0d, expected %0d", label, value, expected.err_spacing));
    apb_read(ADDRESS_REFUSED, value);
    check(value == 32'(expected.refused), $sformatf("%s: REFUSED %0d, expected %0d", label, value, expected.refused));
  endtask

  // Window and original traffic
  // Each beat is driven on a falling edge of clk and held for one cycle.
  task automatic drive_cycle(input logic window, input logic first, input logic original);
    @(negedge clk);
    win_valid = window;
    win_data = '0;
    win_data[511] = first;
    win_data[484:477] = 8'($urandom);
    win_data[229:0] = 230'($urandom);
    org_valid = original;
    org_data = 160'($urandom);
  endtask

  task automatic idle_cycles(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++)
      drive_cycle(1'b0, 1'b0, 1'b0);
  endtask

  // Send a burst of window_beats and original beats, the original ones
  // missing in cycle original_gap when that is below 16.
  task automatic send_burst(input int window_beats, input int original_beats, input int original_gap);
    for (int cycle = 0; cycle < window_beats || cycle < original_beats; cycle++)
      drive_cycle(cycle < window_beats, cycle == 0, cycle < original_beats && cycle != original_gap);
  endtask

  // Hold the core reset and release it synchronously
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    win_valid = 1'b0;
    org_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // TAP access
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic ignored;
    for (int cycle = 0; cycle < cycles; cycle++)
      tap_step(1'b0, 1'b0, ignored);
  endtask

  // Shift an instruction from Run-Test/Idle and return to it
  task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, instruction[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Shift a data register of length bits from Run-Test/Idle and return to it
  task automatic tap_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic ignored;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Reset release window
  // The first beat is sampled by rising edge 6 after rst_n rises. A burst
  // that starts earlier is not dealt, and its beats from edge 6 on are stray.
  task automatic test_reset_window();
    counters_t expected;
    $display("TEST reset release window");
    for (int start_edge = 2; start_edge <= 9; start_edge++) begin
      core_reset(16);
      clear_lane_counts();
      // rst_n rose half a cycle before edge 1.
      idle_cycles(start_edge - 2);
      send_burst(23, 16, 16);
      idle_cycles(40);
      expected = '{default: 0};
      if (start_edge >= 6) begin
        expected.subblocks_in = 1;
        check(lane_window_beats[0] == 23 && lane_original_beats[0] == 16, $sformatf("burst at edge %0d reaches lane 0 whole", start_edge));
      end else begin
        expected.err_window = 23 - (6 - start_edge);
        expected.err_original = 16 - (6 - start_edge);
        check(lane_window_beats[0] == 0 && lane_original_beats[0] == 0, $sformatf("burst at edge %0d reaches no lane", start_edge));
      end
      expect_counters(expected, $sformatf("release window, first beat at edge %0d", start_edge));
    end

    // Repeat the first open edge with the synchronizer bypassed
    test_mode = 1'b1;
    for (int start_edge = 3; start_edge <= 4; start_edge++) begin
      core_reset(16);
      clear_lane_counts();
      idle_cycles(start_edge - 2);
      send_burst(23, 16, 16);
      idle_cycles(40);
      check((lane_window_beats[0] == 23) == (start_edge >= 4), $sformatf("test mode, burst at edge %0d dealt only from edge 4", start_edge));
    end
    test_mode = 1'b0;
  endtask

  // Reset in mid-traffic
  task automatic test_reset_mid_burst();
    counters_t expected;
    $display("TEST core reset in mid-burst");
    core_reset(16);
    idle_cycles(10);
    clear_lane_counts();
    fork
      send_burst(23, 16, 16);
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    idle_cycles(40);
    check(lane_window_beats[0] < 23, "a burst cut by reset does not reach its lane whole");
    expected = '{default: 0};
    expect_counters(expected, "after mid-burst reset");
  endtask

  // Protocol checker and counters
  task automatic test_protocol();
    counters_t expected;
    $display("TEST protocol checker and counters");
    core_reset(16);
    idle_cycles(10);
    expected = '{default: 0};

    // Good bursts go to lanes 0 and 1
    clear_lane_counts();
    send_burst(23, 16, 16);
    idle_cycles(9);
    send_burst(23, 16, 16);
    idle_cycles(9);
    expected.subblocks_in = 2;
    check(lane_window_beats[0] == 23 && lane_window_beats[1] == 23, "two good bursts dealt to lanes 0 and 1");
    check(lane_original_beats[0] == 16 && lane_original_beats[1] == 16, "original beats follow their bursts");

    // Short window burst, dealt to lane 2
    send_burst(10, 16, 16);
    idle_cycles(30);
    expected.err_window++;

    // Three stray window beats, 5 cycles apart, closer than one pclk period
    for (int beat = 0; beat < 3; beat++) begin
      drive_cycle(1'b1, 1'b0, 1'b0);
      idle_cycles(4);
    end
    expected.err_window += 3;

    // Missing original beat in cycle 7 of a burst dealt to lane 3
    idle_cycles(30);
    send_burst(23, 16, 7);
    idle_cycles(9);
    expected.err_original++;

    // Two stray original beats
    drive_cycle(1'b0, 1'b0, 1'b1);
    drive_cycle(1'b0, 1'b0, 1'b1);
    expected.err_original += 2;

    // Spacing: a good burst to lane 4, then a burst 25 cycles after it
    idle_cycles(30);
    send_burst(23, 16, 16);
    idle_cycles(2);
    send_burst(23, 16, 16);
    idle_cycles(9);
    expected.subblocks_in++;
    expected.err_spacing++;

    // A burst interrupted by a new first beat ends short, and the new one
    // is refused for spacing
    idle_cycles(30);
    send_burst(12, 12, 16);
    send_burst(23, 16, 16);
    idle_cycles(9);
    expected.err_window++;
    expected.err_spacing++;

    // Port closed through CONTROL
    idle_cycles(30);
    apb_write(ADDRESS_CONTROL, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after closing");
    repeat (4) @(negedge clk);
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS with the port closed");
    send_burst(23, 16, 16);
    idle_cycles(9);
    expected.refused++;
    apb_write(ADDRESS_CONTROL, 32'd1);
    idle_cycles(8);

    // The next good burst goes to lane 6
    send_burst(23, 16, 16);
    idle_cycles(9);
    expected.subblocks_in++;
    check(lane_window_beats[2] == 10, "the short burst went to lane 2");
    check(lane_window_beats[3] == 23 && lane_original_beats[3] == 7, "original beats stop after the missing one");
    check(lane_window_beats[4] == 23, "the spaced burst went to lane 4 and the refused one nowhere");
    check(lane_window_beats[5] == 12, "the interrupted burst went to lane 5");
    check(lane_window_beats[6] == 23 && lane_window_beats[7] == 0, "a refused burst does not advance the dealer");

    // Spacing at its limit: 31 cycles is refused, 32 is dealt
    idle_cycles(30);
    send_burst(23, 16, 16);
    idle_cycles(8);
    send_burst(23, 16, 16);
    idle_cycles(9);
    expected.subblocks_in++;
    expected.err_spacing++;
    check(lane_window_beats[7] == 23 && lane_window_beats[0] == 23, "a burst 31 cycles after a dealt one is refused");

    // Info beats counted at the east edge
    for (int lane = 0; lane < 8; lane++) begin
      lane_res_valid[lane] = 1'b1;
      lane_res_last[lane] = 1'b1;
      lane_res_info[lane] = 48'(lane + 1);
      @(negedge clk);
      lane_res_valid[lane] = 1'b0;
      lane_res_last[lane] = 1'b0;
      lane_res_info[lane] = '0;
      @(negedge clk);
      check(res_valid && res_last && res_info == 48'(lane + 1), $sformatf("result of lane %0d leaves two cycles later", lane));
    end
    expected.subblocks_out = 8;
    idle_cycles(4);
    expect_counters(expected, "protocol sequence");
  endtask

  // Every register
  task automatic test_registers();
    logic [31:0] value;
    logic error;
    int waits;
    logic [11:0] unlisted [5] = '{12'h034, 12'h001, 12'h00E, 12'h800, 12'hFFC};
    $display("TEST register map");
    expect_register(ADDRESS_ID, 32'h444D5652, "ID");
    expect_register(ADDRESS_VERSION, 32'h00010000, "VERSION");
    expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL");
    expect_register(ADDRESS_STATUS, 32'h00000001, "STATUS");
    expect_register(ADDRESS_FAIL0, 32'd0, "BIST_FAIL0");
    expect_register(ADDRESS_FAIL1, 32'd0, "BIST_FAIL1");
    expect_register(ADDRESS_FAIL2, 32'd0, "BIST_FAIL2");

    // Reads without wait state, counter reads with a snapshot
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, value, error, waits);
    check(waits == 0, "STATUS read has no wait state");
    apb_access(1'b0, ADDRESS_ERR_WINDOW, 32'd0, value, error, waits);
    check(waits > 0 && waits < 12, $sformatf("counter read takes a snapshot in %0d wait states", waits));

    // Writes to read-only registers are ignored without error
    apb_access(1'b1, ADDRESS_ID, 32'hFFFFFFFF, value, error, waits);
    check(!error, "write to ID answers without error");
    expect_register(ADDRESS_ID, 32'h444D5652, "ID after a write");

    // Unlisted addresses read zero and answer with an error
    foreach (unlisted[index]) begin
      logic [11:0] address;
      address = unlisted[index];
      apb_access(1'b0, address, 32'd0, value, error, waits);
      check(error && value == 32'd0 && waits == 0, $sformatf("unlisted read of 0x%03h", address));
      apb_access(1'b1, address, 32'hFFFFFFFF, value, error, waits);
      check(error && waits == 0, $sformatf("unlisted write of 0x%03h", address));
    end
    expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL after unlisted writes");
  endtask

  // Counter snapshot during traffic
  // A counter read during stray beats returns a value that the count held.
  task automatic test_snapshot();
    logic [31:0] first_value;
    logic [31:0] second_value;
    $display("TEST counter snapshot");
    core_reset(16);
    idle_cycles(10);
    fork
      for (int beat = 0; beat < 400; beat++)
        drive_cycle(beat % 3 == 0, 1'b0, 1'b0);
      begin
        repeat (3) begin
          apb_read(ADDRESS_ERR_WINDOW, first_value);
          apb_read(ADDRESS_ERR_WINDOW, second_value);
          check(second_value >= first_value && second_value <= 134, $sformatf("snapshots %0d then %0d are ordered", first_value, second_value));
        end
      end
    join
    idle_cycles(4);
    apb_read(ADDRESS_ERR_WINDOW, first_value);
    check(first_value == 134, $sformatf("ERR_WINDOW counts every stray beat, %0d of 134", first_value));
  endtask

  // APB reset, and an access in the first cycle after it
  task automatic test_apb_reset();
    logic [31:0] value;
    logic error;
    int waits;
    int edges;
    $display("TEST APB reset");
    apb_write(ADDRESS_CONTROL, 32'd0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    // Hold a setup phase from before the release, and count the edges
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDRESS_CONTROL;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    edges = 1;
    forever begin
      @(posedge pclk);
      edges++;
      if (pready || edges > 20)
        break;
    end
    value = prdata;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    check(edges == 4, $sformatf("first APB transfer completes at edge %0d, expected 4", edges));
    check(value == 32'd1, "CONTROL is back at its reset value");

    // A counter read right after the reset, and one across it
    expect_register(ADDRESS_SUBBLOCKS_IN, 32'd0, "SUBBLOCKS_IN right after the APB reset");
    fork
      apb_access(1'b0, ADDRESS_ERR_WINDOW, 32'd0, value, error, waits);
      begin
        repeat (2) @(negedge pclk);
        presetn = 1'b0;
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    check(waits <= 200, "a counter read across the APB reset completes");
    expect_register(ADDRESS_ERR_WINDOW, 32'd134, "ERR_WINDOW is kept across the APB reset");
  endtask

  // TAP reset, IDCODE and BYPASS
  task automatic test_tap();
    logic [3:0] captured;
    logic [127:0] shifted;
    $display("TEST TAP");
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    // TMS at 0 on the first edge after trst_n, then a DR scan of IDCODE
    tms = 1'b0;
    tap_data(32, 128'd0, shifted);
    check(shifted[31:0] == 32'h1D3A0001, $sformatf("IDCODE after trst_n reads 0x%08h", shifted[31:0]));

    tap_instruction(4'b1111, captured);
    check(captured == 4'b0001, "instruction register captures 0001");
    tap_data(8, 128'hA5, shifted);
    check(shifted[7:0] == 8'h4A, $sformatf("BYPASS delays by one bit, 0x%02h", shifted[7:0]));

    tap_instruction(4'b0110, captured);
    tap_data(8, 128'hC3, shifted);
    check(shifted[7:0] == 8'h86, "an unused code selects BYPASS");

    tap_instruction(4'b0001, captured);
    tap_data(32, 128'd0, shifted);
    check(shifted[31:0] == 32'h1D3A0001, "IDCODE instruction");

    tap_instruction(4'b0011, captured);
    tap_data(98, 128'd0, shifted);
    check(shifted[97:0] == 98'd0, "BIST_RESULT is zero before any run");
  endtask

  // BIST run through the TAP
  int bist_operations;
  int bist_errors;
  int bist_enable_cycles;
  int bist_reset_cycles;
  int bist_idle_before;
  int bist_refused_window;
  bit bist_started;

  // Follow the command bus of branch 0 and compare it with March C-
  task automatic expect_operation(input int index, input logic [1:0] op, input logic [6:0] address, input logic data);
    logic [1:0] want_op;
    logic [6:0] want_address;
    logic want_data;
    int element;
    int offset;
    int position;
    if (index < 128) begin
      want_op = 2'd1;
      want_address = 7'(index);
      want_data = 1'b0;
    end else if (index < 128 + 4 * 256) begin
      offset = index - 128;
      element = 1 + offset / 256;
      position = (offset % 256) / 2;
      want_address = (element >= 3) ? 7'(127 - position) : 7'(position);
      want_op = (offset % 2 == 0) ? 2'd2 : 2'd1;
      if (offset % 2 == 0)
        want_data = element == 2 || element == 4;
      else
        want_data = element == 1 || element == 3;
    end else begin
      want_op = 2'd2;
      want_address = 7'(index - 128 - 4 * 256);
      want_data = 1'b0;
    end
    if (op != want_op || address != want_address || data != want_data) begin
      bist_errors++;
      if (bist_errors < 5)
        $display("MISS BIST operation %0d is %0d at %0d with %0d, expected %0d at %0d with %0d", index, op, address, data, want_op, want_address, want_data);
    end
  endtask

  always @(posedge clk) begin
    if (pair_bist_en[0])
      bist_enable_cycles++;
    if (!lane_rst_n[0] && bist_started)
      bist_reset_cycles++;
    if (pair_bist_en[0] && pair_bist_op[0] == 2'd0 && bist_operations == 0)
      bist_idle_before++;
    if (pair_bist_op[0] != 2'd0) begin
      check(pair_bist_en[0], "operations only while bist_en is high");
      expect_operation(bist_operations, pair_bist_op[0], pair_bist_addr[0], pair_bist_data[0]);
      bist_operations++;
    end
  end

  task automatic run_bist(input int fail_lane, input int fail_bit, output logic [127:0] result);
    logic [3:0] captured;
    logic [127:0] shifted;
    bist_operations = 0;
    bist_errors = 0;
    bist_enable_cycles = 0;
    bist_reset_cycles = 0;
    bist_idle_before = 0;
    tap_instruction(4'b0010, captured);
    tap_data(1, 128'd1, shifted);
    check(shifted[0] == 1'b0, "BIST_START captures busy at 0 before the run");
    bist_started = 1'b1;

    // Inject a fail flag while bist_en is high
    fork
      begin
        wait (pair_bist_en[0]);
        repeat (100) @(negedge clk);
        if (fail_lane >= 0)
          lane_bist_fail[fail_lane][fail_bit] = 1'b1;
      end
      begin
        repeat (40) @(negedge clk);
        send_burst(23, 16, 16);
        idle_cycles(1);
      end
    join
    wait (bist_state == 2'b11);
    bist_started = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      lane_bist_fail[lane] = '0;
    repeat (10) @(negedge tck);
    tap_instruction(4'b0011, captured);
    tap_data(98, 128'd0, result);
    check(bist_operations == 1280 && bist_errors == 0, $sformatf("March C- has %0d operations and %0d wrong", bist_operations, bist_errors));
    check(bist_idle_before == 16, $sformatf("bist_en leads the first operation by %0d cycles", bist_idle_before));
    check(bist_enable_cycles == 16 + 1280 + 16 + 16, $sformatf("bist_en is high for %0d cycles", bist_enable_cycles));
    check(bist_reset_cycles == 16, $sformatf("lanes are reset for %0d cycles on exit", bist_reset_cycles));
  endtask

  task automatic test_bist();
    logic [127:0] result;
    logic [31:0] value;
    counters_t expected;
    $display("TEST BIST through the TAP");
    core_reset(16);
    idle_cycles(10);
    run_bist(5, 3, result);
    check(result[1:0] == 2'b01, "BIST_RESULT shows done and not busy");
    check(result[97:2] == 96'd1 << 63, "BIST_RESULT flags macro 63 only");
    expect_register(ADDRESS_STATUS, 32'b0101, "STATUS after a failing run");
    expect_register(ADDRESS_FAIL0, 32'd0, "BIST_FAIL0 after a failing run");
    expect_register(ADDRESS_FAIL1, 32'h80000000, "BIST_FAIL1 after a failing run");
    expect_register(ADDRESS_FAIL2, 32'd0, "BIST_FAIL2 after a failing run");
    expected = '{default: 0};
    expected.refused = 1;
    expect_counters(expected, "burst during BIST");

    // A passing run, then a burst that is dealt again
    run_bist(-1, 0, result);
    check(result[97:0] == 98'b01, "BIST_RESULT of a passing run");
    expect_register(ADDRESS_STATUS, 32'b1101, "STATUS after a passing run");
    clear_lane_counts();
    send_burst(23, 16, 16);
    idle_cycles(9);
    check(lane_window_beats[0] == 23, "the port deals again after BIST");

    // A core reset clears the result seen by the APB and the TAP
    core_reset(16);
    idle_cycles(100);
    expect_register(ADDRESS_STATUS, 32'b0001, "STATUS after a core reset");
    tap_instruction(4'b0011, value[3:0]);
    tap_data(98, 128'd0, result);
    check(result[97:0] == 98'd0, "BIST_RESULT after a core reset");

    // A TAP reset in mid-run leaves the run going
    bist_operations = 0;
    bist_errors = 0;
    tap_instruction(4'b0010, value[3:0]);
    tap_data(1, 128'd1, result);
    wait (pair_bist_en[0]);
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    wait (bist_state == 2'b11);
    check(bist_operations == 1280 && bist_errors == 0, "a TAP reset does not disturb the run");
    repeat (10) @(negedge tck);
    tap_instruction(4'b0011, value[3:0]);
    tap_data(98, 128'd0, result);
    check(result[97:0] == 98'b01, "BIST_RESULT after a run across a TAP reset");

    // A core reset in mid-run abandons it
    bist_operations = 0;
    bist_errors = 0;
    tap_instruction(4'b0010, value[3:0]);
    tap_data(1, 128'd1, result);
    wait (pair_bist_en[0]);
    repeat (50) @(negedge clk);
    core_reset(16);
    repeat (8) @(negedge clk);
    check(!pair_bist_en[0] && !port_closed && bist_state == 2'b00, "a core reset abandons the run");
    check(bist_errors == 0, "the abandoned run followed March C- up to the reset");
    idle_cycles(100);
    expect_register(ADDRESS_STATUS, 32'b0001, "STATUS after a run is abandoned");
  endtask

  // BIST request with TCK stopped in Update-DR
  // The request leaves the TAP on the falling edge in Update-DR, so the run
  // starts while TCK stays low after that edge.
  task automatic request_bist_and_stop(input bit reset_tap);
    logic [3:0] captured;
    logic ignored;
    tap_instruction(4'b0010, captured);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b1, ignored);
    tap_step(1'b1, 1'b0, ignored);
    @(negedge tck);
    check(u_tap.state == 4'd8, "the TAP is in Update-DR at the falling edge");
    tms = 1'b0;
    if (reset_tap) begin
      #(TCK_HALF - 0.5);
      trst_n = 1'b0;
    end
    tck_running = 1'b0;
  endtask

  task automatic expect_busy_with_tck_stopped(input string label);
    logic [31:0] status;
    realtime stopped_at;
    int cycles;
    stopped_at = $realtime;
    status = '0;
    cycles = 0;
    while (!status[1] && cycles < 200) begin
      repeat (20) @(negedge clk);
      apb_read(ADDRESS_STATUS, status);
      cycles = int'(($realtime - stopped_at) / (2.0 * CLK_HALF));
    end
    $display("  %s: STATUS 0x%0h at %0d clk cycles after TCK stopped", label, status, cycles);
    check(status[1] && cycles <= 200, $sformatf("%s: STATUS shows no BIST run within 200 clk cycles", label));
    check(!tck, $sformatf("%s: TCK stayed low", label));
  endtask

  task automatic test_bist_tck_stopped();
    $display("TEST BIST request with TCK stopped in Update-DR");
    bist_operations = 0;
    bist_errors = 0;
    request_bist_and_stop(1'b0);
    expect_busy_with_tck_stopped("TCK stopped low");
    tck_running = 1'b1;
    wait (bist_state == 2'b11);
    check(bist_operations == 1280 && bist_errors == 0, "the run started with TCK stopped follows March C-");

    // A TAP reset after the update keeps the request
    repeat (10) @(negedge tck);
    bist_operations = 0;
    bist_errors = 0;
    request_bist_and_stop(1'b1);
    expect_busy_with_tck_stopped("TAP reset half a period after the update");
    trst_n = 1'b1;
    tck_running = 1'b1;
    wait (bist_state == 2'b11);
    check(bist_operations == 1280 && bist_errors == 0, "the run across a TAP reset follows March C-");
    repeat (10) @(negedge tck);
  endtask

  // A counter read that meets a core reset is answered after it
  task automatic test_counter_read_in_reset();
    logic [31:0] value;
    logic error;
    int waits;
    int release_cycle;
    $display("TEST counter read during a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    fork
      apb_access(1'b0, ADDRESS_ERR_WINDOW, 32'd0, value, error, waits);
      begin
        repeat (300) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(waits > 25 && waits < 40 && value == 32'd0 && !error, $sformatf("counter read held through the reset, %0d wait states, value %0d", waits, value));
  endtask

  // Counter wrap
  // A second counter block, driven directly, takes a snapshot in each cycle
  // around the carry from the lower half.
  logic        wrap_reset_n = 1'b0;
  logic [5:0]  wrap_events = '0;
  logic        wrap_request = 1'b0;
  logic        wrap_ack;
  logic [31:0] wrap_snapshot [6];
  int          wrap_count = 0;
  int          wrap_count_before = 0;
  int          wrap_expected = -1;
  logic        wrap_ack_seen = 1'b0;

  dmvr_event_counters u_wrap_counters (
    .clk(clk),
    .rst_n(wrap_reset_n),
    .events(wrap_events),
    .snapshot_request(wrap_request),
    .snapshot_ack(wrap_ack),
    .snapshot(wrap_snapshot)
  );

  // Keep the number of events sampled before each edge
  always @(posedge clk) begin
    if (wrap_ack && !wrap_ack_seen)
      wrap_expected = wrap_count_before;
    wrap_ack_seen = wrap_ack;
    wrap_count_before = wrap_count;
    if (!wrap_reset_n)
      wrap_count = 0;
    else if (wrap_events[0])
      wrap_count++;
  end

  task automatic test_counter_wrap();
    localparam int EVENTS = 65536 + 2;
    $display("TEST counter wrap");
    for (int request_at = EVENTS - 6; request_at <= EVENTS; request_at++) begin
      @(negedge clk);
      wrap_reset_n = 1'b0;
      wrap_request = 1'b0;
      repeat (4) @(negedge clk);
      wrap_reset_n = 1'b1;
      wrap_expected = -1;
      for (int event_index = 1; event_index <= EVENTS + 4; event_index++) begin
        @(negedge clk);
        wrap_events[0] = event_index <= EVENTS;
        if (event_index == request_at)
          wrap_request = 1'b1;
      end
      wait (wrap_expected >= 0);
      check(wrap_snapshot[0] == 32'(wrap_expected), $sformatf("snapshot %0d after %0d events", wrap_snapshot[0], wrap_expected));
      wrap_request = 1'b0;
    end
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_res_data[lane] = '0;
      lane_res_info[lane] = '0;
      lane_bist_fail[lane] = '0;
    end
    bist_started = 1'b0;

    // Power-up: all resets at their minimum length
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    core_reset(16);
    idle_cycles(10);

    test_registers();
    test_protocol();
    test_snapshot();
    test_apb_reset();
    test_reset_window();
    test_reset_mid_burst();
    test_tap();
    test_bist();
    test_bist_tck_stopped();
    test_counter_wrap();
    test_counter_read_in_reset();

    if (failures == 0) begin
      $display("PASS dmvr_top units");
      $finish;
    end else begin
      $fatal(1, "FAIL dmvr_top units: %0d misses", failures);
    end
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $fatal(1, "FAIL dmvr_top units: time-out");
  end

endmodule
