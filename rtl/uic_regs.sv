// -----------------------------------------------------------------------------
// uic_regs.sv : register file and detector memory window
// -----------------------------------------------------------------------------
module uic_regs
  import uic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring node access
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  // detector memory window
  output logic        host_req,
  output logic        host_we,
  output logic        host_sel,
  output logic [10:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,

  // detector settings
  output logic        det_enable,
  output logic [4:0]  pred_cfg,
  output logic [3:0]  dc_shift,
  output logic [31:0] threshold,
  output logic [3:0]  trim_init,
  output logic [3:0]  trim_min,
  output logic [3:0]  trim_max,
  output logic [15:0] trim_hi,
  output logic [15:0] trim_lo,
  output logic        refresh_max_clear,

  // detector status
  input  logic                                engine_busy,
  input  logic [3:0]                          port_valid,
  input  logic [31:0]                         refresh_max,
  input  logic [31:0]                         refresh_cnt,
  input  logic [3:0][NOTCH_CHANNELS-1:0]      assign_valid,
  input  logic [3:0][NOTCH_CHANNELS-1:0][8:0] assign_bin,
  input  logic [3:0][3:0]                     port_step,

  // memory BIST
  input  logic                                bist_clear_enable,
  input  logic                                bist_running,
  input  logic                                bist_done,
  input  logic [8:0]                          bist_fail
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h0003;
  localparam logic [15:0] ADDR_TRIM_CFG    = 16'h0004;
  localparam logic [15:0] ADDR_TRIM_HI     = 16'h0005;
  localparam logic [15:0] ADDR_TRIM_LO     = 16'h0006;
  localparam logic [15:0] ADDR_REFRESH_MAX = 16'h0008;
  localparam logic [15:0] ADDR_REFRESH_CNT = 16'h0009;

  localparam logic [11:0] PAGE_ASSIGN      = 12'h001;
  localparam logic [13:0] PAGE_STEP        = 14'h0008;
  localparam logic [7:0]  PAGE_TWIDDLE     = 8'h01;
  localparam logic [4:0]  PAGE_POWER       = 5'b00001;

  localparam logic [31:0] ID_VALUE         = {24'h554943, 8'(NOTCH_CHANNELS)};

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------
  localparam logic        RESET_PRED_ENABLE = 1'b0;
  localparam logic [3:0]  RESET_PRED_STEP   = 4'h8;
  localparam logic [3:0]  RESET_DC_SHIFT    = 4'hA;
  localparam logic [31:0] RESET_THRESHOLD   = 32'h0001_0000;
  localparam logic [3:0]  RESET_TRIM_INIT   = 4'h4;
  localparam logic [3:0]  RESET_TRIM_MIN    = 4'h1;
  localparam logic [3:0]  RESET_TRIM_MAX    = 4'hA;
  localparam logic [15:0] RESET_TRIM_HI     = 16'h0400;
  localparam logic [15:0] RESET_TRIM_LO     = 16'h0040;

  // ---------------------------------------------------------------------------
  // Decode and read mux
  // ---------------------------------------------------------------------------
  logic        decoded;
  logic        read_only;
  logic        window;
  logic        window_power;
  logic [31:0] read_value;
  logic [3:0]  assign_index;
  logic [1:0]  step_port;

  assign assign_index = reg_addr[3:0];
  assign step_port    = reg_addr[1:0];

  // ASSIGN words by 4 p + c, {valid, bin}
  logic [15:0][9:0] assign_table;
  logic [15:0]      assign_present;
  logic [9:0]       assign_entry;

  for (genvar p = 0; p < 4; p++) begin : g_assign_port
    for (genvar c = 0; c < 4; c++) begin : g_assign_channel
      if (c < NOTCH_CHANNELS) begin : g_present
        assign assign_table[4*p+c]   = {assign_valid[p][c], assign_bin[p][c]};
        assign assign_present[4*p+c] = 1'b1;
      end else begin : g_absent
        assign assign_table[4*p+c]   = 10'd0;
        assign assign_present[4*p+c] = 1'b0;
      end
    end
  end

  assign assign_entry = assign_table[assign_index];

  always_comb begin
    decoded      = 1'b1;
    read_only    = 1'b1;
    window       = 1'b0;
    window_power = 1'b0;
    read_value   = 32'd0;

    if (reg_addr[15:4] == PAGE_ASSIGN) begin
      decoded         = assign_present[assign_index];
      read_value[31]  = assign_entry[9];
      read_value[8:0] = assign_entry[8:0];
    end else if (reg_addr[15:2] == PAGE_STEP) begin
      read_value[3:0] = port_step[step_port];
    end else if (reg_addr[15:8] == PAGE_TWIDDLE) begin
      read_only = 1'b0;
      window    = 1'b1;
    end else if (reg_addr[15:11] == PAGE_POWER) begin
      window       = 1'b1;
      window_power = 1'b1;
    end else begin
      case (reg_addr)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end

        ADDR_CTRL: begin
          read_only        = 1'b0;
          read_value[0]    = det_enable;
          read_value[1]    = pred_cfg[4];
          read_value[7:4]  = pred_cfg[3:0];
          read_value[11:8] = dc_shift;
        end

        ADDR_STATUS: begin
          read_value[0]   = engine_busy;
          read_value[1]   = bist_running;
          read_value[2]   = bist_done;
          read_value[3]   = |bist_fail;
          read_value[7:4] = port_valid;
        end

        ADDR_THRESHOLD: begin
          read_only  = 1'b0;
          read_value = threshold;
        end

        ADDR_TRIM_CFG: begin
          read_only        = 1'b0;
          read_value[3:0]  = trim_init;
          read_value[7:4]  = trim_min;
          read_value[11:8] = trim_max;
        end

        ADDR_TRIM_HI: begin
          read_only        = 1'b0;
          read_value[15:0] = trim_hi;
        end

        ADDR_TRIM_LO: begin
          read_only        = 1'b0;
          read_value[15:0] = trim_lo;
        end

        // any write clears the register, so it is not refused
        ADDR_REFRESH_MAX: begin
          read_only  = 1'b0;
          read_value = refresh_max;
        end

        ADDR_REFRESH_CNT: begin
          read_value = refresh_cnt;
        end

        default: begin
          decoded = 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequencing
  // ---------------------------------------------------------------------------
  logic refused;
  logic write_strobe;

  assign refused      = !decoded || (reg_we && read_only);
  assign write_strobe = reg_req && reg_we && !refused && !window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'd0;
      reg_err    <= 1'b0;
      host_req   <= 1'b0;
      host_we    <= 1'b0;
      host_sel   <= 1'b0;
      host_addr  <= 11'd0;
      host_wdata <= 32'd0;
    end else begin
      reg_ack <= 1'b0;

      if (reg_req) begin
        if (refused) begin
          reg_ack   <= 1'b1;
          reg_err   <= 1'b1;
          reg_rdata <= 32'd0;
        end else if (window) begin
          host_req   <= 1'b1;
          host_we    <= reg_we;
          host_sel   <= window_power;
          host_addr  <= window_power ? reg_addr[10:0] : {3'b000, reg_addr[7:0]};
          host_wdata <= reg_wdata;
        end else begin
          reg_ack   <= 1'b1;
          reg_err   <= 1'b0;
          reg_rdata <= reg_we ? 32'd0 : read_value;
        end
      end

      if (host_req && host_ack) begin
        host_req  <= 1'b0;
        reg_ack   <= 1'b1;
        reg_err   <= 1'b0;
        reg_rdata <= host_we ? 32'd0 : host_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Settings registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_enable        <= 1'b0;
      pred_cfg          <= {RESET_PRED_ENABLE, RESET_PRED_STEP};
      dc_shift          <= RESET_DC_SHIFT;
      threshold         <= RESET_THRESHOLD;
      trim_init         <= RESET_TRIM_INIT;
      trim_min          <= RESET_TRIM_MIN;
      trim_max          <= RESET_TRIM_MAX;
      trim_hi           <= RESET_TRIM_HI;
      trim_lo           <= RESET_TRIM_LO;
      refresh_max_clear <= 1'b0;
    end else begin
      refresh_max_clear <= 1'b0;

      if (write_strobe) begin
        case (reg_addr)
          ADDR_CTRL: begin
            det_enable <= reg_wdata[0];
            pred_cfg   <= {reg_wdata[1], reg_wdata[7:4]};
            dc_shift   <= reg_wdata[11:8];
          end

          ADDR_THRESHOLD: begin
            threshold <= reg_wdata;
          end

          ADDR_TRIM_CFG: begin
            trim_init <= reg_wdata[3:0];
            trim_min  <= reg_wdata[7:4];
            trim_max  <= reg_wdata[11:8];
          end

          ADDR_TRIM_HI: begin
            trim_hi <= reg_wdata[15:0];
          end

          ADDR_TRIM_LO: begin
            trim_lo <= reg_wdata[15:0];
          end

          ADDR_REFRESH_MAX: begin
            refresh_max_clear <= 1'b1;
          end

          default: begin
          end
        endcase
      end

      // BIST start wins over a write in the same clock
      if (bist_clear_enable) begin
        det_enable <= 1'b0;
      end
    end
  end

endmodule
