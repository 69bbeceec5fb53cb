`timescale 1ns/1ps
// Four-state check that no control output of adm_top is unknown after reset.
module four_state_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int PIPES = 8;
  localparam int UNKNOWN_CYCLES = 4;   // rst_n unknown before it is first driven
  localparam int RESET_CYCLES = 8;     // minimum reset length at the pin
  localparam int REPORT_LIMIT = 20;

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  // Every input starts unknown. Data stays unknown whenever its valid is low.
  logic          rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [135:0]  scan_in;
  wire  [135:0]  scan_out;
  logic [7:0]    desc_valid;
  logic [511:0]  desc_data;
  wire  [7:0]    desc_ready;
  wire  [7:0]    verdict_valid;
  wire  [127:0]  verdict_data;
  logic [7:0]    verdict_ready;
  logic [7:0]    release_valid;
  logic [383:0]  release_data;
  wire  [7:0]    release_ready;
  logic [511:0]  thru_in;
  wire  [511:0]  thru_out;

  adm_top u_dut (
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

  // RUN STATE
  int  run_cycles = 800;
  bit  checking = 1'b0;
  bit  traffic = 1'b0;
  int  unknown_count = 0;
  int  checked_cycles = 0;
  int  descriptors_taken = 0;
  int  verdicts_taken = 0;
  int  releases_taken = 0;
  int  requests_seen = 0;
  int  answers_seen = 0;
  int  credits_seen = 0;

  // STIMULUS
  function automatic logic [63:0] next_descriptor();
    logic [63:0] word;
    word = {$urandom(), $urandom()};
    if ($urandom_range(99) < 15) begin
      word[63] = 1'b1;
      word[62:60] = 3'($urandom_range(7));
    end else begin
      word[63] = 1'b0;
      word[44:35] = $urandom_range(3) == 0 ? 10'd0 : 10'($urandom_range(31));
    end
    return word;
  endfunction

  always @(posedge clk) begin
    thru_in <= traffic ? {16{$urandom()}} : 'x;

    for (int p = 0; p < PIPES; p++) begin
      if (desc_valid[p] === 1'b1 && desc_ready[p] === 1'b1)
        descriptors_taken++;
      if (release_valid[p] === 1'b1 && release_ready[p] === 1'b1)
        releases_taken++;
      if (verdict_valid[p] === 1'b1 && verdict_ready[p] === 1'b1)
        verdicts_taken++;

      // Descriptor held until taken
      if (!traffic) begin
        desc_valid[p] <= rst_n === 1'b0 ? 1'b0 : 1'bx;
        desc_data[64*p +: 64] <= 'x;
      end else if (desc_valid[p] !== 1'b1 || desc_ready[p] === 1'b1) begin
        if ($urandom_range(99) < 60) begin
          desc_valid[p] <= 1'b1;
          desc_data[64*p +: 64] <= next_descriptor();
        end else begin
          desc_valid[p] <= 1'b0;
          desc_data[64*p +: 64] <= 'x;
        end
      end

      // Release held until taken
      if (!traffic) begin
        release_valid[p] <= rst_n === 1'b0 ? 1'b0 : 1'bx;
        release_data[48*p +: 48] <= 'x;
      end else if (release_valid[p] !== 1'b1 || release_ready[p] === 1'b1) begin
        if ($urandom_range(99) < 40) begin
          release_valid[p] <= 1'b1;
          release_data[48*p +: 48] <= {$urandom(), 16'($urandom())};
        end else begin
          release_valid[p] <= 1'b0;
          release_data[48*p +: 48] <= 'x;
        end
      end

      if (!traffic)
        verdict_ready[p] <= rst_n === 1'b0 ? 1'b0 : 1'bx;
      else
        verdict_ready[p] <= $urandom_range(99) < 75;
    end
  end

  // CHECK
  // Bits of a field are checked only where the mask is 1. Clocks are sampled while clk is high.
  function automatic void expect_known(string name, logic [63:0] value, logic [63:0] mask);
    logic [63:0] masked;
    masked = value & mask;
    if ($isunknown(masked)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("UNKNOWN cycle %0d after reset: %s = %b", checked_cycles, name, value);
    end
  endfunction

  function automatic logic [63:0] spread(logic [7:0] valid, int width);
    logic [63:0] mask;
    mask = '0;
    for (int p = 0; p < PIPES && width * (p + 1) <= 64; p++)
      for (int b = 0; b < width; b++)
        mask[width*p+b] = valid[p] === 1'b1;
    return mask;
  endfunction

  localparam logic [63:0] ALL = '1;

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      checked_cycles++;

      // Top ports
      expect_known("desc_ready", 64'(desc_ready), ALL);
      expect_known("verdict_valid", 64'(verdict_valid), ALL);
      expect_known("release_ready", 64'(release_ready), ALL);
      expect_known("verdict_data[127:64]", verdict_data[127:64], spread(verdict_valid[7:4], 16));
      expect_known("verdict_data[63:0]", verdict_data[63:0], spread(verdict_valid[3:0], 16));

      // Partitions to crossbar
      expect_known("req_out_valid", 64'(u_dut.req_out_valid), ALL);
      expect_known("req_out_dst", 64'(u_dut.req_out_dst), spread(u_dut.req_out_valid, 3));
      expect_known("req_out_credit", 64'(u_dut.req_out_credit), ALL);
      expect_known("req_in_valid", 64'(u_dut.req_in_valid), ALL);
      expect_known("req_in_src", 64'(u_dut.req_in_src), spread(u_dut.req_in_valid, 3));
      expect_known("req_in_credit", 64'(u_dut.req_in_credit), ALL);
      expect_known("ans_out_valid", 64'(u_dut.ans_out_valid), ALL);
      expect_known("ans_out_dst", 64'(u_dut.ans_out_dst), spread(u_dut.ans_out_valid, 3));
      expect_known("ans_in_valid", u_dut.ans_in_valid, ALL);
      expect_known("crd_out_valid", 64'(u_dut.crd_out_valid), ALL);
      expect_known("crd_out_dst", 64'(u_dut.crd_out_dst), spread(u_dut.crd_out_valid, 3));
      expect_known("crd_out_credit", 64'(u_dut.crd_out_credit), ALL);
      expect_known("crd_in_valid", 64'(u_dut.crd_in_valid), ALL);
      expect_known("crd_in_credit", 64'(u_dut.crd_in_credit), ALL);

      // Stagger group clocks and scan enable
      expect_known("clk_pipe", 64'(u_dut.clk_pipe), ALL);
      expect_known("clk_top", 64'(u_dut.clk_top), ALL);
      expect_known("scan_enable", 64'(u_dut.scan_enable), ALL);

      requests_seen += $countones(u_dut.req_out_valid);
      answers_seen += $countones(u_dut.ans_out_valid);
      credits_seen += $countones(u_dut.crd_out_valid);
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // The start must be unknown, or the check proves nothing
    if (!$isunknown({desc_ready, verdict_valid, release_ready})) begin
      $error("FOUR-STATE FAIL: control outputs are known before reset, so the start is not unknown");
      $finish;
    end

    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;
    traffic <= 1'b1;

    repeat (run_cycles) @(posedge clk);
    #(PERIOD_NS / 2.0);

    $display("cycles %0d, descriptors %0d, verdicts %0d, releases %0d, requests %0d, answers %0d, credits %0d",
             checked_cycles, descriptors_taken, verdicts_taken, releases_taken, requests_seen, answers_seen,
             credits_seen);
    if (unknown_count > 0)
      $error("FOUR-STATE FAIL: %0d unknown control values in %0d cycles after reset", unknown_count,
             checked_cycles);
    else if (descriptors_taken == 0 || verdicts_taken == 0 || releases_taken == 0 || requests_seen == 0
             || answers_seen == 0 || credits_seen == 0)
      $error("FOUR-STATE FAIL: traffic did not reach every link");
    else
      $display("FOUR-STATE PASS: control outputs known in all %0d cycles after reset", checked_cycles);
    $finish;
  end

endmodule
