// Register file model with planted faults, 128x64
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  `include "dmvr_gate_macro_path.svh"
  `include "dmvr_gate_faults.svh"

  logic [63:0] memory [128];
  logic [63:0] stuck_low [128];
  logic [63:0] stuck_high [128];

  // Plant the faults that the plusargs list for this macro
  // The instance finds its own lane and macro number in its path, which
  // reads the same in the RTL and in a netlist with escaped names.
  initial begin
    fault_t faults [$];
    int lane;
    int macro;
    for (int address = 0; address < 128; address++) begin
      stuck_low[address] = '0;
      stuck_high[address] = '0;
    end
    void'(read_faults(faults));
    lane = macro_lane($sformatf("%m"));
    macro = macro_number($sformatf("%m"));
    foreach (faults[index]) begin
      if (faults[index].lane == lane && faults[index].macro == macro) begin
        if (faults[index].value == 0)
          stuck_low[faults[index].address][faults[index].bit_index] = 1'b1;
        else
          stuck_high[faults[index].address][faults[index].bit_index] = 1'b1;
        $display("fault planted in %m: address %0d bit %0d stuck at %0d", faults[index].address,
                 faults[index].bit_index, faults[index].value);
      end
    end
  end

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read through the stuck cells, and hold the output between reads
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (memory[raddr_in] & ~stuck_low[raddr_in]) | stuck_high[raddr_in];
  end

endmodule
