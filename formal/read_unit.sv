// Banks and crossbar as in srp, fed by beat registers like the address generator's

module read_unit (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         issue,
  input  logic [7:0]   issue_extra_banks,
  input  logic [8:0]   issue_address,
  input  logic [7:0]   issue_lanes,
  input  logic [2:0]   issue_row_first,
  input  logic         issue_flag,
  input  logic         period_break,
  output logic [7:0]   lane_valid,
  output logic [111:0] lane_sample,
  output logic [7:0]   lane_flag_valid
);

  logic         rst_n;
  logic [7:0]   issue_banks;
  logic [7:0]   read_enable;
  logic [8:0]   read_address;
  logic         beat_valid;
  logic [7:0]   beat_lanes;
  logic [2:0]   beat_row_first;
  logic         beat_flag;
  logic [255:0] bank_read_data;
  logic [7:0]   lane_flag;

  srp_reset_sync u_reset_sync_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  // A beat reads the banks of its lanes and maybe others, as read_lanes.sv proves of the address
  // generator.
  always_comb begin
    issue_banks = issue_extra_banks;
    for (int lane = 0; lane < 8; lane++) begin
      if (issue_lanes[lane]) begin
        issue_banks = issue_banks | 8'(9'd1 << ({1'b0, issue_row_first} + 4'(lane / 2)));
      end
    end
  end

  always_comb assume (!issue || issue_lanes == 8'd0 || {1'b0, issue_row_first} + 4'(issue_lanes[7:6] != 2'd0 ? 3 : issue_lanes[5:4] != 2'd0 ? 2 : issue_lanes[3:2] != 2'd0 ? 1 : 0) <= 4'd7);

  // beat registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      read_enable <= 8'd0;
      read_address <= 9'd0;
      beat_lanes <= 8'd0;
      beat_row_first <= 3'd0;
      beat_flag <= 1'b0;
    end else begin
      beat_valid <= issue;
      read_enable <= issue ? issue_banks : 8'd0;
      if (issue) begin
        read_address <= issue_address;
        beat_lanes <= issue_lanes;
        beat_row_first <= issue_row_first;
        beat_flag <= issue_flag;
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    srp_bank u_bank (
      .clk          (clk_core),
      .clk_macro    (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_data   (write_data[32*bank +: 32]),
      .read_enable  (read_enable[bank]),
      .read_address (read_address),
      .read_data    (bank_read_data[32*bank +: 32])
    );
  end

  srp_crossbar u_crossbar (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_lanes    (beat_lanes),
    .beat_row_first(beat_row_first),
    .beat_flag     (beat_flag),
    .period_break  (period_break),
    .bank_read_data(bank_read_data),
    .lane_valid    (lane_valid),
    .lane_sample   (lane_sample),
    .lane_flag     (lane_flag)
  );

  // the packer reads lane_flag only while the lane is valid, as packer_lanes.sv proves
  assign lane_flag_valid = lane_flag & lane_valid;

endmodule
