// Every beat of the address generator reads the bank of each of its lanes

// lanes of a stored job stay inside its rows, and so inside the tile
module job_lanes_check (
  input logic [47:0] lanes,
  input logic [2:0]  row_first,
  input logic [2:0]  row_last
);

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[8 * group + lane]) begin
          assert ({1'b0, row_first} + 4'(4 * (group % 2) + lane / 2) <= {1'b0, row_last});
        end
      end
    end
  end

endmodule

// lane 2i+j of a beat takes bank beat_row_first+i, which the beat must read
module beat_lanes_check (
  input logic       clk,
  input logic       beat_valid,
  input logic [7:0] beat_lanes,
  input logic [2:0] beat_row_first,
  input logic [7:0] read_enable
);

  always_comb begin
    if (beat_valid) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (beat_lanes[lane]) begin
          assert ({1'b0, beat_row_first} + 4'(lane / 2) <= 4'd7);
          assert (read_enable[beat_row_first + 3'(lane / 2)]);
        end
      end
    end
  end

endmodule

bind srp_address_gen rows_check #(.ASSUME(1'b1)) u_job_rows (
  .crystals (job_selected),
  .row_first(job_row_first),
  .row_last (job_row_last)
);

bind srp_address_gen job_lanes_check u_incoming_lanes (
  .lanes    (incoming.lanes),
  .row_first(incoming.row_first),
  .row_last (incoming.row_last)
);

bind srp_address_gen job_lanes_check u_running_lanes (
  .lanes    (running.lanes),
  .row_first(running.row_first),
  .row_last (running.row_last)
);

bind srp_address_gen job_lanes_check u_entry_0_lanes (
  .lanes    (queue_entry[0].lanes),
  .row_first(queue_entry[0].row_first),
  .row_last (queue_entry[0].row_last)
);

bind srp_address_gen job_lanes_check u_entry_1_lanes (
  .lanes    (queue_entry[1].lanes),
  .row_first(queue_entry[1].row_first),
  .row_last (queue_entry[1].row_last)
);

bind srp_address_gen job_lanes_check u_entry_2_lanes (
  .lanes    (queue_entry[2].lanes),
  .row_first(queue_entry[2].row_first),
  .row_last (queue_entry[2].row_last)
);

bind srp_address_gen job_lanes_check u_entry_3_lanes (
  .lanes    (queue_entry[3].lanes),
  .row_first(queue_entry[3].row_first),
  .row_last (queue_entry[3].row_last)
);

bind srp_address_gen beat_lanes_check u_beat_lanes (
  .clk           (clk),
  .beat_valid    (beat_valid),
  .beat_lanes    (beat_lanes),
  .beat_row_first(beat_row_first),
  .read_enable   (read_enable)
);
