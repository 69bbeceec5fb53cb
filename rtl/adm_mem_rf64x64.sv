// Counter bank of 64 words of 64 bits, one read and one write port on one clock.
module adm_mem_rf64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic shift_block;

  // The macro is held idle during scan shift, so no shift edge reads or writes it.
  assign shift_block = test_mode & scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~shift_block),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable & ~shift_block),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
