module index_buf
  import lugger_ise_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // index beats from the fetch unit
  input  logic                  beat_valid,
  input  logic [SLOT_BITS-1:0]  beat_slot,
  input  logic                  beat_poison,
  input  logic [BLOCK_BITS-1:0] beat_data,

  // ring read port
  input  logic                  ring_read_valid,
  input  logic [SLOT_BITS-1:0]  ring_read_slot,
  output logic                  ring_read_ready,
  output logic                  ring_read_data_valid,
  output logic [BLOCK_BITS-1:0] ring_read_data,
  output logic                  ring_read_poison
);

  localparam int BANKS = 4;
  localparam int ROWS = BLOCK_SLOTS / BANKS;
  localparam int ROW_BITS = SLOT_BITS - 2;
  localparam int HALF_BITS = BLOCK_BITS / 2;

  // registered beat
  logic                  fill_valid;
  logic [SLOT_BITS-1:0]  fill_slot;
  logic                  fill_poison;
  logic [BLOCK_BITS-1:0] fill_data;
  logic                  fill_clk;

  clock_gate fill_gate (
    .clk(clk),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= beat_valid;
    end
    fill_slot <= beat_slot;
    fill_poison <= beat_poison;
  end

  always_ff @(posedge fill_clk) begin
    fill_data <= beat_data;
  end

  // The beat is never stalled, so a read of the bank that it writes is refused
  // and index_unpack repeats it.
  logic read_accept;

  assign ring_read_ready = !(fill_valid && fill_slot[1:0] == ring_read_slot[1:0]);
  assign read_accept = ring_read_valid && ring_read_ready;

  // banks: slot s in bank s mod 4, row s div 4
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 write_bank;
    logic                 read_bank;
    logic [ROW_BITS-1:0]  address;
    logic [ROWS-1:0]      poison;
    logic                 read_done;
    logic                 read_poison;
    logic [HALF_BITS-1:0] low_data;
    logic [HALF_BITS-1:0] high_data;

    // bank access
    always_comb begin
      write_bank = fill_valid && fill_slot[1:0] == bank;
      read_bank = read_accept && ring_read_slot[1:0] == bank;
      address = write_bank ? fill_slot[SLOT_BITS-1:2] : ring_read_slot[SLOT_BITS-1:2];
    end

    always_ff @(posedge clk) begin
      if (write_bank) begin
        poison[fill_slot[SLOT_BITS-1:2]] <= fill_poison;
      end
    end

    // read side
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read_bank;
      end
      if (read_bank) begin
        read_poison <= poison[ring_read_slot[SLOT_BITS-1:2]];
      end
    end

    index_ram low (
      .clk(clk),
      .scan_mode(scan_mode),
      .enable(write_bank | read_bank),
      .write(write_bank),
      .address(address),
      .write_data(fill_data[HALF_BITS-1:0]),
      .read_data(low_data)
    );

    index_ram high (
      .clk(clk),
      .scan_mode(scan_mode),
      .enable(write_bank | read_bank),
      .write(write_bank),
      .address(address),
      .write_data(fill_data[BLOCK_BITS-1:HALF_BITS]),
      .read_data(high_data)
    );
  end

  // Read data is registered once in each channel of the prefetch array. The
  // low macros of all four banks face the west channel and the high macros
  // the east channel, so each channel takes one half of the fill data and
  // gives one half of the read data. A channel register holds zero when no
  // bank was read.
  logic [BANKS-1:0] read_done;
  logic             data_valid;
  logic             poison;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_done
    assign read_done[bank] = g_bank[bank].read_done;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= |read_done;
    end
    poison <= |(read_done & {g_bank[3].read_poison, g_bank[2].read_poison,
                             g_bank[1].read_poison, g_bank[0].read_poison});
  end

  for (genvar half = 0; half < 2; half++) begin : g_channel
    logic [HALF_BITS-1:0] data;

    always_ff @(posedge clk) begin
      data <= ({HALF_BITS{read_done[0]}} & (half ? g_bank[0].high_data : g_bank[0].low_data))
            | ({HALF_BITS{read_done[1]}} & (half ? g_bank[1].high_data : g_bank[1].low_data))
            | ({HALF_BITS{read_done[2]}} & (half ? g_bank[2].high_data : g_bank[2].low_data))
            | ({HALF_BITS{read_done[3]}} & (half ? g_bank[3].high_data : g_bank[3].low_data));
    end
  end

  assign ring_read_data_valid = data_valid;
  assign ring_read_data = {g_channel[1].data, g_channel[0].data};
  assign ring_read_poison = poison;

endmodule
