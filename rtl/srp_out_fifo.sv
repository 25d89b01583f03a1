// Two macros side by side hold 512 words of 64 bits. A word is read three cycles ahead of the output
// register (read address, macro read, capture), so up to five words are read ahead of the consumer
// and land in a four-entry buffer in front of the output register, which they skip when it is
// empty. The output ready drives only register enables.

module srp_out_fifo
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        clk_macro,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_write,
  input  logic [63:0] fifo_data,
  input  logic        out_ready,
  output logic        fifo_room,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        word_pulse
);

  localparam int AHEAD = 5;

  // write side
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [9:0]  written;
  logic        write_clock;

  // read side
  logic [9:0]  issued;
  logic [9:0]  stored;
  logic [2:0]  issued_ahead;
  logic [2:0]  taken_ahead;
  logic        issue;
  logic        read_valid;
  logic [8:0]  read_address;
  logic        macro_valid;
  logic [63:0] macro_data;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_clock;

  // read-ahead buffer and output register
  logic [63:0] buffer_entry [4];
  logic [2:0]  buffer_write_pointer;
  logic [2:0]  buffer_read_pointer;
  logic        buffer_empty;
  logic        load;
  logic        buffer_push;
  logic        buffer_pop;
  logic        transfer;
  logic        output_clock;

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= 9'd0;
      written <= 10'd0;
    end else begin
      write_valid <= fifo_write;
      write_address <= write_address + {8'd0, write_valid};
      written <= written + {9'd0, fifo_write};
    end
  end

  srp_clock_gate u_write_clock_gate (
    .clk        (clk),
    .enable     (fifo_write),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= fifo_data;
  end

  // room for the word in the packer register and two more
  assign stored = written - issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_room <= 1'b0;
    end else begin
      fifo_room <= {1'b0, stored} + {10'd0, fifo_write} + 11'd2 <= 11'(FIFO_WORDS);
    end
  end

  // read issue, at most five words ahead of the consumer
  assign issue = (stored != 10'd0) & (issued_ahead - taken_ahead < 3'(AHEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 10'd0;
      issued_ahead <= 3'd0;
      read_valid <= 1'b0;
      read_address <= 9'd0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (issue) begin
        issued <= issued + 10'd1;
        issued_ahead <= issued_ahead + 3'd1;
      end
      read_valid <= issue;
      read_address <= read_address + {8'd0, read_valid};
      macro_valid <= read_valid;
      capture_valid <= macro_valid;
    end
  end

  // macros
  srp_sram_2p512x32 u_sram_low (
    .a_clk    (clk_macro),
    .a_write  (write_valid),
    .a_address(write_address),
    .a_data   (write_data[31:0]),
    .b_clk    (clk_macro),
    .b_read   (read_valid),
    .b_address(read_address),
    .b_data   (macro_data[31:0])
  );

  srp_sram_2p512x32 u_sram_high (
    .a_clk    (clk_macro),
    .a_write  (write_valid),
    .a_address(write_address),
    .a_data   (write_data[63:32]),
    .b_clk    (clk_macro),
    .b_read   (read_valid),
    .b_address(read_address),
    .b_data   (macro_data[63:32])
  );

  // capture
  srp_clock_gate u_capture_clock_gate (
    .clk        (clk),
    .enable     (macro_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= macro_data;
  end

  // output register loads from the buffer, or straight from the capture register when it is empty
  assign buffer_empty = buffer_write_pointer == buffer_read_pointer;
  assign load = ~out_valid | out_ready;
  assign buffer_push = capture_valid & ~(load & buffer_empty);
  assign buffer_pop = load & ~buffer_empty;
  assign transfer = out_valid & out_ready;

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
    logic        entry_clock;
    logic [63:0] value;

    srp_clock_gate u_entry_clock_gate (
      .clk        (clk),
      .enable     (buffer_push & (buffer_write_pointer[1:0] == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= capture_data;
    end

    assign buffer_entry[entry] = value;
  end

  srp_clock_gate u_output_clock_gate (
    .clk        (clk),
    .enable     (load & (capture_valid | ~buffer_empty)),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= buffer_empty ? capture_data : buffer_entry[buffer_read_pointer[1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= 3'd0;
      buffer_read_pointer <= 3'd0;
      taken_ahead <= 3'd0;
      out_valid <= 1'b0;
      word_pulse <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= buffer_write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 3'd1;
      end
      if (transfer) begin
        taken_ahead <= taken_ahead + 3'd1;
      end
      if (load) begin
        out_valid <= capture_valid | ~buffer_empty;
      end
      word_pulse <= transfer;
    end
  end

  // occupancy checks
  fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && stored > 10'(FIFO_WORDS)));
  fifo_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && stored > 10'(FIFO_WORDS)));
  read_ahead_limit: assert property (@(posedge clk) disable iff (!rst_n) !(issued_ahead - taken_ahead > 3'(AHEAD)));
  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(buffer_push && buffer_write_pointer - buffer_read_pointer == 3'd4));

endmodule
