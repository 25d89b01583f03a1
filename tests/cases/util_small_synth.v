// Synthesized netlist of a few cells that util_small_layout.tcl places in a core
// of about 40 x 38 um, far below the planned utilization; the utilization
// report must fail on it

module srp (clk, d, q);
 input clk;
 input d;
 output q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 first (.Q(q1), .CLK(clk), .D(d1), .RESET_B(high));
 sg13g2_dfrbpq_1 second (.Q(q), .CLK(clk), .D(q1), .RESET_B(high));
 sg13g2_inv_1 invert (.A(d), .Y(d0));
 sg13g2_buf_1 carry (.A(d0), .X(d1));
endmodule
