// The address generator splits each job into groups of up to four rows by one word column and issues
// one read beat per cycle, sample by sample within a group. Groups are expanded into lane masks when the
// job is queued, so empty groups are skipped without a lost cycle. A beat waits for a credit on every lane
// it fills, and a group's first beat waits while eight groups are outstanding. Every beat rechecks the age
// of the job's first period and flags the job from then on once it has expired. A break in the period
// numbering expires every job, the one that the coverage stage decided in the cycle of the break too.

module srp_address_gen
  import srp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         job_valid,
  input  logic [63:0]                  job_selected,
  input  logic [TIME_BITS-1:0]         job_time,
  input  logic [2:0]                   job_samples_minus_one,
  input  logic [2:0]                   job_row_first,
  input  logic [2:0]                   job_row_last,
  input  logic [2:0]                   job_column_first,
  input  logic [2:0]                   job_column_last,
  input  logic [TIME_BITS-1:0]         write_period,
  input  logic [TIME_BITS-1:0]         max_age,
  input  logic                         period_break,
  input  logic                         lane_pop_valid,
  input  logic [2:0]                   lane_pop_lane,
  input  logic [2:0]                   lane_pop_count,
  input  logic                         group_done,
  output logic                         job_room,
  output logic [7:0]                   read_enable,
  output logic [BANK_ADDRESS_BITS-1:0] read_address,
  output logic                         beat_valid,
  output logic [7:0]                   beat_lanes,
  output logic [2:0]                   beat_row_first,
  output logic                         beat_flag,
  output logic                         group_valid,
  output logic [7:0]                   group_lanes,
  output logic [2:0]                   group_row_first,
  output logic [1:0]                   group_word_column,
  output logic [2:0]                   group_samples_minus_one,
  output logic                         group_last
);

  localparam int JOB_QUEUE_DEPTH = 4;
  localparam int GROUPS = 6;

  typedef struct packed {
    logic [8*GROUPS-1:0]  lanes;
    logic [TIME_BITS-1:0] time_first;
    logic [2:0]           samples_minus_one;
    logic [2:0]           row_first;
    logic [2:0]           row_last;
    logic [1:0]           word_first;
  } job_entry_t;

  job_entry_t          incoming;
  logic [GROUPS-1:0]   incoming_present;
  logic                incoming_stale;
  logic                break_last;

  job_entry_t          queue_entry [JOB_QUEUE_DEPTH];
  logic [GROUPS-1:0]   queue_present [JOB_QUEUE_DEPTH];
  logic [JOB_QUEUE_DEPTH-1:0] queue_expired;
  logic [JOB_QUEUE_DEPTH-1:0] queue_stale;
  logic [1:0]          queue_write_pointer;
  logic [1:0]          queue_read_pointer;
  logic [2:0]          queue_count;
  logic [2:0]          queue_count_next;
  logic                queue_empty;
  logic                queue_write;
  logic                queue_read;

  job_entry_t          source;
  logic [GROUPS-1:0]   source_present;
  logic                source_expired;
  logic                load;
  logic                load_valid;

  job_entry_t          running;
  logic [GROUPS-1:0]   remaining;
  logic [2:0]          sample;
  logic                running_expired;
  logic                running_stale;
  logic                running_active;
  logic                running_clock;

  logic [GROUPS-1:0]   current;
  logic [GROUPS-1:0]   remaining_after;
  logic [7:0]          current_lanes;
  logic [1:0]          current_step;
  logic                current_half;
  logic [1:0]          current_word;
  logic [2:0]          current_row;
  logic [2:0]          current_row_last;
  logic [2:0]          row_first_plus_three;
  logic                group_start;
  logic                last_sample;
  logic                last_group;
  logic                issue;
  logic                job_done;

  logic [4:0]          credit [LANES];
  logic [5:0]          credit_next [LANES];
  logic [LANES-1:0]    credit_available;
  logic                credit_ok;
  logic [3:0]          outstanding;
  logic                group_ok;

  logic                beat_clock;
  logic                group_clock;

  // group expansion
  always_comb begin
    logic [3:0] row_base;
    logic [2:0] word;
    logic [3:0] row;
    logic       exists;

    incoming.time_first = job_time;
    incoming.samples_minus_one = job_samples_minus_one;
    incoming.row_first = job_row_first;
    incoming.row_last = job_row_last;
    incoming.word_first = job_column_first[2:1];
    for (int group = 0; group < GROUPS; group++) begin
      row_base = {1'b0, job_row_first} + 4'(4 * (group % 2));
      word = {1'b0, job_column_first[2:1]} + 3'(group / 2);
      exists = word <= {1'b0, job_column_last[2:1]};
      if (group % 2 == 1) begin
        exists = exists & ({1'b0, job_row_last} >= row_base);
      end
      for (int lane = 0; lane < 8; lane++) begin
        row = row_base + 4'(lane / 2);
        incoming.lanes[8 * group + lane] = exists & ~row[3] & job_selected[{row[2:0], word[1:0], 1'(lane % 2)}];
      end
      incoming_present[group] = |incoming.lanes[8 * group +: 8];
    end
  end

  // the job register holds a job decided one cycle earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_last <= 1'b0;
    end else begin
      break_last <= period_break;
    end
  end

  assign incoming_stale = ((write_period - job_time) > max_age) | period_break | break_last;

  // job queue
  assign queue_empty = queue_count == '0;
  assign queue_read = load & ~queue_empty;
  assign queue_write = job_valid & ~(load & queue_empty);

  for (genvar entry = 0; entry < JOB_QUEUE_DEPTH; entry++) begin : g_entry
    logic              write_here;
    logic              entry_clock;
    job_entry_t        entry_data;
    logic [GROUPS-1:0] entry_present;

    assign write_here = queue_write & (queue_write_pointer == 2'(entry));
    assign queue_stale[entry] = ((write_period - entry_data.time_first) > max_age) | period_break;
    assign queue_entry[entry] = entry_data;
    assign queue_present[entry] = entry_present;

    srp_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
        entry_present <= '0;
      end else begin
        entry_data <= incoming;
        entry_present <= incoming_present;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_expired[entry] <= 1'b0;
      end else if (write_here) begin
        queue_expired[entry] <= incoming_stale;
      end else begin
        queue_expired[entry] <= queue_expired[entry] | queue_stale[entry];
      end
    end
  end

  assign queue_count_next = queue_count + 3'(queue_write) - 3'(queue_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_read) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // room flag
  // The coverage register may already hold a job granted by the current flag, so room is kept for it
  // and for one more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_room <= 1'b0;
    end else begin
      job_room <= 4'(queue_count_next) + 4'(job_room) < 4'(JOB_QUEUE_DEPTH);
    end
  end

  // next job
  assign source = queue_empty ? incoming : queue_entry[queue_read_pointer];
  assign source_present = queue_empty ? incoming_present : queue_present[queue_read_pointer];
  assign source_expired = queue_empty ? incoming_stale : queue_expired[queue_read_pointer] | queue_stale[queue_read_pointer];
  assign load = ~running_active | job_done;
  assign load_valid = load & (~queue_empty | job_valid);

  // current group
  assign running_active = |remaining;
  assign current = remaining & ~(remaining - 1'b1);
  assign remaining_after = remaining & ~current;

  always_comb begin
    current_lanes = '0;
    for (int group = 0; group < GROUPS; group++) begin
      current_lanes = current_lanes | (current[group] ? running.lanes[8 * group +: 8] : 8'd0);
    end
  end

  assign current_step = {current[4] | current[5], current[2] | current[3]};
  assign current_half = current[1] | current[3] | current[5];
  assign current_word = running.word_first + current_step;
  assign current_row = running.row_first + {current_half, 2'b00};
  assign row_first_plus_three = running.row_first + 3'd3;

  always_comb begin
    if (current_half) begin
      current_row_last = running.row_last;
    end else if (running.row_first > 3'd4 || row_first_plus_three > running.row_last) begin
      current_row_last = running.row_last;
    end else begin
      current_row_last = row_first_plus_three;
    end
  end

  assign group_start = sample == 3'd0;
  assign last_sample = sample == running.samples_minus_one;
  assign last_group = remaining_after == '0;
  assign running_stale = ((write_period - running.time_first) > max_age) | period_break;

  // issue conditions
  assign credit_ok = &(credit_available | ~current_lanes);
  assign group_ok = ~group_start | (outstanding < 4'(GROUPS_OUTSTANDING));
  assign issue = running_active & credit_ok & group_ok;
  assign job_done = issue & last_sample & last_group;

  // running job
  srp_clock_gate u_running_clock_gate (
    .clk        (clk),
    .enable     (load_valid),
    .test_enable(scan_en),
    .gated_clk  (running_clock)
  );

  always_ff @(posedge running_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      sample <= '0;
      running_expired <= 1'b0;
    end else begin
      if (load) begin
        remaining <= load_valid ? source_present : '0;
      end else if (issue & last_sample) begin
        remaining <= remaining_after;
      end

      if (load | (issue & last_sample)) begin
        sample <= '0;
      end else if (issue) begin
        sample <= sample + 1'b1;
      end

      if (load) begin
        running_expired <= source_expired;
      end else begin
        running_expired <= running_expired | running_stale;
      end
    end
  end

  // lane credits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic give;

    assign give = lane_pop_valid & (lane_pop_lane == 3'(lane));
    assign credit_next[lane] = {1'b0, credit[lane]} - 6'(issue & current_lanes[lane]) + (give ? {3'b000, lane_pop_count} : 6'd0);
    assign credit_available[lane] = credit[lane] != 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[lane] <= 5'(LANE_DEPTH);
      end else begin
        credit[lane] <= credit_next[lane][4:0];
      end
    end
  end

  // outstanding groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(issue & group_start) - 4'(group_done);
    end
  end

  // beat registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      read_enable <= '0;
      group_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable[bank] <= issue & (3'(bank) >= current_row) & (3'(bank) <= current_row_last);
      end
      group_valid <= issue & group_start;
    end
  end

  srp_clock_gate u_beat_clock_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      beat_lanes <= '0;
      beat_row_first <= '0;
      beat_flag <= 1'b0;
    end else begin
      read_address <= {running.time_first + TIME_BITS'(sample), current_word};
      beat_lanes <= current_lanes;
      beat_row_first <= current_row;
      beat_flag <= running_expired | running_stale;
    end
  end

  // group registers
  srp_clock_gate u_group_clock_gate (
    .clk        (clk),
    .enable     (issue & group_start),
    .test_enable(scan_en),
    .gated_clk  (group_clock)
  );

  always_ff @(posedge group_clock or negedge rst_n) begin
    if (!rst_n) begin
      group_lanes <= '0;
      group_row_first <= '0;
      group_word_column <= '0;
      group_samples_minus_one <= '0;
      group_last <= 1'b0;
    end else begin
      group_lanes <= current_lanes;
      group_row_first <= current_row;
      group_word_column <= current_word;
      group_samples_minus_one <= running.samples_minus_one;
      group_last <= last_group;
    end
  end

  // handshake checks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_check
    assert property (@(posedge clk) credit_next[lane] <= 6'(LANE_DEPTH));
  end
  assert property (@(posedge clk) outstanding <= 4'(GROUPS_OUTSTANDING));
  assert property (@(posedge clk) !(issue && group_start && outstanding == 4'(GROUPS_OUTSTANDING)));
  assert property (@(posedge clk) queue_count <= 3'(JOB_QUEUE_DEPTH));
  assert property (@(posedge clk) !(queue_write && queue_count == 3'(JOB_QUEUE_DEPTH) && !queue_read));
  assert property (@(posedge clk) !(group_done && outstanding == 4'd0));

endmodule
