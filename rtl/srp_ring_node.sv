// The node passes every ring byte on one clk_ring cycle later and serves the frames addressed to it,
// which leave as done frames with the register value in place of the data on a read. MAX_AGE crosses
// to the core through a toggle request, and a snapshot of the four core counters crosses back through
// a request and acknowledge toggle pair. Each copy in the other domain is cleared by its owner's reset
// pin through two flops of that domain.

module srp_ring_node
  import srp_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_ring,
  input  logic                 rst_ring_n,
  input  logic                 rst_core_raw_n,
  input  logic                 rst_ring_raw_n,
  input  logic                 scan_en,
  input  logic                 ring_in_valid,
  input  logic [7:0]           ring_in_data,
  input  logic                 count_cluster,
  input  logic                 count_word,
  input  logic                 count_flagged,
  input  logic                 count_eviction,
  output logic                 ring_out_valid,
  output logic [7:0]           ring_out_data,
  output logic [TIME_BITS-1:0] max_age
);

  localparam logic [2:0] BEYOND_FRAME = 3'd6;
  localparam logic [2:0] DISCARD = 3'd7;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_MAX_AGE = 8'h01;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h02;
  localparam logic [7:0] ADDRESS_CLUSTERS = 8'h10;
  localparam logic [7:0] ADDRESS_WORDS = 8'h11;
  localparam logic [7:0] ADDRESS_FLAGGED = 8'h12;
  localparam logic [7:0] ADDRESS_EVICTIONS = 8'h13;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_DONE = 2'd3;

  // core side
  logic [3:0]  count_pulse;
  logic [15:0] counter [4];
  logic [63:0] snapshot;
  logic        status_request;
  logic        status_acknowledged;
  logic        snapshot_load;
  logic        snapshot_clock;
  logic        ring_running;
  logic        max_age_request_core;
  logic        max_age_request_taken;
  logic [TIME_BITS-1:0] max_age_captured;

  // ring side
  logic                 core_running;
  logic                 status_requested;
  logic                 status_ack;
  logic                 status_capture;
  logic [63:0]          status;
  logic                 status_clock;
  logic [TIME_BITS-1:0] max_age_register;
  logic                 max_age_request;
  logic [31:0]          scratch;
  logic                 scratch_clock;

  // frames
  logic        previous_valid;
  logic        start;
  logic [2:0]  position;
  logic [2:0]  byte_index;
  logic        discard;
  logic [1:0]  op;
  logic [5:0]  hops;
  logic        addressed;
  logic        reading;
  logic [7:0]  address;
  logic        address_clock;
  logic [23:0] write_bytes;
  logic        write_bytes_clock;
  logic [31:0] write_value;
  logic        write;
  logic [31:0] read_value;
  logic [7:0]  read_last_byte;
  logic        read_clock;
  logic [7:0]  out_byte;

  // status counters
  assign count_pulse = {count_cluster, count_word, count_flagged, count_eviction};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        counter_clock;
    logic [15:0] count;

    srp_clock_gate u_counter_clock_gate (
      .clk        (clk_core),
      .enable     (count_pulse[3-index]),
      .test_enable(scan_en),
      .gated_clk  (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[index] = count;
  end

  // snapshot to the ring
  srp_sync u_status_ack_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (status_ack),
    .q    (status_acknowledged)
  );

  assign snapshot_load = status_acknowledged == status_request;

  srp_clock_gate u_snapshot_clock_gate (
    .clk        (clk_core),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {counter[0], counter[1], counter[2], counter[3]};
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= ~status_request;
    end
  end

  // MAX_AGE copy, which belongs to the ring reset and so has no core reset
  srp_sync u_ring_reset_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (rst_ring_raw_n),
    .q    (ring_running)
  );

  srp_sync u_max_age_request_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (max_age_request),
    .q    (max_age_request_core)
  );

  // A capture that meets the ring reset can take a mix of old and reset bits, so the limit is
  // applied to the captured copy, one cycle later, and never to the ring-side register.
  always_ff @(posedge clk_core) begin
    if (!ring_running) begin
      max_age_request_taken <= 1'b0;
      max_age_captured <= MAX_AGE_RESET;
      max_age <= MAX_AGE_RESET;
    end else begin
      if (max_age_request_core != max_age_request_taken) begin
        max_age_request_taken <= max_age_request_core;
        max_age_captured <= max_age_register;
      end
      max_age <= (max_age_captured > MAX_AGE_LIMIT) ? MAX_AGE_LIMIT : max_age_captured;
    end
  end

  // status copy, cleared while the core is in reset
  srp_sync u_core_reset_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (rst_core_raw_n),
    .q    (core_running)
  );

  srp_sync u_status_request_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (status_request),
    .q    (status_requested)
  );

  assign status_capture = status_requested != status_ack;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_ack <= 1'b0;
    end else if (!core_running) begin
      status_ack <= 1'b0;
    end else if (status_capture) begin
      status_ack <= status_requested;
    end
  end

  srp_clock_gate u_status_clock_gate (
    .clk        (clk_ring),
    .enable     (status_capture | ~core_running),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status <= 64'd0;
    end else if (!core_running) begin
      status <= 64'd0;
    end else begin
      status <= snapshot;
    end
  end

  // frame position; bytes that were in transit when the ring reset ended are dropped
  always_ff @(posedge clk_ring) begin
    previous_valid <= ring_in_valid;
  end

  assign start = ring_in_valid & ~previous_valid;
  assign byte_index = start ? 3'd0 : position;
  assign discard = ~start & (position == DISCARD);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      position <= DISCARD;
    end else if (!ring_in_valid) begin
      position <= BEYOND_FRAME;
    end else if (byte_index < BEYOND_FRAME) begin
      position <= byte_index + 3'd1;
    end
  end

  // frame header
  assign {op, hops} = ring_in_data;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      addressed <= 1'b0;
      reading <= 1'b0;
    end else if (start) begin
      addressed <= ((op == OP_WRITE) | (op == OP_READ)) & (hops == 6'd0);
      reading <= op == OP_READ;
    end
  end

  srp_clock_gate u_address_clock_gate (
    .clk        (clk_ring),
    .enable     (ring_in_valid & (byte_index == 3'd1)),
    .test_enable(scan_en),
    .gated_clk  (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address <= ring_in_data;
  end

  // write data, taken when the last byte arrives
  srp_clock_gate u_write_bytes_clock_gate (
    .clk        (clk_ring),
    .enable     (ring_in_valid & (byte_index >= 3'd2) & (byte_index <= 3'd4)),
    .test_enable(scan_en),
    .gated_clk  (write_bytes_clock)
  );

  always_ff @(posedge write_bytes_clock) begin
    write_bytes <= {write_bytes[15:0], ring_in_data};
  end

  assign write_value = {write_bytes, ring_in_data};
  assign write = ring_in_valid & (byte_index == 3'd5) & addressed & ~reading;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      max_age_register <= MAX_AGE_RESET;
      max_age_request <= 1'b0;
    end else if (write & (address == ADDRESS_MAX_AGE)) begin
      max_age_register <= (write_value > 32'(MAX_AGE_LIMIT)) ? MAX_AGE_LIMIT : write_value[TIME_BITS-1:0];
      max_age_request <= ~max_age_request;
    end
  end

  srp_clock_gate u_scratch_clock_gate (
    .clk        (clk_ring),
    .enable     (write & (address == ADDRESS_SCRATCH)),
    .test_enable(scan_en),
    .gated_clk  (scratch_clock)
  );

  always_ff @(posedge scratch_clock or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_value;
    end
  end

  // read value
  always_comb begin
    case (address)
      ADDRESS_ID:        read_value = BLOCK_ID;
      ADDRESS_MAX_AGE:   read_value = 32'(max_age_register);
      ADDRESS_SCRATCH:   read_value = scratch;
      ADDRESS_CLUSTERS:  read_value = {16'd0, status[63:48]};
      ADDRESS_WORDS:     read_value = {16'd0, status[47:32]};
      ADDRESS_FLAGGED:   read_value = {16'd0, status[31:16]};
      ADDRESS_EVICTIONS: read_value = {16'd0, status[15:0]};
      default:           read_value = 32'd0;
    endcase
  end

  // the low byte is held at byte 4 so that a counter's two bytes come from one snapshot
  srp_clock_gate u_read_clock_gate (
    .clk        (clk_ring),
    .enable     (ring_in_valid & (byte_index == 3'd4)),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_last_byte <= read_value[7:0];
  end

  // outgoing byte
  always_comb begin
    out_byte = ring_in_data;
    if (byte_index == 3'd0) begin
      if ((op == OP_WRITE) | (op == OP_READ)) begin
        if (hops == 6'd0) begin
          out_byte = {OP_DONE, hops};
        end else begin
          out_byte = {op, hops - 6'd1};
        end
      end
    end else if (addressed & reading) begin
      case (byte_index)
        3'd2:    out_byte = read_value[31:24];
        3'd3:    out_byte = read_value[23:16];
        3'd4:    out_byte = read_value[15:8];
        3'd5:    out_byte = read_last_byte;
        default: out_byte = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid & ~discard;
      ring_out_data <= out_byte;
    end
  end

endmodule
