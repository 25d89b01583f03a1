// Event slots remember, for each event in flight, how many samples of each crystal have been read.
// In one cycle a cluster looks its event up by tag and sample time, selects the masked crystals whose
// count is below its sample count, raises those counts, and pushes its header and job. A miss takes the
// lowest free slot, else the least recently used one, so the next cluster of the same event sees the
// update in the following cycle.

module srp_coverage
  import srp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    window_valid,
  input  logic [CLUSTER_BITS-1:0] window_cluster,
  input  logic [63:0]             window_mask,
  input  logic [2:0]              window_row_first,
  input  logic [2:0]              window_row_last,
  input  logic [2:0]              window_column_first,
  input  logic [2:0]              window_column_last,
  input  logic                    window_flagged,
  input  logic [TIME_BITS-1:0]    write_period,
  input  logic [TIME_BITS-1:0]    max_age,
  input  logic                    period_break,
  input  logic                    header_room,
  input  logic                    job_room,
  output logic                    next_ready,
  output logic                    header_valid,
  output logic                    header_event,
  output logic [CLUSTER_BITS-1:0] header_cluster,
  output logic                    header_flagged,
  output logic [63:0]             header_selected,
  output logic                    job_valid,
  output logic [63:0]             job_selected,
  output logic [TIME_BITS-1:0]    job_time,
  output logic [2:0]              job_samples_minus_one,
  output logic [2:0]              job_row_first,
  output logic [2:0]              job_row_last,
  output logic [2:0]              job_column_first,
  output logic [2:0]              job_column_last,
  output logic                    flagged_pulse,
  output logic                    eviction_pulse
);

  localparam int SLOTS = EVENTS_IN_FLIGHT;

  cluster_t         cluster;
  cluster_t         sent;
  logic             fire;
  logic             update;
  logic [3:0]       samples;
  logic [7:0]       at_most_last;

  logic [SLOTS-1:0]     slot_valid;
  logic [8:0]           slot_tag [SLOTS];
  logic [TIME_BITS-1:0] slot_time [SLOTS];
  logic [SLOTS-1:0]     slot_stale;
  logic [SLOTS-1:0]     hit;
  logic [SLOTS-1:0]     raised_any;
  logic [63:0]          raised [SLOTS];
  logic                 any_hit;
  logic                 any_hit_raised;

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] first_free;
  logic             free_exists;
  logic [SLOTS-1:0] least_recent;
  logic [SLOTS-1:0] victim;
  logic             take_slot;
  logic [SLOTS-1:0] allocate;
  logic [SLOTS-1:0] refresh;
  logic [SLOTS-1:0] touch;
  logic             older [SLOTS][SLOTS];

  logic [63:0]      selected;
  logic             job_push;
  logic             output_clock;

  assign cluster = cluster_t'(window_cluster);

  // stage handshake
  assign next_ready = header_room & job_room;
  assign fire = window_valid & next_ready;
  assign update = fire & ~window_flagged;

  // sample count thresholds
  assign samples = {1'b0, cluster.samples_minus_one} + 4'd1;

  always_comb begin
    for (int count = 0; count < 8; count++) begin
      at_most_last[count] = 3'(count) <= cluster.samples_minus_one;
    end
  end

  // slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0]           count [64];
    logic [3:0]           count_next [64];
    logic [TIME_BITS-1:0] age;
    logic [8:0]           tag;
    logic [TIME_BITS-1:0] time_first;
    logic                 identity_clock;
    logic                 count_clock;

    // lookup
    assign hit[slot] = slot_valid[slot] & (slot_tag[slot] == cluster.tag) & (slot_time[slot] == cluster.time_first);

    assign age = write_period - slot_time[slot];
    assign slot_stale[slot] = (age > max_age) | period_break;

    // crystals below the sample count
    always_comb begin
      for (int crystal = 0; crystal < 64; crystal++) begin
        raised[slot][crystal] = window_mask[crystal] & ~count[crystal][3] & at_most_last[count[crystal][2:0]];
      end
    end

    assign raised_any[slot] = |raised[slot];

    // new counts
    always_comb begin
      for (int crystal = 0; crystal < 64; crystal++) begin
        if (hit[slot]) begin
          count_next[crystal] = raised[slot][crystal] ? samples : count[crystal];
        end else begin
          count_next[crystal] = window_mask[crystal] ? samples : 4'd0;
        end
      end
    end

    srp_clock_gate u_count_clock_gate (
      .clk        (clk),
      .enable     (allocate[slot] | refresh[slot]),
      .test_enable(scan_en),
      .gated_clk  (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int crystal = 0; crystal < 64; crystal++) begin
          count[crystal] <= 4'd0;
        end
      end else begin
        for (int crystal = 0; crystal < 64; crystal++) begin
          count[crystal] <= count_next[crystal];
        end
      end
    end

    // event identity
    srp_clock_gate u_identity_clock_gate (
      .clk        (clk),
      .enable     (allocate[slot]),
      .test_enable(scan_en),
      .gated_clk  (identity_clock)
    );

    always_ff @(posedge identity_clock or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        time_first <= '0;
      end else begin
        tag <= cluster.tag;
        time_first <= cluster.time_first;
      end
    end

    assign slot_tag[slot] = tag;
    assign slot_time[slot] = time_first;

    // valid bit
    // A slot taken in the cycle of a break is dropped at once, since the job that took it is expired.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= (allocate[slot] & ~period_break) | (slot_valid[slot] & ~slot_stale[slot]);
      end
    end
  end

  assign any_hit = |hit;
  assign any_hit_raised = |(hit & raised_any);

  // replacement choice
  assign free = ~slot_valid;
  assign free_exists = |free;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_free[slot] = free[slot];
      least_recent[slot] = 1'b1;
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          first_free[slot] = first_free[slot] & ~free[other];
        end
        if (other != slot) begin
          least_recent[slot] = least_recent[slot] & older[slot][other];
        end
      end
    end
  end

  assign victim = free_exists ? first_free : least_recent;
  assign take_slot = update & ~any_hit;
  assign allocate = take_slot ? victim : '0;
  assign refresh = update ? hit : '0;
  assign touch = (fire ? hit : '0) | allocate;

  // recency order
  // older[a][b] is kept for a < b only, and the lower half reads it inverted.
  for (genvar first = 0; first < SLOTS; first++) begin : g_order_row
    for (genvar second = 0; second < SLOTS; second++) begin : g_order_column
      if (first < second) begin : g_kept
        logic pair_older;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            pair_older <= 1'b1;
          end else if (touch[second]) begin
            pair_older <= 1'b1;
          end else if (touch[first]) begin
            pair_older <= 1'b0;
          end
        end

        assign older[first][second] = pair_older;
        assign older[second][first] = ~pair_older;
      end else if (first == second) begin : g_self
        assign older[first][second] = 1'b0;
      end
    end
  end

  // selection
  always_comb begin
    for (int crystal = 0; crystal < 64; crystal++) begin
      selected[crystal] = ~any_hit & window_mask[crystal];
      for (int slot = 0; slot < SLOTS; slot++) begin
        selected[crystal] = selected[crystal] | (hit[slot] & raised[slot][crystal]);
      end
      selected[crystal] = selected[crystal] & ~window_flagged;
    end
  end

  assign job_push = update & (~any_hit | any_hit_raised);

  // header and job registers
  srp_clock_gate u_output_clock_gate (
    .clk        (clk),
    .enable     (fire),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_event <= 1'b0;
      sent <= '0;
      header_flagged <= 1'b0;
      header_selected <= '0;
      job_row_first <= '0;
      job_row_last <= '0;
      job_column_first <= '0;
      job_column_last <= '0;
    end else begin
      header_event <= ~any_hit;
      sent <= cluster;
      header_flagged <= window_flagged;
      header_selected <= selected;
      job_row_first <= window_row_first;
      job_row_last <= window_row_last;
      job_column_first <= window_column_first;
      job_column_last <= window_column_last;
    end
  end

  assign job_selected = header_selected;
  assign header_cluster = sent;
  assign job_time = sent.time_first;
  assign job_samples_minus_one = sent.samples_minus_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      job_valid <= 1'b0;
      flagged_pulse <= 1'b0;
      eviction_pulse <= 1'b0;
    end else begin
      header_valid <= fire;
      job_valid <= job_push;
      flagged_pulse <= fire & window_flagged;
      eviction_pulse <= take_slot & ~free_exists;
    end
  end

  // lookup checks
  assert property (@(posedge clk) (hit & (hit - 1'b1)) == '0);
  assert property (@(posedge clk) (touch & (touch - 1'b1)) == '0);
  assert property (@(posedge clk) !(take_slot && (victim == '0)));

endmodule
