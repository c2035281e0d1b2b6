module csr_unit (
  // register port
  input  logic        clk_csr,
  input  logic        rst_csr_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // core domain
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_mode,

  // registers
  output logic        drain,
  output logic [63:4] key_table_base,
  output logic [31:0] key_limit,
  output logic [15:0] max_count,
  output logic        invalidate_valid,
  output logic        invalidate_all,
  output logic [31:0] invalidate_key,
  input  logic        idle,
  input  logic        invalidate_busy,

  // counter events
  input  logic        count_put_done,
  input  logic        count_header_error,
  input  logic        count_key_missing,
  input  logic        count_permission,
  input  logic        count_align,
  input  logic [2:0]  count_bound,
  input  logic [2:0]  count_index,
  input  logic [2:0]  count_write_error,
  input  logic        count_framing,
  input  logic        count_read_error
);

  localparam int COUNTERS = 10;
  localparam logic [5:0] COUNTER_BASE = 6'h08;

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_KEY_TABLE_LOW = 6'h02;
  localparam logic [5:0] ADDRESS_KEY_TABLE_HIGH = 6'h03;
  localparam logic [5:0] ADDRESS_KEY_LIMIT = 6'h04;
  localparam logic [5:0] ADDRESS_MAX_COUNT = 6'h05;
  localparam logic [5:0] ADDRESS_INVALIDATE_KEY = 6'h06;
  localparam logic [5:0] ADDRESS_INVALIDATE = 6'h07;

  // resets of the register port
  logic csr_reset_n;
  logic handshake_reset_n;

  reset_sync csr_reset (
    .clk(clk_csr),
    .raw_reset_n(rst_csr_n),
    .scan_mode(scan_mode),
    .reset_n(csr_reset_n)
  );

  // The core side of the handshake takes the register-port reset, so a core
  // reset never shortens an acknowledge that the host may still be sampling.
  reset_sync handshake_reset (
    .clk(clk_core),
    .raw_reset_n(rst_csr_n),
    .scan_mode(scan_mode),
    .reset_n(handshake_reset_n)
  );

  // register port pins
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk_csr) begin
    if (!csr_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  always_ff @(posedge clk_csr) begin
    request_write <= csr_write;
    request_address <= csr_addr;
    request_data <= csr_wdata;
  end

  // request into the core
  logic request_sync;

  sync_2ff #(.WIDTH(1)) request_synchronizer (
    .clk(clk_core),
    .reset_n(handshake_reset_n),
    .d(request),
    .q(request_sync)
  );

  // core side of the handshake
  logic        access_pending;
  logic        core_ack;
  logic        access_start;
  logic        access_now;
  logic        command_write;
  logic [5:0]  command_address;
  logic [31:0] command_data;

  assign access_start = request_sync & ~core_ack & ~access_pending;

  // Both resets fall at any time, so the access is started from copies
  // registered on clk_core. The handshake flops and the register enables then
  // see a reset only at an edge, and an access waits while the core is in reset.
  logic access_core_reset_n;
  logic access_handshake_reset_n;

  always_ff @(posedge clk_core) begin
    access_core_reset_n <= reset_n;
    access_handshake_reset_n <= handshake_reset_n;
  end

  assign access_now = access_pending & access_core_reset_n & access_handshake_reset_n;

  always_ff @(posedge clk_core) begin
    if (!handshake_reset_n) begin
      access_pending <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
      end else if (access_now) begin
        access_pending <= 1'b0;
      end

      if (access_now) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // the host holds these while the request is high
  always_ff @(posedge clk_core) begin
    if (access_start) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  logic register_write;
  logic register_read;

  assign register_write = access_now & command_write;
  assign register_read = access_now & ~command_write;

  // control registers
  logic [31:0] key_table_high;
  logic [31:4] key_table_low;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      drain <= 1'b0;
      key_table_low <= '0;
      key_table_high <= '0;
      key_limit <= '0;
      max_count <= 16'hffff;
      invalidate_key <= '0;
    end else if (register_write) begin
      case (command_address)
        ADDRESS_CONTROL: drain <= command_data[0];
        ADDRESS_KEY_TABLE_LOW: key_table_low <= command_data[31:4];
        ADDRESS_KEY_TABLE_HIGH: key_table_high <= command_data;
        ADDRESS_KEY_LIMIT: key_limit <= command_data;
        ADDRESS_MAX_COUNT: max_count <= command_data[15:0];
        ADDRESS_INVALIDATE_KEY: invalidate_key <= command_data;
        default: ;
      endcase
    end
  end

  assign key_table_base = {key_table_high, key_table_low};

  // key invalidate
  logic invalidate_write;

  assign invalidate_write = register_write & (command_address == ADDRESS_INVALIDATE);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      invalidate_valid <= 1'b0;
      invalidate_all <= 1'b0;
    end else begin
      invalidate_valid <= invalidate_write & (command_data[0] | command_data[1]);
      if (invalidate_write) begin
        invalidate_all <= command_data[1];
      end
    end
  end

  // status
  logic status_idle;
  logic status_busy;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      status_idle <= 1'b1;
      status_busy <= 1'b0;
    end else begin
      status_idle <= idle;
      status_busy <= invalidate_busy;
    end
  end

  // error counters
  logic [2:0]  event_input [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign event_input[0] = {2'b00, count_put_done};
  assign event_input[1] = {2'b00, count_header_error};
  assign event_input[2] = {2'b00, count_key_missing};
  assign event_input[3] = {2'b00, count_permission};
  assign event_input[4] = {2'b00, count_align};
  assign event_input[5] = count_bound;
  assign event_input[6] = count_index;
  assign event_input[7] = count_write_error;
  assign event_input[8] = {2'b00, count_framing};
  assign event_input[9] = {2'b00, count_read_error};

  // The increment is at most 4, so bits 2:0 add and the bits above only take
  // the carry. Each upper bit gets its own AND of the bits below it, to keep the
  // carry out of a ripple chain. The counters are separate registers rather
  // than an array, because synthesis turns an array written in a loop into a
  // wide memory and renames its bits.
  for (genvar i = 0; i < COUNTERS; i++) begin : counters
    logic [2:0]  event_count;
    logic [31:0] value;
    logic [3:0]  low_sum;
    logic [31:3] carry_in;
    logic [31:0] sum;
    logic        overflow;
    logic        clear;

    // Events are registered here first, because they come from units across
    // the block and the saturating add needs most of a cycle.
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        event_count <= '0;
      end else begin
        event_count <= event_input[i];
      end
    end

    assign low_sum = {1'b0, value[2:0]} + {1'b0, event_count};
    assign carry_in[3] = low_sum[3];

    for (genvar b = 4; b < 32; b++) begin : carry
      assign carry_in[b] = low_sum[3] & (&value[b-1:3]);
    end

    assign sum = {value[31:3] ^ carry_in, low_sum[2:0]};
    assign overflow = low_sum[3] & (&value[31:3]);
    assign clear = register_write & (command_address == COUNTER_BASE + 6'(i));

    // a clear in the cycle of an event keeps that cycle's events
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        value <= '0;
      end else if (clear) begin
        value <= {29'b0, event_count};
      end else if (overflow) begin
        value <= '1;
      end else begin
        value <= sum;
      end
    end

    assign counter[i] = value;
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] core_read_data;

  always_comb begin
    read_value = '0;
    case (command_address)
      ADDRESS_CONTROL: read_value = {31'b0, drain};
      ADDRESS_STATUS: read_value = {30'b0, status_busy, status_idle};
      ADDRESS_KEY_TABLE_LOW: read_value = {key_table_low, 4'b0};
      ADDRESS_KEY_TABLE_HIGH: read_value = key_table_high;
      ADDRESS_KEY_LIMIT: read_value = key_limit;
      ADDRESS_MAX_COUNT: read_value = {16'b0, max_count};
      ADDRESS_INVALIDATE_KEY: read_value = invalidate_key;
      default: ;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (command_address == COUNTER_BASE + 6'(i)) begin
        read_value = counter[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (register_read) begin
      core_read_data <= read_value;
    end
  end

  // acknowledge into the register port
  logic ack_sync;
  logic ack;

  sync_2ff #(.WIDTH(1)) ack_synchronizer (
    .clk(clk_csr),
    .reset_n(csr_reset_n),
    .d(core_ack),
    .q(ack_sync)
  );

  always_ff @(posedge clk_csr) begin
    if (!csr_reset_n) begin
      ack <= 1'b0;
    end else begin
      ack <= ack_sync;
    end
  end

  // core_read_data is held from the access until the next request
  always_ff @(posedge clk_csr) begin
    if (ack_sync & ~ack) begin
      csr_rdata <= core_read_data;
    end
  end

  assign csr_ack = ack & csr_reset_n;

endmodule
