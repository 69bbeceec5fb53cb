// Sum of the eight partitions' shared totals for the dynamic thresholds.
module adm_pool_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] occ_out,       // {egress total, ingress total} per pipeline, 40 bits each
  output logic [45:0]  occ_sum        // {egress sum, ingress sum}
);

  logic [19:0] ingress_total [8];
  logic [19:0] egress_total [8];
  logic [21:0] ingress_half [2];
  logic [21:0] egress_half [2];

  // CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        ingress_total[p] <= '0;
        egress_total[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        ingress_total[p] <= occ_out[40*p +: 20];
        egress_total[p] <= occ_out[40*p + 20 +: 20];
      end
    end
  end

  // PARTIAL SUMS OF FOUR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_half[0] <= '0;
      ingress_half[1] <= '0;
      egress_half[0] <= '0;
      egress_half[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        ingress_half[h] <= 22'(ingress_total[4*h]) + 22'(ingress_total[4*h + 1]) + 22'(ingress_total[4*h + 2]) + 22'(ingress_total[4*h + 3]);
        egress_half[h] <= 22'(egress_total[4*h]) + 22'(egress_total[4*h + 1]) + 22'(egress_total[4*h + 2]) + 22'(egress_total[4*h + 3]);
      end
    end
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_sum <= '0;
    end else begin
      occ_sum[22:0] <= 23'(ingress_half[0]) + 23'(ingress_half[1]);
      occ_sum[45:23] <= 23'(egress_half[0]) + 23'(egress_half[1]);
    end
  end

endmodule
