// The packer reads a lane's flag and sample from the crossbar only while the lane is valid

module incoming_check (
  input logic        send_data,
  input logic [2:0]  need,
  input logic [2:0]  lane,
  input logic [7:0]  lane_bit,
  input logic [31:0] lane_holds,
  input logic [7:0]  lane_valid
);

  logic [3:0] holds;

  assign holds = lane_holds[4 * lane +: 4];

  // the lane being sent, as a number and as a one-hot mask
  always_comb assert (lane_bit == 8'd0 || lane_bit == 8'd1 << lane);

  // stock flags of every lane count down from four, one threshold each
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      for (int amount = 1; amount < 4; amount++) begin
        if (lane_holds[4 * index + amount]) begin
          assert (lane_holds[4 * index + amount - 1]);
        end
      end
    end
  end

  // a position of the word without a stored sample takes the lane register
  always_comb begin
    if (send_data) begin
      for (int position = 0; position < 4; position++) begin
        if (3'(position) < need && !holds[position]) begin
          assert (lane_valid[lane]);
        end
      end
    end
  end

endmodule

bind srp_packer incoming_check u_incoming (
  .send_data (send_data),
  .need      (need),
  .lane      (lane),
  .lane_bit  (lane_bit),
  .lane_holds({lane_holds[7], lane_holds[6], lane_holds[5], lane_holds[4],
               lane_holds[3], lane_holds[2], lane_holds[1], lane_holds[0]}),
  .lane_valid(lane_valid)
);
