// One credit-based plane of the exchange crossbar, matching in one cycle and sending the matched messages in the next.
module adm_xbar_plane #(
  parameter int WIDTH          = 24,
  parameter bit SOURCE_TAG     = 1'b1,
  parameter int SOURCE_SPEEDUP = 1      // messages a source may send in one cycle, 1 or 2
) (
  input  logic               clk_arbiter,
  input  logic [1:0]         clk_fifo,
  input  logic               rst_arbiter_n,
  input  logic [1:0]         rst_fifo_n,
  input  logic               test_mode,   // checks only: the partitions' ports carry shift data
  input  logic [7:0]         src_valid,
  input  logic [23:0]        src_dst,
  input  logic [8*WIDTH-1:0] src_data,
  output logic [7:0]         src_credit,
  output logic [7:0]         dst_valid,
  output logic [23:0]        dst_src,
  output logic [8*WIDTH-1:0] dst_data,
  input  logic [7:0]         dst_credit
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd6;

  logic [7:0]       want [8];            // [source][destination]
  logic [7:0]       take [8];            // [source] destinations matched
  logic [7:0]       leaving [8];         // [source] destinations matched in the last cycle, served now
  logic [8*WIDTH-1:0] dest_data [8];    // [source] oldest entry for each destination
  logic [7:0]       grant_first [8];     // [destination] one-hot source
  logic [7:0]       granted_first [8];   // [source] destinations granting it
  logic [7:0]       accept_first [8];    // [source] one-hot destination, first in its order
  logic [7:0]       accept_first_extra [8];   // [source] the last in its order, with speedup
  logic [7:0]       source_granted;
  logic [7:0]       source_full;         // no room left for a second-round grant
  logic [7:0]       destination_matched;
  logic [7:0]       grant_second [8];
  logic [7:0]       granted_second [8];
  logic [7:0]       accept_second [8];
  logic [7:0]       accept_second_extra [8];
  logic [7:0]       match_first [8];     // [destination] one-hot source, first round
  logic [7:0]       served [8];          // [destination] one-hot source, matched in the last cycle
  logic [7:0]       served_any;
  logic [WIDTH-1:0] served_data [8];
  logic [2:0]       grant_pointer [8];
  logic [2:0]       accept_pointer [8];
  logic [2:0]       credit_count [8];
  logic [7:0]       credit_free;         // destination keeps a credit after the message served now
  logic [7:0]       sent_one;            // source matched at least once this cycle

  for (genvar s = 0; s < 8; s++) begin : g_source
    adm_xbar_buffer #(
      .WIDTH   (WIDTH),
      .SPEEDUP (SOURCE_SPEEDUP)
    ) u_buffer (
      .clk          (clk_fifo[s / 4]),
      .rst_n        (rst_fifo_n[s / 4]),
      .test_mode    (test_mode),
      .push_valid   (src_valid[s]),
      .push_dst     (src_dst[3*s +: 3]),
      .push_data    (src_data[WIDTH*s +: WIDTH]),
      .want         (want[s]),
      .take         (take[s]),
      .dest_data    (dest_data[s])
    );
  end

  // Round robin: the first request after the last one served, wrapping round. Each bit is one wide term,
  // so no carry runs across the eight requests.
  function automatic logic [7:0] pick_next(input logic [7:0] requests, input logic [2:0] last);
    logic [7:0] masked;
    logic [7:0] masked_first;
    logic [7:0] plain_first;
    for (int i = 0; i < 8; i++) begin
      masked[i] = requests[i] && 3'(i) > last;
    end
    for (int i = 0; i < 8; i++) begin
      masked_first[i] = masked[i] && (masked & 8'((1 << i) - 1)) == 8'd0;
      plain_first[i] = requests[i] && (requests & 8'((1 << i) - 1)) == 8'd0;
    end
    return (masked != 8'd0) ? masked_first : plain_first;
  endfunction

  // The last request in the same order, the first one met when counting back from the last one served.
  function automatic logic [7:0] pick_last(input logic [7:0] requests, input logic [2:0] last);
    logic [7:0] masked;
    logic [7:0] masked_last;
    logic [7:0] plain_last;
    for (int i = 0; i < 8; i++) begin
      masked[i] = requests[i] && 3'(i) <= last;
    end
    for (int i = 0; i < 8; i++) begin
      masked_last[i] = masked[i] && (masked & ~8'((2 << i) - 1)) == 8'd0;
      plain_last[i] = requests[i] && (requests & ~8'((2 << i) - 1)) == 8'd0;
    end
    return (masked != 8'd0) ? masked_last : plain_last;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // MATCH OF THE LAST CYCLE
  // Each buffer registers its own copy, to remove the entries. This one selects their data.
  always_ff @(posedge clk_arbiter) begin
    if (!rst_arbiter_n) begin
      for (int s = 0; s < 8; s++) begin
        leaving[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        leaving[s] <= take[s];
      end
    end
  end

  // FIRST ROUND
  // Every destination with a credit grants one source. Every source accepts one of its grants, and with
  // speedup a second one.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [7:0] requests;
      for (int s = 0; s < 8; s++) begin
        requests[s] = want[s][d];
      end
      grant_first[d] = credit_free[d] ? pick_next(requests, grant_pointer[d]) : 8'd0;
    end
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        granted_first[s][d] = grant_first[d][s];
      end
      source_granted[s] = granted_first[s] != 8'd0;
      accept_first[s] = pick_next(granted_first[s], accept_pointer[s]);
      if (SOURCE_SPEEDUP > 1) begin
        source_full[s] = (granted_first[s] & (granted_first[s] - 8'd1)) != 8'd0;
        accept_first_extra[s] = source_full[s] ? pick_last(granted_first[s], accept_pointer[s]) : 8'd0;
      end else begin
        source_full[s] = source_granted[s];
        accept_first_extra[s] = 8'd0;
      end
    end
  end

  // SECOND ROUND
  // Destinations left unmatched grant again, among the sources that still have room, and those sources
  // accept as many as they have room for. The second round uses the same pointers but never moves
  // them, so that no source can be passed over for good.
  always_comb begin
    destination_matched = '0;
    for (int s = 0; s < 8; s++) begin
      destination_matched = destination_matched | accept_first[s] | accept_first_extra[s];
    end
    for (int d = 0; d < 8; d++) begin
      logic [7:0] requests;
      for (int s = 0; s < 8; s++) begin
        requests[s] = want[s][d] && !source_full[s];
      end
      grant_second[d] = (credit_free[d] && !destination_matched[d]) ? pick_next(requests, grant_pointer[d]) : 8'd0;
    end
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        granted_second[s][d] = grant_second[d][s];
      end
      accept_second[s] = pick_next(granted_second[s], accept_pointer[s]);
      if (SOURCE_SPEEDUP > 1 && !source_granted[s]) begin
        accept_second_extra[s] = pick_last(granted_second[s], accept_pointer[s]) & ~accept_second[s];
      end else begin
        accept_second_extra[s] = 8'd0;
      end
      take[s] = accept_first[s] | accept_first_extra[s] | accept_second[s] | accept_second_extra[s];
      // Counted from the grants rather than from take, which comes two levels later
      sent_one[s] = source_granted[s] || granted_second[s] != 8'd0;
    end
  end

  // FIRST-ROUND MATCHES
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        match_first[d][s] = accept_first[s][d] | accept_first_extra[s][d];
      end
    end
  end

  // SERVED DATA
  // Each destination's source is known from a register, so only the data selection is left for this cycle.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        served[d][s] = leaving[s][d];
      end
      served_any[d] = served[d] != 8'd0;
      credit_free[d] = credit_count[d] > 3'(served_any[d]);
      served_data[d] = '0;
      for (int s = 0; s < 8; s++) begin
        served_data[d] = served_data[d] | (leaving[s][d] ? dest_data[s][WIDTH*d +: WIDTH] : '0);
      end
    end
  end

  // POINTERS AND CREDITS
  // Only first-round matches move the pointers, and a source moves past the first grant that it accepted.
  // A destination's credit is counted off when its message is served, a cycle after the match, so the
  // grants above also discount the message served in their own cycle.
  always_ff @(posedge clk_arbiter) begin
    if (!rst_arbiter_n) begin
      for (int d = 0; d < 8; d++) begin
        grant_pointer[d] <= 3'd7;
        accept_pointer[d] <= 3'd7;
        credit_count[d] <= QUEUE_DEPTH;
      end
      dst_valid <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        if (destination_matched[d]) begin
          grant_pointer[d] <= encode(match_first[d]);
        end
        credit_count[d] <= credit_count[d] - 3'(served_any[d]) + 3'(dst_credit[d]);
      end
      for (int s = 0; s < 8; s++) begin
        if (source_granted[s]) begin
          accept_pointer[s] <= encode(accept_first[s]);
        end
      end
      dst_valid <= served_any;
    end
  end

  // SOURCE CREDIT RETURN
  // The source port takes one credit a cycle, so the second credit of a source that sent two messages waits
  // here. It is returned in the next cycle in which the source has no other credit to return.
  if (SOURCE_SPEEDUP > 1) begin : g_credit_owed
    logic [2:0] credit_owed [8];
    logic [7:0] sent_two;                // source matched twice this cycle

    // A source takes two grants in a round when it has two or more, and one more in the second round
    // when it had a single grant in the first.
    always_comb begin
      for (int s = 0; s < 8; s++) begin
        sent_two[s] = source_full[s]
                      || (source_granted[s] && granted_second[s] != 8'd0)
                      || (!source_granted[s] && (granted_second[s] & (granted_second[s] - 8'd1)) != 8'd0);
      end
    end

    always_ff @(posedge clk_arbiter) begin
      if (!rst_arbiter_n) begin
        for (int s = 0; s < 8; s++) begin
          credit_owed[s] <= '0;
        end
        src_credit <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          src_credit[s] <= sent_one[s] || credit_owed[s] != 3'd0;
          if (sent_two[s]) begin
            credit_owed[s] <= credit_owed[s] + 3'd1;
          end else if (!sent_one[s] && credit_owed[s] != 3'd0) begin
            credit_owed[s] <= credit_owed[s] - 3'd1;
          end
        end
      end
    end

    // A source holds six credits, so no more than five can be owed. Checked as in the source buffer.
    /* verilator lint_off PROCASSINIT */
    logic       reset_seen       = 1'b0;
    logic [3:0] reset_low_cycles = 4'd0;
    /* verilator lint_on PROCASSINIT */

    // A reset counts once it has been low for the minimum length, 8 cycles (Creedite-ADM interface, Reset), so that
    // a low value in the reset pipeline's random start state does not arm the checks.
    always_ff @(posedge clk_arbiter) begin
      if (rst_arbiter_n !== 1'b0)
        reset_low_cycles <= 4'd0;
      else if (reset_low_cycles != 4'd8)
        reset_low_cycles <= reset_low_cycles + 4'd1;
      if (test_mode !== 1'b0)
        reset_seen <= 1'b0;
      else if (rst_arbiter_n === 1'b0 && reset_low_cycles >= 4'd7)
        reset_seen <= 1'b1;
    end

    always_ff @(posedge clk_arbiter) begin
      if (reset_seen && rst_arbiter_n === 1'b1) begin
        for (int s = 0; s < 8; s++) begin
          assert (credit_owed[s] < QUEUE_DEPTH);
        end
      end
    end
  end else begin : g_credit_direct
    always_ff @(posedge clk_arbiter) begin
      if (!rst_arbiter_n) begin
        src_credit <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          src_credit[s] <= sent_one[s];
        end
      end
    end
  end

  always_ff @(posedge clk_arbiter) begin
    for (int d = 0; d < 8; d++) begin
      dst_data[WIDTH*d +: WIDTH] <= served_data[d];
    end
  end

  if (SOURCE_TAG) begin : g_source_tag
    always_ff @(posedge clk_arbiter) begin
      for (int d = 0; d < 8; d++) begin
        dst_src[3*d +: 3] <= encode(served[d]);
      end
    end
  end else begin : g_no_source_tag
    assign dst_src = '0;
  end

endmodule
