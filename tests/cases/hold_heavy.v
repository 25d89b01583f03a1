// Netlist in which hold repair cells (hold1 to hold9) take about half of
// the standard-cell area; the hold report must fail on it. Six sit behind an
// input port, and one each before a macro input, a scan data pin and a gate.

module srp (clk, d, q, z);
 input clk;
 input d;
 output q;
 output z;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 first (.Q(q1), .CLK(clk), .D(d6), .RESET_B(high));
 sg13g2_dfrbpq_1 second (.Q(q), .CLK(clk), .D(q1), .RESET_B(high));
 sg13g2_dlygate4sd3_1 hold1 (.A(d), .X(d1));
 sg13g2_dlygate4sd3_1 hold2 (.A(d1), .X(d2));
 sg13g2_dlygate4sd3_1 hold3 (.A(d2), .X(d3));
 sg13g2_dlygate4sd3_1 hold4 (.A(d3), .X(d4));
 sg13g2_dlygate4sd3_1 hold5 (.A(d4), .X(d5));
 sg13g2_dlygate4sd3_1 hold6 (.A(d5), .X(d6));

 sg13g2_buf_1 drive (.A(q1), .X(q1_buffered));
 sg13g2_dlygate4sd3_1 hold7 (.A(q1_buffered), .X(macro_data));
 RM_IHPSG13_2P_512x32_c2_bm_bist macro (.A_CLK(clk), .A_DIN({31'b0, macro_data}));

 sg13g2_dlygate4sd3_1 hold8 (.A(q1), .X(scan_data));
 sg13g2_sdfrbpq_1 third (.Q(q3), .CLK(clk), .D(q), .SCD(scan_data), .SCE(high), .RESET_B(high));

 sg13g2_dlygate4sd3_1 hold9 (.A(q3), .X(gate_input));
 sg13g2_nand2_1 gate (.A(gate_input), .B(q), .Y(z));
endmodule
