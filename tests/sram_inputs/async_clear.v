// -----------------------------------------------------------------------------
// async_clear.v
// SRAM address bit from a flop with a reset pin
// -----------------------------------------------------------------------------

module sram_case (clk, rst_n, address, enable);
  input clk;
  input rst_n;
  input [1:0] address;
  input enable;
  wire [1:0] address_q;
  wire address_buffered;
  wire enable_q;
  wire tie_high;
  wire [63:0] read_data;

  sg13g2_tiehi tie (.L_HI(tie_high));

  sg13g2_dfrbpq_1 \address_q_reg[0] (.CLK(clk), .D(address[0]), .RESET_B(rst_n), .Q(address_q[0]));
  sg13g2_dfrbpq_1 \address_q_reg[1] (.CLK(clk), .D(address[1]), .RESET_B(tie_high), .Q(address_q[1]));
  sg13g2_dfrbpq_1 enable_q_reg (.CLK(clk), .D(enable), .RESET_B(1'b1), .Q(enable_q));
  sg13g2_buf_1 address_buffer (.A(address_q[0]), .X(address_buffered));

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk), .A_MEN(enable_q), .A_WEN(1'b0), .A_REN(enable_q),
    .A_ADDR({7'b0000000, address_q[1], address_buffered}),
    .A_DIN(64'h0), .A_DLY(1'b1), .A_DOUT(read_data), .A_BM(64'h0),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'h000), .A_BIST_DIN(64'h0), .A_BIST_BM(64'h0));
endmodule
