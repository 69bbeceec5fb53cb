// Configuration unit: staged threshold half, pool sizes and the pending egress threshold write.
module adm_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  register_write,   // one-hot: staged low half, ingress pool size, egress pool size
  input  logic        egress_write_issue,
  input  logic [63:0] issue_desc,
  input  logic        egress_write_taken,
  output logic [31:0] staged_low,
  output logic [19:0] ingress_pool_size,
  output logic [19:0] egress_pool_size,
  output logic        egress_write_busy,
  output logic [7:0]  egress_write_index,
  output logic [31:0] egress_write_data
);

  logic [7:0]  index;
  logic [31:0] data;

  assign index = issue_desc[59:52];
  assign data = issue_desc[41:10];

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_low <= '0;
      ingress_pool_size <= '0;
      egress_pool_size <= '0;
      egress_write_index <= '0;
      egress_write_data <= '0;
    end else begin
      if (register_write[0])
        staged_low <= data;
      if (register_write[1])
        ingress_pool_size <= data[19:0];
      if (register_write[2])
        egress_pool_size <= data[19:0];
      if (egress_write_issue) begin
        egress_write_index <= index;
        egress_write_data <= data;
      end
    end
  end

  // EGRESS WRITE IN FLIGHT
  // The write is held here until the own egress view takes it from the request input queue.
  always_ff @(posedge clk) begin
    if (!rst_n)
      egress_write_busy <= 1'b0;
    else if (egress_write_issue)
      egress_write_busy <= 1'b1;
    else if (egress_write_taken)
      egress_write_busy <= 1'b0;
  end

  // CHECKS
  one_egress_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) egress_write_issue |-> !egress_write_busy);
  taken_when_busy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) egress_write_taken |-> egress_write_busy);

endmodule
