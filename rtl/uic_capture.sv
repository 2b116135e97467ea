// -----------------------------------------------------------------------------
// uic_capture.sv : capture writer and block lock
// -----------------------------------------------------------------------------
module uic_capture
  import uic_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // DC-free pair of stage 2
  input  logic                           dc_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] dc_data0,
  input  logic signed [SAMPLE_WIDTH-1:0] dc_data1,

  // capture read port
  input  logic                           cap_req,
  output logic                           cap_grant,
  input  logic                           cap_rd_en,
  input  logic [8:0]                     cap_rd_addr,

  // memory test, registered at the edge
  input  logic                           hold,

  // SRAM port A, writer
  output logic                           write_en,
  output logic [9:0]                     write_addr,
  output logic [31:0]                    write_data,

  // SRAM port B, reader
  output logic                           read_en,
  output logic [9:0]                     read_addr
);

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------
  logic       request;
  logic       request_read;
  logic [8:0] request_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      request_read <= 1'b0;
      request_addr <= '0;
    end else begin
      request      <= cap_req;
      request_read <= cap_rd_en;
      request_addr <= cap_rd_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Lock
  // ---------------------------------------------------------------------------
  logic [1:0] complete;
  logic       lock_block;
  logic       lock_next;
  logic       lock_block_next;

  // Only one block is complete at a time, because the writer clears a block's
  // flag when it turns to it. That block is the newest complete one.
  always_comb begin
    lock_next       = 1'b0;
    lock_block_next = lock_block;
    if (request && cap_grant) begin
      lock_next = 1'b1;
    end else if (request && complete != 2'b00) begin
      lock_next       = 1'b1;
      lock_block_next = complete[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_grant  <= 1'b0;
      lock_block <= 1'b0;
    end else if (hold) begin
      cap_grant  <= 1'b0;
      lock_block <= 1'b0;
    end else begin
      cap_grant  <= lock_next;
      lock_block <= lock_block_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  logic       write_block;
  logic [8:0] write_pointer;
  logic       block_end;
  logic       other_locked;

  assign block_end    = write_pointer == 9'd511;
  assign other_locked = lock_next && lock_block_next != write_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block   <= 1'b0;
      write_pointer <= '0;
      complete      <= 2'b00;
    end else if (hold) begin
      write_block   <= 1'b0;
      write_pointer <= '0;
      complete      <= 2'b00;
    end else if (dc_valid) begin
      write_pointer <= write_pointer + 9'd1;
      if (block_end && !other_locked) begin
        write_block <= ~write_block;
        complete    <= write_block ? 2'b10 : 2'b01;
      end
    end
  end

  assign write_en   = dc_valid;
  assign write_addr = {write_block, write_pointer};
  assign write_data = {8'h00, dc_data1, dc_data0};

  assign read_en    = request_read & cap_grant;
  assign read_addr  = {lock_block, request_addr};

endmodule
