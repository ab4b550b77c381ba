// BIST run through the TAP, with the lanes' command buses watched

localparam int MACROS = 96;
localparam int LANES = 8;
localparam int RESULT_BITS = MACROS + 2;
localparam int MARCH_OPS = 1280;
localparam int ENTER_IDLE = 16;
localparam int EXIT_IDLE = 16;
localparam int POLL_LIMIT = 40;
localparam logic [1:0] OP_IDLE = 2'd0;
localparam logic [1:0] OP_WRITE = 2'd1;
localparam logic [1:0] OP_READ = 2'd2;
localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
localparam logic [11:0] REFUSED_ADDRESS = 12'h024;
localparam logic [11:0] BIST_FAIL0_ADDRESS = 12'h028;

// Lane ports, as the netlist of the top connects them
logic [LANES-1:0] lane_bist_en;
logic [1:0]       lane_bist_op [LANES];
logic [6:0]       lane_bist_addr [LANES];
logic [LANES-1:0] lane_bist_data;
logic [LANES-1:0] lane_rst_n;
logic [LANES-1:0] lane_win_valid;
logic [LANES-1:0] lane_org_valid;

`define DMVR_LANE_PORTS(lane) \
  assign lane_bist_en[lane] = dut.u_lane_``lane.bist_en; \
  assign lane_bist_op[lane] = dut.u_lane_``lane.bist_op; \
  assign lane_bist_addr[lane] = dut.u_lane_``lane.bist_addr; \
  assign lane_bist_data[lane] = dut.u_lane_``lane.bist_data; \
  assign lane_rst_n[lane] = dut.u_lane_``lane.rst_n; \
  assign lane_win_valid[lane] = dut.u_lane_``lane.win_valid; \
  assign lane_org_valid[lane] = dut.u_lane_``lane.org_valid;
`DMVR_LANE_PORTS(0)
`DMVR_LANE_PORTS(1)
`DMVR_LANE_PORTS(2)
`DMVR_LANE_PORTS(3)
`DMVR_LANE_PORTS(4)
`DMVR_LANE_PORTS(5)
`DMVR_LANE_PORTS(6)
`DMVR_LANE_PORTS(7)
`undef DMVR_LANE_PORTS

