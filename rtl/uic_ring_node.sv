// -----------------------------------------------------------------------------
// uic_ring_node.sv : register ring node and core handshake
// -----------------------------------------------------------------------------
module uic_ring_node
  import uic_pkg::*;
(
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_valid,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_valid,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  localparam logic [1:0] CMD_OK    = 2'b10;
  localparam logic [1:0] CMD_ERROR = 2'b11;

  localparam logic [2:0] LAST_BYTE = 3'd6;

  typedef enum logic [1:0] {
    RX_HEADER,
    RX_FORWARD,
    RX_CONSUME,
    RX_DISCARD
  } rx_mode_t;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_START,
    HS_WAIT
  } handshake_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Crossings into the ring domain
  // ---------------------------------------------------------------------------
  logic        ack_level;
  logic        ack_seen;
  logic        core_in_reset;
  logic        core_down;
  logic [31:0] core_rdata;
  logic        core_err;

  uic_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Reset by the core reset so that the flag rises as soon as rst_n falls,
  // whatever the state of the ring clock.
  uic_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b0),
    .q     (core_in_reset)
  );

  // The flag rises asynchronously to ring_clk. Retime it once so that every
  // ring decision below sees the same value in a given clock.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= core_in_reset;
    end
  end

  // ---------------------------------------------------------------------------
  // Input arming after ring reset
  // ---------------------------------------------------------------------------
  logic armed;
  logic rx_active;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_rx_valid) begin
      armed <= 1'b1;
    end
  end

  assign rx_active = armed & ring_rx_valid;

  // ---------------------------------------------------------------------------
  // Frame receiver
  // ---------------------------------------------------------------------------
  rx_mode_t    rx_mode;
  logic [2:0]  rx_count;
  logic        header_for_node;
  logic        node_busy;
  logic        tx_response;
  logic        forward_now;
  logic        request_done;
  handshake_t  hs_state;
  logic        resp_pending;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_data;

  assign header_for_node = !ring_rx_data[7] && (ring_rx_data[5:0] == RING_NODE_ID);
  assign node_busy       = (hs_state != HS_IDLE) || resp_pending || tx_response;

  assign forward_now = rx_active && (rx_mode == RX_FORWARD ||
                       (rx_mode == RX_HEADER && !tx_response && !header_for_node));

  assign request_done = rx_active && (rx_mode == RX_CONSUME) && (rx_count == LAST_BYTE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_mode  <= RX_HEADER;
      rx_count <= 3'd0;
    end else if (!rx_active) begin
      rx_mode  <= RX_HEADER;
      rx_count <= 3'd0;
    end else begin
      rx_count <= rx_count + 3'd1;

      case (rx_mode)
        RX_HEADER: begin
          // A frame that starts while a response occupies the output, or a
          // request that finds the node busy, is dropped whole.
          if (tx_response) begin
            rx_mode <= RX_DISCARD;
          end else if (header_for_node && node_busy) begin
            rx_mode <= RX_DISCARD;
          end else if (header_for_node) begin
            rx_mode <= RX_CONSUME;
          end else begin
            rx_mode <= RX_FORWARD;
          end
        end

        RX_CONSUME: begin
          if (rx_count == LAST_BYTE) begin
            rx_mode <= RX_DISCARD;
          end
        end

        default: begin
          rx_count <= rx_count;
        end
      endcase
    end
  end

  // request fields, written only while the node is idle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_write <= 1'b0;
      req_addr  <= 16'd0;
      req_data  <= 32'd0;
    end else if (rx_active && rx_mode == RX_HEADER && !node_busy) begin
      req_write <= !ring_rx_data[6];
    end else if (rx_active && rx_mode == RX_CONSUME) begin
      {req_addr, req_data} <= {req_addr[7:0], req_data, ring_rx_data};
    end else if (hs_state == HS_WAIT && !core_down && ack_seen && !req_write) begin
      req_data <= core_err ? 32'd0 : core_rdata;
    end else if ((hs_state == HS_START || hs_state == HS_WAIT) && core_down && !req_write) begin
      req_data <= 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------
  logic       req_level;
  logic       resp_start;
  logic [1:0] resp_cmd;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hs_state     <= HS_IDLE;
      req_level    <= 1'b0;
      resp_pending <= 1'b0;
      resp_cmd     <= CMD_ERROR;
    end else begin
      if (resp_start) begin
        resp_pending <= 1'b0;
      end

      case (hs_state)
        HS_IDLE: begin
          if (request_done) begin
            hs_state <= HS_START;
          end
        end

        HS_START: begin
          if (core_down) begin
            hs_state     <= HS_IDLE;
            resp_pending <= 1'b1;
            resp_cmd     <= CMD_ERROR;
          end else if (!ack_seen) begin
            hs_state  <= HS_WAIT;
            req_level <= 1'b1;
          end
        end

        HS_WAIT: begin
          if (core_down) begin
            hs_state     <= HS_IDLE;
            req_level    <= 1'b0;
            resp_pending <= 1'b1;
            resp_cmd     <= CMD_ERROR;
          end else if (ack_seen) begin
            hs_state     <= HS_IDLE;
            req_level    <= 1'b0;
            resp_pending <= 1'b1;
            resp_cmd     <= core_err ? CMD_ERROR : CMD_OK;
          end
        end

        default: begin
          hs_state <= HS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transmitter
  // ---------------------------------------------------------------------------
  logic [2:0] tx_index;
  logic [7:0] resp_byte;

  // Start only with both input and output idle, so the response never runs
  // into a forwarded frame and the output keeps its gap between frames.
  assign resp_start = resp_pending && !tx_response && !rx_active && !ring_tx_valid;

  always_comb begin
    case (tx_index)
      3'd0:    resp_byte = {resp_cmd, RING_NODE_ID};
      3'd1:    resp_byte = req_addr[15:8];
      3'd2:    resp_byte = req_addr[7:0];
      3'd3:    resp_byte = req_data[31:24];
      3'd4:    resp_byte = req_data[23:16];
      3'd5:    resp_byte = req_data[15:8];
      default: resp_byte = req_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_response   <= 1'b0;
      tx_index      <= 3'd0;
      ring_tx_valid <= 1'b0;
      ring_tx_data  <= 8'd0;
    end else if (forward_now) begin
      ring_tx_valid <= 1'b1;
      ring_tx_data  <= ring_rx_data;
    end else if (resp_start || (tx_response && tx_index <= LAST_BYTE)) begin
      tx_response   <= 1'b1;
      tx_index      <= tx_index + 3'd1;
      ring_tx_valid <= 1'b1;
      ring_tx_data  <= resp_byte;
    end else begin
      tx_response   <= 1'b0;
      tx_index      <= 3'd0;
      ring_tx_valid <= 1'b0;
      ring_tx_data  <= 8'd0;
    end
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================
  logic        req_seen;
  logic        abandoned;
  core_state_t core_state;

  uic_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // The request fields are copied once req_seen is high, by which time the
  // ring side has held them for at least two core clocks. core_err resets to
  // 1 so that a result taken by the ring side while rst_n falls is an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      abandoned  <= 1'b0;
      ack_level  <= 1'b0;
      reg_req    <= 1'b0;
      reg_we     <= 1'b0;
      reg_addr   <= 16'd0;
      reg_wdata  <= 32'd0;
      core_rdata <= 32'd0;
      core_err   <= 1'b1;
    end else begin
      reg_req <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (req_seen) begin
            core_state <= CORE_BUSY;
            abandoned  <= 1'b0;
            reg_req    <= 1'b1;
            reg_we     <= req_write;
            reg_addr   <= req_addr;
            reg_wdata  <= req_data;
          end
        end

        // A ring reset can drop the request while the access is still open.
        // The access then finishes without an acknowledge so that a later
        // request never receives its result.
        CORE_BUSY: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end

          if (reg_ack) begin
            core_rdata <= reg_rdata;
            core_err   <= reg_err;

            if (req_seen && !abandoned) begin
              core_state <= CORE_DONE;
              ack_level  <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_DONE: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            ack_level  <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
