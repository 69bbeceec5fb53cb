// Behavioural model of the kit's 256x32 single-port memory.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // A write cycle also reads, and returns the word as it was before the write.
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

`ifdef ADM_SHIFT_WINDOW
  // SHIFT WINDOW
  // The shift power budget counts the macro idle, so an enable at a shift edge is counted for the bench.
  always @(posedge clk)
    if (adm_shift_window::quiet && ce_in !== 1'b0)
      adm_shift_window::access($sformatf("%m.ce_in"));
`endif

endmodule
