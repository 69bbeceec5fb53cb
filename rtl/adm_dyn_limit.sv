// Dynamic threshold: the free part of the shared pool scaled by two to the power alpha code minus seven.
module adm_dyn_limit (
  input  logic [19:0] pool_free,
  input  logic [3:0]  alpha,
  output logic [19:0] limit
);

  logic [27:0] scaled;

  assign scaled = 28'(({15'd0, pool_free} << alpha) >> 7);

  // clamp at the counter maximum
  assign limit = (scaled[27:20] != 8'd0) ? 20'hFFFFF : scaled[19:0];

endmodule
