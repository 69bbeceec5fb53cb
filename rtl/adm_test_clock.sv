// Test clock controller with the stagger clock gates of every partition and of the top.
module adm_test_clock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        scan_enable,    // to every scan flop, changed only while all groups are stopped
  output logic [31:0] clk_pipe,       // partition p group k at bit 4*p+k
  output logic [3:0]  clk_top
);

  localparam logic [3:0] STOP_CYCLES    = 4'd8;
  localparam logic [1:0] CAPTURE_PULSES = 2'd2;

  localparam logic [1:0] HALT    = 2'd0;
  localparam logic [1:0] STOP    = 2'd1;
  localparam logic [1:0] SHIFT   = 2'd2;
  localparam logic [1:0] CAPTURE = 2'd3;

  logic [3:0]  reset_delay_n;
  logic        control_rst_n;
  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [3:0]  stop_count;
  logic [3:0]  stop_count_next;
  logic [1:0]  capture_count;
  logic [1:0]  capture_count_next;
  logic        scan_en_sample;       // the pin, held at 0 while test_mode is 0
  logic        scan_en_active;       // scan enable in force, taken from the sample at each stop
  logic        scan_enable_q;
  logic        scan_en_active_next;
  logic        scan_en_change;
  logic        start_stop;
  logic [3:0]  group_enable_next;
  logic [3:0]  enable_top;
  logic [31:0] enable_pipe;
  logic [3:0]  gate_enable_top;
  logic [31:0] gate_enable_pipe;

  // The controller runs on the free clock, so it delays the reset by four cycles itself to leave reset
  // together with the registers behind the gates.
  always_ff @(posedge clk) begin
    reset_delay_n <= {reset_delay_n[2:0], rst_n};
  end

  assign control_rst_n = reset_delay_n[3];

  // MODE SEQUENCE
  assign scan_en_change = scan_en_sample != scan_en_active;

  always_comb begin
    mode_next = mode;
    phase_next = phase;
    stop_count_next = stop_count;
    capture_count_next = capture_count;
    scan_en_active_next = scan_en_active;
    start_stop = 1'b0;

    case (mode)
      HALT: begin
        start_stop = scan_en_change;
      end
      STOP: begin
        stop_count_next = stop_count - 4'd1;
        if (scan_en_change) begin
          start_stop = 1'b1;
        end else if (stop_count == 4'd1) begin
          if (scan_en_active) begin
            mode_next = SHIFT;
          end else begin
            mode_next = CAPTURE;
            capture_count_next = CAPTURE_PULSES;
          end
        end
      end
      SHIFT: begin
        phase_next = phase + 2'd1;
        start_stop = scan_en_change && phase == 2'd3;
      end
      default: begin
        capture_count_next = capture_count - 2'd1;
        if (scan_en_change) begin
          start_stop = 1'b1;
        end else if (capture_count == 2'd1) begin
          mode_next = HALT;
        end
      end
    endcase

    // A shift frame always ends with group 3, so every group has taken the same number of edges.
    if (start_stop) begin
      mode_next = STOP;
      phase_next = 2'd0;
      stop_count_next = STOP_CYCLES;
      scan_en_active_next = scan_en_sample;
    end

    if (!test_mode) begin
      mode_next = HALT;
      phase_next = 2'd0;
      stop_count_next = 4'd0;
      capture_count_next = 2'd0;
      scan_en_active_next = 1'b0;
    end
  end

  // An enable set in one cycle passes the clock edge that ends it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group_enable_next[k] = !test_mode || mode_next == CAPTURE || (mode_next == SHIFT && phase_next == 2'(k));
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      mode <= HALT;
      phase <= 2'd0;
      stop_count <= 4'd0;
      capture_count <= 2'd0;
      scan_en_sample <= 1'b0;
      scan_en_active <= 1'b0;
      scan_enable_q <= 1'b0;
    end else begin
      mode <= mode_next;
      phase <= phase_next;
      stop_count <= stop_count_next;
      capture_count <= capture_count_next;
      scan_en_sample <= scan_en && test_mode;
      scan_en_active <= scan_en_active_next;
      scan_enable_q <= scan_en_active;
    end
  end

  // The register may power up at 1, so test_mode also gates it: in functional operation no scan flop
  // shifts, not even before the first reset.
  assign scan_enable = scan_enable_q && test_mode;

  // Every group runs during reset, so that the reset reaches the registers behind the gates in either mode.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      enable_top <= '1;
      enable_pipe <= '1;
    end else begin
      enable_top <= group_enable_next;
      for (int p = 0; p < 8; p++) begin
        enable_pipe[4*p +: 4] <= group_enable_next;
      end
    end
  end

  // The enable registers have no power-up value and take their first value at the first clk edge, so with
  // test_mode at 0 every gate passes clk whatever they hold, from the first edge on.
  assign gate_enable_top = enable_top | {4{!test_mode}};
  assign gate_enable_pipe = enable_pipe | {32{!test_mode}};

  // STAGGER GATES
  adm_clock_gate u_gate_top_g0 (.clk(clk), .enable(gate_enable_top[0]), .test_enable(1'b0), .gated_clk(clk_top[0]));
  adm_clock_gate u_gate_top_g1 (.clk(clk), .enable(gate_enable_top[1]), .test_enable(1'b0), .gated_clk(clk_top[1]));
  adm_clock_gate u_gate_top_g2 (.clk(clk), .enable(gate_enable_top[2]), .test_enable(1'b0), .gated_clk(clk_top[2]));
  adm_clock_gate u_gate_top_g3 (.clk(clk), .enable(gate_enable_top[3]), .test_enable(1'b0), .gated_clk(clk_top[3]));

  adm_clock_gate u_gate_pipe0_g0 (.clk(clk), .enable(gate_enable_pipe[0]), .test_enable(1'b0), .gated_clk(clk_pipe[0]));
  adm_clock_gate u_gate_pipe0_g1 (.clk(clk), .enable(gate_enable_pipe[1]), .test_enable(1'b0), .gated_clk(clk_pipe[1]));
  adm_clock_gate u_gate_pipe0_g2 (.clk(clk), .enable(gate_enable_pipe[2]), .test_enable(1'b0), .gated_clk(clk_pipe[2]));
  adm_clock_gate u_gate_pipe0_g3 (.clk(clk), .enable(gate_enable_pipe[3]), .test_enable(1'b0), .gated_clk(clk_pipe[3]));

  adm_clock_gate u_gate_pipe1_g0 (.clk(clk), .enable(gate_enable_pipe[4]), .test_enable(1'b0), .gated_clk(clk_pipe[4]));
  adm_clock_gate u_gate_pipe1_g1 (.clk(clk), .enable(gate_enable_pipe[5]), .test_enable(1'b0), .gated_clk(clk_pipe[5]));
  adm_clock_gate u_gate_pipe1_g2 (.clk(clk), .enable(gate_enable_pipe[6]), .test_enable(1'b0), .gated_clk(clk_pipe[6]));
  adm_clock_gate u_gate_pipe1_g3 (.clk(clk), .enable(gate_enable_pipe[7]), .test_enable(1'b0), .gated_clk(clk_pipe[7]));

  adm_clock_gate u_gate_pipe2_g0 (.clk(clk), .enable(gate_enable_pipe[8]), .test_enable(1'b0), .gated_clk(clk_pipe[8]));
  adm_clock_gate u_gate_pipe2_g1 (.clk(clk), .enable(gate_enable_pipe[9]), .test_enable(1'b0), .gated_clk(clk_pipe[9]));
  adm_clock_gate u_gate_pipe2_g2 (.clk(clk), .enable(gate_enable_pipe[10]), .test_enable(1'b0), .gated_clk(clk_pipe[10]));
  adm_clock_gate u_gate_pipe2_g3 (.clk(clk), .enable(gate_enable_pipe[11]), .test_enable(1'b0), .gated_clk(clk_pipe[11]));

  adm_clock_gate u_gate_pipe3_g0 (.clk(clk), .enable(gate_enable_pipe[12]), .test_enable(1'b0), .gated_clk(clk_pipe[12]));
  adm_clock_gate u_gate_pipe3_g1 (.clk(clk), .enable(gate_enable_pipe[13]), .test_enable(1'b0), .gated_clk(clk_pipe[13]));
  adm_clock_gate u_gate_pipe3_g2 (.clk(clk), .enable(gate_enable_pipe[14]), .test_enable(1'b0), .gated_clk(clk_pipe[14]));
  adm_clock_gate u_gate_pipe3_g3 (.clk(clk), .enable(gate_enable_pipe[15]), .test_enable(1'b0), .gated_clk(clk_pipe[15]));

  adm_clock_gate u_gate_pipe4_g0 (.clk(clk), .enable(gate_enable_pipe[16]), .test_enable(1'b0), .gated_clk(clk_pipe[16]));
  adm_clock_gate u_gate_pipe4_g1 (.clk(clk), .enable(gate_enable_pipe[17]), .test_enable(1'b0), .gated_clk(clk_pipe[17]));
  adm_clock_gate u_gate_pipe4_g2 (.clk(clk), .enable(gate_enable_pipe[18]), .test_enable(1'b0), .gated_clk(clk_pipe[18]));
  adm_clock_gate u_gate_pipe4_g3 (.clk(clk), .enable(gate_enable_pipe[19]), .test_enable(1'b0), .gated_clk(clk_pipe[19]));

  adm_clock_gate u_gate_pipe5_g0 (.clk(clk), .enable(gate_enable_pipe[20]), .test_enable(1'b0), .gated_clk(clk_pipe[20]));
  adm_clock_gate u_gate_pipe5_g1 (.clk(clk), .enable(gate_enable_pipe[21]), .test_enable(1'b0), .gated_clk(clk_pipe[21]));
  adm_clock_gate u_gate_pipe5_g2 (.clk(clk), .enable(gate_enable_pipe[22]), .test_enable(1'b0), .gated_clk(clk_pipe[22]));
  adm_clock_gate u_gate_pipe5_g3 (.clk(clk), .enable(gate_enable_pipe[23]), .test_enable(1'b0), .gated_clk(clk_pipe[23]));

  adm_clock_gate u_gate_pipe6_g0 (.clk(clk), .enable(gate_enable_pipe[24]), .test_enable(1'b0), .gated_clk(clk_pipe[24]));
  adm_clock_gate u_gate_pipe6_g1 (.clk(clk), .enable(gate_enable_pipe[25]), .test_enable(1'b0), .gated_clk(clk_pipe[25]));
  adm_clock_gate u_gate_pipe6_g2 (.clk(clk), .enable(gate_enable_pipe[26]), .test_enable(1'b0), .gated_clk(clk_pipe[26]));
  adm_clock_gate u_gate_pipe6_g3 (.clk(clk), .enable(gate_enable_pipe[27]), .test_enable(1'b0), .gated_clk(clk_pipe[27]));

  adm_clock_gate u_gate_pipe7_g0 (.clk(clk), .enable(gate_enable_pipe[28]), .test_enable(1'b0), .gated_clk(clk_pipe[28]));
  adm_clock_gate u_gate_pipe7_g1 (.clk(clk), .enable(gate_enable_pipe[29]), .test_enable(1'b0), .gated_clk(clk_pipe[29]));
  adm_clock_gate u_gate_pipe7_g2 (.clk(clk), .enable(gate_enable_pipe[30]), .test_enable(1'b0), .gated_clk(clk_pipe[30]));
  adm_clock_gate u_gate_pipe7_g3 (.clk(clk), .enable(gate_enable_pipe[31]), .test_enable(1'b0), .gated_clk(clk_pipe[31]));

endmodule
