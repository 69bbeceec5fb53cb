// Source buffer of one crossbar plane: any entry may leave, the oldest first for each destination.
module adm_xbar_buffer #(
  parameter int WIDTH   = 24,
  parameter int SPEEDUP = 1           // entries that may leave in one cycle, 1 or 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,     // checks only
  input  logic             push_valid,
  input  logic [2:0]       push_dst,
  input  logic [WIDTH-1:0] push_data,
  output logic [7:0]       want,          // some entry for destination d is not leaving this cycle
  input  logic [7:0]       take,          // destinations matched this cycle, whose oldest entry leaves in the next
  output logic [8*WIDTH-1:0] dest_data    // oldest entry for destination d at [WIDTH*d +: WIDTH]
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0] entry_valid;           // oldest entry at index 0, no gaps
  logic [2:0]       entry_dst [DEPTH];
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [7:0]       leaving;               // destinations whose oldest entry leaves this cycle
  logic [2:0]       dest_count [8];        // entries bound for destination d
  logic [7:0]       present;               // some entry is bound for destination d
  logic [7:0]       entry_want [DEPTH];    // destination of a valid entry, one-hot
  logic [DEPTH-1:0] oldest;                // no older entry has the same destination
  logic [DEPTH-1:0] remove;
  logic [DEPTH-1:0] remove_younger;
  logic [DEPTH-1:0] removed_below;         // an entry at or below i leaves
  logic [DEPTH-1:0] two_removed_below;     // two entries at or below i leave
  logic [DEPTH-1:0] move_one;              // entry i takes entry i + 1
  logic [DEPTH-1:0] move_two;              // entry i takes entry i + 2
  logic [DEPTH-1:0] load;
  logic             leave_one;
  logic             leave_two;

  // MATCH OF THE LAST CYCLE
  // A match is registered and carried out in the next cycle. The arbiters keep their own copy of this
  // register for the data selection.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving <= '0;
    end else begin
      leaving <= take;
    end
  end

  // ENTRIES PER DESTINATION
  // The arbiters read counts kept in registers, because decoding the entries takes several levels. The
  // entry that leaves in this cycle is not offered again, while the next one for its destination is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin
        dest_count[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 8; d++) begin
        dest_count[d] <= dest_count[d] + 3'(push_valid && push_dst == 3'(d)) - 3'(leaving[d]);
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      want[d] = dest_count[d] > 3'd1 || (dest_count[d] != 3'd0 && !leaving[d]);
    end
  end

  // OLDEST ENTRY PER DESTINATION
  always_comb begin
    present = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int d = 0; d < 8; d++) begin
        entry_want[i][d] = entry_valid[i] && entry_dst[i] == 3'(d);
      end
      present = present | entry_want[i];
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

  // DATA FOR EACH DESTINATION
  always_comb begin
    dest_data = '0;
    for (int d = 0; d < 8; d++) begin
      for (int i = 0; i < DEPTH; i++) begin
        dest_data[WIDTH*d +: WIDTH] = dest_data[WIDTH*d +: WIDTH] | ((oldest[i] && entry_want[i][d]) ? entry_data[i] : '0);
      end
    end
  end

  // REMOVAL
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      remove[i] = oldest[i] && (leaving & entry_want[i]) != 8'd0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      remove_younger[i] = SPEEDUP > 1 && remove[i] && (remove & DEPTH'((1 << i) - 1)) != '0;
    end
  end

  // COMPACTION
  // Entries above one leaving entry move down by one place, and above two by two.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      removed_below[i] = (remove & DEPTH'((1 << (i + 1)) - 1)) != '0;
      two_removed_below[i] = (remove_younger & DEPTH'((1 << (i + 1)) - 1)) != '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      move_two[i] = i < DEPTH - 1 && two_removed_below[i < DEPTH - 1 ? i + 1 : i];
      move_one[i] = removed_below[i] && !move_two[i];
    end
  end

  // A new entry goes behind the last valid one, which is one or two places lower when entries leave.
  always_comb begin
    leave_one = leaving != 8'd0;
    leave_two = SPEEDUP > 1 && (leaving & (leaving - 8'd1)) != 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (leave_two) begin
        load[i] = push_valid && i < DEPTH - 1 && entry_valid[i < DEPTH - 1 ? i + 1 : i]
                  && (i >= DEPTH - 2 || !entry_valid[i < DEPTH - 2 ? i + 2 : i]);
      end else if (leave_one) begin
        load[i] = push_valid && entry_valid[i] && (i == DEPTH - 1 || !entry_valid[i < DEPTH - 1 ? i + 1 : i]);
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
      end else if (move_two[i] && i < DEPTH - 2) begin
        entry_dst[i] <= entry_dst[i < DEPTH - 2 ? i + 2 : i];
        entry_data[i] <= entry_data[i < DEPTH - 2 ? i + 2 : i];
      end else if (move_one[i] && i < DEPTH - 1) begin
        entry_dst[i] <= entry_dst[i < DEPTH - 1 ? i + 1 : i];
        entry_data[i] <= entry_data[i < DEPTH - 1 ? i + 1 : i];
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
        end else if (move_two[i]) begin
          entry_valid[i] <= i < DEPTH - 2 ? entry_valid[i < DEPTH - 2 ? i + 2 : i] : 1'b0;
        end else if (move_one[i]) begin
          entry_valid[i] <= i < DEPTH - 1 ? entry_valid[i < DEPTH - 1 ? i + 1 : i] : 1'b0;
        end
      end
    end
  end

  // CHECKS
  // Checked only after a reset has been seen, so that a start state from before any reset does not trip them,
  // and again only after the reset that follows test mode, in which the partitions' link registers shift scan data.
  /* verilator lint_off PROCASSINIT */
  logic       reset_seen       = 1'b0;
  logic [3:0] reset_low_cycles = 4'd0;
  /* verilator lint_on PROCASSINIT */

  // A reset counts once it has been low for the minimum length, 8 cycles (Creedite-ADM interface, Reset), so that
  // a low value in the reset pipeline's random start state does not arm the checks.
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_low_cycles <= 4'd0;
    else if (reset_low_cycles != 4'd8)
      reset_low_cycles <= reset_low_cycles + 4'd1;
    if (test_mode !== 1'b0)
      reset_seen <= 1'b0;
    else if (rst_n === 1'b0 && reset_low_cycles >= 4'd7)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert ((push_valid && entry_valid[DEPTH-1]) !== 1'b1);
      assert (($countones(take) > SPEEDUP || (take & ~want) != 8'd0) !== 1'b1);
      assert (((leaving & ~present) != 8'd0) !== 1'b1);
      for (int d = 0; d < 8; d++) begin
        logic [2:0] entries;
        entries = '0;
        for (int i = 0; i < DEPTH; i++) begin
          entries = entries + 3'(entry_want[i][d]);
        end
        assert ((dest_count[d] != entries) !== 1'b1);
      end
    end
  end

endmodule
