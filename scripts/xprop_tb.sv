// Control outputs after reset, four-state, on a netlist of srp

`timescale 1ns/10ps

module xprop_tb;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in = 8'd0;
  logic         smp_valid = 1'b0;
  logic         smp_first = 1'b0;
  logic [6:0]   smp_time = 7'd0;
  logic [223:0] smp_data = 224'd0;
  logic         clu_valid = 1'b0;
  logic [25:0]  clu_data = 26'd0;
  logic         out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  wire          clu_ready;
  wire          out_valid;
  wire [63:0]   out_data;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [7:0]    scan_out;

  srp dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_time      (smp_time),
    .smp_data      (smp_data),
    .clu_valid     (clu_valid),
    .clu_data      (clu_data),
    .out_ready     (out_ready),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .clu_ready     (clu_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_out      (scan_out)
  );

  // The minimum reset length, 4 clk_ring cycles
  localparam real RESET_NS = 400.0;
  localparam real WATCH_NS = 3000.0;

  string mode;
  bit    shifting;
  bit    released = 1'b0;

  always #4.255 clk_core = ~clk_core;
  always #50.0 clk_ring = ~clk_ring;

  // Watched outputs, by number
  int  samples [8];
  int  unknown [8];
  real first_unknown [8];

  task automatic watch(int index, logic value);
    samples[index] += 1;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index] += 1;
    end
  endtask

  function automatic string output_name(int index);
    if (shifting) begin
      return $sformatf("scan_out[%0d]", index);
    end
    case (index)
      0: return "clu_ready";
      1: return "out_valid";
      default: return "ring_out_valid";
    endcase
  endfunction

  // Functional mode: every clk_core falling edge after the release
  always @(negedge clk_core) begin
    if (released && !shifting) begin
      watch(0, clu_ready);
      watch(1, out_valid);
      watch(2, ring_out_valid);
    end
  end

  // Shift mode: clk_scan stays low, and scan_out is read between the release
  // and the first shift edge, since later bits come from registers that no
  // reset reaches
  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "func";
    end
    shifting = mode == "shift";
    test_mode = shifting;
    scan_en = shifting;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;

    if (shifting) begin
      for (int step = 0; step < 4; step++) begin
        #5.0;
        for (int chain = 0; chain < 8; chain++) begin
          watch(chain, scan_out[chain]);
        end
      end
    end else begin
      #(WATCH_NS);
    end

    for (int index = 0; index < (shifting ? 8 : 3); index++) begin
      if (unknown[index] == 0) begin
        $display("XPROP %s %s samples %0d unknown 0", mode, output_name(index), samples[index]);
      end else begin
        $display("XPROP %s %s samples %0d unknown %0d first %.2f ns", mode, output_name(index),
                 samples[index], unknown[index], first_unknown[index]);
      end
    end
    $display("XPROP %s done", mode);
    $finish;
  end

endmodule
