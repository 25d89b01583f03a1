// Rows of a window, its mask and the selected crystals, from the expander to the address generator

// every crystal of a mask lies in rows first to last, and a window spans at most five rows
module rows_check #(
  parameter bit ASSUME = 1'b0
) (
  input logic [63:0] crystals,
  input logic [2:0]  row_first,
  input logic [2:0]  row_last
);

  logic rows_ok;

  always_comb begin
    rows_ok = (row_first <= row_last) && (row_last - row_first <= 3'd4);
    for (int row = 0; row < 8; row++) begin
      if (crystals[8 * row +: 8] != 8'd0 && (row < row_first || row > row_last)) begin
        rows_ok = 1'b0;
      end
    end
  end

  if (ASSUME) begin : g_assume
    always_comb assume (rows_ok);
  end else begin : g_assert
    always_comb assert (rows_ok);
  end

endmodule

// the lane of group 3, lane 4 as the mutant forms it, with row[3] in place of ~row[3]
module lane_check (
  input logic [63:0] job_selected,
  input logic [2:0]  job_row_first,
  input logic [2:0]  job_row_last,
  input logic [2:0]  job_column_first,
  input logic [2:0]  job_column_last,
  input logic        lane
);

  logic [3:0] row_base;
  logic [2:0] word;
  logic [3:0] row;
  logic       exists;
  logic       mutant_lane;

  assign row_base = {1'b0, job_row_first} + 4'd4;
  assign word = {1'b0, job_column_first[2:1]} + 3'd1;
  assign exists = (word <= {1'b0, job_column_last[2:1]}) && ({1'b0, job_row_last} >= row_base);
  assign row = row_base + 4'd2;
  assign mutant_lane = exists & row[3] & job_selected[{row[2:0], word[1:0], 1'b0}];

  always_comb assert (lane == mutant_lane);

endmodule

`ifdef EXPANDER
bind srp_window_expander rows_check u_window_rows (
  .crystals (window_mask),
  .row_first(window_row_first),
  .row_last (window_row_last)
);
`endif

`ifdef COVERAGE
bind srp_coverage rows_check #(.ASSUME(1'b1)) u_window_rows (
  .crystals (window_mask),
  .row_first(window_row_first),
  .row_last (window_row_last)
);

bind srp_coverage rows_check u_job_rows (
  .crystals (job_selected),
  .row_first(job_row_first),
  .row_last (job_row_last)
);
`endif

`ifdef ADDRESS_GEN
bind srp_address_gen rows_check #(.ASSUME(1'b1)) u_job_rows (
  .crystals (job_selected),
  .row_first(job_row_first),
  .row_last (job_row_last)
);

bind srp_address_gen lane_check u_lane (
  .job_selected    (job_selected),
  .job_row_first   (job_row_first),
  .job_row_last    (job_row_last),
  .job_column_first(job_column_first),
  .job_column_last (job_column_last),
  .lane            (incoming.lanes[8 * 3 + 4])
);
`endif
