// Netlist in which hold repair cells (hold1 to hold6) take about half of
// the standard-cell area; the hold report must fail on it

module srp (clk, d, q);
 input clk;
 input d;
 output q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 first (.Q(q1), .CLK(clk), .D(d6), .RESET_B(high));
 sg13g2_dfrbpq_1 second (.Q(q), .CLK(clk), .D(q1), .RESET_B(high));
 sg13g2_dlygate4sd3_1 hold1 (.A(d), .X(d1));
 sg13g2_dlygate4sd3_1 hold2 (.A(d1), .X(d2));
 sg13g2_dlygate4sd3_1 hold3 (.A(d2), .X(d3));
 sg13g2_dlygate4sd3_1 hold4 (.A(d3), .X(d4));
 sg13g2_dlygate4sd3_1 hold5 (.A(d4), .X(d5));
 sg13g2_dlygate4sd3_1 hold6 (.A(d5), .X(d6));
endmodule
