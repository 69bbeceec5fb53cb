// Threshold table of 256 words of 32 bits on one single-port macro.
module adm_mem_sp256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic shift_block;

  // The macro is held idle during scan shift, so no shift edge reads or writes it.
  assign shift_block = test_mode & scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~shift_block),
    .we_in   (write_enable & ~shift_block),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
