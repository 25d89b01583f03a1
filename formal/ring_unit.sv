// Ring node with the clock muxes and reset synchronizers that feed it in srp

module ring_unit (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       clk_scan,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  input  logic       count_cluster,
  input  logic       count_word,
  input  logic       count_flagged,
  input  logic       count_eviction,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic [6:0] max_age
);

  logic clk;
  logic clk_ring_node;
  logic rst_n;
  logic rst_ring_node_n;

  srp_clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_test      (clk_scan),
    .select_test   (test_mode),
    .clk_out       (clk)
  );

  srp_clock_mux u_clock_mux_ring (
    .clk_functional(clk_ring),
    .clk_test      (clk_scan),
    .select_test   (test_mode),
    .clk_out       (clk_ring_node)
  );

  srp_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  srp_reset_sync u_reset_sync_ring (
    .clk      (clk_ring_node),
    .rst_in_n (rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ring_node_n)
  );

  srp_ring_node u_ring_node (
    .clk_core      (clk),
    .rst_core_n    (rst_n),
    .clk_ring      (clk_ring_node),
    .rst_ring_n    (rst_ring_node_n),
    .rst_core_raw_n(rst_core_n),
    .rst_ring_raw_n(rst_ring_n),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .count_cluster (count_cluster),
    .count_word    (count_word),
    .count_flagged (count_flagged),
    .count_eviction(count_eviction),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .max_age       (max_age)
  );

endmodule
