// Update of one counter field by a credit and an optional charge, saturating at zero.
module adm_cnt_field #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] count,
  input  logic [WIDTH:0]   credit,
  input  logic [WIDTH-1:0] net,       // size less credit, modulo the field width
  input  logic [9:0]       size,
  output logic             underflow,
  output logic [WIDTH-1:0] base,      // count less credit
  output logic [WIDTH-1:0] trial      // base plus size, exact whenever it fits a limit
);

  logic [WIDTH+1:0] difference;
  logic [WIDTH-1:0] sum;

  assign difference = {2'b00, count} - {1'b0, credit};
  assign underflow = difference[WIDTH+1];
  assign base = underflow ? '0 : difference[WIDTH-1:0];

  // The charge is added beside the credit subtraction, with size less credit formed a cycle earlier, so that one
  // two-input carry chain follows the bypass select.
  assign sum = count + net;
  assign trial = underflow ? WIDTH'(size) : sum;

endmodule
