`timescale 1ns/1ps
// Transaction-level reference model of the admission views, checked at quiet points of the testbench.
package adm_ref_model;

  localparam int PIPES = 8;
  localparam longint COUNT_MAX = 64'd1048575;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int OP_LOOKUP = 0;
  localparam int OP_CREDIT = 1;
  localparam int OP_WRITE = 2;

  // An operation on one counter entry. The cycle in which it takes effect lies in [lo, hi], and the first
  // lookup that sees it in the pool sum lies in [slo, shi].
  typedef struct {
    int kind;
    int view;                           // 0 ingress, 1 egress
    int pipe;                           // pipeline that holds the entry
    int index;
    int lo;
    int hi;
    int slo;
    int shi;
    int stream;                         // source pipeline of a lookup, write or rollback, -1 for a release
    int seq;                            // descriptor number in its stream
    int after_seq;                      // rollback: after every lookup of its stream up to this one
    longint delta [3];
    int txn;
    bit [31:0] word;
  } op_t;

  typedef struct {
    int pipe;
    int seq;
    int t;                              // descriptor transfer
    int v;                              // verdict transfer
    int first;                          // first cycle the verdict was offered
    bit [63:0] desc;
    bit [15:0] verdict;
    bit [63:0] in_word;                 // ingress threshold word seen by the lookup
    int in_op;
    int eg_op;
  } txn_t;

  typedef struct {
    int view;
    int pipe;
    int lo;
    int hi;
    int seq;
    longint value;
  } pool_event_t;

  function automatic longint dyn_limit(longint pool, longint sum, int alpha);
    longint diff;
    diff = pool - sum;
    if (diff < 0)
      diff = 0;
    diff = (diff << alpha) >> 7;
    if (diff > COUNT_MAX)
      diff = COUNT_MAX;
    return diff;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  class adm_model;

    // WINDOWS, IN CYCLES
    int in_lookup_min = 1;              // descriptor transfer to ingress lookup
    int in_lookup_slack = 0;            // extra delay of a lookup with no back-pressure near it, -1 for unknown
    int stall_margin = 5;               // cycles after the transfer in which back-pressure means a stall
    int eg_lookup_min = 8;              // descriptor transfer to egress lookup
    int answer_min = 9;                 // egress lookup to the first cycle of its verdict
    int release_eg_min = 2;             // release transfer to egress credit
    int release_eg_max = 8;
    int release_in_min = 6;             // release transfer to ingress credit in the source pipeline
    int sum_delay = 10;                 // charge to first lookup that sees it in the pool sum
    int sticky_quiet = 64;

    // STATE AT THE LAST QUIET POINT
    longint in_count [PIPES][128][3];
    longint eg_count [PIPES][256][3];
    bit [63:0] in_thr [PIPES][128];
    bit [31:0] eg_thr [PIPES][256];
    bit in_written [PIPES][128];
    bit eg_written [PIPES][256];
    bit in_touched [PIPES][128];
    bit eg_touched [PIPES][256];
    longint in_pool [PIPES];
    longint eg_pool [PIPES];
    bit [31:0] staged [PIPES];
    bit sticky [PIPES];

    // PORT LOGS SINCE THE LAST QUIET POINT
    int desc_time [PIPES][$];
    bit [63:0] desc_data [PIPES][$];
    int verdict_time [PIPES][$];
    int verdict_first [PIPES][$];       // first cycle the verdict was offered
    bit [15:0] verdict_data [PIPES][$];
    int ready_low [PIPES][$];
    int release_pipe [$];
    int release_time [$];
    bit [47:0] release_data [$];

    // RESULTS
    int errors;
    int checked;
    int exact;
    int reported;
    int report_limit = 40;

    // WORK LISTS OF ONE CHECK
    op_t ops [$];
    txn_t txns [$];
    int entry_ops [int][$];
    pool_event_t pools [$];
    longint sum_keys [2][4][$];
    longint sum_prefix [2][4][$];
    longint sum_base [2];

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 128; i++) begin
          for (int f = 0; f < 3; f++)
            in_count[p][i][f] = 0;
          in_thr[p][i] = '0;
          in_written[p][i] = 1'b0;
          in_touched[p][i] = 1'b0;
        end
        for (int i = 0; i < 256; i++) begin
          for (int f = 0; f < 3; f++)
            eg_count[p][i][f] = 0;
          eg_thr[p][i] = '0;
          eg_written[p][i] = 1'b0;
          eg_touched[p][i] = 1'b0;
        end
        in_pool[p] = 0;
        eg_pool[p] = 0;
        staged[p] = '0;
        sticky[p] = 1'b0;
      end
      clear_logs();
    endfunction

    function void clear_logs();
      for (int p = 0; p < PIPES; p++) begin
        desc_time[p].delete();
        desc_data[p].delete();
        verdict_time[p].delete();
        verdict_first[p].delete();
        verdict_data[p].delete();
        ready_low[p].delete();
      end
      release_pipe.delete();
      release_time.delete();
      release_data.delete();
    endfunction

    // Everything in flight is lost, and every register returns to zero.
    function void reset();
      clear();
    endfunction

    function void log_desc(int p, int cycle, bit [63:0] data);
      desc_time[p].push_back(cycle);
      desc_data[p].push_back(data);
    endfunction

    function void log_verdict(int p, int cycle, int first, bit [15:0] data);
      verdict_time[p].push_back(cycle);
      verdict_first[p].push_back(first);
      verdict_data[p].push_back(data);
    endfunction

    function void log_ready_low(int p, int cycle);
      ready_low[p].push_back(cycle);
    endfunction

    function void log_release(int p, int cycle, bit [47:0] data);
      release_pipe.push_back(p);
      release_time.push_back(cycle);
      release_data.push_back(data);
    endfunction

    function int outstanding(int p);
      return desc_time[p].size() - verdict_time[p].size();
    endfunction

    function void fail(string text);
      errors++;
      if (reported < report_limit)
        $display("MISMATCH %s", text);
      else if (reported == report_limit)
        $display("MISMATCH further reports suppressed");
      reported++;
    endfunction

    function int entry_key(int view, int p, int index);
      return view * 4096 + p * 256 + index;
    endfunction

    function void add_op(op_t op);
      ops.push_back(op);
      entry_ops[entry_key(op.view, op.pipe, op.index)].push_back(ops.size() - 1);
      if (op.view == 0)
        in_touched[op.pipe][op.index] = 1'b1;
      else
        eg_touched[op.pipe][op.index] = 1'b1;
    endfunction

    function op_t blank_op(int kind, int view, int p, int index);
      op_t op;
      op.kind = kind;
      op.view = view;
      op.pipe = p;
      op.index = index;
      op.lo = 0;
      op.hi = 0;
      op.slo = NEVER;
      op.shi = NEVER;
      op.stream = -1;
      op.seq = 0;
      op.after_seq = -1;
      for (int f = 0; f < 3; f++)
        op.delta[f] = 0;
      op.txn = -1;
      op.word = '0;
      return op;
    endfunction

    // ORDER OF TWO OPERATIONS ON ONE ENTRY
    // Returns -1 when j surely comes before lookup l, 1 when surely after, 0 when the order is free.
    function int order(int j, int l);
      if (ops[j].kind != OP_CREDIT && ops[j].stream >= 0 && ops[j].stream == ops[l].stream)
        return (ops[j].seq < ops[l].seq) ? -1 : 1;
      if (ops[j].kind == OP_CREDIT) begin
        if (ops[j].stream >= 0 && ops[j].stream == ops[l].stream && ops[l].seq <= ops[j].after_seq)
          return 1;
        if (ops[j].hi < ops[l].lo)
          return -1;
        if (ops[j].lo >= ops[l].hi)
          return 1;
        return 0;
      end
      if (ops[j].hi < ops[l].lo)
        return -1;
      if (ops[j].lo > ops[l].hi)
        return 1;
      return 0;
    endfunction

    // COUNTERS SEEN BY A LOOKUP
    function void scan_entry(int l, output longint low [3], output longint high [3],
                             output longint word_low, output longint word_high,
                             output int alpha_low, output int alpha_high);
      int key;
      longint base [3];
      longint up [3];
      longint down [3];
      int last_write_seq;
      bit [31:0] word;
      bit [31:0] free_words [$];
      int list [$];

      key = entry_key(ops[l].view, ops[l].pipe, ops[l].index);
      for (int f = 0; f < 3; f++) begin
        base[f] = (ops[l].view == 0) ? in_count[ops[l].pipe][ops[l].index][f]
                                     : eg_count[ops[l].pipe][ops[l].index][f];
        up[f] = 0;
        down[f] = 0;
      end
      word = eg_thr[ops[l].pipe][ops[l].index];
      last_write_seq = -1;

      list = entry_ops[key];
      foreach (list[k]) begin
        int j;
        int rel;
        j = list[k];
        if (j == l)
          continue;
        rel = order(j, l);
        if (ops[j].kind == OP_WRITE) begin
          if (rel < 0 && ops[j].seq > last_write_seq) begin
            last_write_seq = ops[j].seq;
            word = ops[j].word;
          end
          else if (rel == 0)
            free_words.push_back(ops[j].word);
          continue;
        end
        for (int f = 0; f < 3; f++) begin
          if (rel < 0)
            base[f] += ops[j].delta[f];
          else if (rel == 0 && ops[j].delta[f] > 0)
            up[f] += ops[j].delta[f];
          else if (rel == 0)
            down[f] += ops[j].delta[f];
        end
      end

      for (int f = 0; f < 3; f++) begin
        low[f] = max2(0, base[f] + down[f]);
        high[f] = max2(0, base[f] + up[f]);
      end
      word_low = word[19:0];
      word_high = word[19:0];
      alpha_low = word[23:20];
      alpha_high = word[23:20];
      foreach (free_words[k]) begin
        word_low = min2(word_low, free_words[k][19:0]);
        word_high = max2(word_high, free_words[k][19:0]);
        if (free_words[k][23:20] < alpha_low)
          alpha_low = free_words[k][23:20];
        if (free_words[k][23:20] > alpha_high)
          alpha_high = free_words[k][23:20];
      end
    endfunction

    // POOL SIZE SEEN BY A LOOKUP
    function void pool_range(int l, output longint low, output longint high);
      longint now_value;
      longint free_values [$];
      int view;
      int p;
      view = ops[l].view;
      p = ops[l].pipe;
      now_value = (view == 0) ? in_pool[p] : eg_pool[p];
      foreach (pools[k]) begin
        if (pools[k].view != view || pools[k].pipe != p)
          continue;
        if (ops[l].stream == p) begin
          if (pools[k].seq < ops[l].seq)
            now_value = pools[k].value;
        end
        else if (pools[k].hi < ops[l].lo)
          now_value = pools[k].value;
        else if (pools[k].lo <= ops[l].hi)
          free_values.push_back(pools[k].value);
      end
      low = now_value;
      high = now_value;
      foreach (free_values[k]) begin
        low = min2(low, free_values[k]);
        high = max2(high, free_values[k]);
      end
    endfunction

    // POOL SUM SEEN BY A LOOKUP
    // Keys hold the cycle in the upper bits and the size in the lower 16 bits, so one sort orders both.
    function void add_sum(int view, int slo, int shi, longint delta);
      longint magnitude;
      int base;
      magnitude = (delta < 0) ? -delta : delta;
      base = (delta < 0) ? 2 : 0;
      sum_keys[view][base].push_back((longint'(slo) << 16) | magnitude);
      sum_keys[view][base + 1].push_back((longint'(shi) << 16) | magnitude);
    endfunction

    function void build_sums();
      for (int view = 0; view < 2; view++)
        for (int k = 0; k < 4; k++) begin
          longint total;
          sum_keys[view][k].sort();
          sum_prefix[view][k].delete();
          total = 0;
          sum_prefix[view][k].push_back(0);
          for (int i = 0; i < sum_keys[view][k].size(); i++) begin
            total += sum_keys[view][k][i] & 64'hffff;
            sum_prefix[view][k].push_back(total);
          end
        end
    endfunction

    // Total size of the keys whose cycle is at most limit.
    function longint sum_upto(int view, int k, int limit);
      int low;
      int high;
      longint bound;
      bound = (longint'(limit) << 16) | 64'hffff;
      low = 0;
      high = sum_keys[view][k].size();
      while (low < high) begin
        int mid;
        mid = (low + high) / 2;
        if (sum_keys[view][k][mid] <= bound)
          low = mid + 1;
        else
          high = mid;
      end
      return sum_prefix[view][k][low];
    endfunction

    function void sum_range(int l, output longint low, output longint high);
      int view;
      view = ops[l].view;
      high = sum_base[view] + sum_upto(view, 0, ops[l].hi) - sum_upto(view, 3, ops[l].lo);
      low = sum_base[view] + sum_upto(view, 1, ops[l].lo) - sum_upto(view, 2, ops[l].hi);
      if (low < 0)
        low = 0;
      if (high < 0)
        high = 0;
    endfunction

    // INGRESS DECISION
    function void check_ingress(int x);
      int l;
      longint low [3];
      longint high [3];
      longint unused_low;
      longint unused_high;
      int unused_alpha_low;
      int unused_alpha_high;
      longint size;
      bit [63:0] word;
      longint min_limit;
      longint cap;
      longint headroom_limit;
      bit lossless;
      int alpha;
      bit min_sure;
      bit min_maybe;
      bit shared_sure;
      bit shared_maybe;
      bit headroom_sure;
      bit headroom_maybe;
      bit [3:0] allowed;
      int seen;
      longint pool_low;
      longint pool_high;
      longint sum_low;
      longint sum_high;
      longint dyn_low;
      longint dyn_high;

      l = txns[x].in_op;
      size = txns[x].desc[44:35];
      word = txns[x].in_word;
      min_limit = word[12:0];
      cap = word[32:13];
      headroom_limit = word[45:33];
      lossless = word[46];
      alpha = word[50:47];
      scan_entry(l, low, high, unused_low, unused_high, unused_alpha_low, unused_alpha_high);

      min_maybe = low[0] + size <= min_limit;
      min_sure = high[0] + size <= min_limit;
      dyn_low = 0;
      dyn_high = 0;
      sum_low = 0;
      sum_high = 0;
      if (!min_sure) begin
        pool_range(l, pool_low, pool_high);
        sum_range(l, sum_low, sum_high);
        dyn_low = dyn_limit(pool_low, sum_high, alpha);
        dyn_high = dyn_limit(pool_high, sum_low, alpha);
      end
      shared_maybe = low[1] + size <= min2(dyn_high, cap);
      shared_sure = high[1] + size <= min2(dyn_low, cap);
      headroom_maybe = lossless && low[2] + size <= headroom_limit;
      headroom_sure = lossless && high[2] + size <= headroom_limit;
      allowed[0] = min_maybe;
      allowed[1] = !min_sure && shared_maybe;
      allowed[2] = !min_sure && !shared_sure && headroom_maybe;
      allowed[3] = !min_sure && !shared_sure && !headroom_sure;

      seen = (txns[x].verdict[11:10] == 2'd1) ? 3 : txns[x].verdict[14:13];
      checked++;
      if ($countones(allowed) == 1)
        exact++;
      if (!allowed[seen])
        fail($sformatf("pipe %0d tag %0d cycle %0d ingress entry %0d size %0d: class %0d, allowed %b; min %0d..%0d of %0d, shared %0d..%0d of min(dyn %0d..%0d, cap %0d) sum %0d..%0d, headroom %0d..%0d of %0d lossless %0d",
                       txns[x].pipe, txns[x].desc[8:0], txns[x].t, ops[l].index, size, seen, allowed,
                       low[0], high[0], min_limit, low[1], high[1], dyn_low, dyn_high, cap, sum_low, sum_high,
                       low[2], high[2], headroom_limit, lossless));
    endfunction

    // EGRESS DECISION
    function void check_egress(int x);
      int l;
      longint low [3];
      longint high [3];
      longint limit_low;
      longint limit_high;
      int alpha_low;
      int alpha_high;
      longint size;
      bit min_sure;
      bit min_maybe;
      bit shared_sure;
      bit shared_maybe;
      bit [2:0] allowed;
      int seen;
      longint pool_low;
      longint pool_high;
      longint sum_low;
      longint sum_high;
      longint dyn_low;
      longint dyn_high;

      l = txns[x].eg_op;
      size = txns[x].desc[44:35];
      scan_entry(l, low, high, limit_low, limit_high, alpha_low, alpha_high);
      min_maybe = low[0] + size <= limit_high;
      min_sure = high[0] + size <= limit_low;
      dyn_low = 0;
      dyn_high = 0;
      sum_low = 0;
      sum_high = 0;
      if (!min_sure) begin
        pool_range(l, pool_low, pool_high);
        sum_range(l, sum_low, sum_high);
        dyn_low = dyn_limit(pool_low, sum_high, alpha_low);
        dyn_high = dyn_limit(pool_high, sum_low, alpha_high);
      end
      shared_maybe = low[1] + size <= dyn_high;
      shared_sure = high[1] + size <= dyn_low;
      allowed[0] = min_maybe;
      allowed[1] = !min_sure && shared_maybe;
      allowed[2] = !min_sure && !shared_sure;

      seen = (txns[x].verdict[11:10] == 2'd2) ? 2 : txns[x].verdict[12];
      checked++;
      if ($countones(allowed) == 1)
        exact++;
      if (!allowed[seen])
        fail($sformatf("pipe %0d tag %0d cycle %0d egress pipe %0d entry %0d size %0d: class %0d, allowed %b; min %0d..%0d of %0d..%0d, shared %0d..%0d of dyn %0d..%0d, sum %0d..%0d",
                       txns[x].pipe, txns[x].desc[8:0], txns[x].t, ops[l].pipe, ops[l].index, size, seen,
                       allowed, low[0], high[0], limit_low, limit_high, low[1], high[1], dyn_low, dyn_high,
                       sum_low, sum_high));
    endfunction

    // VERDICT FORMAT
    function void check_format(int x);
      bit [15:0] v;
      bit [63:0] d;
      string what;
      v = txns[x].verdict;
      d = txns[x].desc;
      what = "";
      if (v[8:0] != d[8:0])
        what = "tag";
      else if (d[63]) begin
        if (v[15] || v[14:13] != 2'd3 || v[12] || v[11:10] != 2'd3)
          what = "configuration fields";
      end
      else begin
        case (v[11:10])
          2'd0: if (!v[15] || v[14:13] == 2'd3) what = "accepted fields";
          2'd1: if (v[15] || v[14:13] != 2'd3 || v[12]) what = "drop fields";
          2'd2: if (v[15] || v[14:13] == 2'd3 || v[12]) what = "reject fields";
          default: what = "configuration reason on a cell";
        endcase
      end
      if (what != "")
        fail($sformatf("pipe %0d descriptor %0d (cycle %0d, %h): verdict %h has wrong %s",
                       txns[x].pipe, txns[x].seq, txns[x].t, d, v, what));
    endfunction

    // BUILD OPERATIONS FROM THE LOGS
    function void build(int barrier);
      for (int p = 0; p < PIPES; p++) begin
        int count;
        int low_pointer;
        bit [63:0] walk [128];
        bit [31:0] stage;
        count = desc_time[p].size();
        if (verdict_time[p].size() != count)
          fail($sformatf("pipe %0d: %0d descriptors but %0d verdicts at the quiet point", p, count,
                         verdict_time[p].size()));
        if (verdict_time[p].size() < count)
          count = verdict_time[p].size();
        for (int i = 0; i < 128; i++)
          walk[i] = in_thr[p][i];
        stage = staged[p];
        low_pointer = 0;

        for (int i = 0; i < count; i++) begin
          txn_t x;
          bit [63:0] d;
          bit [15:0] v;
          d = desc_data[p][i];
          v = verdict_data[p][i];
          x.pipe = p;
          x.seq = i;
          x.t = desc_time[p][i];
          x.v = verdict_time[p][i];
          x.first = verdict_first[p][i];
          x.desc = d;
          x.verdict = v;
          x.in_word = '0;
          x.in_op = -1;
          x.eg_op = -1;

          if (d[63]) begin
            bit [31:0] data;
            data = d[41:10];
            case (d[62:60])
              3'd0: stage = data;
              3'd1: begin
                walk[d[58:52]] = {data, stage};
                in_written[p][d[58:52]] = 1'b1;
              end
              3'd2: begin
                op_t op;
                op = blank_op(OP_WRITE, 1, p, d[59:52]);
                op.lo = x.t + eg_lookup_min;
                op.hi = max2(op.lo, x.first - answer_min);
                op.stream = p;
                op.seq = i;
                op.word = data;
                add_op(op);
                eg_written[p][d[59:52]] = 1'b1;
              end
              3'd3: pools.push_back('{0, p, x.t + 1, x.t + 1, i, longint'(data[19:0])});
              3'd4: pools.push_back('{1, p, x.t + 1, x.t + 1, i, longint'(data[19:0])});
              default: ;
            endcase
          end
          else begin
            int ingress_index;
            int egress_index;
            int dst;
            longint size;
            bit stalled;
            op_t op;
            ingress_index = {d[51:48], d[47:45]};
            egress_index = {d[59:56], d[55:52]};
            dst = d[62:60];
            size = d[44:35];
            x.in_word = walk[ingress_index];

            // Back-pressure near the transfer can delay the lookup past its nominal cycle.
            while (low_pointer < ready_low[p].size() && ready_low[p][low_pointer] < x.t - 2)
              low_pointer++;
            stalled = low_pointer < ready_low[p].size() && ready_low[p][low_pointer] <= x.t + stall_margin;

            op = blank_op(OP_LOOKUP, 0, p, ingress_index);
            op.lo = x.t + in_lookup_min;
            if (in_lookup_slack >= 0 && !stalled)
              op.hi = op.lo + in_lookup_slack;
            else
              op.hi = max2(op.lo, x.v - 1);
            op.stream = p;
            op.seq = i;
            op.txn = txns.size();
            if (v[11:10] != 2'd1 && v[14:13] != 2'd3) begin
              op.delta[v[14:13]] = size;
              op.slo = op.lo + sum_delay;
              op.shi = op.hi + sum_delay;
            end
            add_op(op);
            x.in_op = ops.size() - 1;
            if (op.delta[1] != 0)
              add_sum(0, op.slo, op.shi, op.delta[1]);

            if (v[11:10] != 2'd1) begin
              op = blank_op(OP_LOOKUP, 1, dst, egress_index);
              op.lo = x.t + eg_lookup_min;
              op.hi = max2(op.lo, x.first - answer_min);
              op.stream = p;
              op.seq = i;
              op.txn = txns.size();
              if (v[11:10] == 2'd0) begin
                op.delta[v[12]] = size;
                op.slo = op.lo + sum_delay;
                op.shi = op.hi + sum_delay;
              end
              add_op(op);
              x.eg_op = ops.size() - 1;
              if (op.delta[1] != 0)
                add_sum(1, op.slo, op.shi, op.delta[1]);
            end

            if (v[11:10] == 2'd2 && v[14:13] != 2'd3) begin
              // A verdict offered right after the one before it may have waited in the skid register, and its
              // rollback then left at retirement, before the verdict was offered.
              op = blank_op(OP_CREDIT, 0, p, ingress_index);
              op.lo = x.first;
              if (i > 0 && verdict_time[p][i - 1] > verdict_first[p][i - 1] && x.first <= verdict_time[p][i - 1] + 1)
                op.lo = min2(x.first, x.t + eg_lookup_min + answer_min - 1);
              op.hi = max2(x.first, x.v);
              op.stream = p;
              op.seq = i;
              op.after_seq = i;
              op.delta[v[14:13]] = -size;
              op.slo = op.lo + sum_delay;
              op.shi = NEVER;
              add_op(op);
              if (op.delta[1] != 0)
                add_sum(0, op.slo, op.shi, op.delta[1]);
            end
          end
          txns.push_back(x);
        end

        for (int i = 0; i < 128; i++)
          in_thr[p][i] = walk[i];
        staged[p] = stage;
      end

      foreach (release_time[k]) begin
        bit [47:0] r;
        longint size;
        op_t op;
        r = release_data[k];
        size = r[26:17];
        op = blank_op(OP_CREDIT, 1, release_pipe[k], {r[34:31], r[30:27]});
        op.lo = release_time[k] + release_eg_min;
        op.hi = release_time[k] + release_eg_max;
        op.delta[r[35]] = -size;
        op.slo = op.lo + sum_delay;
        add_op(op);
        if (op.delta[1] != 0)
          add_sum(1, op.slo, op.shi, op.delta[1]);
        if (r[37:36] != 2'd3) begin
          op = blank_op(OP_CREDIT, 0, r[47:45], {r[44:41], r[40:38]});
          op.lo = release_time[k] + release_in_min;
          op.hi = barrier;
          op.delta[r[37:36]] = -size;
          op.slo = op.lo + sum_delay;
          add_op(op);
          if (op.delta[1] != 0)
            add_sum(0, op.slo, op.shi, op.delta[1]);
        end
      end
    endfunction

    // APPLY THE PHASE TO THE STATE
    // Operations of an entry are applied by their earliest cycle. Windows of a charge and of a credit that
    // names it never overlap, so an over-credit is found in that order whenever it is certain.
    function void commit(output int over_lo [PIPES], output int over_hi [PIPES]);
      for (int p = 0; p < PIPES; p++) begin
        over_lo[p] = NEVER;
        over_hi[p] = NEVER;
      end
      foreach (entry_ops[key]) begin
        longint packed_keys [$];
        int list [$];
        int view;
        int p;
        int index;
        view = key / 4096;
        p = (key % 4096) / 256;
        index = key % 256;
        list = entry_ops[key];
        foreach (list[k])
          packed_keys.push_back((longint'(ops[list[k]].lo) << 32) |
                                (longint'(ops[list[k]].kind == OP_CREDIT) << 31) | longint'(k));
        begin
          packed_keys.sort();
          foreach (packed_keys[n]) begin
            int j;
            j = list[packed_keys[n] & 64'h7fff_ffff];
            if (ops[j].kind == OP_WRITE) begin
              eg_thr[p][index] = ops[j].word;
              continue;
            end
            for (int f = 0; f < 3; f++) begin
              longint value;
              value = (view == 0) ? in_count[p][index][f] : eg_count[p][index][f];
              value += ops[j].delta[f];
              if (value < 0) begin
                value = 0;
                if (ops[j].lo < over_lo[p]) begin
                  over_lo[p] = ops[j].lo;
                  over_hi[p] = ops[j].hi;
                end
              end
              if (view == 0)
                in_count[p][index][f] = value;
              else
                eg_count[p][index][f] = value;
            end
          end
        end
      end

      foreach (pools[k]) begin
        if (pools[k].view == 0)
          in_pool[pools[k].pipe] = pools[k].value;
        else
          eg_pool[pools[k].pipe] = pools[k].value;
      end
    endfunction

    // STICKY ERROR FLAG
    function void check_sticky(int over_lo [PIPES], int over_hi [PIPES]);
      foreach (txns[x]) begin
        int p;
        bit flag;
        p = txns[x].pipe;
        flag = txns[x].verdict[9];
        if (sticky[p] && !flag)
          fail($sformatf("pipe %0d tag %0d: error flag cleared without reset", p, txns[x].desc[8:0]));
        else if (!sticky[p] && flag && txns[x].v < over_lo[p])
          fail($sformatf("pipe %0d tag %0d cycle %0d: error flag set without an over-credit", p,
                         txns[x].desc[8:0], txns[x].t));
        else if (!sticky[p] && !flag && over_hi[p] != NEVER && txns[x].t >= over_hi[p] + sticky_quiet)
          fail($sformatf("pipe %0d tag %0d cycle %0d: error flag still clear %0d cycles after an over-credit",
                         p, txns[x].desc[8:0], txns[x].t, txns[x].t - over_hi[p]));
        if (flag)
          sticky[p] = 1'b1;
      end
      for (int p = 0; p < PIPES; p++)
        if (over_lo[p] != NEVER)
          sticky[p] = 1'b1;
    endfunction

    // CHECK EVERYTHING LOGGED SINCE THE LAST QUIET POINT
    function void check(int barrier);
      int over_lo [PIPES];
      int over_hi [PIPES];

      ops.delete();
      txns.delete();
      entry_ops.delete();
      pools.delete();
      for (int view = 0; view < 2; view++) begin
        for (int k = 0; k < 4; k++)
          sum_keys[view][k].delete();
        sum_base[view] = 0;
      end
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 128; i++)
          sum_base[0] += in_count[p][i][1];
        for (int i = 0; i < 256; i++)
          sum_base[1] += eg_count[p][i][1];
      end

      build(barrier);
      build_sums();
      foreach (txns[x]) begin
        check_format(x);
        if (txns[x].desc[63])
          continue;
        check_ingress(x);
        if (txns[x].eg_op >= 0)
          check_egress(x);
      end
      commit(over_lo, over_hi);
      check_sticky(over_lo, over_hi);
      clear_logs();
    endfunction

    // QUERIES FOR THE TESTS
    function longint in_value(int p, int index, int field);
      return in_count[p][index][field];
    endfunction

    function longint eg_value(int p, int index, int field);
      return eg_count[p][index][field];
    endfunction

    function longint shared_sum(int view);
      longint total;
      total = 0;
      for (int p = 0; p < PIPES; p++) begin
        if (view == 0)
          for (int i = 0; i < 128; i++)
            total += in_count[p][i][1];
        else
          for (int i = 0; i < 256; i++)
            total += eg_count[p][i][1];
      end
      return total;
    endfunction

    function bit all_zero();
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 128; i++)
          for (int f = 0; f < 3; f++)
            if (in_count[p][i][f] != 0)
              return 1'b0;
        for (int i = 0; i < 256; i++)
          for (int f = 0; f < 3; f++)
            if (eg_count[p][i][f] != 0)
              return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
