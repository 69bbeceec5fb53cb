// Unit bench of the test clock controller: counts the groups clocked at every core edge.
module tb_tcc;
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic scan_enable;
  logic [31:0] clk_pipe;
  logic [3:0] clk_top;
  always #5 clk = ~clk;

  adm_test_clock dut (.clk, .rst_n, .test_mode, .scan_en, .scan_enable, .clk_pipe, .clk_top);

  int errors = 0;
  int edge_count = 0;
  // what each edge did: bit k = group k pulsed (checked equal across top and all partitions)
  logic [3:0] pulsed [$];
  logic       se_at_edge [$];
  logic [35:0] rise;
  logic [35:0] prev = '0;

  // sample shortly after every core edge
  always @(posedge clk) begin
    #1;
    rise = {clk_top, clk_pipe};
    edge_count++;
    begin
      logic [3:0] g;
      g = clk_top;
      for (int p = 0; p < 8; p++) begin
        if (clk_pipe[4*p +: 4] !== g) begin
          $display("ERROR edge %0d partition %0d groups %b top %b", edge_count, p, clk_pipe[4*p +: 4], g);
          errors++;
        end
      end
      pulsed.push_back(g);
      se_at_edge.push_back(scan_enable);
    end
  end

  // clocks must be low while clk is low
  always @(negedge clk) begin
    #1;
    if ({clk_top, clk_pipe} !== '0) begin $display("ERROR gated clock high while clk low"); errors++; end
  end

  function automatic string groups(logic [3:0] g);
    return $sformatf("%b", g);
  endfunction

  task automatic edges(int n);
    repeat (n) @(posedge clk);
    #2;
  endtask

  task automatic expect_edges(string name, logic [3:0] expected [$]);
    // compares the last expected.size() edges
    int base;
    base = pulsed.size() - expected.size();
    for (int i = 0; i < expected.size(); i++) begin
      if (pulsed[base + i] !== expected[i]) begin
        $display("ERROR %s edge %0d: groups %b expected %b", name, i, pulsed[base + i], expected[i]);
        errors++;
      end
    end
  endtask

  // A reset in functional operation, as the interface asks after test mode.
  task automatic reset_functional();
    @(negedge clk); rst_n = 0;
    edges(12);
    @(negedge clk); rst_n = 1;
    edges(10);
  endtask

  initial begin
    logic [3:0] exp [$];
    int start;
    int shift_edges [4];

    // FUNCTIONAL: every group on every edge from power-up on, whatever the controller's registers hold, reset
    // included
    test_mode = 0; scan_en = 0; rst_n = 0;
    edges(12);
    rst_n = 1;
    edges(30);
    start = 0;
    for (int i = start; i < pulsed.size(); i++) begin
      if (pulsed[i] !== 4'b1111) begin $display("ERROR func edge %0d groups %b", i, pulsed[i]); errors++; end
    end
    $display("func: %0d edges checked, all groups on each", pulsed.size() - start);

    // TEST MODE: reset with scan_en low, then raise scan_en
    test_mode = 1;
    rst_n = 0;
    edges(12);
    start = pulsed.size();
    for (int i = start - 6; i < start; i++) begin
      if (pulsed[i] !== 4'b1111) begin $display("ERROR groups not running in reset (test mode)"); errors++; end
    end
    @(negedge clk); rst_n = 1;
    edges(20);
    start = pulsed.size();
    if (pulsed[start - 1] !== 4'b0000 || pulsed[start - 10] !== 4'b0000) begin $display("ERROR clocks after reset in test mode with scan_en low"); errors++; end

    // scan_en rises: 8 stopped edges then shift from group 0
    @(negedge clk); scan_en = 1;
    start = pulsed.size();
    edges(40);
    begin
      int first;
      first = -1;
      for (int i = start; i < pulsed.size(); i++) if (pulsed[i] != 0 && first < 0) first = i;
      $display("scan_en rise: first shift edge %0d edges after the change", first - start + 1);
      for (int i = first; i < pulsed.size(); i++) begin
        if (pulsed[i] !== (4'b0001 << ((i - first) % 4))) begin $display("ERROR shift edge %0d groups %b", i - first, pulsed[i]); errors++; end
        if (se_at_edge[i] !== 1'b1) begin $display("ERROR scan enable low at a shift edge"); errors++; end
      end
      // the 8 edges before the first shift edge are all stopped
      for (int i = first - 8; i < first; i++) if (pulsed[i] !== 0) begin $display("ERROR stop window"); errors++; end
    end

    // scan_en falls in the middle of a frame: frame completes, 8 stopped, 2 capture edges, then none
    repeat (2) @(posedge clk);
    @(negedge clk); scan_en = 0;
    start = pulsed.size();
    edges(40);
    begin
      int last_shift, first_capture, count_capture;
      last_shift = -1; first_capture = -1; count_capture = 0;
      for (int i = start; i < pulsed.size(); i++) begin
        if (pulsed[i] == 4'b1111) begin
          count_capture++;
          if (first_capture < 0) first_capture = i;
          if (se_at_edge[i] !== 1'b0) begin $display("ERROR scan enable high at a capture edge"); errors++; end
        end else if (pulsed[i] != 0) begin
          last_shift = i;
          if (se_at_edge[i] !== 1'b1) begin $display("ERROR scan enable low at a shift edge"); errors++; end
        end
      end
      $display("scan_en fall: last shift edge group %b at %0d, capture edges %0d starting %0d edges after the last shift",
               pulsed[last_shift], last_shift - start + 1, count_capture, first_capture - last_shift);
      if (pulsed[last_shift] !== 4'b1000) begin $display("ERROR frame not completed"); errors++; end
      if (count_capture != 2) begin $display("ERROR capture pulses %0d", count_capture); errors++; end
      if (first_capture - last_shift != 9) begin $display("ERROR stop window length"); errors++; end
      if (pulsed[first_capture + 1] !== 4'b1111) begin $display("ERROR capture edges not consecutive"); errors++; end
    end

    // shift counts per group over a whole load: every group the same
    @(negedge clk); scan_en = 1;
    start = pulsed.size();
    edges(8 + 4 * 25 + 3);
    @(negedge clk); scan_en = 0;
    edges(30);
    for (int k = 0; k < 4; k++) shift_edges[k] = 0;
    for (int i = start; i < pulsed.size(); i++) if (pulsed[i] != 4'b1111) for (int k = 0; k < 4; k++) shift_edges[k] += pulsed[i][k];
    $display("shift load: edges per group %0d %0d %0d %0d", shift_edges[0], shift_edges[1], shift_edges[2], shift_edges[3]);
    for (int k = 1; k < 4; k++) if (shift_edges[k] != shift_edges[0]) begin $display("ERROR unequal shift counts"); errors++; end

    // scan_en toggled inside the stop window restarts it
    @(negedge clk); scan_en = 1;
    edges(4);
    @(negedge clk); scan_en = 0;
    edges(2);
    @(negedge clk); scan_en = 1;
    start = pulsed.size();
    edges(30);
    begin
      int first;
      first = -1;
      for (int i = start; i < pulsed.size(); i++) if (pulsed[i] != 0 && first < 0) first = i;
      $display("restart: first edge %b %0d edges after the last change", pulsed[first], first - start + 1);
      if (pulsed[first] !== 4'b0001) begin $display("ERROR restart"); errors++; end
    end

    // back to functional mode: every group from the edge that ends the cycle in which test_mode falls
    @(negedge clk); test_mode = 0; scan_en = 0;
    start = pulsed.size();
    edges(10);
    for (int i = start; i < pulsed.size(); i++) if (pulsed[i] !== 4'b1111) begin $display("ERROR func after test"); errors++; end

    // TEST MODE RISES with scan_en at 1 in functional operation and at 0 from then on (case A): the functional
    // value of scan_en is not acted on, so every group stays stopped after the end of cycle T + 1.
    reset_functional();
    @(negedge clk); scan_en = 1;
    edges(6);
    @(negedge clk); test_mode = 1; scan_en = 0;
    start = pulsed.size();
    edges(40);
    if (pulsed[start] !== 4'b1111 || pulsed[start + 1] !== 4'b0000) begin
      $display("ERROR case A: groups %b and %b at the ends of cycles T and T + 1", pulsed[start], pulsed[start + 1]);
      errors++;
    end
    for (int i = start + 2; i < pulsed.size(); i++)
      if (pulsed[i] !== 4'b0000) begin
        $display("ERROR case A: groups %b at the end of cycle T + %0d", pulsed[i], i - start); errors++;
      end

    // TEST MODE RISES with scan_en at 1 before and after (case B): c is the first cycle of test_mode at 1, so group
    // k takes its first shift edge at the end of cycle T + 10 + k, and none ends cycles T + 2 to T + 9.
    @(negedge clk); test_mode = 0; scan_en = 0;
    reset_functional();
    @(negedge clk); scan_en = 1;
    edges(6);
    @(negedge clk); test_mode = 1;
    start = pulsed.size();
    edges(30);
    for (int j = 0; j < 30; j++) begin
      logic [3:0] expected;
      expected = j == 0 ? 4'b1111 : j < 10 ? 4'b0000 : 4'b0001 << ((j - 10) % 4);
      if (pulsed[start + j] !== expected) begin
        $display("ERROR case B: groups %b at the end of cycle T + %0d, expected %b", pulsed[start + j], j, expected);
        errors++;
      end
    end
    @(negedge clk); test_mode = 0; scan_en = 0;
    start = pulsed.size();
    edges(3);
    for (int i = start; i < pulsed.size(); i++)
      if (pulsed[i] !== 4'b1111) begin $display("ERROR groups %b after test_mode fell", pulsed[i]); errors++; end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
