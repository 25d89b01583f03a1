// Clusters pass from the port register into a 32-entry queue and then into the queue head, which feeds
// the window expander. The queue is bypassed when it is empty, so a cluster reaches the head one cycle
// after the port register. Every place keeps a sticky expired bit that is set in any cycle in which the
// age of its sample time exceeds max_age, and by a break in the period numbering. clu_ready is registered and stays high while a cluster
// accepted in the next cycle would still find a place.

module srp_cluster_queue
  import srp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clu_valid,
  input  logic [CLUSTER_BITS-1:0] clu_data,
  input  logic [TIME_BITS-1:0]    write_period,
  input  logic [TIME_BITS-1:0]    max_age,
  input  logic                    period_break,
  input  logic                    head_ready,
  output logic                    clu_ready,
  output logic                    head_valid,
  output logic [CLUSTER_BITS-1:0] head_data,
  output logic                    head_expired,
  output logic                    accepted
);

  // port register, queue entries and head
  localparam int PLACES = QUEUE_DEPTH + 2;
  localparam int POINTER_BITS = 5;
  localparam int COUNT_BITS = 7;

  logic                    port_valid;
  logic [CLUSTER_BITS-1:0] port_data;
  logic                    port_expired;
  logic                    port_stale;
  logic                    port_expired_now;
  logic                    port_load;
  logic                    port_to_head;
  logic                    port_to_storage;
  logic                    port_advance;

  logic [CLUSTER_BITS-1:0] storage_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  storage_expired;
  logic [QUEUE_DEPTH-1:0]  storage_stale;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   storage_count;
  logic                    storage_empty;
  logic                    storage_full;
  logic                    storage_read;
  logic                    storage_write;
  logic [CLUSTER_BITS-1:0] storage_head_data;
  logic                    storage_head_expired;

  logic                    head_free;
  logic                    head_load;
  logic                    head_pop;
  logic                    head_stale;
  logic [CLUSTER_BITS-1:0] head_next_data;
  logic                    head_next_expired;
  logic                    head_clock;

  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   occupancy_after_pop;
  logic                    room_after_load;
  logic                    room_without_load;

  // age checks
  logic [TIME_BITS-1:0] port_age;
  logic [TIME_BITS-1:0] head_age;

  assign port_age = write_period - port_data[TIME_BITS-1:0];
  assign port_stale = (port_age > max_age) | period_break;
  assign port_expired_now = port_expired | port_stale;

  assign head_age = write_period - head_data[TIME_BITS-1:0];
  assign head_stale = (head_age > max_age) | period_break;

  // queue state
  assign storage_empty = storage_count == '0;
  assign storage_full = storage_count == COUNT_BITS'(QUEUE_DEPTH);

  assign head_pop = head_valid & head_ready;
  assign head_free = ~head_valid | head_ready;
  assign head_load = head_free & (~storage_empty | port_valid);
  assign storage_read = head_free & ~storage_empty;

  assign port_load = clu_valid & clu_ready;
  assign port_to_head = port_valid & storage_empty & head_free;
  assign port_to_storage = port_valid & ~port_to_head & (~storage_full | storage_read);
  assign port_advance = port_to_head | port_to_storage;
  assign storage_write = port_to_storage;

  // port register
  // The port register keeps a plain enable and the ungated clock, so that it sits at the mean clock
  // arrival that the port budget is measured against.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (port_load) begin
      port_data <= clu_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_expired <= 1'b0;
      accepted <= 1'b0;
    end else begin
      port_valid <= port_load | (port_valid & ~port_advance);
      port_expired <= ~port_load & port_expired_now;
      accepted <= port_load;
    end
  end

  // queue entries
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                    write_here;
    logic                    entry_clock;
    logic [CLUSTER_BITS-1:0] entry_data;
    logic [TIME_BITS-1:0]    entry_age;

    assign write_here = storage_write & (write_pointer == POINTER_BITS'(entry));
    assign entry_age = write_period - entry_data[TIME_BITS-1:0];
    assign storage_stale[entry] = (entry_age > max_age) | period_break;
    assign storage_data[entry] = entry_data;

    srp_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= port_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        storage_expired[entry] <= 1'b0;
      end else if (write_here) begin
        storage_expired[entry] <= port_expired_now;
      end else begin
        storage_expired[entry] <= storage_expired[entry] | storage_stale[entry];
      end
    end
  end

  assign storage_head_data = storage_data[read_pointer];
  assign storage_head_expired = storage_expired[read_pointer] | storage_stale[read_pointer];

  // pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      storage_count <= '0;
    end else begin
      if (storage_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (storage_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      storage_count <= storage_count + COUNT_BITS'(storage_write) - COUNT_BITS'(storage_read);
    end
  end

  // queue head
  assign head_next_data = storage_empty ? port_data : storage_head_data;
  assign head_next_expired = storage_empty ? port_expired_now : storage_head_expired;

  srp_clock_gate u_head_clock_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= head_next_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_expired <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~head_ready);
      head_expired <= head_load ? head_next_expired : head_expired | head_stale;
    end
  end

  // ready flag
  // clu_valid arrives late from the port, so both outcomes of the transfer are compared ahead and
  // port_load only picks one of them.
  assign occupancy = storage_count + COUNT_BITS'(port_valid) + COUNT_BITS'(head_valid);
  assign occupancy_after_pop = occupancy - COUNT_BITS'(head_pop);
  assign room_after_load = occupancy_after_pop < COUNT_BITS'(PLACES - 1);
  assign room_without_load = occupancy_after_pop < COUNT_BITS'(PLACES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_ready <= 1'b0;
    end else begin
      clu_ready <= port_load ? room_after_load : room_without_load;
    end
  end

  // handshake checks
  assert property (@(posedge clk) !(port_load && port_valid && !port_advance));
  assert property (@(posedge clk) !(storage_write && storage_full && !storage_read));
  assert property (@(posedge clk) !(storage_read && storage_empty));
  assert property (@(posedge clk) storage_count <= COUNT_BITS'(QUEUE_DEPTH));

endmodule
