// -----------------------------------------------------------------------------
// uic_fft.sv : spectrum engine, block load, FFT and real split
// -----------------------------------------------------------------------------
module uic_fft
  import uic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // control and status
  input  logic                     det_enable,
  input  logic                     bist_hold,
  input  logic                     refresh_done,
  input  logic                     refresh_max_clear,
  output logic                     engine_busy,
  output logic [31:0]              refresh_max,
  output logic [31:0]              refresh_cnt,

  // lane capture ports
  output logic [3:0]               cap_req,
  input  logic [3:0]               cap_grant,
  output logic [3:0]               cap_rd_en,
  output logic [3:0][8:0]          cap_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][31:0]         cap_rd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]               cap_rd_valid,

  // working banks
  output logic [1:0]               wb_men,
  output logic [1:0]               wb_wen,
  output logic [1:0]               wb_ren,
  output logic [1:0][8:0]          wb_addr,
  output logic [1:0][31:0]         wb_din,
  input  logic [1:0][31:0]         wb_rdata,

  // twiddle table
  output logic                     tw_men,
  output logic                     tw_wen,
  output logic                     tw_ren,
  output logic [7:0]               tw_addr,
  output logic [31:0]              tw_din,
  input  logic [31:0]              tw_rdata,

  // host window, twiddle half
  input  logic                     host_req,
  input  logic                     host_we,
  input  logic                     host_sel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]              host_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]              host_wdata,
  output logic                     tw_host_ack,
  output logic [31:0]              tw_host_rdata,

  // bin stream
  output logic                     bin_valid,
  output logic                     bin_last,
  output logic [1:0]               bin_port,
  output logic [BIN_WIDTH-1:0]     bin_index,
  output logic signed [17:0]       bin_re,
  output logic signed [17:0]       bin_im
);

  // ---------------------------------------------------------------------------
  // Types and index arithmetic
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    COMPUTE_IDLE,
    COMPUTE_WAIT,
    COMPUTE_STAGE,
    COMPUTE_DRAIN,
    COMPUTE_SPLIT
  } compute_state_t;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_REQUEST,
    LOAD_READ,
    LOAD_FULL
  } load_state_t;

  typedef struct packed {
    logic       valid;
    logic       second;
    logic       split;
    logic       last;
    logic       swap;
    logic [7:0] index;
  } token_t;

  localparam int         PIPE_DEPTH = 8;
  localparam logic [3:0] LAST_STAGE = 4'd8;

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = value[8 - i];
    end
    return result;
  endfunction

  // i0: a zero inserted into the butterfly number at bit s
  function automatic logic [8:0] lower_address(input logic [7:0] number, input logic [3:0] level);
    logic [8:0] wide;
    logic [8:0] mask;
    wide = {1'b0, number};
    mask = (9'd1 << level) - 9'd1;
    return ((wide & ~mask) << 1) | (wide & mask);
  endfunction

  function automatic logic [8:0] upper_address(input logic [7:0] number, input logic [3:0] level);
    return lower_address(number, level) | (9'd1 << level);
  endfunction

  // q = (b mod 2^s) << (9 - s); bit 8 selects the rotated quadrant
  function automatic logic [8:0] twiddle_step(input logic [7:0] number, input logic [3:0] level);
    logic [8:0] wide;
    wide = {1'b0, number};
    return wide << (4'd9 - level);
  endfunction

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
  // Refresh sequencing
  // ---------------------------------------------------------------------------
  compute_state_t compute_state;
  load_state_t    load_state;

  logic [3:0]     stage;
  logic [7:0]     butterfly;
  logic           second;
  logic [1:0]     compute_port;
  logic [1:0]     load_port;
  logic           load_start;
  logic [1:0]     load_start_port;
  logic           load_release;
  logic           stage_end;

  token_t         pipe [PIPE_DEPTH];


  // The next block load starts with the split, which reads bank 1 only, and
  // stage 0 waits for the full block in COMPUTE_WAIT.
  always_comb begin
    load_start      = 1'b0;
    load_start_port = compute_port + 2'd1;
    load_release    = 1'b0;

    case (compute_state)
      COMPUTE_IDLE: begin
        load_start      = run;
        load_start_port = 2'd0;
      end
      COMPUTE_WAIT: begin
        load_release = (load_state == LOAD_FULL);
      end
      COMPUTE_DRAIN: begin
        load_start = stage_end & (stage == LAST_STAGE);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_state <= COMPUTE_IDLE;
      stage         <= '0;
      butterfly     <= '0;
      second        <= 1'b0;
      compute_port  <= '0;
    end else if (!run) begin
      compute_state <= COMPUTE_IDLE;
      second        <= 1'b0;
    end else begin
      case (compute_state)
        COMPUTE_IDLE: begin
          compute_state <= COMPUTE_WAIT;
        end

        COMPUTE_WAIT: begin
          if (load_release) begin
            compute_state <= COMPUTE_STAGE;
            compute_port  <= load_port;
            stage         <= '0;
            butterfly     <= '0;
            second        <= 1'b0;
          end
        end

        COMPUTE_STAGE,
        COMPUTE_SPLIT: begin
          second <= ~second;
          if (second) begin
            butterfly <= butterfly + 8'd1;
            if (butterfly == 8'hff) begin
              if (compute_state == COMPUTE_STAGE) begin
                compute_state <= COMPUTE_DRAIN;
              end else begin
                compute_state <= COMPUTE_WAIT;
              end
            end
          end
        end

        // The next stage reads the bank that the last write is entering, so it
        // issues only after that write has left the pipeline.
        COMPUTE_DRAIN: begin
          if (stage_end) begin
            if (stage == LAST_STAGE) begin
              compute_state <= COMPUTE_SPLIT;
            end else begin
              compute_state <= COMPUTE_STAGE;
              stage         <= stage + 4'd1;
            end
          end
        end

        default: begin
          compute_state <= COMPUTE_IDLE;
        end
      endcase
    end
  end

  assign engine_busy = (compute_state != COMPUTE_IDLE) | (load_state != LOAD_IDLE);

  // ---------------------------------------------------------------------------
  // Block load from the lane capture memory
  // ---------------------------------------------------------------------------
  logic [9:0]  load_issued;
  logic [8:0]  load_returned;
  logic [8:0]  load_read_address;
  logic [31:0] load_word;
  logic [31:0] capture_data;
  logic [23:0] capture_word;
  logic        capture_valid;

  assign capture_data  = cap_rd_data[load_port];
  assign capture_word  = capture_data[23:0];
  assign capture_valid = cap_rd_valid[load_port] & (load_state == LOAD_READ);

  // Z = s0 + j s1, each part sign-extended and scaled by 8
  assign load_word = {capture_word[11], capture_word[11:0], 3'b000,
                      capture_word[23], capture_word[23:12], 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state         <= LOAD_IDLE;
      load_port          <= '0;
      load_issued        <= '0;
      load_returned      <= '0;
      load_read_address  <= '0;
      cap_req            <= '0;
      cap_rd_en          <= '0;
    end else begin
      cap_rd_en <= '0;

      if (!run) begin
        load_state <= LOAD_IDLE;
        cap_req    <= '0;
      end else begin
        case (load_state)
          LOAD_IDLE: begin
            if (load_start) begin
              load_state              <= LOAD_REQUEST;
              load_port               <= load_start_port;
              cap_req[load_start_port] <= 1'b1;
            end
          end

          LOAD_REQUEST: begin
            load_issued   <= '0;
            load_returned <= '0;
            if (cap_grant[load_port]) begin
              load_state <= LOAD_READ;
            end
          end

          LOAD_READ: begin
            if (!load_issued[9]) begin
              cap_rd_en[load_port] <= 1'b1;
              load_read_address    <= load_issued[8:0];
              load_issued          <= load_issued + 10'd1;
            end
            if (capture_valid) begin
              load_returned <= load_returned + 9'd1;
              if (load_returned == 9'h1ff) begin
                load_state <= LOAD_FULL;
                cap_req    <= '0;
              end
            end
          end

          LOAD_FULL: begin
            if (load_release) begin
              load_state <= LOAD_IDLE;
            end
          end

          default: begin
            load_state <= LOAD_IDLE;
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      cap_rd_addr[port] = load_read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // Every butterfly reads its lower word first and its upper word second. The
  // twiddle is read with the upper word, so both reach the multipliers together.
  token_t     issue;
  logic       issue_bank;
  logic [8:0] issue_address;
  logic [8:0] issue_twiddle;

  always_comb begin
    issue_twiddle = twiddle_step(butterfly, stage);

    issue        = '0;
    issue.second = second;
    issue.last   = (butterfly == 8'hff);
    issue.index  = butterfly;

    if (compute_state == COMPUTE_SPLIT) begin
      issue.valid = 1'b1;
      issue.split = 1'b1;
      issue_bank  = 1'b1;
      if (!second) begin
        issue_address = {1'b0, butterfly};
      end else if (butterfly == 8'd0) begin
        issue_address = 9'd256;
      end else begin
        issue_address = 9'd0 - {1'b0, butterfly};
      end
    end else begin
      issue.valid   = (compute_state == COMPUTE_STAGE);
      issue.swap    = issue_twiddle[8];
      issue_bank    = stage[0];
      issue_address = second ? upper_address(butterfly, stage) : lower_address(butterfly, stage);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int depth = 0; depth < PIPE_DEPTH; depth++) begin
        pipe[depth] <= '0;
      end
    end else begin
      pipe[0] <= run ? issue : '0;
      for (int depth = 1; depth < PIPE_DEPTH; depth++) begin
        pipe[depth] <= run ? pipe[depth-1] : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly datapath
  // ---------------------------------------------------------------------------
  // verilator lint_off UNUSEDSIGNAL
  token_t             fetch;
  token_t             output_first;
  token_t             output_second;
  token_t             pipe_three;
  token_t             pipe_four;
  token_t             pipe_five;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]        source_word;
  logic signed [15:0] source_re;
  logic signed [15:0] source_im;
  logic signed [15:0] table_c;
  logic signed [15:0] table_s;

  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [16:0] multiplicand_a;
  logic signed [16:0] multiplicand_b;
  logic signed [16:0] twiddle_c;
  logic signed [16:0] twiddle_s;
  logic signed [33:0] product_a;
  logic signed [33:0] product_b;
  logic signed [34:0] product_sum;
  logic signed [34:0] product_difference;
  logic signed [19:0] rotated_re;
  logic signed [19:0] rotated_im;
  logic signed [16:0] base_re;
  logic signed [16:0] base_im;
  logic signed [16:0] late_re;
  logic signed [16:0] late_im;
  logic signed [16:0] middle_re;
  logic signed [16:0] middle_im;

  // Read data is in the wrapper's register two clocks after the address.
  assign fetch         = pipe[2];
  assign output_first  = pipe[6];
  assign output_second = pipe[7];
  assign pipe_three    = pipe[3];
  assign pipe_four     = pipe[4];
  assign pipe_five     = pipe[5];

  // Fields are taken from named tokens, not from pipe[k] directly, which
  // Icarus cannot elaborate.
  assign stage_end = output_second.valid & output_second.second &
                     output_second.last & ~output_second.split;

  assign source_word = fetch.split ? wb_rdata[1] : wb_rdata[stage[0]];
  assign source_re   = source_word[31:16];
  assign source_im   = source_word[15:0];
  assign table_c     = tw_rdata[31:16];
  assign table_s     = tw_rdata[15:0];

  assign product_sum        = product_a + product_b;
  assign product_difference = product_a - product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_re       <= '0;
      first_im       <= '0;
      multiplicand_a <= '0;
      multiplicand_b <= '0;
      twiddle_c      <= '0;
      twiddle_s      <= '0;
      product_a      <= '0;
      product_b      <= '0;
      rotated_re     <= '0;
      rotated_im     <= '0;
      base_re        <= '0;
      base_im        <= '0;
      late_re        <= '0;
      late_im        <= '0;
      middle_re      <= '0;
      middle_im      <= '0;
    end else begin
      // first word of the pair
      if (fetch.valid & ~fetch.second) begin
        first_re <= source_re;
        first_im <= source_im;
      end

      // second word, twiddle and base
      if (fetch.valid & fetch.second) begin
        if (fetch.split) begin
          multiplicand_a <= first_re - source_re;
          multiplicand_b <= first_im + source_im;
          twiddle_c      <= 17'(table_c);
          twiddle_s      <= 17'(table_s);
          base_re        <= first_re + source_re;
          base_im        <= first_im - source_im;
          if (fetch.index == 8'd0) begin
            base_re   <= first_re + first_im;
            middle_re <= 17'(source_re);
            middle_im <= -17'(source_im);
          end
        end else begin
          multiplicand_a <= 17'(source_re);
          multiplicand_b <= 17'(source_im);
          twiddle_c      <= fetch.swap ? -17'(table_s) : 17'(table_c);
          twiddle_s      <= fetch.swap ? 17'(table_c) : 17'(table_s);
          base_re        <= 17'(first_re);
          base_im        <= 17'(first_im);
        end
      end

      // swap multiplicands for the imaginary products
      if (pipe_three.valid & pipe_three.second) begin
        multiplicand_a <= multiplicand_b;
        multiplicand_b <= multiplicand_a;
      end

      product_a <= multiplicand_a * twiddle_c;
      product_b <= multiplicand_b * twiddle_s;

      if (pipe_four.valid & pipe_four.second) begin
        rotated_re <= 20'(product_sum >>> 15);
        late_re    <= base_re;
        late_im    <= base_im;
      end

      if (pipe_five.valid & pipe_five.second) begin
        rotated_im <= 20'(product_difference >>> 15);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly outputs
  // ---------------------------------------------------------------------------
  logic signed [21:0] addend_re;
  logic signed [21:0] addend_im;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic signed [21:0] difference_re;
  logic signed [21:0] difference_im;
  logic signed [17:0] lower_re;
  logic signed [17:0] lower_im;
  logic signed [17:0] upper_re;
  logic signed [17:0] upper_im;
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic               write_lower;
  logic               write_upper;
  logic               write_bank;
  logic [8:0]         write_address;
  logic [31:0]        write_word;

  // The split uses F = (ti, -tr) in place of t.
  always_comb begin
    if (output_first.split) begin
      addend_re = 22'(rotated_im);
      addend_im = -22'(rotated_re);
    end else begin
      addend_re = 22'(rotated_re);
      addend_im = 22'(rotated_im);
    end

    sum_re        = 22'(late_re) + addend_re;
    sum_im        = 22'(late_im) + addend_im;
    difference_re = 22'(late_re) - addend_re;
    difference_im = 22'(late_im) - addend_im;

    lower_re = 18'(sum_re >>> 1);
    lower_im = 18'(sum_im >>> 1);
    upper_re = 18'(difference_re >>> 1);
    upper_im = output_first.split ? -18'(difference_im >>> 1) : 18'(difference_im >>> 1);

    if (output_first.split && output_first.index == 8'd0) begin
      lower_re = 18'(late_re);
      lower_im = '0;
      upper_re = 18'(middle_re);
      upper_im = 18'(middle_im);
    end
  end

  assign write_lower   = output_first.valid & output_first.second & ~output_first.split;
  assign write_upper   = output_second.valid & output_second.second & ~output_second.split;
  assign write_bank    = ~stage[0];
  assign write_address = write_upper ? upper_address(output_second.index, stage)
                                     : lower_address(output_first.index, stage);
  assign write_word    = write_upper ? {held_re[15:0], held_im[15:0]}
                                     : {lower_re[15:0], lower_im[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_re   <= '0;
      held_im   <= '0;
      bin_valid <= 1'b0;
      bin_last  <= 1'b0;
      bin_port  <= '0;
      bin_index <= '0;
      bin_re    <= '0;
      bin_im    <= '0;
    end else begin
      bin_valid <= 1'b0;
      bin_last  <= 1'b0;

      if (output_first.valid & output_first.second) begin
        held_re <= upper_re;
        held_im <= upper_im;
      end

      if (output_first.valid & output_first.second & output_first.split) begin
        bin_valid <= 1'b1;
        bin_port  <= compute_port;
        bin_index <= {1'b0, output_first.index};
        bin_re    <= lower_re;
        bin_im    <= lower_im;
      end

      if (output_second.valid & output_second.second & output_second.split) begin
        bin_valid <= 1'b1;
        bin_last  <= output_second.last;
        bin_index <= (output_second.index == 8'd0) ? 9'd256 : 9'd0 - {1'b0, output_second.index};
        bin_re    <= held_re;
        bin_im    <= held_im;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Working bank ports
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_men  <= '0;
      wb_wen  <= '0;
      wb_ren  <= '0;
      wb_addr <= '0;
      wb_din  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        wb_men[bank] <= 1'b0;
        wb_wen[bank] <= 1'b0;
        wb_ren[bank] <= 1'b0;

        if (!run) begin
          wb_men[bank] <= 1'b0;
        end else if (issue.valid && issue_bank == bank[0]) begin
          wb_men[bank]  <= 1'b1;
          wb_ren[bank]  <= 1'b1;
          wb_addr[bank] <= issue_address;
        end else if ((write_lower || write_upper) && write_bank == bank[0]) begin
          wb_men[bank]  <= 1'b1;
          wb_wen[bank]  <= 1'b1;
          wb_addr[bank] <= write_address;
          wb_din[bank]  <= write_word;
        end else if (capture_valid && bank == 0) begin
          wb_men[bank]  <= 1'b1;
          wb_wen[bank]  <= 1'b1;
          wb_addr[bank] <= bit_reverse(load_returned);
          wb_din[bank]  <= load_word;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle table port and host window
  // ---------------------------------------------------------------------------
  logic       engine_twiddle;
  logic       host_go;
  logic       host_active;
  logic [2:0] host_pipe;

  assign engine_twiddle = run & issue.valid & issue.second;
  assign host_go        = host_req & ~host_sel & ~host_active & ~tw_host_ack &
                          ~bist_hold & ~engine_twiddle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_men        <= 1'b0;
      tw_wen        <= 1'b0;
      tw_ren        <= 1'b0;
      tw_addr       <= '0;
      tw_din        <= '0;
      host_active   <= 1'b0;
      host_pipe     <= '0;
      tw_host_ack   <= 1'b0;
      tw_host_rdata <= '0;
    end else begin
      tw_men      <= 1'b0;
      tw_wen      <= 1'b0;
      tw_ren      <= 1'b0;
      tw_host_ack <= 1'b0;
      host_pipe   <= {host_pipe[1:0], host_go};

      if (engine_twiddle) begin
        tw_men  <= 1'b1;
        tw_ren  <= 1'b1;
        tw_addr <= issue.split ? issue.index : issue_twiddle[7:0];
      end else if (host_go) begin
        tw_men      <= 1'b1;
        tw_wen      <= host_we;
        tw_ren      <= ~host_we;
        tw_addr     <= host_addr[7:0];
        tw_din      <= host_wdata;
        host_active <= 1'b1;
      end

      if (host_pipe[2]) begin
        tw_host_ack   <= 1'b1;
        tw_host_rdata <= tw_rdata;
        host_active   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh measurement
  // ---------------------------------------------------------------------------
  logic [31:0] refresh_clock;
  logic [31:0] refresh_cnt_next;

  // The count moves once a refresh, thousands of clocks apart, so its
  // increment is computed a clock ahead and kept off the enable path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_cnt_next <= 32'd1;
    end else begin
      refresh_cnt_next <= refresh_cnt + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_clock <= '0;
      refresh_max   <= '0;
      refresh_cnt   <= '0;
    end else begin
      if (run && compute_state == COMPUTE_IDLE) begin
        refresh_clock <= '0;
      end else if (refresh_done) begin
        refresh_clock <= 32'd1;
        refresh_cnt   <= refresh_cnt_next;
        if (refresh_clock > refresh_max) begin
          refresh_max <= refresh_clock;
        end
      end else if (refresh_clock != '1) begin
        refresh_clock <= refresh_clock + 32'd1;
      end

      if (refresh_max_clear) begin
        refresh_max <= '0;
      end
    end
  end

endmodule
