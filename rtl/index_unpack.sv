module index_unpack
  import lugger_ise_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    desc_valid,
  input  logic                    desc_ready,
  input  logic [15:0]             desc_count,
  input  logic [1:0]              desc_size_code,
  input  logic                    desc_index_wide,
  input  logic [5:0]              desc_first_offset,
  input  logic                    desc_fetched,
  input  logic                    desc_drop_all,
  output logic                    put_room,

  input  logic [8:0]              ring_filled,
  output logic [8:0]              ring_freed,
  output logic                    ring_read_valid,
  output logic [7:0]              ring_read_slot,
  input  logic                    ring_read_ready,
  input  logic                    ring_read_data_valid,
  input  logic [511:0]            ring_read_data,
  input  logic                    ring_read_poison,

  output logic                    index_ready,
  input  logic                    index_take,
  input  logic                    index_take_last,

  output logic [NUM_LANES*64-1:0] lane_index,
  output logic [NUM_LANES-1:0]    lane_poison
);

  localparam int GROUPS_PER_BEAT = (8 + NUM_LANES - 1) / NUM_LANES;
  localparam int GROUP_BITS = (GROUPS_PER_BEAT > 1) ? $clog2(GROUPS_PER_BEAT) : 1;
  localparam int PUTS = 4;

  // shape of a group: its elements, the index words it needs, and whether it ends the put or the beat
  localparam int SHAPE_BITS = 11;

  function automatic logic [SHAPE_BITS-1:0] group_shape(
    input logic [15:0]           elements_left,
    input logic [GROUP_BITS-1:0] shape_group,
    input logic [1:0]            shape_size_code,
    input logic                  shape_wide
  );
    logic [3:0] beat_elements;
    logic [3:0] left_in_beat;
    logic [3:0] group_room;
    logic [3:0] shape_elements;
    logic       shape_last;
    case (shape_size_code)
      2'd0: beat_elements = 4'd8;
      2'd1: beat_elements = 4'd4;
      default: beat_elements = 4'd2;
    endcase
    left_in_beat = beat_elements - 4'(32'(shape_group) * NUM_LANES);
    group_room = (32'(left_in_beat) < NUM_LANES) ? left_in_beat : 4'(NUM_LANES);
    shape_last = elements_left <= 16'(group_room);
    shape_elements = shape_last ? elements_left[3:0] : group_room;
    return {shape_elements, shape_wide ? {shape_elements, 1'b0} : {1'b0, shape_elements}, shape_last, shape_last || group_room == left_in_beat};
  endfunction

  // slots that can be passed at once: those left, up to the filled position
  function automatic logic [8:0] ring_step(
    input logic [13:0] slots_left,
    input logic [8:0]  filled_ahead
  );
    return (slots_left < 14'(filled_ahead)) ? slots_left[8:0] : filled_ahead;
  endfunction

  // puts that own ring slots, in header order
  logic [2:0]  put_write;
  logic [2:0]  put_read;
  logic [2:0]  put_fetch;
  logic [8:0]  allocate_position;
  logic        put_push;
  logic [13:0] push_slots;
  logic [19:0] push_bytes;

  logic [15:0] put_count [PUTS];
  logic [1:0]  put_size_code [PUTS];
  logic        put_wide [PUTS];
  logic [3:0]  put_word [PUTS];
  logic        put_drop [PUTS];
  logic [8:0]  put_end [PUTS];
  logic [13:0] put_slots [PUTS];

  assign put_room = (put_write - put_read) != 3'(PUTS);
  assign put_push = desc_valid && desc_ready && desc_fetched && desc_count != 16'd0;
  assign push_bytes = 20'(desc_first_offset) + (desc_index_wide ? {1'b0, desc_count, 3'b0} : {2'b0, desc_count, 2'b0}) + 20'd63;
  assign push_slots = 14'(push_bytes >> 6);

  // Each entry is its own register, because synthesis turns the arrays into
  // memories and copies the read pointers into their address registers.
  for (genvar k = 0; k < PUTS; k++) begin : g_put
    logic [15:0] count;
    logic [1:0]  size_code;
    logic        wide;
    logic [3:0]  first_word;
    logic        drop;
    logic [8:0]  end_slot;
    logic [13:0] slots;

    always_ff @(posedge clk) begin
      if (put_push && put_write[1:0] == 2'(k)) begin
        count <= desc_count;
        size_code <= desc_size_code;
        wide <= desc_index_wide;
        first_word <= desc_first_offset[5:2];
        drop <= desc_drop_all;
        end_slot <= allocate_position + push_slots[8:0];
        slots <= push_slots;
      end
    end

    assign put_count[k] = count;
    assign put_size_code[k] = size_code;
    assign put_wide[k] = wide;
    assign put_word[k] = first_word;
    assign put_drop[k] = drop;
    assign put_end[k] = end_slot;
    assign put_slots[k] = slots;
  end

  logic [1:0]  following;
  logic [15:0] following_count;
  logic [1:0]  following_size_code;
  logic        following_wide;
  logic [3:0]  following_word;
  logic        following_drop;
  logic        following_present;

  assign following = put_read[1:0] + 1'b1;
  assign following_count = put_count[following];
  assign following_size_code = put_size_code[following];
  assign following_wide = put_wide[following];
  assign following_word = put_word[following];
  assign following_drop = put_drop[following];
  assign following_present = put_read + 1'b1 != put_write;

  logic [15:0] head_count;
  logic [1:0]  head_size_code;
  logic        head_wide;
  logic [3:0]  head_word;
  logic        head_drop;
  logic [8:0]  head_end;
  logic        head_present;

  assign head_count = put_count[put_read[1:0]];
  assign head_size_code = put_size_code[put_read[1:0]];
  assign head_wide = put_wide[put_read[1:0]];
  assign head_word = put_word[put_read[1:0]];
  assign head_drop = put_drop[put_read[1:0]];
  assign head_end = put_end[put_read[1:0]];
  assign head_present = put_read != put_write;

  logic        fetch_drop;
  logic [13:0] fetch_slots;
  logic        fetch_present;

  assign fetch_drop = put_drop[put_fetch[1:0]];
  assign fetch_slots = put_slots[put_fetch[1:0]];
  assign fetch_present = put_fetch != put_write;

  // current put and group
  logic                  loaded;
  logic [3:0]            word;
  logic [15:0]           remaining;
  logic [GROUP_BITS-1:0] beat_group;
  logic [3:0]            elements;
  logic [4:0]            need;
  logic                  fits;
  logic                  last;
  logic                  beat_end;
  logic [8:0]            free_position;

  // window of three blocks, oldest first
  logic [2:0]   block_valid;
  logic [512:0] block [3];

  assign index_ready = loaded && block_valid[0] && (fits || block_valid[1]);

  // state after taking the current group
  logic [4:0]            next_sum;
  logic [3:0]            next_word;
  logic [15:0]           next_remaining;
  logic [GROUP_BITS-1:0] next_beat_group;
  logic [3:0]            next_elements;
  logic [4:0]            next_need;
  logic                  next_last;
  logic                  next_beat_end;

  assign next_sum = 5'(word) + need;
  assign next_word = next_sum[3:0];
  assign next_remaining = remaining - 16'(elements);
  assign next_beat_group = beat_end ? '0 : beat_group + 1'b1;

  assign {next_elements, next_need, next_last, next_beat_end} = group_shape(next_remaining, next_beat_group, head_size_code, head_wide);

  // state of the head put when it is loaded, and of the put after it when it follows at once
  logic [3:0] load_elements;
  logic [4:0] load_need;
  logic       load_last;
  logic       load_beat_end;
  logic [3:0] follow_elements;
  logic [4:0] follow_need;
  logic       follow_last;
  logic       follow_beat_end;

  assign {load_elements, load_need, load_last, load_beat_end} = group_shape(head_count, '0, head_size_code, head_wide);
  assign {follow_elements, follow_need, follow_last, follow_beat_end} = group_shape(following_count, '0, following_size_code, following_wide);

  logic take;
  logic put_done;
  logic early_end;
  logic load;
  logic follow;
  logic skip;
  logic pop;

  // block fetch from the ring
  logic        fetch_loaded;
  logic        fetch_discard;
  logic [13:0] fetch_left;
  logic [8:0]  fetch_position;
  logic [8:0]  fetch_step;
  logic        fetch_on_head;
  logic [1:0]  in_flight;
  logic [1:0]  stale;
  logic        fetch_filled;
  logic        fetch_space;
  logic        fetch_accept;
  logic [1:0]  held;

  // A head that is dropped, or that was ended early while its blocks were
  // still being read, stays at the head until the fetch side has passed all
  // its slots as they fill. The free position follows the fetch side over
  // them, so that the ring keeps filling and no position runs ahead of
  // ring_filled.
  logic discard_rest;
  logic head_ended;
  logic head_discard;
  logic head_passed;
  logic finish;

  assign take = index_take && loaded;
  assign put_done = take && index_take_last;
  assign early_end = put_done && !last;
  assign discard_rest = early_end && fetch_on_head;
  assign finish = put_done && !discard_rest;
  assign head_discard = !loaded && head_present && (head_drop || head_ended);
  assign head_passed = put_fetch != put_read;
  assign load = !loaded && head_present && !head_drop && !head_ended;
  assign follow = finish && following_present && !following_drop;
  assign skip = head_discard && head_passed;
  assign pop = finish || skip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 1'b0;
      head_ended <= 1'b0;
      free_position <= '0;
    end else begin
      if (load) begin
        loaded <= 1'b1;
      end else if (put_done) begin
        loaded <= follow;
      end
      if (discard_rest) begin
        head_ended <= 1'b1;
      end else if (skip) begin
        head_ended <= 1'b0;
      end
      if (pop) begin
        free_position <= head_end;
      end else if (head_discard) begin
        free_position <= fetch_position;
      end else if (take && next_sum[4]) begin
        free_position <= free_position + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word <= head_word;
      remaining <= head_count;
      beat_group <= '0;
      elements <= load_elements;
      need <= load_need;
      fits <= 5'(head_word) + load_need <= 5'd16;
      last <= load_last;
      beat_end <= load_beat_end;
    end else if (follow) begin
      word <= following_word;
      remaining <= following_count;
      beat_group <= '0;
      elements <= follow_elements;
      need <= follow_need;
      fits <= 5'(following_word) + follow_need <= 5'd16;
      last <= follow_last;
      beat_end <= follow_beat_end;
    end else if (take && !put_done) begin
      word <= next_word;
      remaining <= next_remaining;
      beat_group <= next_beat_group;
      elements <= next_elements;
      need <= next_need;
      fits <= 5'(next_word) + next_need <= 5'd16;
      last <= next_last;
      beat_end <= next_beat_end;
    end
  end

  // Block fetch from the ring, in ring order. The blocks of a dropped put, and
  // those of a put ended early that were not yet read, are passed without a
  // read as they fill, so that no position runs ahead of ring_filled.

  assign fetch_filled = (ring_filled - fetch_position - 9'd1) < 9'd256;
  assign fetch_step = ring_step(fetch_left, ring_filled - fetch_position);
  assign fetch_on_head = fetch_loaded && put_fetch == put_read && fetch_left != 14'd0;
  assign held = 2'(block_valid[0]) + 2'(block_valid[1]) + 2'(block_valid[2]);
  assign fetch_space = 3'(held) + 3'(in_flight) - 3'(stale) < 3'd3;

  assign ring_read_valid = fetch_loaded && !fetch_discard && fetch_left != 14'd0 && fetch_filled && fetch_space;
  assign ring_read_slot = fetch_position[7:0];
  assign fetch_accept = ring_read_valid && ring_read_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      put_write <= '0;
      put_read <= '0;
      put_fetch <= '0;
      allocate_position <= '0;
      fetch_loaded <= 1'b0;
      fetch_discard <= 1'b0;
      fetch_left <= '0;
      fetch_position <= '0;
      in_flight <= '0;
      stale <= '0;
    end else begin
      if (put_push) begin
        put_write <= put_write + 1'b1;
        allocate_position <= allocate_position + push_slots[8:0];
      end
      if (pop) begin
        put_read <= put_read + 1'b1;
      end
      in_flight <= in_flight + 2'(fetch_accept) - 2'(ring_read_data_valid);

      // a put that ends early drops its blocks, so reads in flight are stale
      // and its successor is read again from its first slot
      if (early_end) begin
        stale <= in_flight + 2'(fetch_accept) - 2'(ring_read_data_valid);
      end else if (ring_read_data_valid && stale != 2'd0) begin
        stale <= stale - 1'b1;
      end
      if (discard_rest) begin
        fetch_discard <= 1'b1;
        if (fetch_accept) begin
          fetch_left <= fetch_left - 1'b1;
          fetch_position <= fetch_position + 1'b1;
        end
      end else if (finish && (early_end || put_fetch == put_read)) begin
        put_fetch <= put_read + 1'b1;
        fetch_loaded <= 1'b0;
        fetch_position <= head_end;
      end else if (!fetch_loaded) begin
        if (fetch_present) begin
          fetch_loaded <= 1'b1;
          fetch_discard <= fetch_drop;
          fetch_left <= fetch_slots;
        end
      end else if (fetch_left == 14'd0) begin
        put_fetch <= put_fetch + 1'b1;
        fetch_loaded <= 1'b0;
      end else if (fetch_discard) begin
        fetch_left <= fetch_left - 14'(fetch_step);
        fetch_position <= fetch_position + fetch_step;
      end else if (fetch_accept) begin
        fetch_left <= fetch_left - 1'b1;
        fetch_position <= fetch_position + 1'b1;
      end
    end
  end

  // window update: drop the blocks passed, then append a landing block
  localparam int STEP_BITS = 6;

  function automatic logic [STEP_BITS-1:0] window_step(
    input logic [1:0] passed,
    input logic       flush_all,
    input logic [2:0] present,
    input logic       arrival
  );
    logic [2:0] kept;
    logic [2:0] present_next;
    logic [2:0] enable;
    kept = flush_all ? 3'b000 : (present >> passed);
    present_next[0] = kept[0] || (arrival && !flush_all);
    present_next[1] = kept[1] || (arrival && kept[0]);
    present_next[2] = kept[2] || (arrival && kept[1]);
    enable[0] = kept[0] ? passed != 2'd0 : arrival && !flush_all;
    enable[1] = kept[1] ? passed != 2'd0 : arrival && kept[0];
    enable[2] = arrival && kept[1] && !kept[2];
    return {present_next, enable};
  endfunction

  // both outcomes are formed from registers, so that the take only selects between them
  logic [1:0] take_drop;
  logic       take_flush;
  logic [2:0] hold_valid;
  logic [2:0] hold_load;
  logic [2:0] take_valid;
  logic [2:0] take_load;
  logic       landing_block_valid;

  assign landing_block_valid = ring_read_data_valid && stale == 2'd0;

  // last stands in for index_take_last in the drop count and the block selects,
  // because the distributor ends a put on the unpacker's last group, and an
  // earlier end by framing flushes the window whatever the drop count.
  always_comb begin
    if (last) begin
      take_drop = fits ? 2'd1 : 2'd2;
    end else begin
      take_drop = next_sum[4] ? 2'd1 : 2'd0;
    end
    take_flush = index_take_last && !last;
  end

  assign {hold_valid, hold_load} = window_step(2'd0, 1'b0, block_valid, landing_block_valid);
  assign {take_valid, take_load} = window_step(take_drop, take_flush, block_valid, landing_block_valid);

  logic [2:0]   block_load;
  logic         drop_two;
  logic [512:0] landing_block;
  logic [512:0] block_next [3];

  assign block_load = take ? take_load : hold_load;
  assign landing_block = {ring_read_poison, ring_read_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_valid <= '0;
    end else begin
      block_valid <= take ? take_valid : hold_valid;
    end
  end

  // The block selects come from flops, so the late take reaches only the
  // clock-gate enables. A take drops two blocks on a last group that runs past
  // the first block.
  assign drop_two = last && !fits;

  always_comb begin
    if (drop_two) begin
      block_next[0] = block_valid[2] ? block[2] : landing_block;
      block_next[1] = landing_block;
    end else begin
      block_next[0] = block_valid[1] ? block[1] : landing_block;
      block_next[1] = block_valid[2] ? block[2] : landing_block;
    end
    block_next[2] = landing_block;
  end

  for (genvar k = 0; k < 3; k++) begin : window
    gated_register #(.WIDTH(513)) block_register (
      .clk(clk),
      .scan_en(scan_en),
      .enable(block_load[k]),
      .d(block_next[k]),
      .q(block[k])
    );
  end

  // index words of the group from the first two blocks, shifted by the word position in four steps
  localparam int WORDS = 2 * NUM_LANES;

  logic [31:0] window_word [32];
  logic [31:0] shift_eight [WORDS + 7];
  logic [31:0] shift_four [WORDS + 3];
  logic [31:0] shift_two [WORDS + 1];
  logic [31:0] group_word [WORDS];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      window_word[j] = block[0][32*j +: 32];
      window_word[16 + j] = block[1][32*j +: 32];
    end
    for (int j = 0; j < WORDS + 7; j++) begin
      shift_eight[j] = word[3] ? window_word[j + 8] : window_word[j];
    end
    for (int j = 0; j < WORDS + 3; j++) begin
      shift_four[j] = word[2] ? shift_eight[j + 4] : shift_eight[j];
    end
    for (int j = 0; j < WORDS + 1; j++) begin
      shift_two[j] = word[1] ? shift_four[j + 2] : shift_four[j];
    end
    for (int j = 0; j < WORDS; j++) begin
      group_word[j] = word[0] ? shift_two[j + 1] : shift_two[j];
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      if (head_wide) begin
        lane_index[64*i +: 64] = {group_word[2*i + 1], group_word[2*i]};
        lane_poison[i] = (5'(word) + 5'(2 * i) >= 5'd16) ? block[1][512] : block[0][512];
      end else begin
        lane_index[64*i +: 64] = {32'd0, group_word[i]};
        lane_poison[i] = (5'(word) + 5'(i) >= 5'd16) ? block[1][512] : block[0][512];
      end
    end
  end

  // ring slots are freed in order and never past the filled position
  logic [8:0] freed_distance;
  logic [8:0] filled_ahead;

  assign freed_distance = free_position - ring_freed;
  assign filled_ahead = ring_filled - ring_freed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_freed <= '0;
    end else begin
      ring_freed <= (freed_distance <= filled_ahead) ? free_position : ring_filled;
    end
  end

endmodule
