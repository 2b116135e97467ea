// -----------------------------------------------------------------------------
// uic_mbist.sv : March C- controller for all nine memories
// -----------------------------------------------------------------------------
module uic_mbist
  import uic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // start from the TAP and status
  input  logic                    start_toggle,
  output logic                    bist_clear_enable,
  output logic                    bist_running,
  output logic                    bist_done,
  output logic [MEMORY_COUNT-1:0] bist_fail,

  // detector hold
  output logic                    bist_hold,

  // lane capture memories, shared bus
  output logic                    lane_bist_hold,
  output logic                    lane_bist_en,
  output logic                    lane_bist_port,
  output logic                    lane_bist_we,
  output logic                    lane_bist_re,
  output logic [9:0]              lane_bist_addr,
  output logic                    lane_bist_data,
  input  logic [3:0][31:0]        lane_rd_data,
  input  logic [3:0]              lane_rd_valid,

  // top memories: working banks 0 and 1, twiddle table, power banks 0 and 1
  output logic [4:0]              mem_bist_hold,
  output logic [4:0]              mem_bist_en,
  output logic [4:0]              mem_bist_we,
  output logic [4:0]              mem_bist_re,
  output logic [4:0][9:0]         mem_bist_addr,
  output logic [4:0]              mem_bist_data,
  input  logic [4:0][31:0]        mem_rdata
);

  localparam int LANE_COUNT = 4;
  localparam int TOP_COUNT  = 5;

  // address bits [9:8] outside each top memory, two per memory from memory 0
  localparam logic [9:0] TOP_SIZE_MASK = 10'b00_00_11_10_10;

  // March C- elements
  localparam logic [2:0] ELEMENT_W0         = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1      = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0      = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0         = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENABLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DISABLE,
    STATE_RELEASE
  } state_t;

  // ---------------------------------------------------------------------------
  // Start detection
  // ---------------------------------------------------------------------------
  logic start_seen;
  logic start_last;
  logic start;

  uic_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start_seen;
    end
  end

  assign start = start_seen ^ start_last;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  state_t     state;
  logic [2:0] element;
  logic [9:0] count;
  logic       write_phase;
  logic [2:0] drain_count;
  logic       last_address;
  logic       element_done;
  logic       two_operations;

  assign last_address   = (count == 10'h3FF);
  assign two_operations = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign element_done   = last_address && (write_phase || !two_operations);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      element     <= ELEMENT_W0;
      count       <= 10'd0;
      write_phase <= 1'b0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_ENABLE;
            element     <= ELEMENT_W0;
            count       <= 10'd0;
            write_phase <= 1'b0;
          end
        end

        STATE_ENABLE: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (two_operations && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            count       <= count + 10'd1;

            if (element_done) begin
              if (element == ELEMENT_R0) begin
                state       <= STATE_DRAIN;
                drain_count <= 3'd0;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        // the last lane read is compared four clocks after its request
        STATE_DRAIN: begin
          drain_count <= drain_count + 3'd1;

          if (drain_count == 3'd4) begin
            state <= STATE_DISABLE;
          end
        end

        STATE_DISABLE: begin
          state <= STATE_RELEASE;
        end

        STATE_RELEASE: begin
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operation of the current clock
  // ---------------------------------------------------------------------------
  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic [9:0] op_addr;
  logic       op_down;

  assign op_down  = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
  assign op_addr  = op_down ? ~count : count;
  assign op_read  = (state == STATE_RUN) && (element != ELEMENT_W0) && !write_phase;
  assign op_write = (state == STATE_RUN) && (element != ELEMENT_R0) && (write_phase || !two_operations);

  // written value for writes, expected value for reads
  always_comb begin
    case (element)
      ELEMENT_R0_W1:      op_value = write_phase;
      ELEMENT_R1_W0:      op_value = !write_phase;
      ELEMENT_DOWN_R0_W1: op_value = write_phase;
      ELEMENT_DOWN_R1_W0: op_value = !write_phase;
      default:            op_value = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Memory interfaces
  // ---------------------------------------------------------------------------
  logic hold;
  logic enable;

  assign hold   = (state == STATE_IDLE) ? start : (state != STATE_RELEASE);
  assign enable = (state == STATE_ENABLE) || (state == STATE_RUN) || (state == STATE_DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold      <= 1'b0;
      lane_bist_hold <= 1'b0;
      lane_bist_en   <= 1'b0;
      lane_bist_port <= 1'b0;
      lane_bist_we   <= 1'b0;
      lane_bist_re   <= 1'b0;
      lane_bist_addr <= 10'd0;
      lane_bist_data <= 1'b0;
    end else begin
      bist_hold      <= hold;
      lane_bist_hold <= hold;
      lane_bist_en   <= enable;
      lane_bist_port <= enable && (element == ELEMENT_R0);
      lane_bist_we   <= op_write;
      lane_bist_re   <= op_read;
      lane_bist_addr <= op_addr;
      lane_bist_data <= op_value;
    end
  end

  logic [4:0] top_active;

  always_comb begin
    for (int m = 0; m < TOP_COUNT; m++) begin
      top_active[m] = ((op_addr[9:8] & TOP_SIZE_MASK[2*m +: 2]) == 2'b00);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_hold <= '0;
      mem_bist_en   <= '0;
      mem_bist_we   <= '0;
      mem_bist_re   <= '0;
      mem_bist_addr <= '0;
      mem_bist_data <= '0;
    end else begin
      for (int m = 0; m < TOP_COUNT; m++) begin
        mem_bist_hold[m] <= hold;
        mem_bist_en[m]   <= enable;
        mem_bist_we[m]   <= op_write && top_active[m];
        mem_bist_re[m]   <= op_read && top_active[m];
        mem_bist_addr[m] <= op_addr & {~TOP_SIZE_MASK[2*m +: 2], 8'hFF};
        mem_bist_data[m] <= op_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------
  // Top memory data is valid two clocks after the registered request and lane
  // data three clocks after it, so the expected values trail in a pipeline.
  logic [4:0]              top_read_d1;
  logic [4:0]              top_read_d2;
  logic                    lane_read_d1;
  logic                    lane_read_d2;
  logic                    lane_read_d3;
  logic                    value_d1;
  logic                    value_d2;
  logic                    value_d3;
  logic [MEMORY_COUNT-1:0] fail_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_read_d1  <= '0;
      top_read_d2  <= '0;
      lane_read_d1 <= 1'b0;
      lane_read_d2 <= 1'b0;
      lane_read_d3 <= 1'b0;
      value_d1     <= 1'b0;
      value_d2     <= 1'b0;
      value_d3     <= 1'b0;
    end else begin
      top_read_d1  <= mem_bist_re;
      top_read_d2  <= top_read_d1;
      lane_read_d1 <= lane_bist_re;
      lane_read_d2 <= lane_read_d1;
      lane_read_d3 <= lane_read_d2;
      value_d1     <= lane_bist_data;
      value_d2     <= value_d1;
      value_d3     <= value_d2;
    end
  end

  // A lane read whose strobe does not come back in time counts as a failure.
  // Strobes outside the expected slots belong to detector reads still in
  // flight at the start and are ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
    end else if (state == STATE_IDLE && start) begin
      fail_flags <= '0;
    end else begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        if (lane_read_d3 && (!lane_rd_valid[k] || lane_rd_data[k] != {32{value_d3}})) begin
          fail_flags[k] <= 1'b1;
        end
      end

      for (int m = 0; m < TOP_COUNT; m++) begin
        if (top_read_d2[m] && mem_rdata[m] != {32{value_d2}}) begin
          fail_flags[LANE_COUNT + m] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear_enable <= 1'b0;
      bist_running      <= 1'b0;
      bist_done         <= 1'b0;
      bist_fail         <= '0;
    end else begin
      bist_clear_enable <= 1'b0;

      if (state == STATE_IDLE && start) begin
        bist_clear_enable <= 1'b1;
        bist_running      <= 1'b1;
        bist_done         <= 1'b0;
        bist_fail         <= '0;
      end else if (state == STATE_RELEASE) begin
        bist_running <= 1'b0;
        bist_done    <= 1'b1;
        bist_fail    <= fail_flags;
      end
    end
  end

endmodule
