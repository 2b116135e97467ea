// -----------------------------------------------------------------------------
// uic_lane_ctrl.sv : double-buffered lane settings
// -----------------------------------------------------------------------------
module uic_lane_ctrl
  import uic_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // settings bus
  input  logic                                           ctl_wr,
  input  logic [3:0]                                     ctl_addr,
  input  logic [23:0]                                    ctl_data,
  input  logic                                           ctl_apply,

  // active notch settings
  output logic [NOTCH_CHANNELS-1:0][PHASE_WIDTH-1:0]     notch_inc,
  output logic [NOTCH_CHANNELS-1:0][3:0]                 notch_step,
  output logic [NOTCH_CHANNELS-1:0]                      notch_enable,
  output logic [NOTCH_CHANNELS-1:0]                      notch_clear,

  // active predictor and DC settings
  output logic [3:0]                                     pred_step,
  output logic                                           pred_enable,
  output logic [3:0]                                     dc_shift
);

  // ---------------------------------------------------------------------------
  // Addresses and reset values
  // ---------------------------------------------------------------------------
  localparam logic [1:0] GROUP_INC   = 2'b00;
  localparam logic [1:0] GROUP_CFG   = 2'b01;
  localparam logic [3:0] ADDR_PRED   = 4'h8;
  localparam logic [3:0] ADDR_DC     = 4'h9;

  localparam logic [5:0] RESET_NOTCH = 6'h04;
  localparam logic [4:0] RESET_PRED  = 5'h08;
  localparam logic [3:0] RESET_DC    = 4'hA;

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------
  logic        bus_write;
  logic [3:0]  bus_addr;
  logic [23:0] bus_data;
  logic        bus_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_data  <= '0;
      bus_apply <= 1'b0;
    end else begin
      bus_write <= ctl_wr;
      bus_addr  <= ctl_addr;
      bus_data  <= ctl_data;
      bus_apply <= ctl_apply;
    end
  end

  // ---------------------------------------------------------------------------
  // Notch channel settings
  // ---------------------------------------------------------------------------
  // A write in the same clock as an apply takes part in that apply.
  for (genvar c = 0; c < NOTCH_CHANNELS; c++) begin : g_channel
    logic                   write_inc;
    logic                   write_cfg;
    logic [PHASE_WIDTH-1:0] shadow_inc;
    logic [5:0]             shadow_cfg;
    logic [PHASE_WIDTH-1:0] next_inc;
    logic [5:0]             next_cfg;

    assign write_inc = bus_write && bus_addr == {GROUP_INC, 2'(c)};
    assign write_cfg = bus_write && bus_addr == {GROUP_CFG, 2'(c)};
    assign next_inc  = write_inc ? bus_data[PHASE_WIDTH-1:0] : shadow_inc;
    assign next_cfg  = write_cfg ? bus_data[5:0] : shadow_cfg;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_inc <= '0;
        shadow_cfg <= RESET_NOTCH;
      end else begin
        shadow_inc <= next_inc;
        shadow_cfg <= next_cfg;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        notch_inc[c]    <= '0;
        notch_step[c]   <= RESET_NOTCH[3:0];
        notch_enable[c] <= RESET_NOTCH[4];
      end else if (bus_apply) begin
        notch_inc[c]    <= next_inc;
        notch_step[c]   <= next_cfg[3:0];
        notch_enable[c] <= next_cfg[4];
      end
    end

    // The clear acts at the same edge as the new settings, so it is decoded
    // here and not registered.
    assign notch_clear[c] = bus_apply & next_cfg[5];
  end

  // ---------------------------------------------------------------------------
  // Predictor and DC settings
  // ---------------------------------------------------------------------------
  logic [4:0] shadow_pred;
  logic [3:0] shadow_dc;
  logic [4:0] next_pred;
  logic [3:0] next_dc;

  assign next_pred = bus_write && bus_addr == ADDR_PRED ? bus_data[4:0] : shadow_pred;
  assign next_dc   = bus_write && bus_addr == ADDR_DC   ? bus_data[3:0] : shadow_dc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pred <= RESET_PRED;
      shadow_dc   <= RESET_DC;
    end else begin
      shadow_pred <= next_pred;
      shadow_dc   <= next_dc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_step   <= RESET_PRED[3:0];
      pred_enable <= RESET_PRED[4];
      dc_shift    <= RESET_DC;
    end else if (bus_apply) begin
      pred_step   <= next_pred[3:0];
      pred_enable <= next_pred[4];
      dc_shift    <= next_dc;
    end
  end

endmodule
