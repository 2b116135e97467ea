// -----------------------------------------------------------------------------
// uic_sram_2p1024x32.sv : capture SRAM wrapper with BIST access
// -----------------------------------------------------------------------------
module uic_sram_2p1024x32 (
  input  logic        clk,
  input  logic        rst_n,

  // port A, functional write
  input  logic        write_en,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,

  // port B, functional read
  input  logic        read_en,
  input  logic [9:0]  read_addr,

  // memory test
  input  logic        hold,
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,

  // read data, both ports
  output logic [31:0] rdata,
  output logic        rvalid
);

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  logic        a_men;
  logic        b_men;
  logic        a_bist_access;
  logic        b_bist_access;
  logic [31:0] bist_pattern;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  assign a_men         = write_en & ~hold;
  assign b_men         = read_en & ~hold;
  assign a_bist_access = ~bist_port & (bist_we | bist_re);
  assign b_bist_access =  bist_port & (bist_we | bist_re);
  assign bist_pattern  = {32{bist_data}};

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_men),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_access),
    .A_BIST_WEN  (a_bist_access & bist_we),
    .A_BIST_REN  (a_bist_access & bist_re),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_pattern),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (read_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_access),
    .B_BIST_WEN  (b_bist_access & bist_we),
    .B_BIST_REN  (b_bist_access & bist_re),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_pattern),
    .B_BIST_BM   ({32{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic read_pending;
  logic select_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      select_a     <= 1'b0;
    end else begin
      read_pending <= bist_en ? bist_re : b_men;
      if (bist_en && bist_re) begin
        select_a <= ~bist_port;
      end else if (b_men) begin
        select_a <= 1'b0;
      end
    end
  end

  // The macro access leaves under 1.6 ns of the period at the slow corner, so
  // the register loads every clock and holds only the port select in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata  <= '0;
      rvalid <= 1'b0;
    end else begin
      rdata  <= select_a ? a_dout : b_dout;
      rvalid <= read_pending;
    end
  end

endmodule
