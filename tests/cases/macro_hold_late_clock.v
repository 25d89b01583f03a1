// One SRAM whose clock comes through four delay cells, so the registers that
// drive A_ADDR[0], A_MEN, A_WEN and A_DIN[0] miss its hold. A_DIN[1] comes
// straight from a port without an input delay and has no hold check. The
// other inputs are tied.

module srp (clk_core, d);
 input clk_core;
 input d;

 sg13g2_tiehi tie_high (.L_HI(high));

 sg13g2_dfrbpq_1 address (.Q(address_q), .CLK(clk_core), .D(d), .RESET_B(high));
 sg13g2_dfrbpq_1 data (.Q(data_q), .CLK(clk_core), .D(d), .RESET_B(high));

 sg13g2_dlygate4sd3_1 delay1 (.A(clk_core), .X(clock1));
 sg13g2_dlygate4sd3_1 delay2 (.A(clock1), .X(clock2));
 sg13g2_dlygate4sd3_1 delay3 (.A(clock2), .X(clock3));
 sg13g2_dlygate4sd3_1 delay4 (.A(clock3), .X(sram_clock));

 RM_IHPSG13_2P_512x32_c2_bm_bist macro (
  .A_CLK(sram_clock), .A_DLY(1'b1), .A_ADDR({8'b0, address_q}), .A_DIN({30'b0, d, data_q}),
  .A_WEN(address_q), .A_REN(1'b0), .A_MEN(address_q), .A_BM(32'b0),
  .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_ADDR(9'b0), .A_BIST_DIN(32'b0),
  .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_BM(32'b0),
  .B_CLK(sram_clock), .B_DLY(1'b1), .B_ADDR(9'b0), .B_DIN(32'b0),
  .B_WEN(1'b0), .B_REN(1'b0), .B_MEN(1'b0), .B_BM(32'b0),
  .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_ADDR(9'b0), .B_BIST_DIN(32'b0),
  .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_BM(32'b0));
endmodule
