// Behavioural model of the kit's 32x46 register file with one read and one write port.
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // WRITE PORT
  // The write lands at the clock edge, so a read of the same word in the same cycle returns the old word.
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

`ifdef ADM_SHIFT_WINDOW
  // SHIFT WINDOW
  // The shift power budget counts the macro idle, so an enable at a shift edge is counted for the bench.
  always @(posedge rclk)
    if (adm_shift_window::quiet && ren_in !== 1'b0)
      adm_shift_window::access($sformatf("%m.ren_in"));
  always @(posedge wclk)
    if (adm_shift_window::quiet && wen_in !== 1'b0)
      adm_shift_window::access($sformatf("%m.wen_in"));
`endif

endmodule
