// srp netlist with eight chains of two flops, stitched correctly, where the
// scan enable of the second flop of chain 3 is tied low, so that chain
// cannot shift; the scan flush must fail on it

module srp (clk_core, clk_ring, clk_scan, rst_core_n, rst_ring_n, test_mode, scan_en, scan_in,
  smp_valid, smp_first, smp_time, smp_data, clu_valid, clu_data, out_ready, ring_in_valid,
  ring_in_data, clu_ready, out_valid, out_data, ring_out_valid, ring_out_data, scan_out);
 input clk_core;
 input clk_ring;
 input clk_scan;
 input rst_core_n;
 input rst_ring_n;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 input smp_valid;
 input smp_first;
 input [6:0] smp_time;
 input [223:0] smp_data;
 input clu_valid;
 input [25:0] clu_data;
 input out_ready;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output clu_ready;
 output out_valid;
 output [63:0] out_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 output [7:0] scan_out;

 sg13g2_mux2_2 core_mux (.X(clk), .A0(clk_core), .A1(clk_scan), .S(test_mode));
 sg13g2_mux2_2 ring_mux (.X(clk_ring_node), .A0(clk_ring), .A1(clk_scan), .S(test_mode));
 sg13g2_tielo tie (.L_LO(low));

 sg13g2_sdfrbpq_1 chain0_a (.Q(q0a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_b (.Q(q0b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q0a), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_a (.Q(q1a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_b (.Q(q1b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q1a), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_a (.Q(q2a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_b (.Q(q2b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q2a), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_a (.Q(q3a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_b (.Q(q3b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q3a), .SCE(low));
 sg13g2_sdfrbpq_1 chain4_a (.Q(q4a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_b (.Q(q4b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q4a), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_a (.Q(q5a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_b (.Q(q5b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q5a), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_a (.Q(q6a), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_b (.Q(q6b), .CLK(clk), .D(low), .RESET_B(rst_core_n), .SCD(q6a), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_a (.Q(q7a), .CLK(clk_ring_node), .D(low), .RESET_B(rst_ring_n), .SCD(scan_in[7]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_b (.Q(q7b), .CLK(clk_ring_node), .D(low), .RESET_B(rst_ring_n), .SCD(q7a), .SCE(scan_en));

 sg13g2_buf_1 out0 (.A(q0b), .X(scan_out[0]));
 sg13g2_buf_1 out1 (.A(q1b), .X(scan_out[1]));
 sg13g2_buf_1 out2 (.A(q2b), .X(scan_out[2]));
 sg13g2_buf_1 out3 (.A(q3b), .X(scan_out[3]));
 sg13g2_buf_1 out4 (.A(q4b), .X(scan_out[4]));
 sg13g2_buf_1 out5 (.A(q5b), .X(scan_out[5]));
 sg13g2_buf_1 out6 (.A(q6b), .X(scan_out[6]));
 sg13g2_buf_1 out7 (.A(q7b), .X(scan_out[7]));
endmodule
