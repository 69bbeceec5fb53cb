// Source buffer of one crossbar plane: any entry may leave, the oldest first for each destination.
module adm_xbar_buffer #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [2:0]       push_dst,
  input  logic [WIDTH-1:0] push_data,
  output logic [7:0]       want,          // some entry is bound for destination d
  input  logic [7:0]       take,          // one-hot destination whose oldest entry leaves
  output logic [WIDTH-1:0] take_data
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0] entry_valid;           // oldest entry at index 0, no gaps
  logic [2:0]       entry_dst [DEPTH];
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [7:0]       entry_want [DEPTH];    // destination of a valid entry, one-hot
  logic [DEPTH-1:0] oldest;                // no older entry has the same destination
  logic [DEPTH-1:0] remove;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] load;
  logic             taken;

  // OLDEST ENTRY PER DESTINATION
  // These terms depend on the buffer alone, so they settle while the arbiters work on want.
  always_comb begin
    want = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int d = 0; d < 8; d++) begin
        entry_want[i][d] = entry_valid[i] && entry_dst[i] == 3'(d);
      end
      want = want | entry_want[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = entry_valid[i];
      for (int j = 0; j < i; j++) begin
        if (entry_valid[j] && entry_dst[j] == entry_dst[i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // REMOVAL
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      remove[i] = oldest[i] && (take & entry_want[i]) != 8'd0;
    end
    take_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      take_data = take_data | (remove[i] ? entry_data[i] : '0);
    end
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = (remove & DEPTH'((1 << (i + 1)) - 1)) != '0;
    end
    taken = take != 8'd0;
  end

  // A new entry goes behind the last valid one, which is one place lower when an entry leaves.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (taken) begin
        load[i] = push_valid && entry_valid[i] && (i == DEPTH - 1 || !entry_valid[i + 1 < DEPTH ? i + 1 : i]);
      end else begin
        load[i] = push_valid && !entry_valid[i] && (i == 0 || entry_valid[i > 0 ? i - 1 : 0]);
      end
    end
  end

  // STORAGE, KEPT IN AGE ORDER
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        entry_dst[i] <= push_dst;
        entry_data[i] <= push_data;
      end else if (shift[i] && i < DEPTH - 1) begin
        entry_dst[i] <= entry_dst[i + 1 < DEPTH ? i + 1 : i];
        entry_data[i] <= entry_data[i + 1 < DEPTH ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (shift[i]) begin
          entry_valid[i] <= i < DEPTH - 1 ? entry_valid[i + 1 < DEPTH ? i + 1 : i] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert ((push_valid && entry_valid[DEPTH-1]) !== 1'b1);
    end
  end

endmodule
