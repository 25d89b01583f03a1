// Headers from the coverage stage wait in a header queue, which the packer reads straight from its
// input register when the queue is empty. For each cluster the packer sends the event header when
// asked and the cluster header, then the data words group by group, first words in lane order and
// then, for more than four samples, second words. A data word leaves when its lane holds all of its
// samples and the FIFO has room, so the lane buffer and the credits set the pace. The group being
// sent, its next lane and each lane's sample stock are kept in registers, so the send decision
// starts from flops, and the credits go back to the address generator a cycle after the pop.

module srp_packer
  import srp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         header_valid,
  input  logic         header_event,
  input  cluster_t     header_cluster,
  input  logic         header_flagged,
  input  logic [63:0]  header_selected,
  input  logic         group_valid,
  input  logic [7:0]   group_lanes,
  input  logic [2:0]   group_row_first,
  input  logic [1:0]   group_word_column,
  input  logic [2:0]   group_samples_minus_one,
  input  logic         group_last,
  input  logic [7:0]   lane_valid,
  input  logic [111:0] lane_sample,
  input  logic [7:0]   lane_flag,
  input  logic         fifo_room,
  output logic         header_room,
  output logic         lane_pop_valid,
  output logic [2:0]   lane_pop_lane,
  output logic [2:0]   lane_pop_count,
  output logic         group_done,
  output logic         fifo_write,
  output logic [63:0]  fifo_data
);

  localparam int HEADER_DEPTH = 8;
  localparam int HEADER_BITS = CLUSTER_BITS + 10;
  localparam int GROUP_BITS = 17;

  // spare zeros at the bottom of the event and cluster headers
  localparam int EVENT_SPARE_BITS = 64 - 2 - TAG_BITS - TIME_BITS;
  localparam int CLUSTER_SPARE_BITS = EVENT_SPARE_BITS - 19;

  // the lane buffer is read as rows of four entries, so its depth is a multiple of four up to 16
  localparam int LANE_ROWS = LANE_DEPTH / 4;

  // header input register
  logic                   input_valid;
  logic [HEADER_BITS-1:0] input_header;
  logic                   two_words;
  logic [6:0]             selected_count;
  logic [7:0]             word_count;
  logic                   input_clock;

  // header queue
  logic [HEADER_BITS-1:0] header_entry [HEADER_DEPTH];
  logic [3:0]             header_write_pointer;
  logic [3:0]             header_read_pointer;
  logic [3:0]             header_stored;
  logic                   header_empty;
  logic                   header_push;
  logic                   header_pop;
  logic [HEADER_BITS-1:0] head;
  logic                   head_valid;
  logic                   head_event;
  cluster_t               head_cluster;
  logic                   head_flagged;
  logic [7:0]             head_count;

  // group queue
  logic [GROUP_BITS-1:0]  group_entry [GROUPS_OUTSTANDING];
  logic [3:0]             group_write_pointer;
  logic [3:0]             group_read_pointer;
  logic [3:0]             group_load_pointer;
  logic [GROUP_BITS-1:0]  group_next;
  logic [7:0]             next_lanes;
  logic [2:0]             next_samples_minus_one;
  logic                   group_waiting;
  logic                   group_load;
  logic                   group_clock;

  // head group
  logic                   group_present;
  logic [7:0]             lanes;
  logic [2:0]             row_first;
  logic [1:0]             word_column;
  logic [2:0]             samples_minus_one;
  logic                   last;

  // word sequence
  logic                   in_data;
  logic                   event_sent;
  logic                   second_word;
  logic [7:0]             lane_bit;
  logic [2:0]             lane;
  logic [7:0]             lanes_after;
  logic                   lane_is_last;
  logic [2:0]             need;
  logic [7:0]             lane_enough;
  logic                   available;
  logic                   send_header;
  logic                   send_event;
  logic                   send_data;
  logic                   send;
  logic                   group_finished;
  logic [63:0]            word;
  logic [5:0]             crystal;
  logic [2:0]             row;
  logic                   lanes_clock;
  logic                   word_clock;

  // lane buffer
  logic [4:0]             lane_count [LANES];
  logic [4:1]             lane_holds [LANES];
  logic [3:0]             lane_read_pointer [LANES];
  logic [14:0]            view [LANES][4];
  logic [14:0]            chosen [4];
  logic [14:0]            incoming;
  logic [55:0]            samples;
  logic                   flag;

  // word count at the queue input, an adder tree over the selected crystals
  for (genvar level = 0; level < 6; level++) begin : g_count_level
    localparam int SUMS = 32 >> level;
    logic [level+1:0] sum [SUMS];

    for (genvar index = 0; index < SUMS; index++) begin : g_sum
      if (level == 0) begin : g_leaf
        assign sum[index] = {1'b0, header_selected[2*index]} + {1'b0, header_selected[2*index+1]};
      end else begin : g_node
        assign sum[index] = {1'b0, g_count_level[level-1].sum[2*index]} + {1'b0, g_count_level[level-1].sum[2*index+1]};
      end
    end
  end

  assign selected_count = g_count_level[5].sum[0];

  // more than four samples take two words per crystal
  assign two_words = header_cluster.samples_minus_one[2];
  assign word_count = two_words ? {selected_count, 1'b0} : {1'b0, selected_count};

  // header input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= header_valid;
    end
  end

  srp_clock_gate u_input_clock_gate (
    .clk        (clk),
    .enable     (header_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_header <= {header_event, header_cluster, header_flagged, word_count};
  end

  // header queue, bypassed when empty
  assign header_stored = header_write_pointer - header_read_pointer;
  assign header_empty = header_stored == 4'd0;
  assign head = header_empty ? input_header : header_entry[header_read_pointer[2:0]];
  assign head_valid = ~header_empty | input_valid;
  assign {head_event, head_cluster, head_flagged, head_count} = head;

  assign header_pop = send_header & ~send_event;
  assign header_push = input_valid & ~(header_empty & header_pop);

  for (genvar entry = 0; entry < HEADER_DEPTH; entry++) begin : g_header
    logic                   entry_clock;
    logic [HEADER_BITS-1:0] value;

    srp_clock_gate u_entry_clock_gate (
      .clk        (clk),
      .enable     (header_push & (header_write_pointer[2:0] == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= input_header;
    end

    assign header_entry[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write_pointer <= 4'd0;
      header_read_pointer <= 4'd0;
      header_room <= 1'b0;
    end else begin
      if (header_push) begin
        header_write_pointer <= header_write_pointer + 4'd1;
      end
      if (header_pop & ~header_empty) begin
        header_read_pointer <= header_read_pointer + 4'd1;
      end
      // Room is kept for a header granted in this cycle, which reaches the queue two edges later,
      // and for one more.
      header_room <= {1'b0, header_stored} + {4'd0, input_valid} + {4'd0, header_valid} + 5'd2 <= 5'(HEADER_DEPTH);
    end
  end

  // lowest lane of a mask, its number and the lanes after it
  function automatic logic [18:0] first_lane(logic [7:0] mask);
    logic [7:0] bit_mask;
    logic [2:0] index;

    bit_mask = mask & -mask;
    index = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (mask[position]) begin
        index = 3'(position);
      end
    end
    return {bit_mask, index, mask & ~bit_mask};
  endfunction

  // group queue
  for (genvar entry = 0; entry < GROUPS_OUTSTANDING; entry++) begin : g_group
    logic                  entry_clock;
    logic [GROUP_BITS-1:0] value;

    srp_clock_gate u_entry_clock_gate (
      .clk        (clk),
      .enable     (group_valid & (group_write_pointer[2:0] == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {group_lanes, group_row_first, group_word_column, group_samples_minus_one, group_last};
    end

    assign group_entry[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_write_pointer <= 4'd0;
      group_read_pointer <= 4'd0;
    end else begin
      if (group_valid) begin
        group_write_pointer <= group_write_pointer + 4'd1;
      end
      if (group_finished) begin
        group_read_pointer <= group_read_pointer + 4'd1;
      end
    end
  end

  // head group register
  // The group after the head is read from the queue ahead of time, so the queue's read mux stays off
  // the send decision and the head is replaced at the edge on which its last word leaves.
  assign group_load_pointer = group_read_pointer + {3'd0, group_present};
  assign group_next = group_entry[group_load_pointer[2:0]];
  assign next_lanes = group_next[16:9];
  assign next_samples_minus_one = group_next[3:1];
  assign group_waiting = group_write_pointer != group_read_pointer;
  assign group_load = (~group_present & group_waiting) | group_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_present <= 1'b0;
    end else if (group_load) begin
      group_present <= group_load_pointer != group_write_pointer;
    end
  end

  srp_clock_gate u_group_clock_gate (
    .clk        (clk),
    .enable     (group_load),
    .test_enable(scan_en),
    .gated_clk  (group_clock)
  );

  always_ff @(posedge group_clock) begin
    {lanes, row_first, word_column, samples_minus_one, last} <= group_next;
  end

  // word choice
  assign lane_is_last = lanes_after == 8'd0;
  assign available = |(lane_bit & lane_enough);
  assign send_header = ~in_data & head_valid & fifo_room;
  assign send_event = head_event & ~event_sent;
  assign send_data = in_data & group_present & available & fifo_room;
  assign send = send_header | send_data;
  assign group_finished = send_data & lane_is_last & (second_word | ~samples_minus_one[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 1'b0;
      event_sent <= 1'b0;
      second_word <= 1'b0;
    end else begin
      if (send_header) begin
        event_sent <= send_event;
        in_data <= ~send_event & (head_count != 8'd0);
      end
      if (send_data & lane_is_last) begin
        second_word <= ~second_word & samples_minus_one[2];
      end
      if (group_finished & last) begin
        in_data <= 1'b0;
      end
    end
  end

  // next lane and samples per word
  srp_clock_gate u_lanes_clock_gate (
    .clk        (clk),
    .enable     (group_load | send_data),
    .test_enable(scan_en),
    .gated_clk  (lanes_clock)
  );

  always_ff @(posedge lanes_clock or negedge rst_n) begin
    if (!rst_n) begin
      {lane_bit, lane, lanes_after} <= '0;
      need <= 3'd0;
    end else if (group_load) begin
      {lane_bit, lane, lanes_after} <= first_lane(next_lanes);
      need <= next_samples_minus_one >= 3'd3 ? 3'd4 : next_samples_minus_one + 3'd1;
    end else if (lane_is_last) begin
      {lane_bit, lane, lanes_after} <= first_lane(lanes);
      need <= samples_minus_one - 3'd3;
    end else begin
      {lane_bit, lane, lanes_after} <= first_lane(lanes_after);
    end
  end

  // lane buffer
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    logic [14:0] entry [LANE_DEPTH];
    logic [3:0]  write_pointer;
    logic        pop;
    logic [4:0]  count_kept;
    logic [4:0]  count_popped;
    logic [4:1]  holds_kept;
    logic [4:1]  holds_popped;
    logic [7:0]  holds;
    logic [7:0]  stock;
    logic [4:0]  read_after;
    logic [1:0]  row_start;
    logic [1:0]  row_next;
    logic [1:0]  bank_start;
    logic [3:0]  wrapped;
    logic [14:0] bank_word [4];

    assign pop = send_data & lane_bit[lane_index];
    assign read_after = {1'b0, lane_read_pointer[lane_index]} + {2'b0, need};

    // Both counts are formed from flops and the pop only picks one, and the stock flags (at least
    // one to four samples held) are kept beside the count for the same reason.
    assign count_kept = lane_count[lane_index] + {4'd0, lane_valid[lane_index]};
    assign count_popped = count_kept - {2'b0, need};

    for (genvar amount = 1; amount <= 4; amount++) begin : g_holds
      assign holds_kept[amount] = count_kept >= 5'(amount);
      assign holds_popped[amount] = count_popped >= 5'(amount);
    end

    // a sample still in the crossbar lane register counts, and joins the word from there
    assign holds = {3'b000, lane_holds[lane_index], 1'b1};
    assign stock = holds | ({8{lane_valid[lane_index]}} & {holds[6:0], 1'b1});
    assign lane_enough[lane_index] = stock[need];

    for (genvar position = 0; position < LANE_DEPTH; position++) begin : g_entry
      logic        entry_clock;
      logic [14:0] value;

      srp_clock_gate u_entry_clock_gate (
        .clk        (clk),
        .enable     (lane_valid[lane_index] & (write_pointer == 4'(position))),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= {lane_flag[lane_index], lane_sample[14*lane_index +: 14]};
      end

      assign entry[position] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 4'd0;
        lane_read_pointer[lane_index] <= 4'd0;
        lane_count[lane_index] <= 5'd0;
        lane_holds[lane_index] <= 4'd0;
      end else begin
        if (lane_valid[lane_index]) begin
          write_pointer <= (write_pointer == 4'(LANE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
        end
        if (pop) begin
          lane_read_pointer[lane_index] <= 4'((read_after >= 5'(LANE_DEPTH)) ? read_after - 5'(LANE_DEPTH) : read_after);
        end
        lane_count[lane_index] <= pop ? count_popped : count_kept;
        lane_holds[lane_index] <= pop ? holds_popped : holds_kept;
      end
    end

    // four samples from the read pointer, one from each bank of four entries
    assign row_start = lane_read_pointer[lane_index][3:2];
    assign row_next = (row_start == 2'(LANE_ROWS - 1)) ? 2'd0 : row_start + 2'd1;
    assign bank_start = lane_read_pointer[lane_index][1:0];

    assign wrapped = ~(4'hf << bank_start);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [1:0] bank_row;

      assign bank_row = wrapped[bank] ? row_next : row_start;
      assign bank_word[bank] = entry[4 * bank_row + 2'(bank)];
    end

    for (genvar position = 0; position < 4; position++) begin : g_view
      assign view[lane_index][position] = bank_word[bank_start + 2'(position)];
    end

    lane_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(lane_valid[lane_index] && lane_count[lane_index] == 5'(LANE_DEPTH) && !pop));
    lane_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count_kept < {2'b0, need}));
    lane_stock: assert property (@(posedge clk) disable iff (!rst_n) !group_present || lane_enough[lane_index] == (count_kept >= {2'b0, need}));
  end

  // data word
  assign incoming = {lane_flag[lane], lane_sample[14*lane +: 14]};

  for (genvar position = 0; position < 4; position++) begin : g_chosen
    assign chosen[position] = lane_holds[lane][position + 1] ? view[lane][position] : incoming;
  end

  assign row = row_first + {1'b0, lane[2:1]};
  assign crystal = {row, word_column, lane[0]};

  always_comb begin
    samples = 56'd0;
    flag = 1'b0;
    for (int position = 0; position < 4; position++) begin
      if (3'(position) < need) begin
        samples[14*position +: 14] = chosen[position][13:0];
        flag = flag | chosen[position][14];
      end
    end
  end

  always_comb begin
    if (in_data) begin
      word = {1'b0, flag, crystal, samples};
    end else if (send_event) begin
      word = {WORD_EVENT_HEADER, head_cluster.tag, head_cluster.time_first, EVENT_SPARE_BITS'(0)};
    end else begin
      word = {WORD_CLUSTER_HEADER, head_cluster.tag, head_cluster.time_first, head_flagged,
              head_cluster.window_5x5, head_cluster.row, head_cluster.column,
              head_cluster.samples_minus_one, head_count, CLUSTER_SPARE_BITS'(0)};
    end
  end

  // output registers
  srp_clock_gate u_word_clock_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (word_clock)
  );

  always_ff @(posedge word_clock) begin
    fifo_data <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= send;
    end
  end

  // credit return
  // The pops are registered because the address generator sits at the spine centre, far from the
  // packer. Its credits come back a cycle later, which the 16-sample lane buffer covers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pop_valid <= 1'b0;
      lane_pop_lane <= 3'd0;
      lane_pop_count <= 3'd0;
      group_done <= 1'b0;
    end else begin
      lane_pop_valid <= send_data;
      lane_pop_lane <= lane;
      lane_pop_count <= need;
      group_done <= group_finished;
    end
  end

  // queue checks
  header_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(header_push && header_stored == 4'(HEADER_DEPTH) && !header_pop));
  group_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(group_valid && (group_write_pointer - group_read_pointer) == 4'(GROUPS_OUTSTANDING) && !group_finished));
  group_has_lanes: assert property (@(posedge clk) disable iff (!rst_n) !(group_valid && group_lanes == 8'd0));

endmodule
