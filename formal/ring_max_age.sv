// The core's MAX_AGE copy against its limit, its reset value and the last ring write

module max_age_check
  import srp_pkg::*;
(
  input logic                 clk_core,
  input logic                 clk_ring,
  input logic                 rst_ring_raw_n,
  input logic                 max_age_write,
  input logic [TIME_BITS-1:0] max_age_register,
  input logic [TIME_BITS-1:0] max_age
);

  localparam logic [2:0] RESET_EDGES = 3'd3;
  localparam logic [2:0] WRITE_EDGES = 3'd4;

  logic [2:0] reset_edges;

  // limit
  always_comb assert (max_age <= MAX_AGE_LIMIT);

  // clk_core edges that sampled the ring reset asserted
  always_ff @(posedge clk_core) begin
    if (rst_ring_raw_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // reset value after a ring reset
  always_comb begin
    if (reset_edges >= RESET_EDGES) begin
      assert (max_age == MAX_AGE_RESET);
    end
  end

`ifdef WRITE_CHECK
  logic [2:0] running_edges;
  logic [2:0] write_edges;
  logic [1:0] writes;
  logic [1:0] writes_seen;

  // clk_core edges since the ring reset was last released, cleared by a pulse of any length
  always_ff @(posedge clk_core or negedge rst_ring_raw_n) begin
    if (!rst_ring_raw_n) begin
      running_edges <= 3'd0;
    end else if (running_edges != 3'd7) begin
      running_edges <= running_edges + 3'd1;
    end
  end

  // MAX_AGE writes, counted on the ring side
  always_ff @(posedge clk_ring) begin
    if (max_age_write) begin
      writes <= writes + 2'd1;
    end
  end

  // clk_core edges since the last write
  always_ff @(posedge clk_core) begin
    writes_seen <= writes;
    if (writes != writes_seen) begin
      write_edges <= 3'd1;
    end else if (write_edges != 3'd7) begin
      write_edges <= write_edges + 3'd1;
    end
  end

  // A write takes a six-byte frame at 10 MHz, so two never fall between clk_core edges. The clocks
  // are free in the proof, and this keeps the ring from outrunning the core.
  always_comb assume (writes - writes_seen <= 2'd1);

  // written value in use
  always_comb begin
    if (write_edges == WRITE_EDGES && writes == writes_seen && running_edges == 3'd7) begin
      assert (max_age == max_age_register);
    end
  end
`endif

endmodule

bind srp_ring_node max_age_check u_max_age_check (
  .clk_core        (clk_core),
  .clk_ring        (clk_ring),
  .rst_ring_raw_n  (rst_ring_raw_n),
  .max_age_write   (write & (address == ADDRESS_MAX_AGE)),
  .max_age_register(max_age_register),
  .max_age         (max_age)
);
