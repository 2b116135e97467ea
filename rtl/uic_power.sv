// -----------------------------------------------------------------------------
// uic_power.sv : bin power, leaky average and peak list
// -----------------------------------------------------------------------------
module uic_power
  import uic_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // control
  input  logic                                          det_enable,
  input  logic                                          bist_hold,
  input  logic [31:0]                                   threshold,

  // current notch assignment
  input  logic [3:0][NOTCH_CHANNELS-1:0]                assign_valid,
  input  logic [3:0][NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0] assign_bin,

  // bin stream
  input  logic                                          bin_valid,
  input  logic                                          bin_last,
  input  logic [1:0]                                    bin_port,
  input  logic [BIN_WIDTH-1:0]                          bin_index,
  input  logic signed [17:0]                            bin_re,
  input  logic signed [17:0]                            bin_im,

  // power banks
  output logic [1:0]                                    pb_men,
  output logic [1:0]                                    pb_wen,
  output logic [1:0]                                    pb_ren,
  output logic [1:0][9:0]                               pb_addr,
  output logic [1:0][31:0]                              pb_din,
  input  logic [1:0][31:0]                              pb_rdata,

  // host window, power half merged with the twiddle half
  input  logic                                          host_req,
  input  logic                                          host_sel,
  input  logic [10:0]                                   host_addr,
  input  logic                                          tw_host_ack,
  input  logic [31:0]                                   tw_host_rdata,
  output logic                                          host_ack,
  output logic [31:0]                                   host_rdata,

  // averages and peaks
  output logic [3:0]                                    port_valid,
  output logic                                          peak_done,
  output logic [1:0]                                    peak_port,
  output logic [NOTCH_CHANNELS-1:0]                     peak_valid,
  output logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]      peak_bin
);

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                 valid;
    logic                 last;
    logic [1:0]           port;
    logic [BIN_WIDTH-1:0] index;
  } slot_t;

  localparam int                        LAST_ENTRY = NOTCH_CHANNELS - 1;
  localparam logic signed [BIN_WIDTH:0] GUARD      = (BIN_WIDTH + 1)'(PEAK_GUARD);

  logic run;
  logic det_enable_q;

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
  // Power of each bin
  // ---------------------------------------------------------------------------
  slot_t              slot_square;
  slot_t              slot_power;
  slot_t              slot_update;
  slot_t              slot_peak;
  logic [16:0]        magnitude_re;
  logic [16:0]        magnitude_im;
  logic [33:0]        square_re_next;
  logic [33:0]        square_im_next;
  logic [33:0]        square_re;
  logic [33:0]        square_im;
  logic [34:0]        square_sum;
  logic [31:0]        power;

  // Split outputs stay within 17 bits of magnitude for any table of the
  // documented form, so -2^17 never reaches the squarers.
  uic_fft_square #(.WIDTH(17)) u_square_re (
    .value  (magnitude_re),
    .square (square_re_next)
  );

  uic_fft_square #(.WIDTH(17)) u_square_im (
    .value  (magnitude_im),
    .square (square_im_next)
  );

  assign square_sum = {1'b0, square_re} + {1'b0, square_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_square  <= '0;
      slot_power   <= '0;
      slot_update  <= '0;
      magnitude_re <= '0;
      magnitude_im <= '0;
      square_re    <= '0;
      square_im    <= '0;
      power        <= '0;
    end else begin
      slot_square  <= run ? {bin_valid, bin_last, bin_port, bin_index} : '0;
      slot_power   <= run ? slot_square : '0;
      slot_update  <= run ? slot_power : '0;
      magnitude_re <= 17'(bin_re[17] ? -bin_re : bin_re);
      magnitude_im <= 17'(bin_im[17] ? -bin_im : bin_im);
      square_re    <= square_re_next;
      square_im    <= square_im_next;
      power        <= 32'(square_sum >> 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Leaky average
  // ---------------------------------------------------------------------------
  logic               first_refresh;
  logic [31:0]        stored;
  logic [34:0]        average_sum;
  logic [31:0]        average_next;
  logic [31:0]        average;
  logic               held_next;
  logic               held;
  logic [1:0]                                update_port;
  logic [NOTCH_CHANNELS-1:0]                 update_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  update_bin;

  assign first_refresh      = ~port_valid[slot_update.port];
  assign stored             = pb_rdata[slot_update.index[8]];
  // A + ((P - A) >>> 3) written as (8 A + P - A) >> 3, one three-input sum;
  // the sum wraps at 35 bits in between, the result never does
  assign average_sum        = {stored, 3'b000} + 35'(power) - 35'(stored);
  assign average_next       = first_refresh ? power : 32'(average_sum >> 3);

  // bin held by one of the port's channels
  assign update_port  = slot_update.port;
  assign update_valid = assign_valid[update_port];
  assign update_bin   = assign_bin[update_port];

  always_comb begin
    held_next = 1'b0;
    for (int channel = 0; channel < NOTCH_CHANNELS; channel++) begin
      if (update_valid[channel] &&
          update_bin[channel] == slot_update.index) begin
        held_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_peak <= '0;
      average   <= '0;
      held      <= 1'b0;
    end else begin
      slot_peak <= run ? slot_update : '0;
      average   <= average_next;
      held      <= held_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Power bank ports and host reads
  // ---------------------------------------------------------------------------
  logic       host_bank;
  logic       host_go;
  logic       host_active;
  logic [2:0] host_pipe;
  logic       power_ack;
  logic [31:0] power_rdata;
  logic       read_request;
  logic       write_request;

  assign read_request  = run & bin_valid;
  assign write_request = run & slot_update.valid;
  assign host_bank     = host_addr[8];
  assign host_go       = host_req & host_sel & ~host_active & ~power_ack & ~bist_hold &
                         ~(read_request & (bin_index[8] == host_bank)) &
                         ~(write_request & (slot_update.index[8] == host_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_men      <= '0;
      pb_wen      <= '0;
      pb_ren      <= '0;
      pb_addr     <= '0;
      pb_din      <= '0;
      host_active <= 1'b0;
      host_pipe   <= '0;
      power_ack   <= 1'b0;
      power_rdata <= '0;
    end else begin
      power_ack <= 1'b0;
      host_pipe <= {host_pipe[1:0], host_go};

      for (int bank = 0; bank < 2; bank++) begin
        pb_men[bank] <= 1'b0;
        pb_wen[bank] <= 1'b0;
        pb_ren[bank] <= 1'b0;

        if (write_request && slot_update.index[8] == bank[0]) begin
          pb_men[bank]  <= 1'b1;
          pb_wen[bank]  <= 1'b1;
          pb_addr[bank] <= {slot_update.port, slot_update.index[7:0]};
          pb_din[bank]  <= average_next;
        end else if (read_request && bin_index[8] == bank[0]) begin
          pb_men[bank]  <= 1'b1;
          pb_ren[bank]  <= 1'b1;
          pb_addr[bank] <= {bin_port, bin_index[7:0]};
        end else if (host_go && host_bank == bank[0]) begin
          pb_men[bank]  <= 1'b1;
          pb_ren[bank]  <= 1'b1;
          pb_addr[bank] <= {host_addr[10:9], host_addr[7:0]};
        end
      end

      if (host_go) begin
        host_active <= 1'b1;
      end

      if (host_pipe[2]) begin
        power_ack   <= 1'b1;
        power_rdata <= pb_rdata[host_bank];
        host_active <= 1'b0;
      end
    end
  end

  assign host_ack   = power_ack | tw_host_ack;
  assign host_rdata = power_ack ? power_rdata : tw_host_rdata;

  // ---------------------------------------------------------------------------
  // Peak list
  // ---------------------------------------------------------------------------
  logic [NOTCH_CHANNELS-1:0]                 list_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  list_bin;
  logic [NOTCH_CHANNELS-1:0][32:0]           list_average;
  logic [NOTCH_CHANNELS-1:0]                 next_valid;
  logic [NOTCH_CHANNELS-1:0][BIN_WIDTH-1:0]  next_bin;
  logic [NOTCH_CHANNELS-1:0][32:0]           next_average;
  logic [NOTCH_CHANNELS-1:0]                 near;
  logic [NOTCH_CHANNELS-1:0]                 larger;
  logic [NOTCH_CHANNELS-1:0]                 ahead;
  logic                                      candidate;
  logic                                      near_found;
  logic                                      accept;
  logic                                      evict;
  int                                        evict_entry;
  int                                        ahead_count;
  int                                        source;
  logic signed [BIN_WIDTH:0]                 distance;
  logic [32:0]                               ranking;

  // A held bin ranks at twice its average, a 3 dB hysteresis against a
  // competing tone. The threshold still sees the average itself.
  assign candidate = slot_peak.valid & (slot_peak.index != '0) & (average > threshold);
  assign ranking   = held ? {average, 1'b0} : {1'b0, average};

  // The list is sorted, so the entries that stay ahead of the candidate form
  // a prefix and an evicted entry always lies behind it. One comparison per
  // entry then decides the whole update.
  always_comb begin
    for (int entry = 0; entry < NOTCH_CHANNELS; entry++) begin
      distance      = $signed({1'b0, list_bin[entry]}) - $signed({1'b0, slot_peak.index});
      near[entry]   = list_valid[entry] & (distance <= GUARD) & (distance >= -GUARD);
      larger[entry] = ranking > list_average[entry];
      ahead[entry]  = list_valid[entry] & ~larger[entry];
    end

    // first listed peak within the guard
    near_found  = 1'b0;
    evict_entry = LAST_ENTRY;
    for (int entry = LAST_ENTRY; entry >= 0; entry--) begin
      if (near[entry]) begin
        near_found  = 1'b1;
        evict_entry = entry;
      end
    end

    // replace, insert or drop
    accept = 1'b0;
    evict  = 1'b0;
    if (candidate) begin
      if (near_found) begin
        accept = larger[evict_entry];
        evict  = larger[evict_entry];
      end else if (!list_valid[LAST_ENTRY]) begin
        accept = 1'b1;
      end else begin
        accept = larger[LAST_ENTRY];
        evict  = larger[LAST_ENTRY];
      end
    end

    ahead_count = 0;
    for (int entry = 0; entry < NOTCH_CHANNELS; entry++) begin
      if (ahead[entry]) begin
        ahead_count = entry + 1;
      end
    end

    // prefix, candidate, then the rest without the evicted entry
    for (int entry = 0; entry < NOTCH_CHANNELS; entry++) begin
      source = entry;
      if (entry > ahead_count && !(evict && entry - 1 >= evict_entry)) begin
        source = entry - 1;
      end

      if (entry == ahead_count) begin
        next_valid[entry]   = 1'b1;
        next_bin[entry]     = slot_peak.index;
        next_average[entry] = ranking;
      end else begin
        next_valid[entry]   = list_valid[source];
        next_bin[entry]     = list_bin[source];
        next_average[entry] = list_average[source];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid   <= '0;
      list_bin     <= '0;
      list_average <= '0;
      peak_done    <= 1'b0;
      peak_port    <= '0;
    end else begin
      peak_done <= 1'b0;

      if (slot_peak.valid && slot_peak.index == '0) begin
        list_valid <= '0;
      end else if (accept) begin
        list_valid   <= next_valid;
        list_bin     <= next_bin;
        list_average <= next_average;
      end

      if (slot_peak.valid && slot_peak.last) begin
        peak_done <= 1'b1;
        peak_port <= slot_peak.port;
      end
    end
  end

  assign peak_valid = list_valid;
  assign peak_bin   = list_bin;

  // ---------------------------------------------------------------------------
  // Valid averages
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_enable_q <= 1'b0;
      port_valid   <= '0;
    end else begin
      det_enable_q <= det_enable;

      if (bist_hold || (det_enable && !det_enable_q)) begin
        port_valid <= '0;
      end else if (slot_peak.valid && slot_peak.last) begin
        port_valid[slot_peak.port] <= 1'b1;
      end
    end
  end

endmodule
