// Reset pipeline that lets the top and the partitions leave reset in the same cycle.
module adm_reset_pipe (
  input  logic [3:0] clk_group,
  input  logic       rst_n,
  output logic       rst_pipe_n,      // to the partitions, which register it twice more
  output logic [3:0] rst_group_n      // to the top's own registers, one per stagger group
);

  logic rst_first_n;

  // SHARED STAGES
  always_ff @(posedge clk_group[3]) begin
    rst_first_n <= rst_n;
    rst_pipe_n <= rst_first_n;
  end

  // Each group has its own last two stages, so that the wide reset fan-out stays inside one clock group.
  for (genvar k = 0; k < 4; k++) begin : g_group
    logic rst_third_n;
    logic rst_fourth_n;

    always_ff @(posedge clk_group[k]) begin
      rst_third_n <= rst_pipe_n;
      rst_fourth_n <= rst_third_n;
    end

    assign rst_group_n[k] = rst_fourth_n;
  end

endmodule
