// Partition reset pipeline, two flops from the pin to each stagger group.
module adm_pipe_reset (
  input  logic       clk_g0,
  input  logic       clk_g1,
  input  logic       clk_g2,
  input  logic       clk_g3,
  input  logic       rst_n,
  output logic       rst_pin_n,
  output logic [3:0] group_rst_n
);

  logic rst_g0_n;
  logic rst_g1_n;
  logic rst_g2_n;
  logic rst_g3_n;

  // PIN REGISTER
  always_ff @(posedge clk_g3)
    rst_pin_n <= rst_n;

  // ONE FLOP PER GROUP
  always_ff @(posedge clk_g0)
    rst_g0_n <= rst_pin_n;

  always_ff @(posedge clk_g1)
    rst_g1_n <= rst_pin_n;

  always_ff @(posedge clk_g2)
    rst_g2_n <= rst_pin_n;

  always_ff @(posedge clk_g3)
    rst_g3_n <= rst_pin_n;

  assign group_rst_n = {rst_g3_n, rst_g2_n, rst_g1_n, rst_g0_n};

endmodule
