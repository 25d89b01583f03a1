// The beat descriptor is delayed three cycles to meet the bank capture registers, which hold the
// word read for a beat from the third edge after it. Lane 2i+j then takes bank row_first+i, half j,
// through a one-hot select that the last delay stage prepares, and its flag adds a parity error. A break
// in the period numbering flags the two beats in flight whose reads reach the macros with the new
// period's first writes or later.

module srp_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [7:0]   beat_lanes,
  input  logic [2:0]   beat_row_first,
  input  logic         beat_flag,
  input  logic         period_break,
  input  logic [255:0] bank_read_data,
  output logic [7:0]   lane_valid,
  output logic [111:0] lane_sample,
  output logic [7:0]   lane_flag
);

  logic [2:0]  stage_valid;
  logic [7:0]  stage_lanes [3];
  logic [2:0]  stage_row_first [2];
  logic [2:0]  stage_flag;
  logic [7:0]  row_select [4];

  logic [7:0]  take;
  logic [13:0] half_sample [16];
  logic [15:0] half_error;

  // beat delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_lanes[0] <= beat_lanes;
    stage_lanes[1] <= stage_lanes[0];
    stage_lanes[2] <= stage_lanes[1];
    stage_row_first[0] <= beat_row_first;
    stage_row_first[1] <= stage_row_first[0];
    stage_flag <= {stage_flag[1], stage_flag[0] | period_break, beat_flag | period_break};
  end

  // one-hot bank select for each row of the group
  for (genvar row = 0; row < 4; row++) begin : g_row
    always_ff @(posedge clk) begin
      row_select[row] <= 8'(9'd1 << ({1'b0, stage_row_first[1]} + 4'(row)));
    end
  end

  // parity of each half word
  for (genvar half = 0; half < 16; half++) begin : g_half
    assign half_sample[half] = bank_read_data[32*(half/2) + 14*(half%2) +: 14];
    assign half_error[half] = ^half_sample[half] ^ bank_read_data[32*(half/2) + 28 + half%2];
  end

  // lane select
  assign take = {8{stage_valid[2]}} & stage_lanes[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
    end else begin
      lane_valid <= take;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [13:0] sample;
    logic        error;
    logic        sample_clock;
    logic [13:0] sample_register;

    always_comb begin
      sample = 14'd0;
      error = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        sample = sample | ({14{row_select[lane/2][bank]}} & half_sample[2*bank + lane%2]);
        error = error | (row_select[lane/2][bank] & half_error[2*bank + lane%2]);
      end
    end

    srp_clock_gate u_sample_clock_gate (
      .clk        (clk),
      .enable     (take[lane]),
      .test_enable(scan_en),
      .gated_clk  (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
      sample_register <= sample;
    end

    assign lane_sample[14*lane +: 14] = sample_register;

    always_ff @(posedge clk) begin
      lane_flag[lane] <= stage_flag[2] | error;
    end
  end

endmodule
