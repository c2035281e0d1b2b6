module hdr_unit
  import lugger_ise_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // header port
  input  logic                            hdr_valid,
  output logic                            hdr_ready,
  input  logic [127:0]                    hdr_data,

  // registers
  input  logic                            drain,
  input  logic [31:0]                     key_limit,
  input  logic [15:0]                     max_count,
  input  logic                            invalidate_valid,
  input  logic                            invalidate_all,
  input  logic [31:0]                     invalidate_key,
  output logic                            idle,
  output logic                            invalidate_busy,
  input  logic                            put_completed,

  // index fetch
  output logic                            fetch_valid,
  input  logic                            fetch_ready,
  output logic [63:2]                     fetch_address,
  output logic [15:0]                     fetch_count,
  output logic                            fetch_index_wide,
  input  logic                            fetch_busy,

  // key cache
  output logic                            lookup_valid,
  input  logic                            lookup_ready,
  output logic [31:0]                     lookup_key,
  output logic [CONTEXT_BITS-1:0]         lookup_context,
  output logic                            lookup_skip,
  output logic [24:0]                     lookup_info,
  output logic                            cache_invalidate_valid,
  input  logic                            cache_invalidate_ready,
  output logic                            cache_invalidate_all,
  output logic [31:0]                     cache_invalidate_key,
  input  logic                            result_valid,
  input  logic [REFILLS-1:0]              slot_pending,
  input  logic [REFILLS*CONTEXT_BITS-1:0] slot_first_waiter,
  output logic [1:0]                      slot_select,
  input  logic [63:0]                     slot_base,
  input  logic [31:0]                     slot_length,
  input  logic                            slot_permission,
  input  logic                            slot_missing,
  output logic                            slot_release_valid,
  output logic [1:0]                      slot_release,
  output logic [CONTEXT_BITS-1:0]         slot_release_context,
  input  logic                            cache_busy,

  // put contexts
  output logic                            header_write,
  output logic [CONTEXT_BITS-1:0]         header_context,
  output logic [31:0]                     header_key,
  output logic [7:0]                      header_tag,
  output logic                            read_valid,
  output logic [CONTEXT_BITS-1:0]         read_context,
  input  logic [63:0]                     read_base,
  input  logic [31:0]                     read_length,
  input  logic                            read_permission,
  input  logic                            read_wait,
  input  logic [1:0]                      read_slot,
  input  logic [24:0]                     read_info,

  // put descriptor
  output logic                            desc_valid,
  input  logic                            desc_ready,
  output logic [15:0]                     desc_count,
  output logic [1:0]                      desc_size_code,
  output logic                            desc_index_wide,
  output logic [5:0]                      desc_first_offset,
  output logic [63:0]                     desc_base,
  output logic [31:0]                     desc_length,
  output logic                            desc_fetched,
  output logic                            desc_drop_all,
  output logic                            desc_discard_to_tlast,
  output logic [7:0]                      desc_status,

  // error counter events
  output logic                            count_header_error,
  output logic                            count_key_missing,
  output logic                            count_permission,
  output logic                            count_align
);

  localparam int HEADER_SLOTS = 2;
  localparam int POINTER_BITS = $clog2(HEADER_SLOTS);
  localparam int COUNT_BITS = $clog2(HEADER_SLOTS + 1);
  localparam int DESC_SLOTS = 2;
  localparam int SEQUENCE_BITS = CONTEXT_BITS + 1;

  typedef struct packed {
    logic        error;
    logic        over_limit;
    logic [7:0]  tag;
    logic [1:0]  size_code;
    logic        index_wide;
    logic [15:0] count;
    logic [63:2] index_address;
    logic [31:0] key;
  } header_t;

  // header fields for the descriptor
  typedef struct packed {
    logic        error;
    logic        over_limit;
    logic [5:2]  offset;
    logic        index_wide;
    logic [1:0]  size_code;
    logic [15:0] count;
  } info_t;

  typedef struct packed {
    logic [3:0]  status;
    logic        discard;
    logic [5:2]  offset;
    logic        index_wide;
    logic [1:0]  size_code;
    logic [15:0] count;
    logic [31:0] length;
    logic [63:0] base;
  } descriptor_t;

  // port registers
  logic         port_ready;
  logic         port_valid;
  logic [127:0] port_data;
  logic         transfer;

  assign transfer = hdr_valid && port_ready;
  assign hdr_ready = port_ready & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
    port_data <= hdr_data;
  end

  // acceptance
  logic [COUNT_BITS-1:0]    queue_used;
  logic [COUNT_BITS-1:0]    queue_used_next;
  logic [CONTEXT_BITS:0]    in_flight;
  logic [CONTEXT_BITS:0]    in_flight_next;
  logic                     intake_pop;
  logic                     intake_popped;
  logic                     invalidate_pending;

  // Every header from the pins to its intake holds one of the queue's slots
  // until the registered pop comes back, so the queue never overflows.
  assign queue_used_next = queue_used + COUNT_BITS'(transfer) - COUNT_BITS'(intake_popped);
  assign in_flight_next = in_flight + (CONTEXT_BITS + 1)'(transfer) - (CONTEXT_BITS + 1)'(put_completed);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_ready <= 1'b1;
      queue_used <= '0;
      in_flight <= '0;
    end else begin
      port_ready <= queue_used_next < COUNT_BITS'(HEADER_SLOTS) && in_flight_next < (CONTEXT_BITS + 1)'(NUM_CONTEXTS) && !drain && !invalidate_valid && !invalidate_pending;
      queue_used <= queue_used_next;
      in_flight <= in_flight_next;
    end
  end

  // header checks
  logic    check_valid;
  header_t check;
  header_t arriving;

  always_comb begin
    arriving.key = port_data[31:0];
    arriving.index_address = port_data[95:34];
    arriving.count = port_data[111:96];
    arriving.index_wide = port_data[112];
    arriving.size_code = port_data[114:113];
    arriving.tag = port_data[127:120];
    arriving.over_limit = port_data[31:0] >= key_limit;
    arriving.error = port_data[114:113] == 2'd3 || port_data[119:115] != 5'd0 || port_data[111:96] > max_count || port_data[33:32] != 2'd0 || (port_data[112] && port_data[34]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= port_valid;
    end
    check <= arriving;
  end

  // header queue
  header_t    queue_entry [HEADER_SLOTS];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0]   queue_count;

  for (genvar entry = 0; entry < HEADER_SLOTS; entry++) begin : g_queue
    logic    entry_write;
    logic    entry_clk;
    header_t stored;

    assign entry_write = check_valid && queue_write == entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= check;
    end

    assign queue_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (check_valid) begin
        queue_write <= queue_write == POINTER_BITS'(HEADER_SLOTS - 1) ? '0 : queue_write + 1'b1;
      end
      if (intake_pop) begin
        queue_read <= queue_read == POINTER_BITS'(HEADER_SLOTS - 1) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(check_valid) - COUNT_BITS'(intake_pop);
    end
  end

  // intake
  header_t                  head;
  logic                     head_valid;
  logic                     need_fetch;
  logic                     fetch_sent;
  logic                     lookup_sent;
  logic [SEQUENCE_BITS-1:0] intake_sequence;
  info_t                    head_info;

  assign head = queue_entry[queue_read];
  assign head_valid = queue_count != '0;
  assign need_fetch = !head.error && head.count != 16'd0;

  assign fetch_valid = head_valid && need_fetch && !fetch_sent;
  assign fetch_address = head.index_address;
  assign fetch_count = head.count;
  assign fetch_index_wide = head.index_wide;

  always_comb begin
    head_info.error = head.error;
    head_info.over_limit = head.over_limit;
    head_info.offset = head.index_address[5:2];
    head_info.index_wide = head.index_wide;
    head_info.size_code = head.size_code;
    head_info.count = head.count;
  end

  assign lookup_valid = head_valid && !lookup_sent;
  assign lookup_key = head.key;
  assign lookup_context = intake_sequence[CONTEXT_BITS-1:0];
  assign lookup_skip = head.error || head.over_limit;
  assign lookup_info = head_info;

  assign intake_pop = head_valid && (!need_fetch || fetch_sent || fetch_ready) && (lookup_sent || lookup_ready);

  // The tag and key are written as the lookup leaves, because a put that
  // needs no index data can reach its completion before the header's intake.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_sent <= 1'b0;
      lookup_sent <= 1'b0;
      intake_sequence <= '0;
      intake_popped <= 1'b0;
      header_write <= 1'b0;
    end else begin
      fetch_sent <= !intake_pop && (fetch_sent || (fetch_valid && fetch_ready));
      lookup_sent <= !intake_pop && (lookup_sent || (lookup_valid && lookup_ready));
      intake_sequence <= intake_sequence + SEQUENCE_BITS'(intake_pop);
      intake_popped <= intake_pop;
      header_write <= lookup_valid && lookup_ready;
    end
    header_context <= intake_sequence[CONTEXT_BITS-1:0];
    header_key <= head.key;
    header_tag <= head.tag;
  end

  // key invalidate
  logic                     pending_all;
  logic [31:0]              pending_key;
  logic                     intake_empty;
  logic                     lookups_resolved;
  logic                     invalidate_issued;
  logic [CONTEXT_BITS:0]    invalidate_remaining;
  logic [SEQUENCE_BITS-1:0] resolved_sequence;

  assign intake_empty = !port_valid && !check_valid && queue_count == '0;
  assign lookups_resolved = resolved_sequence == intake_sequence;

  assign cache_invalidate_all = pending_all;
  assign cache_invalidate_key = pending_key;
  assign invalidate_issued = cache_invalidate_valid && cache_invalidate_ready;

  // A second invalidate of another key while one waits turns both into an
  // invalidate of every key, which removes at least what was asked for.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invalidate_pending <= 1'b0;
      cache_invalidate_valid <= 1'b0;
      pending_all <= 1'b0;
      invalidate_remaining <= '0;
      invalidate_busy <= 1'b0;
    end else begin
      if (cache_invalidate_valid) begin
        cache_invalidate_valid <= !cache_invalidate_ready;
      end else begin
        cache_invalidate_valid <= invalidate_pending && intake_empty && lookups_resolved;
      end

      if (invalidate_valid) begin
        invalidate_pending <= 1'b1;
        if (invalidate_pending && !invalidate_issued) begin
          pending_all <= pending_all || invalidate_all || pending_key != invalidate_key;
        end else begin
          pending_all <= invalidate_all;
        end
      end else if (invalidate_issued) begin
        invalidate_pending <= 1'b0;
      end

      if (invalidate_valid) begin
        invalidate_remaining <= in_flight_next;
      end else if (put_completed && invalidate_remaining != '0) begin
        invalidate_remaining <= invalidate_remaining - 1'b1;
      end

      invalidate_busy <= invalidate_valid || invalidate_pending || invalidate_remaining != '0;
    end

    if (invalidate_valid && (!invalidate_pending || invalidate_issued)) begin
      pending_key <= invalidate_key;
    end
  end

  // context reads in header order
  logic [SEQUENCE_BITS-1:0] read_sequence;
  logic [1:0]               read_step;
  logic                     blocked;
  logic                     read_issue;
  logic [1:0]               desc_used;
  logic                     desc_pop;

  // A put that allocated a refill still outstanding waits for it. Later
  // waiters on the same refill come after that put, so they never need this test.
  always_comb begin
    blocked = 1'b0;
    for (int slot = 0; slot < REFILLS; slot++) begin
      if (slot_pending[slot] && slot_first_waiter[slot * CONTEXT_BITS +: CONTEXT_BITS] == read_sequence[CONTEXT_BITS-1:0]) begin
        blocked = 1'b1;
      end
    end
  end

  assign read_issue = read_sequence != resolved_sequence && !blocked && 3'(desc_used) + 3'(read_valid) + 3'(read_step[0]) + 3'(read_step[1]) < 3'(DESC_SLOTS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resolved_sequence <= '0;
      read_sequence <= '0;
      read_valid <= 1'b0;
      read_step <= '0;
    end else begin
      resolved_sequence <= resolved_sequence + SEQUENCE_BITS'(result_valid);
      read_sequence <= read_sequence + SEQUENCE_BITS'(read_issue);
      read_valid <= read_issue;
      read_step <= {read_step[0], read_valid};
    end
    read_context <= read_sequence[CONTEXT_BITS-1:0];
  end

  // whole-put checks
  logic        merge_valid;
  info_t       merge_info;
  logic [63:0] merge_base;
  logic        merge_permission;
  logic        missing;
  logic        misaligned;
  descriptor_t merged;

  assign merge_valid = read_step[1];
  assign merge_info = read_info;
  assign slot_select = read_slot;

  always_comb begin
    merge_base = read_wait ? slot_base : read_base;
    merge_permission = read_wait ? slot_permission : read_permission;
    missing = merge_info.over_limit || (read_wait && slot_missing);

    case (merge_info.size_code)
      2'd0: misaligned = merge_base[2:0] != 3'd0;
      2'd1: misaligned = merge_base[3:0] != 4'd0;
      default: misaligned = merge_base[4:0] != 5'd0;
    endcase

    merged.status = '0;
    if (merge_info.error) begin
      merged.status[STATUS_HEADER] = 1'b1;
    end else if (missing) begin
      merged.status[STATUS_KEY_MISSING] = 1'b1;
    end else if (!merge_permission) begin
      merged.status[STATUS_PERMISSION] = 1'b1;
    end else if (misaligned) begin
      merged.status[STATUS_ALIGN] = 1'b1;
    end

    merged.discard = merge_info.error && merge_info.count != 16'd0;
    merged.offset = merge_info.offset;
    merged.index_wide = merge_info.index_wide;
    merged.size_code = merge_info.size_code;
    merged.count = merge_info.count;
    merged.length = read_wait ? slot_length : read_length;
    merged.base = merge_base;
  end

  // The refill's entry has been copied, so the slot is released here rather
  // than when the descriptor leaves.
  logic [CONTEXT_BITS-1:0] merge_context;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_context <= '0;
      slot_release_valid <= 1'b0;
      count_header_error <= 1'b0;
      count_key_missing <= 1'b0;
      count_permission <= 1'b0;
      count_align <= 1'b0;
    end else begin
      merge_context <= merge_context + CONTEXT_BITS'(merge_valid);
      slot_release_valid <= merge_valid && read_wait;
      count_header_error <= merge_valid && merged.status[STATUS_HEADER];
      count_key_missing <= merge_valid && merged.status[STATUS_KEY_MISSING];
      count_permission <= merge_valid && merged.status[STATUS_PERMISSION];
      count_align <= merge_valid && merged.status[STATUS_ALIGN];
    end
    slot_release <= read_slot;
    slot_release_context <= merge_context;
  end

  // descriptor queue
  descriptor_t desc_entry [DESC_SLOTS];
  descriptor_t sending;
  logic        desc_write;
  logic        desc_read;

  for (genvar entry = 0; entry < DESC_SLOTS; entry++) begin : g_desc
    logic        entry_write;
    logic        entry_clk;
    descriptor_t stored;

    assign entry_write = merge_valid && desc_write == entry;

    clock_gate entry_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= merged;
    end

    assign desc_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_write <= 1'b0;
      desc_read <= 1'b0;
      desc_used <= '0;
    end else begin
      desc_write <= desc_write ^ merge_valid;
      desc_read <= desc_read ^ desc_pop;
      desc_used <= desc_used + 2'(merge_valid) - 2'(desc_pop);
    end
  end

  assign sending = desc_entry[desc_read];
  assign desc_valid = desc_used != 2'd0;
  assign desc_pop = desc_valid && desc_ready;
  assign desc_count = sending.count;
  assign desc_size_code = sending.size_code;
  assign desc_index_wide = sending.index_wide;
  assign desc_first_offset = {sending.offset, 2'b00};
  assign desc_base = sending.base;
  assign desc_length = sending.length;
  assign desc_fetched = !sending.status[STATUS_HEADER];
  assign desc_drop_all = sending.status != 4'd0;
  assign desc_discard_to_tlast = sending.discard;
  assign desc_status = {4'd0, sending.status};

  // idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= in_flight == '0 && !fetch_busy && !cache_busy;
    end
  end

endmodule
