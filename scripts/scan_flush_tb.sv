// Scan shift through all eight chains of an srp netlist

`timescale 1ns/10ps

module scan_flush_tb;

  logic       clk_scan = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  srp dut (
    .clk_core      (1'b0),
    .clk_ring      (1'b0),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_n),
    .rst_ring_n    (rst_n),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .smp_valid     (1'b0),
    .smp_first     (1'b0),
    .smp_time      (7'd0),
    .smp_data      (224'd0),
    .clu_valid     (1'b0),
    .clu_data      (26'd0),
    .out_ready     (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .clu_ready     (),
    .out_valid     (),
    .out_data      (),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_out      (scan_out)
  );

  int         cycles;
  string      pattern_file;
  string      trace_file;
  logic [7:0] pattern [0:65535];
  int         trace;

  // One clk_scan period of 40 ns per bit: scan_out is read and the next bit
  // applied while the clock is low
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN error: +cycles, +pattern and +trace are needed");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    #400.0;
    rst_n = 1'b1;
    #20.0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      scan_in = pattern[cycle];
      #20.0 clk_scan = 1'b1;
      #20.0 clk_scan = 1'b0;
    end
    $fdisplay(trace, "%0d %b %b", cycles, scan_in, scan_out);

    $fclose(trace);
    $display("SCAN done %0d", cycles);
    $finish;
  end

endmodule
