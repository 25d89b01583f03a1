// Selective readout processor top level

module srp
  import srp_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_ring,
  input  logic                    clk_scan,
  input  logic                    rst_core_n,
  input  logic                    rst_ring_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  input  logic                    smp_valid,
  input  logic                    smp_first,
  input  logic [TIME_BITS-1:0]    smp_time,
  input  logic [223:0]            smp_data,
  input  logic                    clu_valid,
  input  logic [CLUSTER_BITS-1:0] clu_data,
  input  logic                    out_ready,
  input  logic                    ring_in_valid,
  input  logic [7:0]              ring_in_data,
  output logic                    clu_ready,
  output logic                    out_valid,
  output logic [63:0]             out_data,
  output logic                    ring_out_valid,
  output logic [7:0]              ring_out_data,
  output logic [7:0]              scan_out
);

  // clocks and resets
  logic         clk;
  logic         clk_ring_node;
  logic         rst_n;
  logic         rst_ring_node_n;

  // samples and banks
  logic                         write_enable;
  logic [BANK_ADDRESS_BITS-1:0] write_address;
  logic [255:0]                 write_data;
  logic [TIME_BITS-1:0]         write_period;
  logic [TIME_BITS-1:0]         depth;
  logic                         period_break;
  logic [255:0]                 bank_read_data;

  // control
  logic [TIME_BITS-1:0]    max_age;
  logic                    head_ready;
  logic                    head_valid;
  logic [CLUSTER_BITS-1:0] head_data;
  logic                    head_expired;
  logic                    accepted;
  logic                    next_ready;
  logic                    window_valid;
  logic [CLUSTER_BITS-1:0] window_cluster;
  logic [63:0]             window_mask;
  logic [2:0]              window_row_first;
  logic [2:0]              window_row_last;
  logic [2:0]              window_column_first;
  logic [2:0]              window_column_last;
  logic                    window_flagged;
  logic                    header_room;
  logic                    job_room;
  logic                    header_valid;
  logic                    header_event;
  logic [CLUSTER_BITS-1:0] header_cluster;
  logic                    header_flagged;
  logic [63:0]             header_selected;
  logic                    job_valid;
  logic [63:0]             job_selected;
  logic [TIME_BITS-1:0]    job_time;
  logic [2:0]              job_samples_minus_one;
  logic [2:0]              job_row_first;
  logic [2:0]              job_row_last;
  logic [2:0]              job_column_first;
  logic [2:0]              job_column_last;
  logic                    flagged_pulse;
  logic                    eviction_pulse;

  // reads
  logic [7:0]                   read_enable;
  logic [BANK_ADDRESS_BITS-1:0] read_address;
  logic                         beat_valid;
  logic [7:0]                   beat_lanes;
  logic [2:0]                   beat_row_first;
  logic                         beat_flag;
  logic                         group_valid;
  logic [7:0]                   group_lanes;
  logic [2:0]                   group_row_first;
  logic [1:0]                   group_word_column;
  logic [2:0]                   group_samples_minus_one;
  logic                         group_last;
  logic [7:0]                   lane_valid;
  logic [111:0]                 lane_sample;
  logic [7:0]                   lane_flag;
  logic                         lane_pop_valid;
  logic [2:0]                   lane_pop_lane;
  logic [2:0]                   lane_pop_count;
  logic                         group_done;

  // output
  logic         fifo_room;
  logic         fifo_write;
  logic [63:0]  fifo_data;
  logic         word_pulse;

  // scan_in joins the chains that are stitched after synthesis
  assign scan_out = 8'd0;

  // clocks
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

  // resets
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

  // samples
  srp_sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_time     (smp_time),
    .smp_data     (smp_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_period (write_period),
    .depth        (depth),
    .period_break (period_break)
  );

  // banks, whose macro clock pins are a separate net for the early clock group
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    srp_bank u_bank (
      .clk          (clk),
      .clk_macro    (clk),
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

  // clusters
  srp_cluster_queue u_cluster_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clu_valid   (clu_valid),
    .clu_data    (clu_data),
    .write_period(write_period),
    .max_age     (max_age),
    .period_break(period_break),
    .head_ready  (head_ready),
    .clu_ready   (clu_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_expired(head_expired),
    .accepted    (accepted)
  );

  srp_window_expander u_window_expander (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_expired       (head_expired),
    .write_period       (write_period),
    .depth              (depth),
    .max_age            (max_age),
    .period_break       (period_break),
    .next_ready         (next_ready),
    .head_ready         (head_ready),
    .window_valid       (window_valid),
    .window_cluster     (window_cluster),
    .window_mask        (window_mask),
    .window_row_first   (window_row_first),
    .window_row_last    (window_row_last),
    .window_column_first(window_column_first),
    .window_column_last (window_column_last),
    .window_flagged     (window_flagged)
  );

  srp_coverage u_coverage (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .window_valid         (window_valid),
    .window_cluster       (window_cluster),
    .window_mask          (window_mask),
    .window_row_first     (window_row_first),
    .window_row_last      (window_row_last),
    .window_column_first  (window_column_first),
    .window_column_last   (window_column_last),
    .window_flagged       (window_flagged),
    .write_period         (write_period),
    .max_age              (max_age),
    .period_break         (period_break),
    .header_room          (header_room),
    .job_room             (job_room),
    .next_ready           (next_ready),
    .header_valid         (header_valid),
    .header_event         (header_event),
    .header_cluster       (header_cluster),
    .header_flagged       (header_flagged),
    .header_selected      (header_selected),
    .job_valid            (job_valid),
    .job_selected         (job_selected),
    .job_time             (job_time),
    .job_samples_minus_one(job_samples_minus_one),
    .job_row_first        (job_row_first),
    .job_row_last         (job_row_last),
    .job_column_first     (job_column_first),
    .job_column_last      (job_column_last),
    .flagged_pulse        (flagged_pulse),
    .eviction_pulse       (eviction_pulse)
  );

  // reads
  srp_address_gen u_address_gen (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .job_valid              (job_valid),
    .job_selected           (job_selected),
    .job_time               (job_time),
    .job_samples_minus_one  (job_samples_minus_one),
    .job_row_first          (job_row_first),
    .job_row_last           (job_row_last),
    .job_column_first       (job_column_first),
    .job_column_last        (job_column_last),
    .write_period           (write_period),
    .max_age                (max_age),
    .period_break           (period_break),
    .lane_pop_valid         (lane_pop_valid),
    .lane_pop_lane          (lane_pop_lane),
    .lane_pop_count         (lane_pop_count),
    .group_done             (group_done),
    .job_room               (job_room),
    .read_enable            (read_enable),
    .read_address           (read_address),
    .beat_valid             (beat_valid),
    .beat_lanes             (beat_lanes),
    .beat_row_first         (beat_row_first),
    .beat_flag              (beat_flag),
    .group_valid            (group_valid),
    .group_lanes            (group_lanes),
    .group_row_first        (group_row_first),
    .group_word_column      (group_word_column),
    .group_samples_minus_one(group_samples_minus_one),
    .group_last             (group_last)
  );

  srp_crossbar u_crossbar (
    .clk           (clk),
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

  // output words
  srp_packer u_packer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .header_valid           (header_valid),
    .header_event           (header_event),
    .header_cluster         (header_cluster),
    .header_flagged         (header_flagged),
    .header_selected        (header_selected),
    .group_valid            (group_valid),
    .group_lanes            (group_lanes),
    .group_row_first        (group_row_first),
    .group_word_column      (group_word_column),
    .group_samples_minus_one(group_samples_minus_one),
    .group_last             (group_last),
    .lane_valid             (lane_valid),
    .lane_sample            (lane_sample),
    .lane_flag              (lane_flag),
    .fifo_room              (fifo_room),
    .header_room            (header_room),
    .lane_pop_valid         (lane_pop_valid),
    .lane_pop_lane          (lane_pop_lane),
    .lane_pop_count         (lane_pop_count),
    .group_done             (group_done),
    .fifo_write             (fifo_write),
    .fifo_data              (fifo_data)
  );

  srp_out_fifo u_out_fifo (
    .clk       (clk),
    .clk_macro (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .fifo_write(fifo_write),
    .fifo_data (fifo_data),
    .out_ready (out_ready),
    .fifo_room (fifo_room),
    .out_valid (out_valid),
    .out_data  (out_data),
    .word_pulse(word_pulse)
  );

  // register ring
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
    .count_cluster (accepted),
    .count_word    (word_pulse),
    .count_flagged (flagged_pulse),
    .count_eviction(eviction_pulse),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .max_age       (max_age)
  );

endmodule
