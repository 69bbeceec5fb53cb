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

  logic [2:0]       entry_dst [DEPTH];
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [2:0]       count;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] first [8];
  logic [DEPTH-1:0] remove;
  logic [DEPTH-1:0] shift;
  logic             taken;
  logic [2:0]       write_index;

  // OLDEST ENTRY PER DESTINATION
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid[i] = 3'(i) < count;
    end
    for (int d = 0; d < 8; d++) begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        first[d][i] = valid[i] && entry_dst[i] == 3'(d) && !seen;
        seen = seen | first[d][i];
      end
      want[d] = seen;
    end
  end

  // REMOVAL
  always_comb begin
    remove = '0;
    for (int d = 0; d < 8; d++) begin
      remove = remove | (take[d] ? first[d] : '0);
    end
    take_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      take_data = take_data | (remove[i] ? entry_data[i] : '0);
    end
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = i == 0 ? remove[0] : shift[i - 1] | remove[i];
    end
    taken = remove != '0;
    write_index = count - 3'(taken);
  end

  // STORAGE, KEPT IN AGE ORDER
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && write_index == 3'(i)) begin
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
      count <= '0;
    end else begin
      count <= count + 3'(push_valid) - 3'(taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert ((push_valid && count == 3'(DEPTH)) !== 1'b1);
    end
  end

endmodule
