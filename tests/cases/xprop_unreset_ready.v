// srp netlist whose clu_ready flop has its reset pin tied high, so clu_ready
// stays unknown after reset; the four-state check must fail on it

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

  wire clk;
  wire clk_ring_node;
  wire high;
  wire ready_next;
  wire valid_next;

  sg13g2_mux2_2 core_mux (.X(clk), .A0(clk_core), .A1(clk_scan), .S(test_mode));
  sg13g2_mux2_2 ring_mux (.X(clk_ring_node), .A0(clk_ring), .A1(clk_scan), .S(test_mode));
  sg13g2_tiehi tie (.L_HI(high));

  sg13g2_inv_1 ready_toggle (.Y(ready_next), .A(clu_ready));
  sg13g2_sdfrbpq_1 ready_flop (.Q(clu_ready), .CLK(clk), .D(ready_next), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 valid_flop (.Q(out_valid), .CLK(clk), .D(clu_valid), .RESET_B(rst_core_n), .SCD(clu_ready), .SCE(scan_en));
  sg13g2_sdfrbpq_1 ring_flop (.Q(ring_out_valid), .CLK(clk_ring_node), .D(ring_in_valid), .RESET_B(rst_ring_n), .SCD(scan_in[7]), .SCE(scan_en));

  assign out_data = 64'd0;
  assign ring_out_data = 8'd0;
  assign scan_out = {ring_out_valid, 6'd0, out_valid};
endmodule
