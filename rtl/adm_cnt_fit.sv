// Test whether a counter field, after its credit and charge, stays within a limit.
module adm_cnt_fit #(
  parameter int WIDTH        = 20,
  parameter int OFFSET_WIDTH = 24
) (
  input  logic [WIDTH-1:0]        count,
  input  logic [OFFSET_WIDTH-1:0] offset,      // limit + credit - size, formed a cycle earlier
  input  logic                    fits_empty,  // size <= limit, for a credit that empties the field
  input  logic                    underflow,
  output logic                    fits
);

  logic [OFFSET_WIDTH-1:0] slack;

  assign slack = offset - OFFSET_WIDTH'(count);
  assign fits = underflow ? fits_empty : ~slack[OFFSET_WIDTH-1];

endmodule
