// One credit-based plane of the exchange crossbar, matching sources and destinations in two rounds each cycle.
module adm_xbar_plane #(
  parameter int WIDTH      = 24,
  parameter bit SOURCE_TAG = 1'b1
) (
  input  logic               clk_arbiter,
  input  logic [1:0]         clk_fifo,
  input  logic               rst_arbiter_n,
  input  logic [1:0]         rst_fifo_n,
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
  logic [7:0]       take [8];            // [source] one-hot destination
  logic [WIDTH-1:0] take_data [8];
  logic [7:0]       grant_first [8];     // [destination] one-hot source
  logic [7:0]       granted_first [8];   // [source] destinations granting it
  logic [7:0]       accept_first [8];    // [source] one-hot destination
  logic [7:0]       source_granted;
  logic [7:0]       destination_matched;
  logic [7:0]       grant_second [8];
  logic [7:0]       granted_second [8];
  logic [7:0]       accept_second [8];
  logic [7:0]       match [8];           // [destination] one-hot source
  logic [7:0]       match_any;
  logic [2:0]       match_source [8];
  logic [WIDTH-1:0] match_data [8];
  logic [2:0]       grant_pointer [8];
  logic [2:0]       accept_pointer [8];
  logic [2:0]       credit_count [8];
  logic [7:0]       sent;

  for (genvar s = 0; s < 8; s++) begin : g_source
    adm_xbar_buffer #(
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk        (clk_fifo[s / 4]),
      .rst_n      (rst_fifo_n[s / 4]),
      .push_valid (src_valid[s]),
      .push_dst   (src_dst[3*s +: 3]),
      .push_data  (src_data[WIDTH*s +: WIDTH]),
      .want       (want[s]),
      .take       (take[s]),
      .take_data  (take_data[s])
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

  // FIRST ROUND
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [7:0] requests;
      for (int s = 0; s < 8; s++) begin
        requests[s] = want[s][d];
      end
      grant_first[d] = (credit_count[d] != 3'd0) ? pick_next(requests, grant_pointer[d]) : 8'd0;
    end
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        granted_first[s][d] = grant_first[d][s];
      end
      source_granted[s] = granted_first[s] != 8'd0;
      accept_first[s] = pick_next(granted_first[s], accept_pointer[s]);
    end
  end

  // SECOND ROUND
  // Destinations whose first grant was refused grant again, among the sources that had no grant at all.
  // The second round uses the same pointers but never moves them, so that no source can be passed over
  // for good.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [7:0] requests;
      destination_matched[d] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        requests[s] = want[s][d] && !source_granted[s];
        destination_matched[d] = destination_matched[d] | accept_first[s][d];
      end
      grant_second[d] = (credit_count[d] != 3'd0 && !destination_matched[d]) ? pick_next(requests, grant_pointer[d]) : 8'd0;
    end
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        granted_second[s][d] = grant_second[d][s];
      end
      accept_second[s] = pick_next(granted_second[s], accept_pointer[s]);
      take[s] = accept_first[s] | accept_second[s];
      sent[s] = take[s] != 8'd0;
    end
  end

  // MATCHED DATA
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int s = 0; s < 8; s++) begin
        match[d][s] = take[s][d];
      end
      match_any[d] = match[d] != 8'd0;
      match_source[d] = encode(match[d]);
      match_data[d] = '0;
      for (int s = 0; s < 8; s++) begin
        match_data[d] = match_data[d] | (match[d][s] ? take_data[s] : '0);
      end
    end
  end

  // POINTERS AND CREDITS
  // Only first-round matches move the pointers.
  always_ff @(posedge clk_arbiter) begin
    if (!rst_arbiter_n) begin
      for (int d = 0; d < 8; d++) begin
        grant_pointer[d] <= 3'd7;
        accept_pointer[d] <= 3'd7;
        credit_count[d] <= QUEUE_DEPTH;
      end
      src_credit <= '0;
      dst_valid <= '0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        if (destination_matched[d]) begin
          grant_pointer[d] <= match_source[d];
        end
        credit_count[d] <= credit_count[d] - 3'(match_any[d]) + 3'(dst_credit[d]);
      end
      for (int s = 0; s < 8; s++) begin
        if (source_granted[s]) begin
          accept_pointer[s] <= encode(accept_first[s]);
        end
      end
      src_credit <= sent;
      dst_valid <= match_any;
    end
  end

  always_ff @(posedge clk_arbiter) begin
    for (int d = 0; d < 8; d++) begin
      dst_data[WIDTH*d +: WIDTH] <= match_data[d];
    end
  end

  if (SOURCE_TAG) begin : g_source_tag
    always_ff @(posedge clk_arbiter) begin
      for (int d = 0; d < 8; d++) begin
        dst_src[3*d +: 3] <= match_source[d];
      end
    end
  end else begin : g_no_source_tag
    assign dst_src = '0;
  end

endmodule
