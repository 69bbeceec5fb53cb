// Counter bank of 32 words of 46 bits, one read and one write port on one clock.
module adm_mem_rf32x46 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic shift_block;

  // The macro is held idle during scan shift, so no shift edge reads or writes it.
  assign shift_block = test_mode & scan_en;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~shift_block),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable & ~shift_block),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
