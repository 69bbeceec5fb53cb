// Two register stages of the neighbour's packet-buffer write bus.
module adm_thru_bus #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] thru_in,
  output logic [WIDTH-1:0] thru_out
);

  logic [WIDTH-1:0] stage_west;

  // The bus belongs to the neighbour, so these registers take neither reset nor enable.
  always_ff @(posedge clk) begin
    stage_west <= thru_in;
    thru_out <= stage_west;
  end

endmodule
