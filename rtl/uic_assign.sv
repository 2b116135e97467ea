// -----------------------------------------------------------------------------
// uic_assign.sv : notch assignment and lane settings writer
// -----------------------------------------------------------------------------
module uic_assign
  import uic_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,

  // control
  input  logic                                               det_enable,
  input  logic                                               bist_hold,
  input  logic [4:0]                                         pred_cfg,
  input  logic [3:0]                                         dc_shift,
  input  logic [3:0][3:0]                                    port_step,

  // peak list
  input  logic                                               peak_done,
  input  logic [1:0]                                         peak_port,
  input  logic [NOTCH_CHANNELS-1:0]                          peak_valid,
  input  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]           peak_bin,

  // lane settings
  output logic [3:0]                                         ctl_wr,
  output logic [3:0][3:0]                                    ctl_addr,
  output logic [3:0][23:0]                                   ctl_data,
  output logic [3:0]                                         ctl_apply,

  // status
  output logic [3:0][NOTCH_CHANNELS-1:0]                     assign_valid,
  output logic [3:0][NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]      assign_bin,
  output logic                                               refresh_done
);

  // ---------------------------------------------------------------------------
  // Settings sequence
  // ---------------------------------------------------------------------------
  localparam int         WRITE_COUNT = 2 * NOTCH_CHANNELS + 2;
  localparam logic [3:0] CFG_BASE    = 4'h4;
  localparam logic [3:0] PRED_ADDR   = 4'h8;
  localparam logic [3:0] DC_ADDR     = 4'h9;

  localparam logic signed [BIN_WIDTH:0] GUARD = (BIN_WIDTH + 1)'(PEAK_GUARD);

  typedef enum logic [1:0] {
    SETTINGS_IDLE,
    SETTINGS_WRITE,
    SETTINGS_APPLY
  } settings_state_t;

  logic run;

  // The enable and the BIST hold come from distant units, so the run level
  // is registered here. The SRAM wrappers gate their enables with the hold
  // directly, so the extra clock never reaches a macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= det_enable & ~bist_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel assignment
  // ---------------------------------------------------------------------------
  logic [NOTCH_CHANNELS-1:0]                 current_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  current_bin;
  logic [NOTCH_CHANNELS-1:0]                 used;
  logic [NOTCH_CHANNELS-1:0]                 keep;
  logic [NOTCH_CHANNELS-1:0]                 taken;
  logic [NOTCH_CHANNELS-1:0]                 chosen_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  chosen_bin;
  logic [NOTCH_CHANNELS-1:0]                 chosen_clear;
  logic signed [BIN_WIDTH:0]                 distance;

  assign current_valid = assign_valid[peak_port];
  assign current_bin   = assign_bin[peak_port];

  always_comb begin
    used  = '0;
    keep  = '0;
    taken = '0;

    // keep a channel whose tone is still listed
    for (int channel = 0; channel < NOTCH_CHANNELS; channel++) begin
      for (int entry = 0; entry < NOTCH_CHANNELS; entry++) begin
        distance = $signed({1'b0, peak_bin[entry]}) - $signed({1'b0, current_bin[channel]});
        if (current_valid[channel] && !keep[channel] && peak_valid[entry] && !used[entry] &&
            distance <= GUARD && distance >= -GUARD) begin
          keep[channel] = 1'b1;
          used[entry]   = 1'b1;
        end
      end
    end

    // hand the remaining peaks out in channel order
    for (int channel = 0; channel < NOTCH_CHANNELS; channel++) begin
      chosen_valid[channel] = keep[channel];
      chosen_bin[channel]   = keep[channel] ? current_bin[channel] : '0;
      chosen_clear[channel] = ~keep[channel];
      for (int entry = 0; entry < NOTCH_CHANNELS; entry++) begin
        if (!keep[channel] && !taken[channel] && peak_valid[entry] && !used[entry]) begin
          taken[channel]        = 1'b1;
          used[entry]           = 1'b1;
          chosen_valid[channel] = 1'b1;
          chosen_bin[channel]   = peak_bin[entry];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Settings writes and apply
  // ---------------------------------------------------------------------------
  settings_state_t                           settings_state;
  logic [1:0]                                pending_port;
  logic [NOTCH_CHANNELS-1:0]                 pending_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  pending_bin;
  logic [NOTCH_CHANNELS-1:0]                 pending_clear;
  logic [3:0]                                write_step;
  logic [3:0]                                write_addr;
  logic [23:0]                               write_data;
  logic [3:0]                                settings_addr;
  logic [23:0]                               settings_data;

  always_comb begin
    write_addr = DC_ADDR;
    write_data = {20'd0, dc_shift};

    for (int channel = 0; channel < NOTCH_CHANNELS; channel++) begin
      if (write_step == 4'(channel)) begin
        write_addr = 4'(channel);
        write_data = {1'b0, pending_bin[channel], 14'd0};
      end
      if (write_step == 4'(NOTCH_CHANNELS + channel)) begin
        write_addr = CFG_BASE + 4'(channel);
        write_data = {18'd0, pending_clear[channel], pending_valid[channel], port_step[pending_port]};
      end
    end

    if (write_step == 4'(2 * NOTCH_CHANNELS)) begin
      write_addr = PRED_ADDR;
      write_data = {19'd0, pred_cfg};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_state <= SETTINGS_IDLE;
      pending_port   <= '0;
      pending_valid  <= '0;
      pending_bin    <= '0;
      pending_clear  <= '0;
      write_step     <= '0;
      settings_addr  <= '0;
      settings_data  <= '0;
      ctl_wr         <= '0;
      ctl_apply      <= '0;
      assign_valid   <= '0;
      assign_bin     <= '0;
      refresh_done   <= 1'b0;
    end else begin
      ctl_wr       <= '0;
      ctl_apply    <= '0;
      refresh_done <= 1'b0;

      if (!run) begin
        settings_state <= SETTINGS_IDLE;
      end else begin
        case (settings_state)
          SETTINGS_IDLE: begin
            if (peak_done) begin
              settings_state <= SETTINGS_WRITE;
              pending_port   <= peak_port;
              pending_valid  <= chosen_valid;
              pending_bin    <= chosen_bin;
              pending_clear  <= chosen_clear;
              write_step     <= '0;
            end
          end

          SETTINGS_WRITE: begin
            ctl_wr[pending_port] <= 1'b1;
            settings_addr        <= write_addr;
            settings_data        <= write_data;
            write_step           <= write_step + 4'd1;
            if (write_step == 4'(WRITE_COUNT - 1)) begin
              settings_state <= SETTINGS_APPLY;
            end
          end

          SETTINGS_APPLY: begin
            settings_state             <= SETTINGS_IDLE;
            ctl_apply[pending_port]    <= 1'b1;
            refresh_done               <= 1'b1;
            assign_valid[pending_port] <= pending_valid;
            assign_bin[pending_port]   <= pending_bin;
          end

          default: begin
            settings_state <= SETTINGS_IDLE;
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      ctl_addr[port] = settings_addr;
      ctl_data[port] = settings_data;
    end
  end

endmodule
