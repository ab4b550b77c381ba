// Event counters and snapshot
module dmvr_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  events,
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic [31:0] snapshot [6]
);

  logic [15:0] count_low [6];
  logic [15:0] count_high [6];
  logic [5:0]  carry;
  logic        request_synced;

  // Count in the core clock
  // Two events of one counter can fall within a single pclk period. The
  // upper half takes the carry one cycle later, because a 32-bit increment
  // does not fit in one core cycle, and the snapshot adds a pending carry.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (!rst_n) begin
        count_low[index] <= 16'd0;
        count_high[index] <= 16'd0;
        carry[index] <= 1'b0;
      end else begin
        carry[index] <= events[index] && count_low[index] == 16'hFFFF;
        if (events[index])
          count_low[index] <= count_low[index] + 16'd1;
        if (carry[index])
          count_high[index] <= count_high[index] + 16'd1;
      end
    end
  end

  // Receive the snapshot request from the APB side
  dmvr_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .data_in(snapshot_request),
    .data_out(request_synced)
  );

  // Answer the four-phase handshake
  // In reset the acknowledge can fall but never rise. A read whose snapshot
  // was taken before a core reset keeps its acknowledge and completes with
  // that snapshot, also during the reset. A read whose snapshot is not taken
  // yet is answered only after the reset. The snapshot never changes while
  // the APB side may be sampling it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_ack <= snapshot_ack && request_synced;
    else
      snapshot_ack <= request_synced;
  end

  always_ff @(posedge clk) begin
    if (rst_n && request_synced && !snapshot_ack) begin
      for (int index = 0; index < 6; index++)
        snapshot[index] <= {count_high[index] + 16'(carry[index]), count_low[index]};
    end
  end

endmodule
