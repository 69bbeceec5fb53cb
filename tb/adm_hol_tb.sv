`timescale 1ns/1ps
// Head-of-line testbench: two sources share two destinations in different orders.
module adm_hol_tb;

  localparam int CELLS = 600;
  localparam int WINDOW_START = 200;
  localparam int WINDOW_LENGTH = 300;
  localparam int DEST_A = 2;
  localparam int DEST_B = 3;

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
  logic [7:0] desc_valid;
  logic [511:0] desc_data;
  wire [7:0] desc_ready;
  wire [7:0] verdict_valid;
  wire [127:0] verdict_data;
  logic [7:0] release_valid;
  logic [383:0] release_data;
  wire [7:0] release_ready;
  wire [135:0] scan_out;
  wire [511:0] thru_out;

  adm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (136'd0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_ready (8'hff),
    .release_valid (release_valid),
    .release_data  (release_data),
    .release_ready (release_ready),
    .thru_in       (512'd0),
    .thru_out      (thru_out)
  );

  // BENCH STATE
  bit [63:0] desc_queue [8][$];
  bit [63:0] pending [8][$];
  bit [47:0] release_queue [8][$];
  int cycle;
  int errors;
  int sent [2];
  int window_count [2];
  bit measuring;

  function automatic bit [63:0] config_word(int target, int index, bit [31:0] data, int tag);
    bit [63:0] d;
    d = '0;
    d[63] = 1'b1;
    d[62:60] = target[2:0];
    d[59:52] = index[7:0];
    d[41:10] = data;
    d[8:0] = tag[8:0];
    return d;
  endfunction

  function automatic bit [63:0] cell_word(int dst, int port, int size, int tag);
    bit [63:0] d;
    d = '0;
    d[62:60] = dst[2:0];
    d[59:56] = port[3:0];
    d[51:48] = port[3:0];
    d[44:35] = size[9:0];
    d[8:0] = tag[8:0];
    return d;
  endfunction

  // PORT AGENT
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 20000) begin
      $display("MISMATCH watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    for (int p = 0; p < 8; p++) begin
      if (desc_valid[p] && desc_ready[p] === 1'b1) begin
        pending[p].push_back(desc_queue[p].pop_front());
        if (p < 2)
          sent[p]++;
        if (measuring && p < 2)
          window_count[p]++;
      end
      if (!(desc_valid[p] && desc_ready[p] !== 1'b1)) begin
        desc_valid[p] <= desc_queue[p].size() > 0;
        if (desc_queue[p].size() > 0)
          desc_data[64*p +: 64] <= desc_queue[p][0];
      end

      if (verdict_valid[p] === 1'b1 && rst_n) begin
        bit [15:0] v;
        bit [63:0] d;
        v = verdict_data[16*p +: 16];
        if (pending[p].size() == 0) begin
          errors++;
          $display("MISMATCH pipe %0d verdict %h without a descriptor", p, v);
        end
        else begin
          d = pending[p].pop_front();
          if (v[8:0] != d[8:0] || (d[63] ? v[11:10] != 2'd3 : !v[15])) begin
            errors++;
            $display("MISMATCH pipe %0d descriptor %h verdict %h", p, d, v);
          end
          if (!d[63]) begin
            bit [47:0] r;
            r = '0;
            r[47:45] = p[2:0];
            r[44:41] = d[51:48];
            r[37:36] = v[14:13];
            r[35] = v[12];
            r[34:31] = d[59:56];
            r[26:17] = d[44:35];
            release_queue[d[62:60]].push_back(r);
          end
        end
      end
    end

    for (int p = 0; p < 8; p++) begin
      if (release_valid[p] && release_ready[p] === 1'b1)
        void'(release_queue[p].pop_front());
      if (!(release_valid[p] && release_ready[p] !== 1'b1)) begin
        release_valid[p] <= release_queue[p].size() > 0;
        if (release_queue[p].size() > 0)
          release_data[48*p +: 48] <= release_queue[p][0];
      end
    end
  end

  task automatic wait_quiet();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int p = 0; p < 8; p++)
        if (pending[p].size() > 0 || desc_queue[p].size() > 0)
          busy = 1'b1;
    end
  endtask

  // MAIN
  initial begin
    int tag;
    int rate;
    cycle = 0;
    errors = 0;
    measuring = 1'b0;
    rst_n = 1'b0;
    desc_valid = '0;
    desc_data = '0;
    release_valid = '0;
    release_data = '0;
    for (int p = 0; p < 2; p++) begin
      sent[p] = 0;
      window_count[p] = 0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // min limit of 8191 on the sources' entries, and egress pools that take every reservation as shared
    tag = 0;
    for (int p = 0; p < 2; p++) begin
      desc_queue[p].push_back(config_word(0, 0, 32'd8191, tag++));
      desc_queue[p].push_back(config_word(1, 8, 32'd0, tag++));
      desc_queue[p].push_back(config_word(1, 16, 32'd0, tag++));
    end
    desc_queue[DEST_A].push_back(config_word(4, 0, 32'hfffff, tag++));
    desc_queue[DEST_B].push_back(config_word(4, 0, 32'hfffff, tag++));
    wait_quiet();

    for (int n = 0; n < CELLS; n++) begin
      desc_queue[0].push_back(cell_word((n / 2) % 2 ? DEST_B : DEST_A, 1 + n % 2, 16, tag++));
      desc_queue[1].push_back(cell_word(n % 2 ? DEST_B : DEST_A, 1 + n % 2, 16, tag++));
    end
    while (sent[0] < WINDOW_START)
      @(negedge clk);
    measuring = 1'b1;
    repeat (WINDOW_LENGTH) @(negedge clk);
    measuring = 1'b0;
    rate = (window_count[0] < window_count[1] ? window_count[0] : window_count[1]) * 1000 / WINDOW_LENGTH;
    $display("FIGURE hol_throughput_milli %0d", rate);
    wait_quiet();
    if (rate < 1000)
      $display("MISMATCH head-of-line throughput %0d is below 1000", rate);
    if (errors == 0 && rate >= 1000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
