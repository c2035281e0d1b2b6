package lugger_ise_tb_pkg;

  // case file capacities
  localparam int IMAGE_WORDS = 16384;
  localparam int HEADER_WORDS = 1024;
  localparam int BEAT_WORDS = 16384;
  localparam int WRITE_WORDS = 16384;
  localparam int COMPLETION_WORDS = 1024;
  localparam int MEMORY_WORDS = 8192;
  localparam int ERROR_WORDS = 256;
  localparam int SCRIPT_WORDS = 2048;

  // settings, written by the script
  localparam int S_RD_LATENCY = 0;
  localparam int S_RD_JITTER = 1;
  localparam int S_RD_OOO = 2;
  localparam int S_RD_INTERLEAVE = 3;
  localparam int S_WR_LATENCY = 4;
  localparam int S_B_BATCH = 5;
  localparam int S_ARREADY = 6;
  localparam int S_RVALID = 7;
  localparam int S_AWREADY = 8;
  localparam int S_WREADY = 9;
  localparam int S_BVALID = 10;
  localparam int S_HDR_VALID = 11;
  localparam int S_PLD_VALID = 12;
  localparam int S_CPL_READY = 13;
  localparam int S_CSR_GAP = 14;
  localparam int S_FIGURE = 15;
  localparam int S_WATCHDOG = 16;
  localparam int S_TX_VALID = 17;
  localparam int S_STALL = 18;
  localparam int S_CSR_HOLD = 19;
  localparam int S_WR_JITTER = 20;
  localparam int S_RD_HOLD = 21;

  // coverage points
  localparam int C_B_FOUR_ONE_PUT = 0;
  localparam int C_B_ERROR_MULTI = 1;
  localparam int C_B_ERROR_MULTI_PUT = 2;
  localparam int C_R_INTERLEAVE = 3;
  localparam int C_R_OUT_OF_ORDER = 4;
  localparam int C_CPL_STALL = 5;
  localparam int C_HDR_STALL = 6;
  localparam int C_PLD_STALL = 7;
  localparam int C_AW_STALL = 8;
  localparam int C_W_STALL = 9;
  localparam int C_AR_STALL = 10;
  localparam int C_KEY_READS_4 = 11;
  localparam int C_TX_CHECKED = 12;
  localparam int C_B_ERROR_LAST = 13;
  localparam int C_CSR_ABANDONED = 14;

  // case data
  logic [577:0] image_words [0:IMAGE_WORDS];
  logic [127:0] header_words [0:HEADER_WORDS];
  logic [576:0] beat_words [0:BEAT_WORDS];
  logic [159:0] write_words [0:WRITE_WORDS];
  logic [71:0] completion_words [0:COMPLETION_WORDS];
  logic [369:0] memory_words [0:MEMORY_WORDS];
  logic [65:0] error_words [0:ERROR_WORDS];
  logic [263:0] script_words [0:SCRIPT_WORDS];
  int header_count;
  int beat_count;
  int write_count;
  int completion_count;
  int memory_count;

  // expected writes by channel, and for each put its last position in each list
  int channel_list [4][$];
  int put_last_position [0:COMPLETION_WORDS][4];
  int put_writes [0:COMPLETION_WORDS];
  int put_retired [0:COMPLETION_WORDS];

  int unsigned setting [0:31];
  int coverage [0:15];
  int failures = 0;
  int seed = 1;
  longint unsigned core_cycle = 0;
  int phase = 0;
  bit shift_mode = 1'b0;

  // progress of the bench's neighbours
  int hdr_next = 0;
  int hdr_limit = 0;
  int beat_next = 0;
  int beat_limit = 0;
  int cpl_next = 0;
  int key_reads = 0;
  int read_outstanding = 0;
  int write_position [4] = '{0, 0, 0, 0};
  int retire_position [4] = '{0, 0, 0, 0};
  int retired_total [4] = '{0, 0, 0, 0};
  int write_outstanding [4] = '{0, 0, 0, 0};
  longint unsigned b_fire_cycle [4] = '{0, 0, 0, 0};
  int b_fire_put [4] = '{0, 0, 0, 0};
  bit b_fire_error [4] = '{0, 0, 0, 0};
  bit b_fire_valid [4] = '{0, 0, 0, 0};

  // addresses and data taken on each master since the last core reset, and a bound on both
  int address_taken [4] = '{0, 0, 0, 0};
  int data_taken [4] = '{0, 0, 0, 0};
  longint unsigned taken_cycle [4] = '{0, 0, 0, 0};
  bit write_bounded [4] = '{0, 0, 0, 0};
  int write_bound [4] = '{0, 0, 0, 0};

  // throughput and latency
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint payload_bytes = 0;
  int measure_state = 0;
  int measure_skip = 0;
  logic [3:0] measure_channels = 4'hF;
  longint measure_start = 0;
  longint measure_result = 0;

  // register-port commands: the script numbers them, the driver answers
  int csr_command = 0;
  bit csr_command_write = 0;
  logic [5:0] csr_command_address = 0;
  logic [31:0] csr_command_data = 0;
  int csr_started = 0;
  int csr_acknowledged = 0;
  int csr_done = 0;
  bit csr_abandoned = 0;
  logic [31:0] csr_read_data = 0;
  realtime csr_ack_time = 0;
  int csr_req_completions = 0;
  int csr_ack_completions = 0;
  realtime core_release_time = 0;

  // target memory by 32-byte line
  logic [255:0] line_data [longint unsigned];
  logic [31:0] line_written [longint unsigned];
  bit line_loaded [longint unsigned];
  logic [1:0] block_response [longint unsigned];
  logic [1:0] write_response [longint unsigned];
  bit write_hold [longint unsigned];

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic bit chance(ref logic [63:0] state, input int unsigned percent);
    if (percent >= 100)
      return 1'b1;
    return (next_random(state) % 100) < 64'(percent);
  endfunction

  function automatic logic [63:0] seed_for(int stream);
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    return 64'h9E37_79B9_7F4A_7C15 * (64'(value) + 1) ^ (64'(stream) << 32 | 64'h5555);
  endfunction

  function automatic logic [511:0] read_block(longint unsigned address, output bit loaded);
    longint unsigned line;
    line = (address & ~64'd63) >> 5;
    loaded = line_loaded.exists(line) && line_loaded.exists(line + 1);
    if (!loaded)
      return '0;
    return {line_data[line + 1], line_data[line]};
  endfunction

  function automatic void write_line(longint unsigned address, logic [255:0] data, logic [31:0] strobe);
    longint unsigned line;
    logic [255:0] merged;
    line = address >> 5;
    merged = line_data.exists(line) ? line_data[line] : '0;
    for (int byte_index = 0; byte_index < 32; byte_index++)
      if (strobe[byte_index])
        merged[byte_index * 8 +: 8] = data[byte_index * 8 +: 8];
    line_data[line] = merged;
    line_written[line] = (line_written.exists(line) ? line_written[line] : 32'h0) | strobe;
  endfunction

  function automatic int popcount64(logic [63:0] bits);
    int total;
    total = 0;
    for (int index = 0; index < 64; index++)
      total += int'(bits[index]);
    return total;
  endfunction

endpackage
