// Unit bench of one crossbar plane with partition-like sources and destinations.
module tb_plane #(
  parameter int SOURCE_SPEEDUP = 2
);
  logic clk = 0;
  logic rst_n = 0;
  always #1 clk = ~clk;

  logic [7:0]   src_valid;
  logic [23:0]  src_dst;
  logic [191:0] src_data;
  logic [7:0]   src_credit;
  logic [7:0]   dst_valid;
  logic [23:0]  dst_src;
  logic [191:0] dst_data;
  logic [7:0]   dst_credit;

  adm_xbar_plane #(.WIDTH(24), .SOURCE_TAG(1'b1), .SOURCE_SPEEDUP(SOURCE_SPEEDUP)) dut (
    .clk_arbiter(clk), .clk_fifo({clk, clk}),
    .rst_arbiter_n(rst_n), .rst_fifo_n({rst_n, rst_n}), .test_mode(1'b0),
    .src_valid, .src_dst, .src_data, .src_credit,
    .dst_valid, .dst_src, .dst_data, .dst_credit);

  int test;
  int cycle = 0;
  // traffic control
  logic [7:0] want;            // source wants to send
  int         target [8];      // destination chosen by source
  logic [7:0] consume;         // destination consumer ready
  int         random_traffic = 0;
  int         random_consume = 0;

  // source models: credit counter, pin register of the credit
  int   credits [8];
  logic credit_pin [8];
  int   seq_out [8][8];
  int   seq_in [8][8];
  int   sent = 0, received = 0;
  int   sent_by [8];
  int   pattern_mode = 0;          // 1: head-of-line pattern on sources 0 and 1
  bit   spend_at_pin = 0;          // a returned credit is spent in the cycle it leaves the pin register
  localparam int DEST_A = 5, DEST_B = 6;
  int   min_latency = 1000, max_latency = 0;
  int   per_source_grants [8];
  int   per_dest_received [8];
  // destination models
  logic        pin_valid [8];
  logic [2:0]  pin_src [8];
  logic [23:0] pin_data [8];
  logic [23:0] queue [8][$];
  logic        credit_out [8];
  int          max_queue = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SOURCES
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin credits[s] = 6; credit_pin[s] = 0; end
      src_valid <= 0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        int t;
        bit go;
        if (random_traffic != 0) begin
          go = ($urandom % 100) < random_traffic;
          t = $urandom % 8;
        end else begin
          go = want[s];
          t = target[s];
          // head-of-line case: source 0 sends A,A,B,B,... and source 1 A,B,A,B,...
          if (pattern_mode == 1 && s == 0) t = (sent_by[s] % 4) < 2 ? DEST_A : DEST_B;
          if (pattern_mode == 1 && s == 1) t = (sent_by[s] % 2) == 0 ? DEST_A : DEST_B;
          if (pattern_mode == 2) t = three_to_one(s, sent_by[s]);
          if (pattern_mode == 3) t = (s + 1 + (sent_by[s] / 4) % 7) % 8;
          if (pattern_mode == 4) t = three_to_one_burst(s, cycle);
          if (pattern_mode == 5 && s == 0) t = sent_by[s] % 2 == 0 ? DEST_A : DEST_B;
        end
        if (go && (credits[s] > 0 || (spend_at_pin && credit_pin[s]))) begin
          src_valid[s] <= 1;
          src_dst[3*s +: 3] <= t[2:0];
          src_data[24*s +: 24] <= {3'(s), 9'(seq_out[s][t]), 12'(cycle + 1)};
          seq_out[s][t]++;
          credits[s]--;
          sent++;
          sent_by[s]++;
        end else begin
          src_valid[s] <= 0;
          src_dst[3*s +: 3] <= 3'($urandom);
          src_data[24*s +: 24] <= 24'($urandom);
        end
        if (credit_pin[s]) credits[s]++;
        if (credits[s] > 6) begin $display("ERROR credit overflow source %0d", s); errors++; end
        credit_pin[s] = src_credit[s];
      end
    end
  end

  // DESTINATIONS
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 8; d++) begin pin_valid[d] = 0; queue[d].delete(); credit_out[d] = 0; end
      dst_credit <= 0;
    end else begin
      for (int d = 0; d < 8; d++) begin
        bit pop;
        // queue head consumed
        pop = queue[d].size() > 0 && (random_consume != 0 ? (($urandom % 100) < random_consume) : consume[d]);
        if (pop) begin
          logic [23:0] m;
          m = queue[d].pop_front();
          received++;
          per_dest_received[d]++;
        end
        dst_credit[d] <= pop;
        // pin register into queue
        if (pin_valid[d]) begin
          int s, lat;
          s = pin_src[d];
          if (pin_data[d][23:21] != pin_src[d]) begin $display("ERROR source tag %0d vs %0d", pin_data[d][23:21], pin_src[d]); errors++; end
          if (pin_data[d][20:12] != 9'(seq_in[s][d])) begin $display("ERROR order s%0d d%0d got %0d want %0d", s, d, pin_data[d][20:12], seq_in[s][d]); errors++; end
          seq_in[s][d]++;
          lat = (cycle - int'(pin_data[d][11:0])) & 4095;
          if (lat < min_latency) min_latency = lat;
          if (lat > max_latency) max_latency = lat;
          per_source_grants[s]++;
          queue[d].push_back(pin_data[d]);
          if (queue[d].size() > 6) begin $display("ERROR destination queue overflow %0d", d); errors++; end
          if (queue[d].size() > max_queue) max_queue = queue[d].size();
        end
        pin_valid[d] = dst_valid[d];
        pin_src[d] = dst_src[3*d +: 3];
        pin_data[d] = dst_data[24*d +: 24];
      end
    end
  end

  // Pattern of the top-level bench's contention run: message k of source p goes to three_to_one(p, k).
  function automatic int three_to_one(int p, int k);
    int phase;
    phase = k % 3;
    case (p)
      0, 1, 2: return (phase == 0) ? 3 : 4 + (p + phase - 1) % 3;
      3: return 7;
      7: return 4 + phase;
      default: return p - 4;
    endcase
  endfunction

  // Burst pattern of the top-level bench's contention run, on the global cycle count: a permutation rotated
  // every six cycles, in which sources 0, 1 and 2 meet destination 3 in the first cycle of each step.
  function automatic int three_to_one_burst(int p, int c);
    int k;
    int phase;
    int usual [8];
    int blocked;
    int spare [$];
    k = (c / 6) % 7;
    phase = c % 6;
    for (int q = 0; q < 8; q++)
      usual[q] = (q + 1 + k) % 8;
    blocked = (3 + 7 - k) % 8;
    for (int q = 0; q < 3; q++)
      if (usual[q] != 3)
        spare.push_back(usual[q]);
    if (phase == 0 && p < 3)
      return 3;
    if (p != blocked || phase > 2)
      return usual[p];
    if (blocked >= 3) begin
      if (phase == 0)
        return spare[0];
      return spare[phase];
    end
    return (phase == 0) ? 3 : spare[phase - 1];
  endfunction

  // Cycles in which one source delivers to two destinations
  int double_cycles = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      for (int a = 0; a < 8; a++)
        for (int b = a + 1; b < 8; b++)
          if (dst_valid[a] && dst_valid[b] && dst_src[3*a +: 3] == dst_src[3*b +: 3]) double_cycles++;
    end
  end

  // round robin order check for a hot spot
  int last_grant_src [8];
  logic [7:0] seen_in_round [8];

  task automatic run(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 0;
    want = 0; consume = '1; random_traffic = 0; random_consume = 0; pattern_mode = 0; spend_at_pin = 0;
    for (int s = 0; s < 8; s++) begin target[s] = 0; per_source_grants[s] = 0; per_dest_received[s] = 0; sent_by[s] = 0;
      for (int d = 0; d < 8; d++) begin seq_out[s][d] = 0; seq_in[s][d] = 0; end end
    sent = 0; received = 0; min_latency = 1000; max_latency = 0; max_queue = 0;
    run(4);
    rst_n = 1;
  endtask

  task automatic drain();
    want = 0; random_traffic = 0; random_consume = 0; consume = '1;
    run(200);
    if (sent != received) begin $display("ERROR sent %0d received %0d", sent, received); errors++; end
  endtask

  initial begin
    int window_start, count_start;
    if (!$value$plusargs("test=%d", test)) test = 0;
    reset_all();

    // 1: one source to one destination, steady
    run(2);
    want[3] = 1; target[3] = 5;
    run(20);
    count_start = per_dest_received[5];
    run(200);
    $display("T1 one-to-one: %0d messages in 200 cycles, latency min %0d max %0d", per_dest_received[5] - count_start, min_latency, max_latency);
    if (per_dest_received[5] - count_start != 200) begin $display("ERROR one-to-one rate"); errors++; end
    if (min_latency != 4 || max_latency != 4) begin $display("ERROR one-to-one latency"); errors++; end
    drain();

    // 2: all sources to one destination, round-robin fairness
    reset_all();
    run(2);
    for (int s = 0; s < 8; s++) begin want[s] = 1; target[s] = 2; end
    run(40);
    for (int s = 0; s < 8; s++) per_source_grants[s] = 0;
    count_start = per_dest_received[2];
    run(800);
    $display("T2 hot spot: %0d messages in 800 cycles", per_dest_received[2] - count_start);
    for (int s = 0; s < 8; s++) begin
      $display("   source %0d: %0d", s, per_source_grants[s]);
      if (per_source_grants[s] < 99 || per_source_grants[s] > 101) begin $display("ERROR fairness"); errors++; end
    end
    if (per_dest_received[2] - count_start < 799) begin $display("ERROR hot spot rate"); errors++; end
    drain();

    // 3: permutation, every source to a different destination
    reset_all();
    run(2);
    for (int s = 0; s < 8; s++) begin want[s] = 1; target[s] = (s + 3) % 8; end
    run(20);
    count_start = received;
    run(300);
    $display("T3 permutation: %0d messages in 300 cycles", received - count_start);
    if (received - count_start != 2400) begin $display("ERROR permutation rate"); errors++; end
    drain();

    // 4: destination stalled, then released
    reset_all();
    run(2);
    consume = 8'b0;
    want[0] = 1; target[0] = 7; want[1] = 1; target[1] = 7; want[4] = 1; target[4] = 6;
    run(100);
    $display("T4 stall: sent %0d, queued at destination 7: %0d", sent, queue[7].size());
    if (queue[7].size() != 6) begin $display("ERROR stalled queue not full"); errors++; end
    if (sent != 6 + 6 + 6 + 6 + 6) begin $display("ERROR stalled sends %0d", sent); errors++; end
    consume = '1;
    run(50);
    drain();

    // 5: random traffic and random consumers
    reset_all();
    random_traffic = 70; random_consume = 60;
    run(5000);
    $display("T5 random: sent %0d, largest queue %0d", sent, max_queue);
    drain();

    // 6: uniform random destinations at full offered load, consumers always ready (head-of-line blocking)
    reset_all();
    random_traffic = 100;
    run(200);
    count_start = received;
    run(4000);
    $display("T6 uniform full load: %0d delivered in 4000 cycles, %0d milli per destination", received - count_start, (received - count_start) * 1000 / 32000);
    drain();

    // 7 and 8: head-of-line case, sources 0 and 1 share destinations A and B, which nobody else uses.
    // Every source must send one message a cycle. In 8 the other sources run a permutation of the rest.
    for (int other = 0; other < 2; other++) begin
      int sent_start [8];
      int hol_cycles;
      reset_all();
      run(2);
      pattern_mode = 1;
      want[0] = 1; want[1] = 1;
      if (other != 0) begin
        target[2] = 3; target[3] = 4; target[4] = 7; target[5] = 0; target[6] = 1; target[7] = 2;
        for (int s = 2; s < 8; s++) want[s] = 1;
      end
      run(50);
      for (int s = 0; s < 8; s++) sent_start[s] = sent_by[s];
      hol_cycles = 2000;
      run(hol_cycles);
      $display("T%0d head-of-line%s: source 0 %0d milli, source 1 %0d milli", 7 + other, other != 0 ? " with permutation" : "",
               (sent_by[0] - sent_start[0]) * 1000 / hol_cycles, (sent_by[1] - sent_start[1]) * 1000 / hol_cycles);
      for (int s = 0; s < (other != 0 ? 8 : 2); s++) begin
        if (sent_by[s] - sent_start[s] != hol_cycles) begin
          $display("ERROR head-of-line rate source %0d: %0d in %0d cycles", s, sent_by[s] - sent_start[s], hol_cycles); errors++;
        end
      end
      drain();
    end

    // 9: the contention pattern alone, for the record (no pass mark: destinations 3 to 6 are loaded exactly full)
    begin
      int sent_start [8];
      reset_all();
      run(2);
      pattern_mode = 2;
      want = '1;
      run(100);
      for (int s = 0; s < 8; s++) sent_start[s] = sent_by[s];
      run(3000);
      $write("T9 three-to-one pattern, milli per source:");
      for (int s = 0; s < 8; s++) $write(" %0d", (sent_by[s] - sent_start[s]) / 3);
      $display("");
      drain();
    end

    // 10: the rotating permutation of the top-level bench's workload run, for the record
    begin
      int sent_start [8];
      reset_all();
      run(2);
      pattern_mode = 3;
      want = '1;
      run(100);
      for (int s = 0; s < 8; s++) sent_start[s] = sent_by[s];
      run(3000);
      $write("T10 rotating permutation, milli per source:");
      for (int s = 0; s < 8; s++) $write(" %0d", (sent_by[s] - sent_start[s]) / 3);
      $display("");
      drain();
    end

    // 11: the burst pattern of the contention run, which needs a second message a cycle at the sources that
    // lose a meeting. Without speedup it is only recorded. The sources spend credits as the partition's port
    // does, because the extra cycle of the model above leaves the losing sources short of credits.
    begin
      int sent_start [8];
      reset_all();
      run(2);
      pattern_mode = 4;
      spend_at_pin = 1;
      want = '1;
      run(120);
      for (int s = 0; s < 8; s++) sent_start[s] = sent_by[s];
      run(2520);
      $write("T11 burst pattern, speedup %0d, milli per source:", SOURCE_SPEEDUP);
      for (int s = 0; s < 8; s++) $write(" %0d", (sent_by[s] - sent_start[s]) * 1000 / 2520);
      $display("");
      if (SOURCE_SPEEDUP > 1) begin
        for (int s = 0; s < 8; s++) begin
          if (sent_by[s] - sent_start[s] != 2520) begin
            $display("ERROR burst rate source %0d: %0d in 2520 cycles", s, sent_by[s] - sent_start[s]); errors++;
          end
        end
      end
      drain();
    end

    // 12: two destinations stalled and released in the same cycle. Source 0 holds messages for both, so with
    // speedup it sends to both in one cycle and its second credit comes back a cycle later.
    begin
      int doubles_start;
      reset_all();
      run(2);
      consume[DEST_A] = 0; consume[DEST_B] = 0;
      pattern_mode = 5;
      want[0] = 1;
      run(60);
      if (credits[0] != 0 || queue[DEST_A].size() != 6 || queue[DEST_B].size() != 6) begin
        $display("ERROR two-destination stall: credits %0d, queues %0d and %0d", credits[0], queue[DEST_A].size(), queue[DEST_B].size()); errors++;
      end
      doubles_start = double_cycles;
      consume[DEST_A] = 1; consume[DEST_B] = 1;
      run(100);
      want[0] = 0;
      $display("T12 two destinations released together, speedup %0d: %0d cycles with two messages from one source",
               SOURCE_SPEEDUP, double_cycles - doubles_start);
      if (SOURCE_SPEEDUP > 1 && double_cycles - doubles_start < 3) begin $display("ERROR no source sent two messages in one cycle"); errors++; end
      if (SOURCE_SPEEDUP == 1 && double_cycles != doubles_start) begin $display("ERROR two messages from one source in one cycle"); errors++; end
      drain();
      for (int s = 0; s < 8; s++) begin
        if (credits[s] + int'(credit_pin[s]) != 6) begin $display("ERROR source %0d holds %0d credits after the drain", s, credits[s] + int'(credit_pin[s])); errors++; end
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