// Operation n of March C-, as the lanes must see it
// Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
function automatic logic [9:0] march_op(input int index);
  int element;
  int offset;
  int address;
  logic [1:0] op;
  logic data;
  if (index < 128) begin
    return {OP_WRITE, 7'(index), 1'b0};
  end else if (index >= 1152) begin
    return {OP_READ, 7'(index - 1152), 1'b0};
  end
  element = 1 + (index - 128) / 256;
  offset = (index - 128) % 256;
  address = (element >= 3) ? 127 - offset / 2 : offset / 2;
  op = (offset % 2 == 0) ? OP_READ : OP_WRITE;
  data = (element == 1 || element == 3) ? (offset % 2) : !(offset % 2);
  return {op, 7'(address), data};
endfunction

// Count rising edges of clk, and watch every lane's bus on falling edges
longint core_cycle = 0;

always @(posedge clk) core_cycle++;

longint bist_rise [LANES];
longint bist_fall [LANES];
longint first_op [LANES];
longint last_op [LANES];
int     ops_seen [LANES];
int     ops_wrong [LANES];
int     gaps [LANES];
int     resets_after [LANES];
longint reset_end [LANES];
int     valid_in_bist = 0;
int     runs_seen = 0;

initial begin
  for (int lane = 0; lane < LANES; lane++) begin
    bist_rise[lane] = -1;
    bist_fall[lane] = -1;
    first_op[lane] = -1;
    last_op[lane] = -1;
    ops_seen[lane] = 0;
    ops_wrong[lane] = 0;
    gaps[lane] = 0;
    resets_after[lane] = 0;
    reset_end[lane] = -1;
  end
end

logic [LANES-1:0] enable_before = '0;
logic [LANES-1:0] reset_before = '1;

always @(negedge clk) begin
  for (int lane = 0; lane < LANES; lane++) begin
    if (lane_bist_en[lane] === 1'b1 && enable_before[lane] !== 1'b1) begin
      bist_rise[lane] = core_cycle;
      bist_fall[lane] = -1;
      first_op[lane] = -1;
      last_op[lane] = -1;
      ops_seen[lane] = 0;
      ops_wrong[lane] = 0;
      gaps[lane] = 0;
      resets_after[lane] = 0;
      if (lane == 0)
        runs_seen++;
    end
    if (lane_bist_en[lane] === 1'b1) begin
      if (lane_bist_op[lane] !== OP_IDLE) begin
        if (first_op[lane] < 0)
          first_op[lane] = core_cycle;
        else if (last_op[lane] != core_cycle - 1)
          gaps[lane]++;
        if ({lane_bist_op[lane], lane_bist_addr[lane], lane_bist_data[lane]} !== march_op(ops_seen[lane])) begin
          ops_wrong[lane]++;
          if (ops_wrong[lane] <= 3)
            miss($sformatf("lane %0d operation %0d is op %0d address %0d data %b, expected op %0d address %0d data %b",
                           lane, ops_seen[lane], lane_bist_op[lane], lane_bist_addr[lane], lane_bist_data[lane],
                           march_op(ops_seen[lane]) >> 8, march_op(ops_seen[lane]) >> 1 & 7'h7F, march_op(ops_seen[lane]) & 1));
        end
        ops_seen[lane]++;
        last_op[lane] = core_cycle;
      end
      if (lane_win_valid[lane] !== 1'b0 || lane_org_valid[lane] !== 1'b0)
        valid_in_bist++;
    end
    if (lane_bist_en[lane] !== 1'b1 && enable_before[lane] === 1'b1)
      bist_fall[lane] = core_cycle;
    if (lane_rst_n[lane] === 1'b0 && reset_before[lane] !== 1'b0 && bist_fall[lane] >= 0)
      resets_after[lane]++;
    if (lane_rst_n[lane] === 1'b1 && reset_before[lane] === 1'b0)
      reset_end[lane] = core_cycle;
    enable_before[lane] = lane_bist_en[lane];
    reset_before[lane] = lane_rst_n[lane];
  end
end

// Judge the last run on every lane's bus, and return the lanes' common timing
task automatic check_lane_buses();
  for (int lane = 0; lane < LANES; lane++) begin
    $display("lane %0d: bist_en %0d to %0d, %0d idle cycles, %0d operations from %0d to %0d, %0d wrong, %0d gaps, %0d idle cycles, lane reset after the run %0d",
             lane, bist_rise[lane], bist_fall[lane], first_op[lane] - bist_rise[lane], ops_seen[lane], first_op[lane],
             last_op[lane], ops_wrong[lane], gaps[lane], bist_fall[lane] - last_op[lane] - 1, resets_after[lane]);
    if (bist_rise[lane] < 0 || bist_fall[lane] < 0)
      miss($sformatf("lane %0d: bist_en did not rise and fall", lane));
    if (ops_seen[lane] != MARCH_OPS || ops_wrong[lane] != 0 || gaps[lane] != 0)
      miss($sformatf("lane %0d: %0d operations, %0d wrong, %0d gaps, expected %0d in a row", lane, ops_seen[lane],
                     ops_wrong[lane], gaps[lane], MARCH_OPS));
    if (first_op[lane] - bist_rise[lane] != ENTER_IDLE)
      miss($sformatf("lane %0d: %0d idle cycles after bist_en rose, expected %0d", lane, first_op[lane] - bist_rise[lane], ENTER_IDLE));
    if (bist_fall[lane] - last_op[lane] - 1 < EXIT_IDLE)
      miss($sformatf("lane %0d: %0d idle cycles before bist_en fell, expected at least %0d", lane,
                     bist_fall[lane] - last_op[lane] - 1, EXIT_IDLE));
    if (resets_after[lane] != 1)
      miss($sformatf("lane %0d: reset %0d times after bist_en fell, expected once", lane, resets_after[lane]));
    if (bist_rise[lane] != bist_rise[0] || first_op[lane] != first_op[0] || bist_fall[lane] != bist_fall[0])
      miss($sformatf("lane %0d runs out of step with lane 0", lane));
  end
  if (valid_in_bist != 0)
    miss($sformatf("a lane saw a window or original valid in %0d cycles with bist_en high", valid_in_bist));
endtask

// Request a run through BIST_START
task automatic bist_request();
  logic [127:0] captured;
  tap_instruction(BIST_START);
  tap_shift(1'b0, 1, 128'd1, captured);
  $display("BIST requested at %0t, BIST_START captured busy %b", $time, captured[0]);
  if (captured[0] !== 1'b0)
    miss($sformatf("BIST_START captured busy %b before the run, expected 0", captured[0]));
endtask

// Poll BIST_RESULT until done, and return the captured register
task automatic bist_wait(output logic [RESULT_BITS-1:0] result);
  logic [127:0] captured;
  int polls;
  tap_instruction(BIST_RESULT);
  polls = 0;
  do begin
    tap_shift(1'b0, RESULT_BITS, '0, captured);
    result = captured[RESULT_BITS-1:0];
    polls++;
    $display("poll %0d at %0t: done %b, busy %b", polls, $time, result[0], result[1]);
  end while (result[0] !== 1'b1 && polls < POLL_LIMIT);
  if (result[0] !== 1'b1)
    miss($sformatf("BIST not done after %0d polls", polls));
  if (result[1] !== 1'b0)
    miss($sformatf("BIST busy %b after done", result[1]));
endtask

// Read one register
task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
  int waits;
  @(negedge pclk);
  psel = 1'b1;
  penable = 1'b0;
  pwrite = 1'b0;
  paddr = address;
  @(negedge pclk);
  penable = 1'b1;
  waits = 0;
  while (pready !== 1'b1 && waits < 40) begin
    @(negedge pclk);
    waits++;
  end
  value = prdata;
  if (pready !== 1'b1)
    miss($sformatf("APB read of 0x%03h has no pready after %0d cycles", address, waits));
  @(negedge pclk);
  psel = 1'b0;
  penable = 1'b0;
  pwrite = 'x;
  paddr = 'x;
endtask

function automatic string flag_list(input logic [MACROS-1:0] flags);
  string text;
  text = "";
  for (int index = 0; index < MACROS; index++)
    if (flags[index] !== 1'b0)
      text = {text, $sformatf(" %0d(lane %0d macro %0d%s)", index, index / 12, index % 12, flags[index] === 1'b1 ? "" : ", unknown")};
  return text.len() ? text : " none";
endfunction

// Compare the flags read through the TAP and the APB with the planted faults
task automatic check_flags(input string when, input logic [RESULT_BITS-1:0] result, input logic [MACROS-1:0] expected);
  logic [31:0] word;
  logic [MACROS-1:0] register_flags;
  logic [31:0] status;
  $display("%s: fail flags through the TAP 0x%024h, set:%s", when, result[RESULT_BITS-1:2], flag_list(result[RESULT_BITS-1:2]));
  if (result[RESULT_BITS-1:2] !== expected)
    miss($sformatf("%s: TAP fail flags 0x%024h, expected 0x%024h (%s)", when, result[RESULT_BITS-1:2], expected,
                   flag_list(expected)));
  for (int index = 0; index < 3; index++) begin
    apb_read(BIST_FAIL0_ADDRESS + 12'(4 * index), word);
    register_flags[32 * index +: 32] = word;
  end
  apb_read(STATUS_ADDRESS, status);
  $display("%s: BIST_FAIL0 to BIST_FAIL2 0x%024h, STATUS 0x%01h", when, register_flags, status[3:0]);
  if (register_flags !== expected)
    miss($sformatf("%s: BIST_FAIL registers 0x%024h, expected 0x%024h", when, register_flags, expected));
  if (status[3:1] !== {expected == '0, 2'b10})
    miss($sformatf("%s: STATUS bits 3:1 %b, expected pass %b, done 1, busy 0", when, status[3:1], expected == '0));
endtask
