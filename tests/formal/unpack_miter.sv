`ifdef MUTANT_22
  `define MUTANT_MODULE index_unpack_m22
`elsif MUTANT_92
  `define MUTANT_MODULE index_unpack_m92
`elsif MUTANT_1
  `define MUTANT_MODULE index_unpack_m1
`endif

`define SAME(name) (original.name == mutant.name)

module unpack_miter
  import lugger_ise_pkg::*;
(
  input logic           clk,
  input logic           reset_n,
  input logic           scan_en,
  input logic           desc_valid,
  input logic           desc_ready,
  input logic [15:0]    desc_count,
  input logic [1:0]     desc_size_code,
  input logic           desc_index_wide,
  input logic [5:0]     desc_first_offset,
  input logic           desc_fetched,
  input logic           desc_drop_all,
  input logic [8:0]     ring_filled,
  input logic           ring_read_ready,
  input logic           ring_read_data_valid,
  input logic [511:0]   ring_read_data,
  input logic           ring_read_poison,
  input logic           index_take,
  input logic           index_take_last
);

  // outputs of both copies
  logic                    original_put_room;
  logic [8:0]              original_ring_freed;
  logic                    original_ring_read_valid;
  logic [7:0]              original_ring_read_slot;
  logic                    original_index_ready;
  logic [NUM_LANES*64-1:0] original_lane_index;
  logic [NUM_LANES-1:0]    original_lane_poison;

  logic                    mutant_put_room;
  logic [8:0]              mutant_ring_freed;
  logic                    mutant_ring_read_valid;
  logic [7:0]              mutant_ring_read_slot;
  logic                    mutant_index_ready;
  logic [NUM_LANES*64-1:0] mutant_lane_index;
  logic [NUM_LANES-1:0]    mutant_lane_poison;

  index_unpack original (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_count(desc_count),
    .desc_size_code(desc_size_code),
    .desc_index_wide(desc_index_wide),
    .desc_first_offset(desc_first_offset),
    .desc_fetched(desc_fetched),
    .desc_drop_all(desc_drop_all),
    .put_room(original_put_room),
    .ring_filled(ring_filled),
    .ring_freed(original_ring_freed),
    .ring_read_valid(original_ring_read_valid),
    .ring_read_slot(original_ring_read_slot),
    .ring_read_ready(ring_read_ready),
    .ring_read_data_valid(ring_read_data_valid),
    .ring_read_data(ring_read_data),
    .ring_read_poison(ring_read_poison),
    .index_ready(original_index_ready),
    .index_take(index_take),
    .index_take_last(index_take_last),
    .lane_index(original_lane_index),
    .lane_poison(original_lane_poison)
  );

  `MUTANT_MODULE mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_count(desc_count),
    .desc_size_code(desc_size_code),
    .desc_index_wide(desc_index_wide),
    .desc_first_offset(desc_first_offset),
    .desc_fetched(desc_fetched),
    .desc_drop_all(desc_drop_all),
    .put_room(mutant_put_room),
    .ring_filled(ring_filled),
    .ring_freed(mutant_ring_freed),
    .ring_read_valid(mutant_ring_read_valid),
    .ring_read_slot(mutant_ring_read_slot),
    .ring_read_ready(ring_read_ready),
    .ring_read_data_valid(ring_read_data_valid),
    .ring_read_data(ring_read_data),
    .ring_read_poison(ring_read_poison),
    .index_ready(mutant_index_ready),
    .index_take(index_take),
    .index_take_last(index_take_last),
    .lane_index(mutant_lane_index),
    .lane_poison(mutant_lane_poison)
  );

  // register state of the two copies
  logic same_puts;
  logic same_fetch;
  logic same_window;
  logic same_group;
  logic same_group_numbering;

  logic [3:0] same_entry;

  for (genvar k = 0; k < 4; k++) begin : entry
    assign same_entry[k] = `SAME(g_put[k].count) && `SAME(g_put[k].size_code) && `SAME(g_put[k].wide)
      && `SAME(g_put[k].first_word) && `SAME(g_put[k].drop) && `SAME(g_put[k].end_slot)
      && `SAME(g_put[k].slots);
  end

  assign same_puts = &same_entry && `SAME(put_write) && `SAME(put_read) && `SAME(put_fetch)
    && `SAME(allocate_position);
  assign same_fetch = `SAME(fetch_loaded) && `SAME(fetch_discard) && `SAME(fetch_left) && `SAME(fetch_position)
    && `SAME(in_flight) && `SAME(stale) && `SAME(free_position) && `SAME(head_ended) && `SAME(ring_freed);
  assign same_window = `SAME(block_valid) && `SAME(block[0]) && `SAME(block[1]) && `SAME(block[2]);
  assign same_group = `SAME(loaded) && `SAME(word) && `SAME(remaining) && `SAME(elements)
    && `SAME(need) && `SAME(fits) && `SAME(last);
  assign same_group_numbering = `SAME(beat_group) && `SAME(beat_end);

  // start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The flops without reset power up alike in both copies. Without this the
  // window and group registers differ at once and every mutant fails.
  always_comb begin
    if (!started) begin
      assume (!reset_n);
      assume (same_puts && same_fetch && same_window && same_group && same_group_numbering);
    end
  end

  // interface rules
  // func mode; shift mode loads scan data in the netlist and is followed by a reset
  always_comb assume (!scan_en);

  // the payload unit's desc_ready contains put_room, so no put is pushed over a live entry
  always_comb assume (!(desc_valid && desc_ready) || original_put_room);

  // outputs
  always_comb begin
    out_put_room: assert (original_put_room == mutant_put_room);
    out_ring_freed: assert (original_ring_freed == mutant_ring_freed);
    out_ring_read_valid: assert (original_ring_read_valid == mutant_ring_read_valid);
    out_ring_read_slot: assert (original_ring_read_slot == mutant_ring_read_slot);
    out_index_ready: assert (original_index_ready == mutant_index_ready);
    out_lane_index: assert (original_lane_index == mutant_lane_index);
    out_lane_poison: assert (original_lane_poison == mutant_lane_poison);
  end

  // invariants of the original after reset
  logic [2:0] original_puts_held;

  assign original_puts_held = original.put_write - original.put_read;

  always_comb begin
    if (started) begin
      puts_held: assert (original_puts_held <= 3'd4);
      window_packed: assert (original.block_valid inside {3'b000, 3'b001, 3'b011, 3'b111});
      head_loaded: assert (!original.loaded || original.head_present);
      second_group: assert (!original.loaded || original.beat_end
        || (original.beat_group == '0 && original.head_size_code == 2'd0));
    end
  end

`ifndef MUTANT_1
  // Assert the registers outside the mutated logic equal. The group registers
  // are compared only while loaded, because a take in the reset cycle leaves
  // them apart until the next load overwrites them.
  always_comb begin
    link_puts: assert (same_puts);
    link_fetch: assert (same_fetch);
    link_window: assert (same_window);
    link_loaded: assert (`SAME(loaded) && `SAME(word));
    link_group: assert (!original.loaded || same_group);
  end
`endif

`ifdef MUTANT_92
  always_comb begin
    if (started) begin
      mutant_first_group: assert (!mutant.loaded || mutant.beat_group == '0);
    end
    link_beat_end: assert (!original.loaded || `SAME(beat_end));
  end
`endif

endmodule
