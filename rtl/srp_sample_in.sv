// Sample beats are registered at the port, checked against the period that the last first beat
// opened, and written with parity to word {period, beat} of every bank. The write period and the
// depth of complete, consecutive periods are kept here for the window checks of the control side.
// A first beat whose time does not follow the last one is a break in the numbering, and the
// break pulse, which comes with the new write period, expires everything accepted before it.

module srp_sample_in
  import srp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         smp_valid,
  input  logic                         smp_first,
  input  logic [TIME_BITS-1:0]         smp_time,
  input  logic [223:0]                 smp_data,
  output logic                         write_enable,
  output logic [BANK_ADDRESS_BITS-1:0] write_address,
  output logic [255:0]                 write_data,
  output logic [TIME_BITS-1:0]         write_period,
  output logic [TIME_BITS-1:0]         depth,
  output logic                         period_break
);

  logic                 port_valid;
  logic                 port_first;
  logic [TIME_BITS-1:0] port_time;
  logic [223:0]         port_data;

  logic                 period_open;
  logic [1:0]           beat;
  logic                 period_complete;
  logic                 start;
  logic                 accept;
  logic                 consecutive;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= smp_first;
    port_time <= smp_time;
    port_data <= smp_data;
  end

  // beat acceptance
  assign start = port_valid & port_first;
  assign accept = start | (port_valid & period_open);
  assign consecutive = port_time == write_period + TIME_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_open <= 1'b0;
      beat <= 2'd0;
      period_complete <= 1'b0;
      write_period <= '0;
      depth <= '0;
      period_break <= 1'b0;
    end else begin
      period_break <= start & ~consecutive;

      if (start) begin
        period_open <= 1'b1;
        beat <= 2'd1;
        period_complete <= 1'b0;
        write_period <= port_time;
      end else if (accept) begin
        period_open <= beat != 2'd3;
        beat <= beat + 2'd1;
        period_complete <= beat == 2'd3;
      end

      if (start) begin
        if (period_complete & consecutive) begin
          depth <= depth + TIME_BITS'(depth != DEPTH_LIMIT);
        end else begin
          depth <= '0;
        end
      end
    end
  end

  // bank writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {start ? port_time : write_period, start ? 2'd0 : beat};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [13:0] even;
    logic [13:0] odd;
    logic        data_clock;
    logic [31:0] word;

    assign even = port_data[28*bank +: 14];
    assign odd = port_data[28*bank+14 +: 14];

    srp_clock_gate u_data_clock_gate (
      .clk        (clk),
      .enable     (accept),
      .test_enable(scan_en),
      .gated_clk  (data_clock)
    );

    always_ff @(posedge data_clock) begin
      word <= {2'b00, ^odd, ^even, odd, even};
    end

    assign write_data[32*bank +: 32] = word;
  end

endmodule
