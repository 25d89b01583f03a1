// The expander clips the cluster window to the tile, builds its 64-bit crystal mask and checks that the
// sample range is readable. A cluster is flagged when its expired bit is set, when its first period is
// older than max_age or than the written depth, or when its last period is not yet complete. While the
// cluster waits here for the coverage stage, its flag is set in any cycle in which it is older than max_age
// or the period numbering breaks.

module srp_window_expander
  import srp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    head_valid,
  input  logic [CLUSTER_BITS-1:0] head_data,
  input  logic                    head_expired,
  input  logic [TIME_BITS-1:0]    write_period,
  input  logic [TIME_BITS-1:0]    depth,
  input  logic [TIME_BITS-1:0]    max_age,
  input  logic                    period_break,
  input  logic                    next_ready,
  output logic                    head_ready,
  output logic                    window_valid,
  output logic [CLUSTER_BITS-1:0] window_cluster,
  output logic [63:0]             window_mask,
  output logic [2:0]              window_row_first,
  output logic [2:0]              window_row_last,
  output logic [2:0]              window_column_first,
  output logic [2:0]              window_column_last,
  output logic                    window_flagged
);

  cluster_t             cluster;
  logic                 take;
  logic [3:0]           half_width;
  logic [3:0]           row_low;
  logic [3:0]           row_high;
  logic [3:0]           column_low;
  logic [3:0]           column_high;
  logic [2:0]           row_first;
  logic [2:0]           row_last;
  logic [2:0]           column_first;
  logic [2:0]           column_last;
  logic [7:0]           row_inside;
  logic [7:0]           column_inside;
  logic [63:0]          mask;
  logic [TIME_BITS-1:0] age;
  logic                 flagged;
  cluster_t             waiting;
  logic [TIME_BITS-1:0] waiting_age;
  logic                 waiting_stale;
  logic                 payload_clock;

  assign cluster = cluster_t'(head_data);

  // stage handshake
  assign head_ready = ~window_valid | next_ready;
  assign take = head_valid & head_ready;

  // clip to the tile
  assign half_width = cluster.window_5x5 ? 4'd2 : 4'd1;
  assign row_low = {1'b0, cluster.row} - half_width;
  assign row_high = {1'b0, cluster.row} + half_width;
  assign column_low = {1'b0, cluster.column} - half_width;
  assign column_high = {1'b0, cluster.column} + half_width;

  assign row_first = row_low[3] ? 3'd0 : row_low[2:0];
  assign row_last = row_high[3] ? 3'd7 : row_high[2:0];
  assign column_first = column_low[3] ? 3'd0 : column_low[2:0];
  assign column_last = column_high[3] ? 3'd7 : column_high[2:0];

  // crystal mask
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_inside[index] = (3'(index) >= row_first) & (3'(index) <= row_last);
      column_inside[index] = (3'(index) >= column_first) & (3'(index) <= column_last);
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        mask[8 * row + column] = row_inside[row] & column_inside[column];
      end
    end
  end

  // window check
  assign age = write_period - cluster.time_first;

  always_comb begin
    flagged = head_expired;
    if (age > max_age) begin
      flagged = 1'b1;
    end
    if (age > depth) begin
      flagged = 1'b1;
    end
    if (age <= TIME_BITS'(cluster.samples_minus_one)) begin
      flagged = 1'b1;
    end
  end

  // stage registers
  srp_clock_gate u_payload_clock_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (payload_clock)
  );

  always_ff @(posedge payload_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_cluster <= '0;
      window_mask <= '0;
      window_row_first <= '0;
      window_row_last <= '0;
      window_column_first <= '0;
      window_column_last <= '0;
    end else begin
      window_cluster <= cluster;
      window_mask <= mask;
      window_row_first <= row_first;
      window_row_last <= row_last;
      window_column_first <= column_first;
      window_column_last <= column_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (head_ready) begin
      window_valid <= head_valid;
    end
  end

  // expiry while held
  // A held cluster's age can pass PERIODS - 1 and wrap to a small value before the coverage stage
  // takes it, so the flag is kept sticky like the queue's expired bits.
  assign waiting = cluster_t'(window_cluster);
  assign waiting_age = write_period - waiting.time_first;
  assign waiting_stale = (waiting_age > max_age) | period_break;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_flagged <= 1'b0;
    end else if (take) begin
      window_flagged <= flagged;
    end else begin
      window_flagged <= window_flagged | waiting_stale;
    end
  end

endmodule
