// Answer plane of the exchange crossbar: one fixed-latency lane from every destination to every source.
module adm_xbar_answer (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE DESTINATION PIPELINES
  input  logic [7:0]  from_valid,
  input  logic [23:0] from_dst,       // 3 bits per pipeline, the source that gets the answer
  input  logic [55:0] from_data,      // 7 bits per pipeline

  // TO THE SOURCE PIPELINES
  output logic [63:0] to_valid,       // bit 8*s+d: lane from pipeline d to pipeline s
  output logic [55:0] to_data         // lane d at [7*d +: 7], the same for every source
);

  logic [7:0]  lane_valid;
  logic [23:0] lane_dst;
  logic [55:0] lane_data;

  // CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= from_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_dst <= from_dst;
    lane_data <= from_data;
  end

  // DELIVERY STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        for (int d = 0; d < 8; d++) begin
          to_valid[8*s + d] <= lane_valid[d] && lane_dst[3*d +: 3] == 3'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    to_data <= lane_data;
  end

endmodule
