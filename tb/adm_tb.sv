`timescale 1ns/1ps
// Self-checking top-level testbench of the admission arbiter.
module adm_tb;

  import adm_ref_model::*;

  localparam int RESET_CYCLES = 8;      // minimum reset length at the pin
  localparam int RESET_DELAY = 4;       // pin to registers inside
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_LIMIT = 320;     // cycles after reset by which every link must be ready
  localparam int SHIFT_SETTLE = 12;     // scan_en cycles before the controller is surely shifting
  localparam int POWER_UP_CYCLES = 8;   // cycles from power-up in which thru_in takes a new random value
  localparam int COUNT_LIMIT = 20'hfffff;
  localparam int ROTATE = -1;           // destinations of cells that follow a global pattern
  localparam int MEET_STEADY = -2;
  localparam int MEET_BURST = -3;
  localparam int STEP = -4;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [135:0] scan_in;
  wire [135:0] scan_out;
  logic [7:0] desc_valid;
  logic [511:0] desc_data;
  wire [7:0] desc_ready;
  wire [7:0] verdict_valid;
  wire [127:0] verdict_data;
  logic [7:0] verdict_ready;
  logic [7:0] release_valid;
  logic [383:0] release_data;
  wire [7:0] release_ready;
  logic [511:0] thru_in;
  wire [511:0] thru_out;

  adm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_ready (verdict_ready),
    .release_valid (release_valid),
    .release_data  (release_data),
    .release_ready (release_ready),
    .thru_in       (thru_in),
    .thru_out      (thru_out)
  );

  // BENCH STATE
  typedef struct {
    bit [63:0] data;
    int gap;
    int route;                          // destination taken from a global pattern when offered, 0 for fixed
  } desc_item_t;

  typedef struct {
    bit [47:0] data;
    int gap;
  } release_item_t;

  adm_model model;
  string test_name;
  int cycle;
  int max_cycles;
  int bench_errors;
  bit tracking;                         // transfers are logged for the model
  bit measuring;

  desc_item_t desc_queue [8][$];
  release_item_t release_queue [8][$];
  bit [47:0] release_pool [8][$];       // accepted cells waiting for their release, by destination
  bit [63:0] pending [8][$];            // descriptors waiting for their verdict
  bit release_auto [8];
  int release_backlog [8];
  int release_idle_pct [8];
  bit release_from_pool [8];
  bit release_started [8];              // auto release runs on once the backlog has built up
  bit release_by_cycle;                 // auto releases follow the banks run's source order
  bit accept_every_cell;                // a cell verdict other than accepted is a mismatch
  int release_pick [8];                 // place in the pool of the cell on offer
  int verdict_ready_pct [8];
  bit [8:0] tag_next [8];

  int count_desc [8];
  int count_release [8];
  int count_rollback [8];
  int window_length;
  int release_misses;                   // auto releases that could not follow the source permutation
  int desc_low_cycles;
  int release_low_cycles;
  int shift_cycles;

  bit verdict_held [8];
  int verdict_offered [8];
  bit [15:0] verdict_last [8];
  bit thru_toggle;
  bit thru_phase;
  logic [511:0] thru_past1;
  logic [511:0] thru_past2;
  int thru_known;
  bit prev_rst_n;
  int reset_fall;
  int reset_rise;
  bit desc_since_reset;
  bit first_ready_check;                // offers are in place for the first ready cycle after reset
  bit ready_seen;
  int expect_class [8][int];            // ingress class that the verdict of a tag must show
  bit [47:0] held_release [16][8][$];   // releases taken out of a pool, by ingress entry

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  // Each ingress view takes one remote credit a cycle, so the releases of the eight pipelines must credit
  // eight different source pipelines in every cycle. Pipeline p takes the oldest cell of source p - 1 - k,
  // with k stepped every four cycles on the global count as the traffic's rotation is, which makes the
  // sources a permutation in every cycle. The banks run takes source p + c in offer cycle c instead, to match
  // its cells' destinations. Without a cell of that source the oldest is taken.
  function automatic int release_choice(int p);
    int source;
    source = release_by_cycle ? (p + cycle + 1) % 8 : (p + 7 - (cycle / 4) % 7) % 8;
    for (int i = 0; i < release_pool[p].size(); i++)
      if (release_pool[p][i][47:45] == source[2:0])
        return i;
    release_misses++;
    return 0;
  endfunction

  // The banks run's cells in its window, as transferred in this cycle
  function automatic void check_step_cell(int p, bit [63:0] d);
    if (d[63] || d[62:60] != 3'(p + cycle) || (d[57:56] ^ d[53:52]) != 2'(cycle) || d[44:35] != 10'd1)
      bench_fail($sformatf("pipe %0d took cell %h off the banks traffic", p, d));
  endfunction

  function automatic bit [47:0] release_word(int p, bit [63:0] d, bit [15:0] v);
    bit [47:0] r;
    r = '0;
    r[47:45] = p[2:0];
    r[44:41] = d[51:48];
    r[40:38] = d[47:45];
    r[37:36] = v[14:13];
    r[35] = v[12];
    r[34:31] = d[59:56];
    r[30:27] = d[55:52];
    r[26:17] = d[44:35];
    return r;
  endfunction

  // PORT AGENT
  // Inputs change only after a rising edge, and outputs are sampled at it, so the design never races the bench.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      $display("MISMATCH watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

    for (int p = 0; p < 8; p++) begin
      bit hold;

      // descriptor link
      if (desc_valid[p] === 1'b1 && desc_ready[p] === 1'b1) begin
        if (tracking) begin
          model.log_desc(p, cycle, desc_data[64*p +: 64]);
          pending[p].push_back(desc_data[64*p +: 64]);
          desc_since_reset = 1'b1;
          if (measuring)
            count_desc[p]++;
          if (measuring && release_by_cycle)
            check_step_cell(p, desc_data[64*p +: 64]);
        end
        if (desc_queue[p].size() > 0)
          void'(desc_queue[p].pop_front());
      end
      if (tracking && desc_ready[p] !== 1'b1) begin
        model.log_ready_low(p, cycle);
        desc_low_cycles++;
      end
      hold = desc_valid[p] === 1'b1 && desc_ready[p] !== 1'b1;
      if (!hold) begin
        if (desc_queue[p].size() > 0 && desc_queue[p][0].gap > 0) begin
          desc_queue[p][0].gap--;
          desc_valid[p] <= 1'b0;
        end
        else if (desc_queue[p].size() > 0) begin
          address_offer(p);
          desc_valid[p] <= 1'b1;
          desc_data[64*p +: 64] <= desc_queue[p][0].data;
        end
        else
          desc_valid[p] <= 1'b0;
      end
      else if (desc_queue[p].size() > 0 && desc_queue[p][0].route == -STEP) begin
        address_offer(p);
        desc_data[64*p +: 64] <= desc_queue[p][0].data;
      end

      // verdict link
      if (tracking && verdict_held[p] &&
          (verdict_valid[p] !== 1'b1 || verdict_data[16*p +: 16] !== verdict_last[p]))
        bench_fail($sformatf("pipe %0d verdict changed before its transfer", p));
      if (verdict_valid[p] === 1'b1 && verdict_ready[p] === 1'b1 && tracking) begin
        bit [15:0] v;
        v = verdict_data[16*p +: 16];
        model.log_verdict(p, cycle, verdict_held[p] ? verdict_offered[p] : cycle, v);
        if ($isunknown(v))
          bench_fail($sformatf("pipe %0d verdict has unknown bits", p));
        if (expect_class[p].exists(int'(v[8:0]))) begin
          if (int'(v[14:13]) != expect_class[p][int'(v[8:0])])
            bench_fail($sformatf("pipe %0d tag %0d took ingress class %0d where only %0d is allowed", p, v[8:0],
                                 v[14:13], expect_class[p][int'(v[8:0])]));
          expect_class[p].delete(int'(v[8:0]));
        end
        if (pending[p].size() == 0)
          bench_fail($sformatf("pipe %0d verdict %h without a descriptor", p, v));
        else begin
          bit [63:0] d;
          d = pending[p].pop_front();
          if (accept_every_cell && !d[63] && !(v[15] && v[11:10] == 2'd0))
            bench_fail($sformatf("pipe %0d tag %0d not accepted, verdict %h", p, v[8:0], v));
          if (!d[63] && v[15] && v[11:10] == 2'd0)
            release_pool[d[62:60]].push_back(release_word(p, d, v));
        end
        if (measuring && v[11:10] == 2'd2)
          count_rollback[p]++;
      end
      if (!verdict_held[p])
        verdict_offered[p] = cycle;
      verdict_held[p] = verdict_valid[p] === 1'b1 && verdict_ready[p] !== 1'b1;
      verdict_last[p] = verdict_data[16*p +: 16];
      verdict_ready[p] <= ($urandom_range(0, 99) < verdict_ready_pct[p]);

      // release link
      if (release_valid[p] === 1'b1 && release_ready[p] === 1'b1) begin
        if (tracking) begin
          model.log_release(p, cycle, release_data[48*p +: 48]);
          if (measuring)
            count_release[p]++;
          if (measuring && release_by_cycle && release_data[48*p+45 +: 3] != 3'(p + cycle))
            bench_fail($sformatf("pipe %0d took a release of source %0d", p, release_data[48*p+45 +: 3]));
        end
        if (release_from_pool[p] && release_pool[p].size() > release_pick[p])
          release_pool[p].delete(release_pick[p]);
        else if (!release_from_pool[p] && release_queue[p].size() > 0)
          void'(release_queue[p].pop_front());
      end
      if (tracking && release_ready[p] !== 1'b1)
        release_low_cycles++;
      hold = release_valid[p] === 1'b1 && release_ready[p] !== 1'b1 && !(release_by_cycle && release_from_pool[p]);
      if (!hold) begin
        release_valid[p] <= 1'b0;
        if (release_queue[p].size() > 0) begin
          release_from_pool[p] = 1'b0;
          if (release_queue[p][0].gap > 0)
            release_queue[p][0].gap--;
          else begin
            release_valid[p] <= 1'b1;
            release_data[48*p +: 48] <= release_queue[p][0].data;
          end
        end
        else if (release_auto[p] && release_pool[p].size() > (release_started[p] ? 0 : release_backlog[p]) &&
                 $urandom_range(0, 99) >= release_idle_pct[p]) begin
          release_started[p] = 1'b1;
          release_from_pool[p] = 1'b1;
          release_pick[p] = release_choice(p);
          release_valid[p] <= 1'b1;
          release_data[48*p +: 48] <= release_pool[p][release_pick[p]];
        end
      end
    end

    // Shift edges come only after a stop window, so macros are judged once scan_en has settled.
    if (test_mode === 1'b1 && scan_en === 1'b1)
      shift_cycles++;
    else
      shift_cycles = 0;
    adm_shift_window::quiet = shift_cycles >= SHIFT_SETTLE;

    // through bus, two cycles, judged in every cycle with test_mode at 0 from power-up on
    if (test_mode !== 1'b0)
      thru_known = 0;
    else begin
      if (thru_known >= 2 && thru_out !== thru_past2)
        bench_fail("through bus differs from its input two cycles earlier");
      thru_known++;
    end
    thru_past2 = thru_past1;
    thru_past1 = thru_in;
    if (cycle < POWER_UP_CYCLES) begin
      for (int w = 0; w < 16; w++)
        thru_in[32*w +: 32] <= $urandom();
    end
    else if (thru_toggle) begin
      thru_in <= thru_in ^ {256{thru_phase, !thru_phase}};
      thru_phase = !thru_phase;
    end

    if (reset_rise > reset_fall && !ready_seen && desc_ready === 8'hff && release_ready === 8'hff) begin
      ready_seen = 1'b1;
      $display("links ready %0d cycles after reset", cycle - reset_rise);
    end
    if (rst_n !== 1'b1)
      ready_seen = 1'b0;
    if (first_ready_check && rst_n === 1'b1 && desc_ready === 8'hff) begin
      if (desc_valid !== 8'hff || release_valid !== 8'hff)
        bench_fail("offers not in place in the first ready cycle");
      first_ready_check = 1'b0;
    end

    // links held in reset
    if (rst_n === 1'b0 && prev_rst_n) begin
      reset_fall = cycle;
      desc_since_reset = 1'b0;
    end
    if (rst_n === 1'b1 && !prev_rst_n)
      reset_rise = cycle;
    prev_rst_n = (rst_n === 1'b1);
    // Ready must already be low in the first cycle of the internal reset, RESET_DELAY cycles after the pin.
    if (test_mode === 1'b0 && reset_fall > 0 && cycle >= reset_fall + RESET_DELAY &&
        (reset_rise < reset_fall || cycle < reset_rise + SWEEP_CYCLES) &&
        (desc_ready !== 8'h00 || release_ready !== 8'h00))
      bench_fail($sformatf("ready %b/%b in reset or sweep", desc_ready, release_ready));
    if (test_mode === 1'b0 && reset_fall > 0 && cycle >= reset_fall + RESET_DELAY + 2) begin
      if (!desc_since_reset && verdict_valid !== 8'h00)
        bench_fail($sformatf("verdict_valid %b after reset before any descriptor", verdict_valid));
      if (reset_rise > reset_fall && cycle == reset_rise + READY_LIMIT && !ready_seen)
        bench_fail($sformatf("links not ready %0d cycles after reset", READY_LIMIT));
    end
  end

  // DESCRIPTORS
  function automatic bit [63:0] cell_word(int dst, int dst_port, int queue, int src_port, int pg, int size);
    bit [63:0] d;
    d = '0;
    d[62:60] = dst[2:0];
    d[59:56] = dst_port[3:0];
    d[55:52] = queue[3:0];
    d[51:48] = src_port[3:0];
    d[47:45] = pg[2:0];
    d[44:35] = size[9:0];
    d[34:9] = $urandom();
    return d;
  endfunction

  function automatic bit [63:0] config_word(int target, int index, bit [31:0] data);
    bit [63:0] d;
    d = '0;
    d[63] = 1'b1;
    d[62:60] = target[2:0];
    d[59:52] = index[7:0];
    d[41:10] = data;
    return d;
  endfunction

  function automatic void send(int p, bit [63:0] d, int gap = 0, int route = 0);
    desc_item_t item;
    d[8:0] = tag_next[p];
    tag_next[p] = tag_next[p] + 9'd1;
    item.data = d;
    item.gap = gap;
    item.route = route;
    desc_queue[p].push_back(item);
  endfunction

  // A cell sent to ROTATE takes destination p + 1 + k in the cycle it is first offered, with k stepped every
  // four cycles on the global count. The offers of the eight pipelines then form a permutation in every cycle,
  // also after one of them was held back, which a destination fixed when queued would not. MEET_STEADY and
  // MEET_BURST follow the two patterns of the contention run in the same way. A cell sent to STEP takes
  // destination p + c in every offer cycle c, held ones included, and the low bits of its queue put its egress
  // entry in bank c mod 4.
  function automatic void send_cell(int p, int dst, int dst_port, int queue, int src_port, int pg, int size,
                                    int gap = 0);
    send(p, cell_word(dst < 0 ? 0 : dst, dst_port, queue, src_port, pg, size), gap, dst < 0 ? -dst : 0);
  endfunction

  function automatic void ingress_threshold(int p, int port, int pg, int min_limit, int cap, int headroom,
                                            bit lossless, int alpha);
    bit [63:0] word;
    int index;
    word = '0;
    word[12:0] = min_limit[12:0];
    word[32:13] = cap[19:0];
    word[45:33] = headroom[12:0];
    word[46] = lossless;
    word[50:47] = alpha[3:0];
    index = port * 8 + pg;
    send(p, config_word(0, index, word[31:0]));
    send(p, config_word(1, index, word[63:32]));
  endfunction

  function automatic void egress_threshold(int p, int port, int queue, int min_limit, int alpha);
    bit [31:0] word;
    word = '0;
    word[19:0] = min_limit[19:0];
    word[23:20] = alpha[3:0];
    send(p, config_word(2, port * 16 + queue, word));
  endfunction

  function automatic void pool_size(int p, int view, int size);
    send(p, config_word(view == 0 ? 3 : 4, 0, size));
  endfunction

  function automatic void release_cell(int p, bit [47:0] r, int gap = 0);
    release_item_t item;
    item.data = r;
    item.gap = gap;
    release_queue[p].push_back(item);
  endfunction

  // The verdict of the descriptor queued last for pipeline p must show this ingress class.
  function automatic void expect_in_class(int p, int in_class);
    expect_class[p][int'(tag_next[p] - 9'd1)] = in_class;
  endfunction

  // Accepted cells waiting for their release at dst, taken out of the pool and kept by ingress entry.
  function automatic void sort_releases(int dst);
    while (release_pool[dst].size() > 0) begin
      bit [47:0] r;
      r = release_pool[dst].pop_front();
      held_release[r[44:41]][r[40:38]].push_back(r);
    end
  endfunction

  function automatic void release_held(int dst, int port, int pg, int gap = 0);
    if (held_release[port][pg].size() == 0)
      bench_fail($sformatf("no accepted cell of entry %0d/%0d left to release at pipe %0d", port, pg, dst));
    else
      release_cell(dst, held_release[port][pg].pop_front(), gap);
  endfunction

  // SEQUENCING
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void defaults();
    release_by_cycle = 1'b0;
    accept_every_cell = 1'b0;
    for (int p = 0; p < 8; p++) begin
      release_auto[p] = 1'b0;
      release_backlog[p] = 0;
      release_idle_pct[p] = 0;
      release_started[p] = 1'b0;
      verdict_ready_pct[p] = 100;
    end
  endfunction

  function automatic void flush_bench();
    for (int p = 0; p < 8; p++) begin
      desc_queue[p].delete();
      release_queue[p].delete();
      release_pool[p].delete();
      pending[p].delete();
      expect_class[p].delete();
    end
    desc_valid = '0;
    release_valid = '0;
  endfunction

  // Reset at the pin for length cycles; senders may offer transfers from the first cycle after it.
  task automatic reset_dut(int length);
    @(negedge clk);
    rst_n = 1'b0;
    tracking = 1'b0;
    flush_bench();
    model.reset();
    clocks(length);
    rst_n = 1'b1;
    tracking = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (desc_ready !== 8'hff || release_ready !== 8'hff) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT + 20) begin
        bench_fail("links never became ready after reset");
        finish();
      end
    end
  endtask

  task automatic start();
    defaults();
    reset_dut(RESET_CYCLES);
    wait_ready();
  endtask

  function automatic bit idle();
    for (int p = 0; p < 8; p++) begin
      if (desc_queue[p].size() > 0 || release_queue[p].size() > 0 || pending[p].size() > 0)
        return 1'b0;
      if (desc_valid[p] || release_valid[p])
        return 1'b0;
      if (release_auto[p] && release_pool[p].size() > (release_started[p] ? 0 : release_backlog[p]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait until every link is quiet and every credit has landed, then check the phase.
  task automatic settle(int quiet = 72);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge clk);
      waited++;
      if (waited > 30000) begin
        bench_fail("traffic did not drain");
        for (int p = 0; p < 8; p++)
          $display("  pipe %0d: %0d queued, %0d waiting for verdicts, ready %b/%b", p, desc_queue[p].size(),
                   pending[p].size(), desc_ready[p], release_ready[p]);
        model.check(cycle);
        finish();
      end
    end
    clocks(quiet);
    model.check(cycle);
  endtask

  task automatic drain();
    for (int p = 0; p < 8; p++) begin
      release_auto[p] = 1'b1;
      release_backlog[p] = 0;
      release_idle_pct[p] = 0;
    end
    settle();
    for (int p = 0; p < 8; p++) begin
      release_auto[p] = 1'b0;
      release_started[p] = 1'b0;
    end
  endtask

  function automatic void start_window();
    for (int p = 0; p < 8; p++) begin
      count_desc[p] = 0;
      count_release[p] = 0;
      count_rollback[p] = 0;
    end
    measuring = 1'b1;
  endfunction

  // Lowest rate over the pipelines, in thousandths per cycle.
  function automatic int window_rate(int length, bit desc, bit releases, bit rollbacks);
    int lowest;
    lowest = 1000000;
    for (int p = 0; p < 8; p++) begin
      if (desc && count_desc[p] * 1000 / length < lowest)
        lowest = count_desc[p] * 1000 / length;
      if (releases && count_release[p] * 1000 / length < lowest)
        lowest = count_release[p] * 1000 / length;
      if (rollbacks && count_rollback[p] * 1000 / length < lowest)
        lowest = count_rollback[p] * 1000 / length;
    end
    return lowest;
  endfunction

  task automatic measure(int length, output int desc_rate, output int release_rate, output int rollback_rate);
    window_length = length;
    start_window();
    clocks(length);
    measuring = 1'b0;
    desc_rate = window_rate(length, 1, 0, 0);
    release_rate = window_rate(length, 0, 1, 0);
    rollback_rate = window_rate(length, 0, 0, 1);
  endtask

  function automatic void require_rate(string name, int rate);
    $display("FIGURE %s %0d", name, rate);
    $display("  lowest descriptor rate %0d, release rate %0d", window_rate(window_length, 1, 0, 0),
             window_rate(window_length, 0, 1, 0));
    if (rate < 1000)
      bench_fail($sformatf("%s is %0d, below 1000", name, rate));
  endfunction

  // FINAL COUNTERS
  // Every accepted cell is released, then each written entry is probed with cells whose class shows
  // whether each of its counters is back at zero, and one last cell checks both pool sums.
  task automatic final_check();
    int in_list [8][$];
    int eg_list [8][$];

    drain();
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 127; i++)
        if (model.in_written[p][i])
          in_list[p].push_back(i);
      for (int i = 0; i < 254; i++)
        if (model.eg_written[p][i])
          eg_list[p].push_back(i);
      pool_size(p, 0, COUNT_LIMIT);
      pool_size(p, 1, 0);
      for (int k = 0; k < in_list[p].size(); k++)
        ingress_threshold(p, in_list[p][k] / 8, in_list[p][k] % 8, 1023, 1023, 1023, 1'b1, 7);
      ingress_threshold(p, 15, 7, 8191, COUNT_LIMIT, 0, 1'b0, 7);
      egress_threshold(p, 15, 15, COUNT_LIMIT, 0);
      for (int k = 0; k < eg_list[p].size(); k++)
        egress_threshold(p, eg_list[p][k] / 16, eg_list[p][k] % 16, 1023, 0);
    end
    settle();

    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < in_list[p].size(); k++) begin
        for (int n = 0; n < 3; n++)
          send_cell(p, p, 15, 15, in_list[p][k] / 8, in_list[p][k] % 8, 1023);
        send_cell(p, p, 15, 15, in_list[p][k] / 8, in_list[p][k] % 8, 1);
      end
      for (int k = 0; k < eg_list[p].size(); k++)
        send_cell(p, p, eg_list[p][k] / 16, eg_list[p][k] % 16, 15, 7, 1023);
    end
    settle();
    drain();

    // Both sums must be zero: 1023 fits the shared check only with nothing else shared anywhere.
    ingress_threshold(0, 15, 7, 0, COUNT_LIMIT, 0, 1'b0, 7);
    pool_size(0, 0, 1023);
    pool_size(0, 1, 1023 * 128);
    settle();
    send_cell(0, 0, 15, 14, 15, 7, 1023);
    settle();
    drain();
  endtask

  task automatic finish();
    $display("checked %0d decisions, %0d of them with a single allowed outcome", model.checked, model.exact);
    $display("%0d auto releases left the source permutation", release_misses);
    if (model.errors == 0 && bench_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d model mismatches, %0d bench mismatches", model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TRAFFIC HELPERS
  function automatic int spread_pg(int port);
    return (port * 3) % 7;
  endfunction

  // Sixteen ingress entries per pipeline, one per port, over all four banks.
  function automatic void open_ingress(int min_limit, int cap, int headroom, bit lossless, int alpha);
    for (int p = 0; p < 8; p++)
      for (int port = 0; port < 16; port++)
        ingress_threshold(p, port, spread_pg(port), min_limit, cap, headroom, lossless, alpha);
  endfunction

  function automatic void spread_cell(int p, int dst, int size_max);
    int port;
    int dst_port;
    port = $urandom_range(0, 15);
    dst_port = $urandom_range(0, 7);
    send_cell(p, dst, dst_port, (dst_port * 3) % 8, port, spread_pg(port), $urandom_range(1, size_max));
  endfunction

  function automatic void auto_release(int backlog, int idle_pct = 0);
    for (int p = 0; p < 8; p++) begin
      release_auto[p] = 1'b1;
      release_backlog[p] = backlog;
      release_idle_pct[p] = idle_pct;
      release_started[p] = 1'b0;
    end
  endfunction

  task automatic wait_queues_below(int level);
    bit busy;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (desc_queue[p].size() > level)
          busy = 1'b1;
      if (busy)
        @(negedge clk);
    end
  endtask

  // TESTS

  // Full rate in every pipeline: accepted remote reservations with releases (the peak), then egress rejects.
  task automatic test_workload();
    int desc_a;
    int release_a;
    int rollback_a;
    int desc_b;
    int release_b;
    int rollback_b;
    int lowest;
    int rates [5];
    realtime peak_start;
    realtime peak_end;

    start();
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    settle();

    thru_toggle = 1'b1;
    for (int c = 0; c < 520; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, ROTATE, 64);
    auto_release(256);
    wait_queues_below(230);
    peak_start = $realtime;
    measure(200, desc_a, release_a, rollback_a);
    peak_end = $realtime;
    $display("FIGURE peak_start_ns %0d", int'(peak_start));
    $display("FIGURE peak_end_ns %0d", int'(peak_end));

    // An egress pool of zero rejects every reservation, so each cell rolls back its ingress charge.
    for (int p = 0; p < 8; p++) begin
      pool_size(p, 1, 0);
      for (int c = 0; c < 300; c++)
        spread_cell(p, ROTATE, 64);
      release_backlog[p] = 0;
    end
    wait_queues_below(250);
    measure(150, desc_b, release_b, rollback_b);
    thru_toggle = 1'b0;

    rates = '{desc_a, release_a, desc_b, release_b, rollback_b};
    lowest = rates[0];
    foreach (rates[k])
      if (rates[k] < lowest)
        lowest = rates[k];
    $display("rates: accept phase %0d/%0d, reject phase %0d/%0d/%0d (descriptors/releases/rollbacks)",
             desc_a, release_a, desc_b, release_b, rollback_b);
    require_rate("throughput_milli", lowest);
    settle();
    final_check();
  endtask

  // One priority group over all ports, then traffic spread over ports, groups and queues.
  task automatic test_classes_r2();
    int desc_rate;
    int release_rate;
    int rollback_rate;

    start();
    for (int p = 0; p < 8; p++) begin
      for (int port = 0; port < 16; port++) begin
        ingress_threshold(p, port, 0, 8191, COUNT_LIMIT, 0, 1'b0, 7);
        ingress_threshold(p, port, (port + 1) % 8, 8191, COUNT_LIMIT, 0, 1'b0, 7);
        ingress_threshold(p, port, (port + 5) % 8, 8191, COUNT_LIMIT, 0, 1'b0, 7);
      end
      pool_size(p, 1, COUNT_LIMIT);
    end
    settle();

    for (int c = 0; c < 400; c++)
      for (int p = 0; p < 8; p++)
        send_cell(p, ROTATE, c % 8, 0, c % 16, 0, $urandom_range(1, 64));
    auto_release(64);
    wait_queues_below(250);
    measure(200, desc_rate, release_rate, rollback_rate);
    require_rate("single_class_milli", desc_rate < release_rate ? desc_rate : release_rate);
    settle();

    // The backlog builds up again first, so that every destination holds cells of every source.
    auto_release(64);
    for (int c = 0; c < 400; c++)
      for (int p = 0; p < 8; p++) begin
        int port;
        port = $urandom_range(0, 15);
        send_cell(p, ROTATE, $urandom_range(0, 14), $urandom_range(0, 13), port,
             $urandom_range(0, 1) ? (port + 1) % 8 : (port + 5) % 8, $urandom_range(1, 64));
      end
    wait_queues_below(250);
    measure(200, desc_rate, release_rate, rollback_rate);
    require_rate("uniform_milli", desc_rate < release_rate ? desc_rate : release_rate);
    settle();
    final_check();
  endtask

  // Priority group of the cells of one port in the banks run. The ingress bank is port[1:0] XOR group[1:0], so
  // groups port + 1 and port + 5 fall in banks 1 and 3, groups port[1:0] and port[1:0] + 4 in bank 0, and groups
  // port + 1 to port + 4 in all four banks.
  function automatic int bank_pg(int banks, int port, int choice);
    case (banks)
      1: return port % 4 + 4 * choice;
      4: return (port + 1 + choice) % 8;
      default: return (port + 1 + 4 * choice) % 8;
    endcase
  endfunction

  // Wait until every release pool holds at least depth accepted cells of every source.
  task automatic wait_pools(int depth);
    bit short;
    short = 1'b1;
    while (short) begin
      int held [8][8];
      clocks(8);
      short = 1'b0;
      for (int d = 0; d < 8; d++) begin
        for (int s = 0; s < 8; s++)
          held[d][s] = 0;
        foreach (release_pool[d][i])
          held[d][release_pool[d][i][47:45]]++;
        for (int s = 0; s < 8; s++)
          if (held[d][s] < depth)
            short = 1'b1;
      end
    end
  endtask

  // Size-1 cells at full rate on every link, with the ingress entries of every pipeline in one, two or four
  // banks (+banks=1, 2 or 4). The remote credits of such traffic drain only in cycles without a lookup to their
  // bank, so fewer banks give a lower rate once the credit queues have filled.
  task automatic test_banks();
    int banks;
    int fill;
    int cells;
    int warm_up;
    int window;
    int desc_rate;
    int release_rate;
    int rollback_rate;
    int low_cycles;
    int misses;
    string rates;

    banks = 2;
    void'($value$plusargs("banks=%d", banks));
    if (banks != 1 && banks != 2 && banks != 4) begin
      bench_fail($sformatf("+banks=%0d, where only 1, 2 and 4 are run", banks));
      finish();
    end
    $display("ingress entries in %0d banks", banks);

    // open thresholds and pools
    start();
    for (int p = 0; p < 8; p++) begin
      for (int port = 0; port < 16; port++)
        for (int choice = 0; choice < ((banks == 4) ? 4 : 2); choice++)
          ingress_threshold(p, port, bank_pg(banks, port, choice), 8191, COUNT_LIMIT, 0, 1'b0, 7);
      for (int port = 0; port < 15; port++)
        for (int queue = 0; queue < 16; queue++)
          egress_threshold(p, port, queue, COUNT_LIMIT, 7);
      pool_size(p, 0, COUNT_LIMIT);
      pool_size(p, 1, COUNT_LIMIT);
    end
    settle();

    // The queues hold enough cells for the pool fill, the warm-up and the window, so no link runs dry.
    fill = 128;
    warm_up = 600;
    window = 3000;
    cells = 8 * fill + warm_up + window + 400;
    accept_every_cell = 1'b1;
    release_by_cycle = 1'b1;
    for (int c = 0; c < cells; c++)
      for (int p = 0; p < 8; p++) begin
        int port;
        port = $urandom_range(0, 15);
        send_cell(p, STEP, $urandom_range(0, 14), 4 * $urandom_range(0, 3), port,
                  bank_pg(banks, port, $urandom_range(0, (banks == 4) ? 3 : 1)), 1);
      end

    // releases from filled pools, then the window
    wait_pools(fill);
    $display("release pools hold %0d cells of every source at cycle %0d", fill, cycle);
    misses = release_misses;
    auto_release(0);
    clocks(warm_up);
    desc_low_cycles = 0;
    measure(window, desc_rate, release_rate, rollback_rate);
    low_cycles = desc_low_cycles;
    misses = release_misses - misses;
    for (int p = 0; p < 8; p++)
      if (desc_queue[p].size() == 0)
        bench_fail($sformatf("pipe %0d ran out of cells before the end of the window", p));
    if (misses > 0)
      bench_fail($sformatf("%0d releases in the warm-up and window left the source order", misses));

    rates = "";
    for (int p = 0; p < 8; p++)
      rates = {rates, $sformatf(" %0d/%0d", count_desc[p] * 1000 / window, count_release[p] * 1000 / window)};
    $display("rates by pipeline (descriptors/releases):%s", rates);
    $display("FIGURE desc_ready_low_cycles %0d", low_cycles);
    $display("FIGURE release_rate_milli %0d", release_rate);
    require_rate("bank_rate_milli", desc_rate < release_rate ? desc_rate : release_rate);
    settle();
    accept_every_cell = 1'b0;
    final_check();
  endtask

  // Pipelines 0, 1 and 2 meet pipeline 3 every third cycle and otherwise share 4, 5 and 6 with pipeline 7,
  // while 3 feeds 7 and 4 to 6 feed 0 to 2. Every destination takes three cells in every three cycles.
  function automatic int three_to_one_steady(int p, int c);
    int phase;
    phase = c % 3;
    case (p)
      0, 1, 2: return (phase == 0) ? 3 : 4 + (p + phase - 1) % 3;
      3: return 7;
      7: return 4 + phase;
      default: return p - 4;
    endcase
  endfunction

  // Rotating permutation p -> p + 1 + k, k stepped every six cycles. In the first cycle of each step pipelines
  // 0, 1 and 2 all aim at pipeline 3, and the pipeline whose turn it was at 3 goes to a destination they left.
  // Pipeline 3 then gets nothing for two cycles while that pipeline fills the other two left free, so every
  // destination takes exactly three cells in those three cycles and the load stays at one a cycle.
  function automatic int three_to_one(int p, int c);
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

  // Routed fields of the head of pipeline p's queue for its offer in the next cycle
  function automatic void address_offer(int p);
    int route;
    route = desc_queue[p][0].route;
    if (route == 0)
      return;
    desc_queue[p][0].data[62:60] = 3'(route_destination(route, p, cycle + 1));
    if (route == -STEP)
      desc_queue[p][0].data[53:52] = desc_queue[p][0].data[57:56] ^ 2'(cycle + 1);
    else
      desc_queue[p][0].route = 0;
  endfunction

  function automatic int route_destination(int route, int p, int c);
    case (route)
      1: return (p + 1 + (c / 4) % 7) % 8;
      2: return three_to_one_steady(p, c);
      4: return (p + c) % 8;
      default: return three_to_one(p, c);
    endcase
  endfunction

  task automatic test_contention_r5();
    int desc_rate;
    int release_rate;
    int rollback_rate;

    start();
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    settle();

    for (int c = 0; c < 400; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, (p + 1) % 8, 64);
    auto_release(64);
    wait_queues_below(250);
    measure(200, desc_rate, release_rate, rollback_rate);
    require_rate("permutation_milli", desc_rate < release_rate ? desc_rate : release_rate);
    settle();

    auto_release(64);
    for (int c = 0; c < 420; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, MEET_STEADY, 64);
    wait_queues_below(270);
    measure(210, desc_rate, release_rate, rollback_rate);
    require_rate("three_to_one_milli", desc_rate);
    settle();

    auto_release(64);
    for (int c = 0; c < 420; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, MEET_BURST, 64);
    wait_queues_below(270);
    measure(210, desc_rate, release_rate, rollback_rate);
    require_rate("three_to_one_burst_milli", desc_rate);
    settle();
    final_check();
  endtask

  // Threshold writes while every egress view is busy, then while one destination is flooded.
  task automatic test_config_r3();
    int desc_rate;
    int release_rate;
    int rollback_rate;

    start();
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++) begin
      pool_size(p, 1, COUNT_LIMIT);
      for (int q = 0; q < 4; q++)
        egress_threshold(p, q, 0, 200, 7);
    end
    settle();

    for (int c = 0; c < 400; c++)
      for (int p = 0; p < 8; p++) begin
        int port;
        port = $urandom_range(0, 15);
        send_cell(p, ROTATE, $urandom_range(0, 3), 0, port, spread_pg(port), $urandom_range(1, 64));
        if (c % 40 == 20)
          egress_threshold(p, (c / 40) % 4, 0, ((c / 40) % 2) ? 2000 : 200, 7);
        if (c % 60 == 30)
          ingress_threshold(p, port, spread_pg(port), (c % 120 == 30) ? 4000 : 8191, COUNT_LIMIT, 0, 1'b0, 7);
      end
    auto_release(48);
    wait_queues_below(250);
    measure(200, desc_rate, release_rate, rollback_rate);
    $display("FIGURE permutation_with_writes_milli %0d", desc_rate);
    settle();

    for (int c = 0; c < 100; c++)
      for (int p = 0; p < 8; p++) begin
        int port;
        port = $urandom_range(0, 15);
        send_cell(p, 5, $urandom_range(0, 3), 0, port, spread_pg(port), $urandom_range(1, 64));
        if (p == 5 && c % 25 == 10)
          egress_threshold(5, (c / 25) % 4, 0, ((c / 25) % 2) ? 150 : 3000, 7);
      end
    auto_release(32);
    settle();
    final_check();
  endtask

  // Room left in a shared counter under its dynamic limit, from the model's settled state.
  function automatic longint shared_room(int view, int p, int index, longint pool, int alpha, longint cap);
    longint sum;
    longint limit;
    sum = model.shared_sum(view);
    limit = dyn_limit(pool, sum, alpha);
    if (cap < limit)
      limit = cap;
    return limit - ((view == 0) ? model.in_value(p, index, 1) : model.eg_value(p, index, 1));
  endfunction

  // Counters filled to each field's largest value, then a sticky over-credit.
  task automatic test_saturation_r4();
    longint room;
    bit [47:0] r;
    int edge_sizes [3];

    edge_sizes = '{7, 1, 1023};
    start();
    egress_threshold(1, 0, 0, COUNT_LIMIT, 0);
    egress_threshold(7, 6, 6, COUNT_LIMIT, 0);
    egress_threshold(6, 4, 4, 0, 15);
    pool_size(6, 1, COUNT_LIMIT);
    ingress_threshold(0, 1, 0, 8191, 0, 0, 1'b0, 0);
    ingress_threshold(0, 2, 1, 0, 0, 8191, 1'b1, 0);
    ingress_threshold(2, 3, 2, 0, COUNT_LIMIT, 0, 1'b0, 15);
    pool_size(2, 0, COUNT_LIMIT);
    for (int p = 3; p < 8; p++)
      for (int port = 0; port < 16; port++)
        ingress_threshold(p, port, spread_pg(port), 8191, 0, 8191, 1'b1, 0);
    ingress_threshold(0, 7, 0, 100, 0, 0, 1'b0, 0);
    egress_threshold(1, 7, 1, 100, 0);
    settle();

    // min and headroom of pipeline 0 to 8191, then cells that would wrap a 13-bit sum
    for (int n = 0; n < 8; n++) begin
      send_cell(0, 1, 0, 0, 1, 0, 1023);
      send_cell(0, 1, 0, 0, 2, 1, 1023);
    end
    foreach (edge_sizes[k]) begin
      send_cell(0, 1, 0, 0, 1, 0, edge_sizes[k]);
      send_cell(0, 1, 0, 0, 2, 1, edge_sizes[k]);
    end

    // shared of ingress pipeline 2 and egress pipeline 6 toward their dynamic limits
    for (int n = 0; n < 1024; n++)
      send_cell(2, 6, 4, 4, 3, 2, 1023);

    // egress min of pipeline 7 to 1,048,575 from five sources
    for (int n = 0; n < 1025; n++) begin
      int port;
      port = (n / 5) % 16;
      send_cell(3 + n % 5, 7, 6, 6, port, spread_pg(port), 1023);
    end
    settle();

    room = COUNT_LIMIT - model.eg_value(7, 6 * 16 + 6, 0);
    if (room > 0 && room <= 1023)
      send_cell(3, 7, 6, 6, 0, 0, int'(room));
    send_cell(3, 7, 6, 6, 0, 0, 1, 1);
    send_cell(3, 7, 6, 6, 0, 0, 1023, 1);
    settle();

    // exact edges of both dynamic limits once the sums have settled
    for (int step = 0; step < 4; step++) begin
      room = shared_room(0, 2, 3 * 8 + 2, COUNT_LIMIT, 15, COUNT_LIMIT);
      if (room > 1023)
        send_cell(2, 1, 0, 0, 3, 2, 1023);
      else begin
        if (room + 1 <= 1023)
          send_cell(2, 1, 0, 0, 3, 2, int'(room) + 1);
        if (room > 0)
          send_cell(2, 1, 0, 0, 3, 2, int'(room));
        send_cell(2, 1, 0, 0, 3, 2, 1);
      end
      room = shared_room(1, 6, 4 * 16 + 4, COUNT_LIMIT, 15, COUNT_LIMIT);
      if (room > 1023)
        send_cell(4, 6, 4, 4, 1, spread_pg(1), 1023);
      else begin
        if (room + 1 <= 1023)
          send_cell(4, 6, 4, 4, 1, spread_pg(1), int'(room) + 1);
        if (room > 0)
          send_cell(4, 6, 4, 4, 1, spread_pg(1), int'(room));
        send_cell(4, 6, 4, 4, 1, spread_pg(1), 1);
      end
      settle();
    end

    // Shared cells of pipeline 2 over four more entries, back to back, so that the cells still in flight when
    // the pool is reached take the ingress shared use past 1,048,575, where the view's shared total stops.
    for (int port = 8; port < 12; port++)
      ingress_threshold(2, port, 6, 0, COUNT_LIMIT, 0, 1'b0, 15);
    settle();
    for (int n = 0; n < 24; n++)
      send_cell(2, 1, 0, 0, 8 + n % 4, 6, 1023);
    settle();
    $display("ingress shared sum after the burst: %0d", model.shared_sum(0));

    // A release of a cell that was never admitted credits ingress pipeline 0 and egress pipeline 1.
    r = '0;
    r[47:45] = 3'd0;
    r[44:41] = 4'd7;
    r[40:38] = 3'd0;
    r[37:36] = 2'd0;
    r[35] = 1'b0;
    r[34:31] = 4'd7;
    r[30:27] = 4'd1;
    r[26:17] = 10'd5;
    release_cell(1, r);
    settle(100);
    for (int p = 0; p < 8; p++)
      send(p, config_word(5, 0, 0));
    settle();
    send_cell(0, 1, 7, 1, 7, 0, 100);
    settle();
    excess_credit_at_lookup();
    final_check();
  endtask

  // Pipeline 5 looks up bank 0 of its ingress view in every cycle, so that the excess credits of releases
  // entering pipeline 1 wait in the credit queue until the first cell of their entry takes them up. Entry 12/4
  // holds 1500 and gets 2051 credits of 1023, which stick its queue slot at all ones, where a wrapped sum would
  // leave 1021 and no error. Entry 13/5 gets one shared credit. The next cell of entry 12/4 must then find its
  // counter at the size of the cell that met the credits.
  task automatic excess_credit_at_lookup();
    bit [47:0] r;
    int filler_port [8];
    int filler_pg [8];

    filler_port = '{0, 1, 1, 2, 3, 3, 4, 4};
    filler_pg = '{4, 1, 5, 2, 3, 7, 0, 4};
    ingress_threshold(5, 12, 4, 1600, 0, 0, 1'b0, 0);
    ingress_threshold(5, 13, 5, 500, 0, 0, 1'b0, 0);
    send_cell(5, 1, 0, 0, 12, 4, 1023);
    send_cell(5, 1, 0, 0, 12, 4, 477);
    settle();

    r = '0;
    r[47:45] = 3'd5;
    r[44:41] = 4'd12;
    r[40:38] = 3'd4;
    r[37:36] = 2'd0;
    r[35] = 1'b0;
    r[34:31] = 4'd13;
    r[30:27] = 4'd13;
    r[26:17] = 10'd1023;
    for (int n = 0; n < 2051; n++)
      release_cell(1, r, (n == 0) ? 10 : 0);
    r[44:41] = 4'd13;
    r[40:38] = 3'd5;
    r[37:36] = 2'd1;
    release_cell(1, r);

    // unconfigured entries of bank 0, so every filler is dropped
    for (int n = 0; n < 2200; n++)
      send_cell(5, 5, 0, 0, filler_port[n % 8], filler_pg[n % 8], 1);
    send_cell(5, 1, 0, 0, 12, 4, 300);
    send_cell(5, 1, 0, 0, 13, 5, 300);
    for (int n = 0; n < 8; n++)
      send_cell(5, 5, 0, 0, filler_port[n], filler_pg[n], 1);
    settle();

    send_cell(5, 1, 0, 0, 12, 4, 1023);
    send_cell(5, 1, 0, 0, 13, 5, 300);
    settle();
  endtask

  // Credits of the stream entries (one ingress bank of pipeline p) arrive one a cycle for 80 cycles while a
  // credit of 1000 to the shared counter of entry port/pg waits in the same bank. With rollback 0 that credit
  // is a release, sent after ahead stream releases, and fillers dropped at ingress keep the bank busy while the
  // first credits arrive. With rollback 1 it is the rollback of a cell that the egress view rejects, and the
  // bank stays free, which keeps the remote-credit queue at one slot. Round robin in the queue, and the fuller
  // queue first or in turn, drain the credit within a few cycles, so the probe cell, which fits the dynamic
  // limit of pipeline probe only once that credit has left the ingress sum, must be taken as shared.
  task automatic starved_credit(int p, int dst, int probe, int port, int pg, int stream_port [7],
                                int stream_pg [7], int entries, int filler_port, int filler_pg, int fillers,
                                int filler_gap, int ahead, bit rollback);
    longint sum;

    ingress_threshold(p, port, pg, 0, COUNT_LIMIT, 0, 1'b0, 7);
    for (int k = 0; k < entries; k++)
      ingress_threshold(p, stream_port[k], stream_pg[k], 8191, 0, 0, 1'b0, 0);
    pool_size(p, 0, COUNT_LIMIT);
    egress_threshold(dst, 14, 0, COUNT_LIMIT, 0);
    ingress_threshold(probe, 13, 6, 0, COUNT_LIMIT, 0, 1'b0, 7);
    egress_threshold(probe, 14, 0, COUNT_LIMIT, 0);
    settle();
    if (!rollback)
      send_cell(p, dst, 14, 0, port, pg, 1000);
    for (int i = 0; i < 80; i++)
      send_cell(p, dst, 14, 0, stream_port[i % entries], stream_pg[i % entries], 1);
    settle();
    sort_releases(dst);
    sum = model.shared_sum(0) - (rollback ? 0 : 1000);
    pool_size(probe, 0, int'(sum) + 600);
    settle();

    // egress entry 13/5 is never written and the egress pool of dst is zero, so the reservation is rejected
    if (rollback)
      send_cell(p, dst, 13, 5, port, pg, 1000);
    for (int i = 0; i < 80; i++) begin
      if (!rollback && i == ahead)
        release_held(dst, port, pg);
      release_held(dst, stream_port[i % entries], stream_pg[i % entries], (i == 0 && rollback) ? 2 : 0);
    end
    for (int n = 0; n < fillers; n++)
      send_cell(p, dst, 14, 0, filler_port, filler_pg, 1, (n == 0) ? filler_gap : 0);
    send_cell(probe, probe, 14, 0, 13, 6, 500, 49);
    expect_in_class(probe, 1);
    settle();
    drain();
  endtask

  task automatic drain_order();
    int ports [7];
    int pgs [7];

    // pipeline 0, bank 3: the credit sits in the first slot of its queue while two entries take turns
    ports = '{0, 1, 0, 0, 0, 0, 0};
    pgs = '{3, 2, 0, 0, 0, 0, 0};
    starved_credit(0, 1, 4, 2, 1, ports, pgs, 2, 3, 0, 6, 4, 0, 1'b0);

    // pipeline 2, bank 0: a rollback against remote credits that keep their queue at one slot
    ports = '{1, 2, 0, 0, 0, 0, 0};
    pgs = '{1, 2, 0, 0, 0, 0, 0};
    starved_credit(2, 3, 5, 4, 0, ports, pgs, 2, 0, 0, 0, 0, 0, 1'b1);

    // Pipeline 6, bank 1: seven entries in turn, the credit after five, six or seven of them. Each case
    // starts from reset, so that the queue's round-robin pointer starts at the first slot.
    ports = '{0, 1, 2, 3, 4, 5, 6};
    pgs = '{1, 0, 3, 2, 1, 0, 3};
    for (int ahead = 5; ahead < 8; ahead++) begin
      if (ahead > 5)
        start();
      starved_credit(6, 7, 4, 7, 2, ports, pgs, 7, 8, 1, 5, 5, ahead, 1'b0);
    end
  endtask

  // Pool size written below the shared use while it grows, then the dynamic limit over alpha codes.
  task automatic test_pool_r11();
    longint sum;
    longint pool;
    longint room;
    int alphas [8];

    start();
    drain_order();
    for (int p = 0; p < 8; p++) begin
      for (int port = 0; port < 8; port++)
        ingress_threshold(p, port, 0, 0, COUNT_LIMIT, 0, 1'b0, 7);
      ingress_threshold(p, 10, 3, 8191, 0, 0, 1'b0, 7);
      egress_threshold(p, 14, 0, COUNT_LIMIT, 0);
      pool_size(p, 0, 3000);
      pool_size(p, 1, COUNT_LIMIT);
    end
    settle();

    for (int c = 0; c < 300; c++)
      for (int p = 0; p < 8; p++) begin
        if (p == 0 && c == 150)
          pool_size(0, 0, 800);
        if (p == 3 && c == 150)
          pool_size(3, 1, 1000);
        send_cell(p, ROTATE, $urandom_range(0, 7), 0, $urandom_range(0, 7), 0,
             $urandom_range(16, 64));
      end
    settle();
    $display("FIGURE pool_overrun_units %0d", model.shared_sum(0) - 3000);
    if (model.shared_sum(0) - 3000 > 8 * 10 * 1023)
      bench_fail("ingress shared use passed its pool by more than the stated bound");

    // one cell just over the limit, then one that fills it exactly
    alphas = '{0, 3, 7, 11, 15, 2, 7, 13};
    for (int p = 0; p < 8; p++) begin
      int view;
      view = (p < 5) ? 0 : 1;
      sum = model.shared_sum(view);
      pool = sum + (500 * 128 + (1 << alphas[p]) - 1) / (1 << alphas[p]);
      if (pool > COUNT_LIMIT)
        pool = COUNT_LIMIT;
      if (view == 0)
        ingress_threshold(p, 9, 1, 0, COUNT_LIMIT, 0, 1'b0, alphas[p]);
      else
        egress_threshold(p, 9, 2, 0, alphas[p]);
      pool_size(p, view, int'(pool));
    end
    settle();
    for (int p = 0; p < 8; p++) begin
      if (p < 5) begin
        room = shared_room(0, p, 9 * 8 + 1, model.in_pool[p], alphas[p], COUNT_LIMIT);
        if (room >= 0 && room < 1023) begin
          send_cell(p, p, 14, 0, 9, 1, int'(room) + 1);
          send_cell(p, p, 14, 0, 9, 1, int'(room));
        end
      end
      else begin
        room = shared_room(1, p, 9 * 16 + 2, model.eg_pool[p], alphas[p], COUNT_LIMIT);
        if (room >= 0 && room < 1023) begin
          send_cell(p, p, 9, 2, 10, 3, int'(room) + 1);
          send_cell(p, p, 9, 2, 10, 3, int'(room));
        end
      end
    end
    settle();
    final_check();
  endtask

  // Cells of pipeline p against releases at dst, the release leading by lead cycles and the gap
  // growing by one each step, so that one step meets in the cycle of the lookup.
  task automatic sweep_offsets(int p, int dst, int lead, int dst_port_base, int queue, int port_base, int pg,
                               bit egress);
    int step;
    step = 0;
    while (release_pool[dst].size() > 0) begin
      release_cell(dst, release_pool[dst].pop_front(), (step == 0 && lead > 0) ? lead : 0);
      step++;
    end
    for (int k = 0; k < step; k++) begin
      int gap;
      gap = (k == 0) ? ((lead < 0) ? -lead : 0) : 1;
      if (egress)
        send_cell(p, dst, dst_port_base + k, queue, port_base, pg, 200, gap);
      else
        send_cell(p, dst, 14, 0, port_base + k, pg, 200, gap);
    end
  endtask

  // Same-entry hazards: X, Y, X lookups, a lookup meeting a credit, and a credit queue kept full.
  task automatic test_bypass_r1();
    int desc_rate;
    int release_rate;
    int rollback_rate;

    start();
    for (int p = 0; p < 8; p++)
      egress_threshold(p, 14, 0, COUNT_LIMIT, 0);
    for (int g = 0; g < 4; g++) begin
      ingress_threshold(0, 4 + g, (4 + g) % 4, 150, 0, 0, 1'b0, 0);
      ingress_threshold(0, 8 + g, (8 + g) % 4, 1000, 0, 0, 1'b0, 0);
      ingress_threshold(1, 4 + g, (4 + g) % 4, 150, 0, 0, 1'b0, 0);
      ingress_threshold(1, 8 + g, ((8 + g) % 4) ^ 1, 1000, 0, 0, 1'b0, 0);
      egress_threshold(2, g, g, 150, 0);
      egress_threshold(2, 4 + g, g, 1000, 0);
    end
    ingress_threshold(3, 0, 0, 8191, 0, 0, 1'b0, 0);
    ingress_threshold(4, 0, 0, 8191, 0, 0, 1'b0, 0);
    settle();

    // X, Y, X with 0 to 3 idle cycles between them, in one bank and across banks
    for (int g = 0; g < 4; g++) begin
      send_cell(0, 4, 14, 0, 4 + g, (4 + g) % 4, 100, 8);
      send_cell(0, 4, 14, 0, 8 + g, (8 + g) % 4, 100, g);
      send_cell(0, 4, 14, 0, 4 + g, (4 + g) % 4, 100, g);
      send_cell(1, 4, 14, 0, 4 + g, (4 + g) % 4, 100, 8);
      send_cell(1, 4, 14, 0, 8 + g, ((8 + g) % 4) ^ 1, 100, g);
      send_cell(1, 4, 14, 0, 4 + g, (4 + g) % 4, 100, g);
      send_cell(3, 2, g, g, 0, 0, 100, 8);
      send_cell(3, 2, 4 + g, g, 0, 0, 100, g);
      send_cell(3, 2, g, g, 0, 0, 100, g);
    end
    settle();
    drain();

    // lookup against credit: ingress in pipelines 5 to 7, egress in pipelines 0 and 1
    for (int p = 5; p < 8; p++)
      for (int k = 0; k < 15; k++)
        ingress_threshold(p, k, 2, 300, 0, 0, 1'b0, 0);
    for (int dst = 0; dst < 2; dst++)
      for (int k = 0; k < 8; k++)
        egress_threshold(dst, k, 1, 300, 0);
    settle();
    for (int p = 5; p < 8; p++)
      for (int k = 0; k < 15; k++)
        send_cell(p, 5 + (p - 4) % 3, 14, 0, k, 2, 200);
    for (int k = 0; k < 8; k++) begin
      send_cell(3, 0, k, 1, 0, 0, 200);
      send_cell(4, 1, k, 1, 0, 0, 200);
    end
    settle();
    sweep_offsets(5, 6, 20, 0, 0, 0, 2, 1'b0);
    sweep_offsets(6, 7, 5, 0, 0, 0, 2, 1'b0);
    sweep_offsets(7, 5, -10, 0, 0, 0, 2, 1'b0);
    sweep_offsets(3, 0, 12, 0, 1, 0, 0, 1'b1);
    sweep_offsets(4, 1, 4, 0, 1, 0, 0, 1'b1);
    settle();
    drain();

    // one ingress bank of pipeline 4 takes a lookup every cycle while rollbacks and remote credits queue for it
    for (int j = 0; j < 15; j++)
      ingress_threshold(4, j, j % 4, 8191, 0, 0, 1'b0, 0);
    settle();
    for (int n = 0; n < 150; n++)
      send_cell(4, 5, 14, 0, n % 15, (n % 15) % 4, 50);
    settle();
    while (release_pool[5].size() > 0)
      release_cell(5, release_pool[5].pop_front());
    for (int n = 0; n < 200; n++)
      send_cell(4, 6, 13, 0, n % 15, (n % 15) % 4, 50);
    clocks(20);
    measure(120, desc_rate, release_rate, rollback_rate);
    $display("FIGURE bank_stress_milli %0d", count_desc[4] * 1000 / 120);
    settle();
    drain();
    queued_credit_cases();
    final_check();
  endtask

  // Credits that wait in a credit queue while lookups keep their bank busy.
  task automatic queued_credit_cases();
    int ports [9];
    int groups [9];
    int filler_port [3];
    int filler_pg [3];

    // Rollbacks of eight entries fill the rollback queue of bank 3 in pipeline 0 while cells of entry 0/3 are
    // looked up in every cycle. The last one, of entry 4/3, takes the last slot, and its word address differs
    // from that of 0/3 only in bit 3. Egress entry 13/5 of pipeline 1 is never written.
    ports = '{1, 2, 3, 5, 6, 9, 10, 4, 0};
    groups = '{2, 1, 0, 2, 1, 2, 1, 3, 3};
    for (int k = 0; k < 9; k++)
      ingress_threshold(0, ports[k], groups[k], 8191, 0, 0, 1'b0, 0);
    settle();
    for (int k = 0; k < 8; k++)
      send_cell(0, 1, 13, 5, ports[k], groups[k], 500);
    for (int n = 0; n < 40; n++)
      send_cell(0, 1, 14, 0, 0, 3, 1);
    settle();
    drain();

    // Releases credit bank 1 of pipeline 5 in consecutive cycles while fillers keep the bank busy: four
    // entries, then a min and a shared cell of entry 9/0, whose credits meet in the fifth slot of the queue.
    // Credits of different classes never merge.
    ports = '{13, 4, 8, 12, 0, 0, 0, 0, 0};
    groups = '{0, 1, 1, 5, 0, 0, 0, 0, 0};
    for (int k = 0; k < 4; k++)
      ingress_threshold(5, ports[k], groups[k], 8191, 0, 0, 1'b0, 0);
    ingress_threshold(5, 9, 0, 100, COUNT_LIMIT, 0, 1'b0, 7);
    pool_size(5, 0, COUNT_LIMIT);
    settle();
    for (int k = 0; k < 4; k++)
      send_cell(5, 6, 14, 0, ports[k], groups[k], 10);
    send_cell(5, 6, 14, 0, 9, 0, 100);
    send_cell(5, 6, 14, 0, 9, 0, 100);
    settle();
    sort_releases(6);
    for (int k = 0; k < 4; k++)
      release_held(6, ports[k], groups[k]);
    release_held(6, 9, 0);
    release_held(6, 9, 0);
    filler_port = '{12, 1, 5};
    filler_pg = '{1, 4, 4};
    for (int n = 0; n < 16; n++)
      send_cell(5, 5, 0, 0, filler_port[n % 3], filler_pg[n % 3], 1, (n == 0) ? 3 : 0);
    settle();
    drain();

    // Credits of eight entries fill the remote-credit queue of bank 3 in pipeline 3 while fillers keep the
    // bank busy, and the cell of the last entry then takes its credit from the last slot.
    ports = '{0, 1, 2, 3, 4, 5, 6, 7, 0};
    groups = '{3, 2, 1, 0, 3, 2, 1, 0, 0};
    for (int k = 0; k < 8; k++)
      ingress_threshold(3, ports[k], groups[k], 8191, 0, 0, 1'b0, 0);
    settle();
    for (int k = 0; k < 8; k++)
      send_cell(3, 4, 14, 0, ports[k], groups[k], 10);
    settle();
    sort_releases(4);
    for (int k = 0; k < 8; k++)
      release_held(4, ports[k], groups[k]);
    filler_port = '{8, 9, 11};
    filler_pg = '{3, 2, 0};
    for (int n = 0; n < 16; n++)
      send_cell(3, 3, 0, 0, filler_port[n % 3], filler_pg[n % 3], 1, (n == 0) ? 4 : 0);
    send_cell(3, 4, 14, 0, 7, 0, 10);
    settle();
    drain();

    // Releases of nine entries of egress bank 0 in pipeline 0 fill its credit queue while reservations from
    // pipeline 2 look that bank up in every cycle, so that reservations wait in the request input queue.
    ports = '{8, 9, 10, 11, 12, 13, 14, 15, 8};
    groups = '{4, 5, 6, 7, 4, 5, 6, 7, 8};
    for (int k = 0; k < 9; k++)
      egress_threshold(0, ports[k], groups[k], COUNT_LIMIT, 0);
    egress_threshold(0, 12, 8, COUNT_LIMIT, 0);
    ingress_threshold(1, 12, 0, 8191, 0, 0, 1'b0, 0);
    ingress_threshold(2, 12, 0, 8191, 0, 0, 1'b0, 0);
    settle();
    for (int k = 0; k < 9; k++)
      send_cell(1, 0, ports[k], groups[k], 12, 0, 10);
    settle();
    for (int k = 0; release_pool[0].size() > 0; k++)
      release_cell(0, release_pool[0].pop_front(), (k == 0) ? 8 : 0);
    for (int n = 0; n < 40; n++)
      send_cell(2, 0, 12, 8, 12, 0, 1);
    settle();
    drain();
  endtask

  // Slow verdict links, then eight release links crediting one source pipeline.
  task automatic test_backpressure();
    start();
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    settle();
    desc_low_cycles = 0;
    release_low_cycles = 0;

    for (int c = 0; c < 400; c++)
      spread_cell(0, c % 8, 64);
    for (int p = 1; p < 8; p++) begin
      verdict_ready_pct[p] = $urandom_range(20, 80);
      for (int c = 0; c < 250; c++) begin
        int port;
        port = $urandom_range(0, 15);
        send_cell(p, $urandom_range(0, 7), $urandom_range(0, 7), 0, port, spread_pg(port), $urandom_range(1, 64),
             $urandom_range(0, 2));
      end
    end
    settle();

    for (int p = 0; p < 8; p++) begin
      verdict_ready_pct[p] = $urandom_range(30, 90);
      for (int c = 0; c < 150; c++)
        spread_cell(p, $urandom_range(0, 7), 64);
    end
    auto_release(0);
    settle();
    for (int p = 0; p < 8; p++)
      verdict_ready_pct[p] = 100;
    $display("FIGURE desc_ready_low_cycles %0d", desc_low_cycles);
    $display("FIGURE release_ready_low_cycles %0d", release_low_cycles);
    if (desc_low_cycles == 0)
      bench_fail("descriptor links were never held back");
    if (release_low_cycles == 0)
      bench_fail("release links were never held back");

    // Every link releases its cells in random order, so that the credit plane meets random destinations at
    // full load.
    defaults();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 100; c++)
        spread_cell(p, $urandom_range(0, 7), 64);
    settle();
    for (int p = 0; p < 8; p++) begin
      release_pool[p].shuffle();
      while (release_pool[p].size() > 0)
        release_cell(p, release_pool[p].pop_front());
    end
    settle();
    final_check();
  endtask

  function automatic void random_offers(int count);
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < count; n++) begin
        desc_item_t item;
        release_item_t offer;
        item.data = {$urandom(), $urandom()};
        item.gap = $urandom_range(0, 1);
        item.route = 0;
        desc_queue[p].push_back(item);
        offer.data = {$urandom(), $urandom()};
        offer.gap = $urandom_range(0, 1);
        release_queue[p].push_back(offer);
      end
  endfunction

  // Offers from the first cycle after reset, taken in the first cycle each link is ready.
  task automatic first_access();
    bit [47:0] r;
    r = '0;
    for (int p = 0; p < 8; p++) begin
      r[47:45] = p[2:0];
      send(p, config_word(5, 0, 0));
      send_cell(p, (p + 1) % 8, 0, 0, 0, 0, 0);
      send_cell(p, (p + 2) % 8, 1, 1, 1, 1, 10);
      release_cell(p, r);
    end
    first_ready_check = 1'b1;
  endtask

  task automatic test_reset();
    // random start, with traffic offered before and during a reset of minimum length
    for (int p = 0; p < 8; p++)
      verdict_ready_pct[p] = 50;
    thru_toggle = 1'b1;
    random_offers(40);
    clocks(30);
    rst_n = 1'b0;
    model.reset();
    clocks(RESET_CYCLES);
    flush_bench();
    defaults();
    rst_n = 1'b1;
    tracking = 1'b1;
    first_access();
    wait_ready();
    settle();

    // reset alone in mid-traffic
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    settle();
    for (int c = 0; c < 200; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, $urandom_range(0, 7), 64);
    auto_release(16, 20);
    clocks($urandom_range(60, 120));
    reset_dut(RESET_CYCLES);
    first_access();
    wait_ready();
    settle();

    // again with the verdict links held back, so that the trackers are full when reset comes
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    settle();
    for (int p = 0; p < 8; p++) begin
      verdict_ready_pct[p] = 30;
      for (int c = 0; c < 100; c++)
        spread_cell(p, $urandom_range(0, 7), 64);
    end
    auto_release(8);
    clocks($urandom_range(40, 80));
    reset_dut(RESET_CYCLES);
    first_access();
    wait_ready();
    settle();
    thru_toggle = 1'b0;

    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    for (int c = 0; c < 60; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, $urandom_range(0, 7), 64);
    settle();
    final_check();
  endtask

  // Size-0 cells, no-operation targets, the staging register and the class ladders.
  task automatic test_rules();
    bit [63:0] word;

    start();
    for (int p = 0; p < 8; p++) begin
      send_cell(p, (p + 3) % 8, 5, 5, 5, 5, 0);
      send(p, config_word(5, 0, 0));
      send(p, config_word(6, 0, 0));
      send(p, config_word(7, 0, 0));
      egress_threshold(p, 14, 0, COUNT_LIMIT, 0);
      pool_size(p, 0, COUNT_LIMIT);
    end
    settle();

    // one staged low half serves two words, which then differ only in their high halves
    word = '0;
    word[12:0] = 13'd100;
    word[32:13] = 20'd300;
    word[45:33] = 13'd250;
    word[50:47] = 4'd7;
    send(0, config_word(0, 0, word[31:0]));
    send(0, config_word(1, 2 * 8 + 3, word[63:32]));
    word[46] = 1'b1;
    send(0, config_word(1, 3 * 8 + 4, word[63:32]));
    settle();
    for (int n = 0; n < 12; n++) begin
      send_cell(0, 0, 14, 0, 2, 3, 60);
      send_cell(0, 0, 14, 0, 3, 4, 60);
    end

    for (int p = 1; p < 8; p++)
      ingress_threshold(p, p, 1, 100 + p * 50, 300 + p * 100, 400, p % 2, 7);
    settle();
    for (int p = 1; p < 8; p++)
      for (int n = 0; n < 24; n++)
        send_cell(p, p, 14, 0, p, 1, $urandom_range(1, 120));

    // egress ladder in pipeline 2, fed by pipeline 2 alone so that its sum is exact
    egress_threshold(2, 3, 3, 150, 7);
    pool_size(2, 1, 600);
    ingress_threshold(2, 12, 0, 8191, 0, 0, 1'b0, 0);
    for (int n = 0; n < 16; n++)
      send_cell(2, 2, 3, 3, 12, 0, $urandom_range(20, 80), 12);
    settle();
    final_check();
  endtask

  // Shift phase of the edges of one through-bus word from cycle from to cycle to, counted from cycle base:
  // -1 with no edge, -2 when the edges fall in more than one phase.
  function automatic int shift_phase(int edges [$], int from, int to, int base);
    int phase;
    phase = -1;
    foreach (edges[k])
      if (edges[k] >= from && edges[k] < to) begin
        if (phase == -1)
          phase = (edges[k] - base) % 4;
        else if (phase != (edges[k] - base) % 4)
          phase = -2;
      end
    return phase;
  endfunction

  // A fall of scan_en inside the stop window of a rise, then a rise in the first capture cycle. Each 32-bit
  // word of thru_in carries the cycle count, so every edge of the word's group changes thru_out. Shift edges
  // are only compared where seen, because in a scanned netlist these registers shift chain data.
  task automatic scan_enable_changes();
    int first;
    int fall;
    int rise;
    int stop;
    int again;
    int last;
    logic [511:0] previous;
    int edges [16][$];

    first = cycle + 4;
    fall = first + 4;
    rise = fall + 10;
    stop = rise + 40;
    again = stop + 30;
    last = again + 30;
    previous = thru_out;
    while (cycle < last) begin
      if (cycle == first || cycle == rise || cycle == again)
        scan_en = 1'b1;
      if (cycle == fall || cycle == stop)
        scan_en = 1'b0;
      scan_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      thru_in = {16{cycle}};
      @(negedge clk);
      for (int w = 0; w < 16; w++)
        if (thru_out[32*w +: 32] !== previous[32*w +: 32])
          edges[w].push_back(cycle - 1);
      previous = thru_out;
    end

    for (int w = 0; w < 16; w++) begin
      int phase;
      int reference;
      bit launch;
      bit capture;
      launch = 1'b0;
      capture = 1'b0;
      foreach (edges[w][k]) begin
        int e;
        e = edges[w][k];
        if (e == fall + 10)
          launch = 1'b1;
        else if (e == fall + 11)
          capture = 1'b1;
        else if (e < rise + 10 || (e >= again + 2 && e < again + 10))
          bench_fail($sformatf("thru_out word %0d changed at the end of cycle %0d, inside a stop window", w, e));
      end
      if (!launch || !capture)
        bench_fail($sformatf("thru_out word %0d missed a capture edge after a restarted stop window", w));
      phase = shift_phase(edges[w], rise + 10, stop, rise + 10);
      reference = shift_phase(edges[w], again + 10, last, again + 10);
      if (phase == -2 || reference == -2)
        bench_fail($sformatf("thru_out word %0d shifted in more than one phase", w));
      else if (phase >= 0 && reference >= 0 && phase != reference)
        bench_fail($sformatf("thru_out word %0d shifted in phase %0d after the capture cut short, %0d from halt", w,
                             phase, reference));
    end
    scan_en = 1'b0;
    repeat (30)
      @(negedge clk);
  endtask

  // Functional operation after a pass through shift and capture and a reset.
  task automatic test_test_mode();
    start();
    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    settle();
    for (int c = 0; c < 80; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, $urandom_range(0, 7), 64);
    auto_release(0);
    settle();

    // Test mode is entered three times with traffic still offered, so that the partitions look up and count
    // through the shift frames, where every macro must stay idle. The protocol's reset follows each time.
    adm_shift_window::accesses = 0;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        reset_dut(RESET_CYCLES);
        wait_ready();
        open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
        for (int p = 0; p < 8; p++)
          pool_size(p, 1, COUNT_LIMIT);
        settle();
      end
      for (int c = 0; c < 200; c++)
        for (int p = 0; p < 8; p++) begin
          int port;
          port = $urandom_range(0, 15);
          send_cell(p, $urandom_range(0, 7), $urandom_range(0, 15), $urandom_range(0, 15), port, spread_pg(port),
                    $urandom_range(1, 64));
        end
      clocks(20);
      tracking = 1'b0;
      test_mode = 1'b1;
      for (int k = 0; k < 4; k++) begin
        scan_en = (k % 2 == 0);
        for (int n = 0; n < (scan_en ? 160 : 40); n++) begin
          scan_in = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
          thru_in = {16{cycle}};
          @(negedge clk);
        end
      end
      if (round == 2)
        scan_enable_changes();
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
    end
    if (adm_shift_window::accesses != 0)
      bench_fail($sformatf("%0d memory accesses at shift edges, the first in %s", adm_shift_window::accesses,
                           adm_shift_window::first_access));
    model.reset();
    reset_dut(RESET_CYCLES);
    wait_ready();

    open_ingress(8191, COUNT_LIMIT, 0, 1'b0, 7);
    for (int p = 0; p < 8; p++)
      pool_size(p, 1, COUNT_LIMIT);
    for (int c = 0; c < 100; c++)
      for (int p = 0; p < 8; p++)
        spread_cell(p, $urandom_range(0, 7), 64);
    auto_release(8);
    settle();
    final_check();
  endtask

  // Random thresholds near the traffic, random links and releases.
  task automatic test_random();
    int ports [8][$];
    int pgs [8][$];

    start();
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 12; k++) begin
        int port;
        int pg;
        port = $urandom_range(0, 14);
        pg = $urandom_range(0, 7);
        ports[p].push_back(port);
        pgs[p].push_back(pg);
        ingress_threshold(p, port, pg, $urandom_range(0, 2000), $urandom_range(0, 5000), $urandom_range(0, 1000),
                          $urandom_range(0, 1), $urandom_range(4, 10));
      end
      for (int k = 0; k < 3; k++)
        egress_threshold(p, k, k, $urandom_range(0, 3000), $urandom_range(4, 10));
      pool_size(p, 0, $urandom_range(2000, 60000));
      pool_size(p, 1, $urandom_range(0, 60000));
    end
    settle();

    for (int p = 0; p < 8; p++) begin
      verdict_ready_pct[p] = $urandom_range(50, 100);
      for (int c = 0; c < 400; c++) begin
        int k;
        k = $urandom_range(0, 11);
        send_cell(p, $urandom_range(0, 7), $urandom_range(0, 3), $urandom_range(0, 3), ports[p][k], pgs[p][k],
             $urandom_range(0, 300), $urandom_range(0, 2));
        if (c % 97 == 50) begin
          k = $urandom_range(0, 11);
          ingress_threshold(p, ports[p][k], pgs[p][k], $urandom_range(0, 2000), $urandom_range(0, 5000),
                            $urandom_range(0, 1000), $urandom_range(0, 1), $urandom_range(4, 10));
        end
        if (c % 131 == 70)
          egress_threshold(p, c % 3, c % 3, $urandom_range(0, 3000), $urandom_range(4, 10));
      end
    end
    auto_release($urandom_range(0, 40), $urandom_range(0, 30));
    settle();
    final_check();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "classes": test_classes_r2();
      "banks": test_banks();
      "contention": test_contention_r5();
      "config": test_config_r3();
      "saturation": test_saturation_r4();
      "pool": test_pool_r11();
      "bypass": test_bypass_r1();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "rules": test_rules();
      "test_mode": test_test_mode();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    model = new();
    cycle = 0;
    bench_errors = 0;
    tracking = 1'b0;
    measuring = 1'b0;
    rst_n = 1'b1;
    prev_rst_n = 1'b1;
    reset_fall = -1000;
    reset_rise = -1000;
    desc_since_reset = 1'b0;
    first_ready_check = 1'b0;
    ready_seen = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    desc_data = '0;
    verdict_ready = '0;
    release_valid = '0;
    release_data = '0;
    for (int w = 0; w < 16; w++)
      thru_in[32*w +: 32] = $urandom();
    thru_toggle = 1'b0;
    thru_phase = 1'b0;
    thru_known = 0;
    thru_past1 = '0;
    thru_past2 = '0;
    desc_low_cycles = 0;
    release_low_cycles = 0;
    shift_cycles = 0;
    release_misses = 0;
    for (int p = 0; p < 8; p++) begin
      tag_next[p] = 9'(p * 64);
      verdict_held[p] = 1'b0;
      verdict_last[p] = '0;
      release_from_pool[p] = 1'b0;
      release_started[p] = 1'b0;
      count_desc[p] = 0;
      count_release[p] = 0;
      count_rollback[p] = 0;
    end
    defaults();
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    max_cycles = 40000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    run_test(test_name);
    finish();
  end

endmodule
