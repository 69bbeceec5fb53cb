// Sum of the eight partitions' shared totals for the dynamic thresholds.
module adm_pool_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] occ_out,       // {egress total, ingress total} per pipeline, 40 bits each
  output logic [45:0]  occ_sum        // {egress sum, ingress sum}
);

  localparam int LOW_BITS = 8;

  logic [159:0]        ingress_total;
  logic [159:0]        egress_total;
  logic [45:0]         ingress_rows;
  logic [45:0]         egress_rows;
  logic [LOW_BITS:0]   ingress_low_next;
  logic [LOW_BITS:0]   egress_low_next;
  logic [LOW_BITS:0]   ingress_low;        // low bits of the sum and their carry out
  logic [LOW_BITS:0]   egress_low;
  logic [22:LOW_BITS]  ingress_high_sum;
  logic [22:LOW_BITS]  ingress_high_carry;
  logic [22:LOW_BITS]  egress_high_sum;
  logic [22:LOW_BITS]  egress_high_carry;

  // Eight totals to a sum row and a carry row. Each step adds the next three rows in full adders and
  // appends their sum and carry rows, so six steps leave two rows after four adder delays.
  function automatic logic [45:0] carry_save(input logic [159:0] totals);
    logic [22:0] row [20];
    for (int p = 0; p < 8; p++) begin
      row[p] = 23'(totals[20*p +: 20]);
    end
    for (int step = 0; step < 6; step++) begin
      row[8 + 2*step] = row[3*step] ^ row[3*step + 1] ^ row[3*step + 2];
      row[9 + 2*step] = ((row[3*step] & row[3*step + 1]) | (row[3*step] & row[3*step + 2])
                         | (row[3*step + 1] & row[3*step + 2])) << 1;
    end
    return {row[18], row[19]};
  endfunction

  // CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_total <= '0;
      egress_total <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        ingress_total[20*p +: 20] <= occ_out[40*p +: 20];
        egress_total[20*p +: 20] <= occ_out[40*p + 20 +: 20];
      end
    end
  end

  // CARRY-SAVE STAGE
  // The two rows are added in their low bits only, and the carry out waits with the high bits, so that
  // neither stage carries through the whole 23 bits.
  always_comb begin
    ingress_rows = carry_save(ingress_total);
    egress_rows = carry_save(egress_total);
    ingress_low_next = (LOW_BITS + 1)'(ingress_rows[23 +: LOW_BITS]) + (LOW_BITS + 1)'(ingress_rows[0 +: LOW_BITS]);
    egress_low_next = (LOW_BITS + 1)'(egress_rows[23 +: LOW_BITS]) + (LOW_BITS + 1)'(egress_rows[0 +: LOW_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_low <= '0;
      ingress_high_sum <= '0;
      ingress_high_carry <= '0;
      egress_low <= '0;
      egress_high_sum <= '0;
      egress_high_carry <= '0;
    end else begin
      ingress_low <= ingress_low_next;
      ingress_high_sum <= ingress_rows[45:23 + LOW_BITS];
      ingress_high_carry <= ingress_rows[22:LOW_BITS];
      egress_low <= egress_low_next;
      egress_high_sum <= egress_rows[45:23 + LOW_BITS];
      egress_high_carry <= egress_rows[22:LOW_BITS];
    end
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_sum <= '0;
    end else begin
      occ_sum[22:0] <= {ingress_high_sum + ingress_high_carry + (23 - LOW_BITS)'(ingress_low[LOW_BITS]), ingress_low[LOW_BITS-1:0]};
      occ_sum[45:23] <= {egress_high_sum + egress_high_carry + (23 - LOW_BITS)'(egress_low[LOW_BITS]), egress_low[LOW_BITS-1:0]};
    end
  end

endmodule
