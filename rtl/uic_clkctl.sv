// -----------------------------------------------------------------------------
// uic_clkctl.sv : root clock gates, scan stagger and resets
// -----------------------------------------------------------------------------
module uic_clkctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic [3:0] lane_clk,
  output logic [3:0] group_clk,
  output logic       ring_domain_clk,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       ring_domain_rst_n,
  output logic       scan_clk_out
);

  // ---------------------------------------------------------------------------
  // Shift phase
  // ---------------------------------------------------------------------------
  logic       scan_shift;
  logic [1:0] phase;
  logic [3:0] root_enable;

  assign scan_shift = test_mode & scan_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (scan_shift) begin
      phase <= phase + 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  assign root_enable[0] = !scan_shift || (phase == 2'd0);
  assign root_enable[1] = !scan_shift || (phase == 2'd1);
  assign root_enable[2] = !scan_shift || (phase == 2'd2);
  assign root_enable[3] = !scan_shift || (phase == 2'd3);

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------
  // Test enable is tied low here because these gates carry the stagger. With
  // scan_en on SCE every root gate would open at once during shift.
  uic_clock_gate u_lane_gate_0  (.clk(clk), .enable(root_enable[0]), .test_enable(1'b0), .gated_clk(lane_clk[0]));
  uic_clock_gate u_lane_gate_1  (.clk(clk), .enable(root_enable[1]), .test_enable(1'b0), .gated_clk(lane_clk[1]));
  uic_clock_gate u_lane_gate_2  (.clk(clk), .enable(root_enable[2]), .test_enable(1'b0), .gated_clk(lane_clk[2]));
  uic_clock_gate u_lane_gate_3  (.clk(clk), .enable(root_enable[3]), .test_enable(1'b0), .gated_clk(lane_clk[3]));

  uic_clock_gate u_group_gate_0 (.clk(clk), .enable(root_enable[0]), .test_enable(1'b0), .gated_clk(group_clk[0]));
  uic_clock_gate u_group_gate_1 (.clk(clk), .enable(root_enable[1]), .test_enable(1'b0), .gated_clk(group_clk[1]));
  uic_clock_gate u_group_gate_2 (.clk(clk), .enable(root_enable[2]), .test_enable(1'b0), .gated_clk(group_clk[2]));
  uic_clock_gate u_group_gate_3 (.clk(clk), .enable(root_enable[3]), .test_enable(1'b0), .gated_clk(group_clk[3]));

  assign scan_clk_out = lane_clk[3];

  // ---------------------------------------------------------------------------
  // Ring clock
  // ---------------------------------------------------------------------------
  uic_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (group_clk[2]),
    .select  (test_mode),
    .clk_out (ring_domain_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic [3:0] lane_reset;

  // The synchronizer and the lane release flops run on group clocks, so they
  // shift in the phase of the scan segment that holds them.
  uic_reset_sync u_core_reset_sync (
    .clk        (group_clk[3]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // one release flop per lane keeps each partition's reset tree separate
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    logic release_q;

    always_ff @(posedge group_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        release_q <= 1'b0;
      end else begin
        release_q <= core_rst_n;
      end
    end

    assign lane_reset[lane] = release_q;
  end

  assign lane_rst_n = test_mode ? {4{rst_n}} : lane_reset;

  uic_reset_sync u_ring_reset_sync (
    .clk        (ring_domain_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_domain_rst_n)
  );

endmodule
