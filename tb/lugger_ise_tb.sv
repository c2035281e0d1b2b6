module lugger_ise_tb;

  import lugger_ise_tb_pkg::*;

  // script operations
  localparam int OP_END = 0;
  localparam int OP_SET = 1;
  localparam int OP_HDR_RELEASE = 2;
  localparam int OP_PLD_RELEASE = 3;
  localparam int OP_WAIT_HDR = 4;
  localparam int OP_WAIT_CPL = 5;
  localparam int OP_CSR = 6;
  localparam int OP_CSR_WAIT = 7;
  localparam int OP_CSR_POLL = 8;
  localparam int OP_MEM_WRITE = 9;
  localparam int OP_WAIT_CYCLES = 10;
  localparam int OP_WAIT_KEYREADS = 11;
  localparam int OP_CHECK_KEYREADS = 12;
  localparam int OP_WAIT_RETIRED = 13;
  localparam int OP_HOLD_B = 14;
  localparam int OP_RESET_ASSERT = 15;
  localparam int OP_RESET_RELEASE = 16;
  localparam int OP_CORE_RESTART = 17;
  localparam int OP_CHECK_HDR = 18;
  localparam int OP_CHECK_IDLE = 19;
  localparam int OP_MEASURE = 20;
  localparam int OP_WAIT_CSR_ACK = 21;
  localparam int OP_CLEAR_MARK = 22;
  localparam int OP_CHECK_CLEARED = 23;
  localparam int OP_CHECK_COVER = 24;
  localparam int OP_CHECK_CPL = 26;
  localparam int OP_MEASURE_CHECK = 27;
  localparam int OP_SHIFT = 28;
  localparam int OP_WRITE_BOUND = 29;
  localparam int OP_WAIT_STALL = 30;
  localparam int OP_CSR_FIND_PERFORM = 31;
  localparam int OP_CSR_AT_PERFORM = 32;

  localparam int CSR_WRITE_FLAG = 1;
  localparam int CSR_CHECK = 2;
  localparam int CSR_START = 4;
  localparam int CSR_AFTER_CORE_RESET = 8;
  localparam int CSR_EXPECT_ACK = 16;
  localparam int CSR_EXPECT_ABANDONED = 32;

  localparam int CORE = 0;
  localparam int FABRIC = 1;
  localparam int CSR = 2;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic rst_csr_n = 1'b1;
  realtime core_period = 1.0416;
  realtime fabric_period = 0.9523;
  realtime csr_period = 10.0;

  // ports
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         pld_tvalid;
  logic         pld_tready;
  logic [511:0] pld_tdata;
  logic [63:0]  pld_tkeep;
  logic         pld_tlast;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         rd_arvalid;
  logic         rd_arready;
  logic [63:0]  rd_araddr;
  logic [5:0]   rd_arid;
  logic [7:0]   rd_arlen;
  logic [2:0]   rd_arsize;
  logic         rd_rvalid;
  logic         rd_rready;
  logic [511:0] rd_rdata;
  logic [5:0]   rd_rid;
  logic [1:0]   rd_rresp;
  logic         rd_rlast;
  logic         awvalid [4];
  logic         awready [4];
  logic [63:0]  awaddr [4];
  logic [2:0]   awsize [4];
  logic         wvalid [4];
  logic         wready [4];
  logic [255:0] wdata [4];
  logic [31:0]  wstrb [4];
  logic         bvalid [4];
  logic         bready [4];
  logic [1:0]   bresp [4];
  logic         tx_in_valid;
  logic [575:0] tx_in_data;
  logic         tx_out_valid;
  logic [575:0] tx_out_data;
  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [5:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [lugger_ise_pkg::SCAN_CHAINS-1:0] scan_in = '0;

  lugger_ise dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .clk_csr      (clk_csr),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .rst_csr_n    (rst_csr_n),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .pld_tvalid   (pld_tvalid),
    .pld_tready   (pld_tready),
    .pld_tdata    (pld_tdata),
    .pld_tkeep    (pld_tkeep),
    .pld_tlast    (pld_tlast),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .rd_arvalid   (rd_arvalid),
    .rd_arready   (rd_arready),
    .rd_araddr    (rd_araddr),
    .rd_arid      (rd_arid),
    .rd_arlen     (rd_arlen),
    .rd_arsize    (rd_arsize),
    .rd_rvalid    (rd_rvalid),
    .rd_rready    (rd_rready),
    .rd_rdata     (rd_rdata),
    .rd_rid       (rd_rid),
    .rd_rresp     (rd_rresp),
    .rd_rlast     (rd_rlast),
    .wr0_awvalid  (awvalid[0]),
    .wr0_awready  (awready[0]),
    .wr0_awaddr   (awaddr[0]),
    .wr0_awsize   (awsize[0]),
    .wr0_wvalid   (wvalid[0]),
    .wr0_wready   (wready[0]),
    .wr0_wdata    (wdata[0]),
    .wr0_wstrb    (wstrb[0]),
    .wr0_bvalid   (bvalid[0]),
    .wr0_bready   (bready[0]),
    .wr0_bresp    (bresp[0]),
    .wr1_awvalid  (awvalid[1]),
    .wr1_awready  (awready[1]),
    .wr1_awaddr   (awaddr[1]),
    .wr1_awsize   (awsize[1]),
    .wr1_wvalid   (wvalid[1]),
    .wr1_wready   (wready[1]),
    .wr1_wdata    (wdata[1]),
    .wr1_wstrb    (wstrb[1]),
    .wr1_bvalid   (bvalid[1]),
    .wr1_bready   (bready[1]),
    .wr1_bresp    (bresp[1]),
    .wr2_awvalid  (awvalid[2]),
    .wr2_awready  (awready[2]),
    .wr2_awaddr   (awaddr[2]),
    .wr2_awsize   (awsize[2]),
    .wr2_wvalid   (wvalid[2]),
    .wr2_wready   (wready[2]),
    .wr2_wdata    (wdata[2]),
    .wr2_wstrb    (wstrb[2]),
    .wr2_bvalid   (bvalid[2]),
    .wr2_bready   (bready[2]),
    .wr2_bresp    (bresp[2]),
    .wr3_awvalid  (awvalid[3]),
    .wr3_awready  (awready[3]),
    .wr3_awaddr   (awaddr[3]),
    .wr3_awsize   (awsize[3]),
    .wr3_wvalid   (wvalid[3]),
    .wr3_wready   (wready[3]),
    .wr3_wdata    (wdata[3]),
    .wr3_wstrb    (wstrb[3]),
    .wr3_bvalid   (bvalid[3]),
    .wr3_bready   (bready[3]),
    .wr3_bresp    (bresp[3]),
    .tx_in_valid  (tx_in_valid),
    .tx_in_data   (tx_in_data),
    .tx_out_valid (tx_out_valid),
    .tx_out_data  (tx_out_data),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     ()
  );

  // neighbours
  tb_header_source header_source (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (hdr_valid),
    .ready (hdr_ready),
    .data  (hdr_data)
  );

  tb_payload_source payload_source (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tvalid (pld_tvalid),
    .tready (pld_tready),
    .tdata  (pld_tdata),
    .tkeep  (pld_tkeep),
    .tlast  (pld_tlast)
  );

  tb_completion_sink completion_sink (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (cpl_valid),
    .ready (cpl_ready),
    .data  (cpl_data)
  );

  tb_axi_read_slave read_slave (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (rd_arvalid),
    .arready (rd_arready),
    .araddr  (rd_araddr),
    .arid    (rd_arid),
    .arlen   (rd_arlen),
    .arsize  (rd_arsize),
    .rvalid  (rd_rvalid),
    .rready  (rd_rready),
    .rdata   (rd_rdata),
    .rid     (rd_rid),
    .rresp   (rd_rresp),
    .rlast   (rd_rlast)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : write_channel
    tb_axi_write_slave #(.CHANNEL(channel)) write_slave (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .awvalid (awvalid[channel]),
      .awready (awready[channel]),
      .awaddr  (awaddr[channel]),
      .awsize  (awsize[channel]),
      .wvalid  (wvalid[channel]),
      .wready  (wready[channel]),
      .wdata   (wdata[channel]),
      .wstrb   (wstrb[channel]),
      .bvalid  (bvalid[channel]),
      .bready  (bready[channel]),
      .bresp   (bresp[channel])
    );

    tb_handshake_check #(.WIDTH(67), .NAME("AW"), .CHANNEL(channel)) aw_check (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .valid   (awvalid[channel]),
      .ready   (awready[channel]),
      .payload ({awsize[channel], awaddr[channel]})
    );

    tb_handshake_check #(.WIDTH(288), .NAME("W"), .CHANNEL(channel)) w_check (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .valid   (wvalid[channel]),
      .ready   (wready[channel]),
      .payload ({wstrb[channel], wdata[channel]})
    );
  end

  tb_handshake_check #(.WIDTH(81), .NAME("rd AR")) ar_check (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .valid   (rd_arvalid),
    .ready   (rd_arready),
    .payload ({rd_arsize, rd_arlen, rd_arid, rd_araddr})
  );

  tb_handshake_check #(.WIDTH(64), .NAME("completion")) cpl_check (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .valid   (cpl_valid),
    .ready   (cpl_ready),
    .payload (cpl_data)
  );

  tb_pass_through pass_through (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .in_valid  (tx_in_valid),
    .in_data   (tx_in_data),
    .out_valid (tx_out_valid),
    .out_data  (tx_out_data)
  );

  tb_csr_driver csr_driver (
    .clk   (clk_csr),
    .rst_n (rst_csr_n),
    .req   (csr_req),
    .ack   (csr_ack),
    .write (csr_write),
    .addr  (csr_addr),
    .wdata (csr_wdata),
    .rdata (csr_rdata)
  );

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial forever #(fabric_period / 2) clk_fabric = ~clk_fabric;

  // power-on reset falls before the first clock edge, so that asynchronous
  // resets act from any starting state
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    rst_csr_n = 1'b0;
  end

  // An alignment stretches one low phase of clk_csr, so that its next rising
  // edge falls a set time after a clk_core edge.
  bit csr_align = 1'b0;
  realtime csr_align_offset = 0;

  initial forever begin
    #(csr_period / 2);
    if (csr_align && !clk_csr) begin
      @(posedge clk_core);
      #(csr_align_offset);
      csr_align = 1'b0;
    end
    clk_csr = ~clk_csr;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ready and valid outputs stay low while their reset is asserted
  function automatic bit core_outputs_low();
    bit low;
    low = !hdr_ready && !pld_tready && !cpl_valid && !rd_arvalid && !rd_rready;
    for (int channel = 0; channel < 4; channel++)
      low &= !awvalid[channel] && !wvalid[channel] && !bready[channel];
    return low;
  endfunction

  function automatic bit core_outputs_known();
    bit known;
    known = !$isunknown({hdr_ready, pld_tready, cpl_valid, rd_arvalid, rd_rready});
    for (int channel = 0; channel < 4; channel++)
      known &= !$isunknown({awvalid[channel], wvalid[channel], bready[channel]});
    return known;
  endfunction

  int core_cycles_out_of_reset = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n && !shift_mode) begin
      if (!core_outputs_low())
        fail("a core ready or valid output is high while rst_core_n is asserted");
      core_cycles_out_of_reset = 0;
    end else if (rst_core_n) begin
      core_cycles_out_of_reset++;
      if (core_cycles_out_of_reset > 3 && !core_outputs_known())
        fail("a core control output is unknown after reset");
    end
  end

  // cross-channel response coverage, sampled between edges
  //
  // responses are counted against their puts here, once all four slaves have acted
  // on the edge, because the simulator may run the slaves in any order and two
  // responses in one cycle can both complete a put.
  always @(negedge clk_core) begin
    int fired;
    int errors;
    int first_put;
    bit same_put;
    bit mixed_puts;
    bit answered [4];
    fired = 0;
    errors = 0;
    first_put = -1;
    same_put = 1'b1;
    mixed_puts = 1'b0;

    for (int channel = 0; channel < 4; channel++) begin
      answered[channel] = b_fire_valid[channel] && b_fire_cycle[channel] + 1 == core_cycle;
      if (answered[channel] && b_fire_put[channel] >= 0)
        put_retired[b_fire_put[channel]]++;
    end

    for (int channel = 0; channel < 4; channel++) begin
      if (answered[channel]) begin
        if (b_fire_error[channel] && b_fire_put[channel] >= 0
            && put_retired[b_fire_put[channel]] == put_writes[b_fire_put[channel]])
          coverage[C_B_ERROR_LAST]++;
        fired++;
        if (first_put < 0)
          first_put = b_fire_put[channel];
        else if (b_fire_put[channel] != first_put)
          same_put = 1'b0;
        if (b_fire_error[channel]) begin
          errors++;
          if (b_fire_put[channel] != first_put)
            mixed_puts = 1'b1;
        end
      end
    end
    if (fired == 4 && same_put)
      coverage[C_B_FOUR_ONE_PUT]++;
    if (errors >= 2)
      coverage[C_B_ERROR_MULTI]++;
    if (errors >= 2 && mixed_puts)
      coverage[C_B_ERROR_MULTI_PUT]++;
  end

  // beat to first write request
  always @(posedge clk_core) begin
    if (measure_state == 2 && core_cycle > measure_start) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (awvalid[channel] && measure_channels[channel] && measure_state == 2) begin
          measure_result = longint'(core_cycle) - measure_start;
          measure_state = 3;
        end
      end
    end
  end

  // watchdog
  always @(negedge clk_core) begin
    if (setting[S_WATCHDOG] != 0 && core_cycle > 64'(setting[S_WATCHDOG])) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", setting[S_WATCHDOG]));
      finish_run();
    end
    if (failures >= 10)
      finish_run();
  end

  // case files
  function automatic string case_path(string test, string name);
    return {"tests/cases/", test, "/", name};
  endfunction

  task automatic load_case(string test);
    logic [577:0] image;
    logic [65:0] error;
    logic [159:0] record;
    int channel;
    int put;

    image_words[0] = '1;
    header_words[0] = '1;
    beat_words[0] = '1;
    write_words[0] = '1;
    completion_words[0] = '1;
    memory_words[0] = '1;
    error_words[0] = '1;
    script_words[0] = '1;
    $readmemh(case_path(test, "image.hex"), image_words);
    $readmemh(case_path(test, "headers.hex"), header_words);
    $readmemh(case_path(test, "beats.hex"), beat_words);
    $readmemh(case_path(test, "writes.hex"), write_words);
    $readmemh(case_path(test, "completions.hex"), completion_words);
    $readmemh(case_path(test, "memory.hex"), memory_words);
    $readmemh(case_path(test, "write_errors.hex"), error_words);
    $readmemh(case_path(test, "script.hex"), script_words);
    if (image_words[0] > 578'(IMAGE_WORDS) || header_words[0] > 128'(HEADER_WORDS)
        || beat_words[0] > 577'(BEAT_WORDS) || write_words[0] > 160'(WRITE_WORDS)
        || completion_words[0] > 72'(COMPLETION_WORDS) || memory_words[0] > 370'(MEMORY_WORDS)
        || error_words[0] > 66'(ERROR_WORDS) || script_words[0] > 264'(SCRIPT_WORDS)
        || script_words[0] == 0) begin
      fail($sformatf("case files of test '%s' are missing or larger than the bench holds", test));
      finish_run();
    end

    header_count = int'(header_words[0]);
    beat_count = int'(beat_words[0]);
    write_count = int'(write_words[0]);
    completion_count = int'(completion_words[0]);
    memory_count = int'(memory_words[0]);

    for (int index = 1; index <= int'(image_words[0]); index++) begin
      image = image_words[index];
      line_data[image[575:512] >> 5] = image[255:0];
      line_data[(image[575:512] >> 5) + 1] = image[511:256];
      line_loaded[image[575:512] >> 5] = 1'b1;
      line_loaded[(image[575:512] >> 5) + 1] = 1'b1;
      if (image[577:576] != 2'b00)
        block_response[image[575:512] >> 6] = image[577:576];
    end
    for (int index = 1; index <= int'(error_words[0]); index++) begin
      error = error_words[index];
      write_response[error[63:0]] = error[65:64];
    end

    for (put = 0; put <= COMPLETION_WORDS; put++) begin
      put_writes[put] = 0;
      put_retired[put] = 0;
      for (channel = 0; channel < 4; channel++)
        put_last_position[put][channel] = -1;
    end
    for (int index = 1; index <= write_count; index++) begin
      record = write_words[index];
      channel = int'(record[131:130]);
      put = int'(record[79:64]);
      put_last_position[put][channel] = channel_list[channel].size();
      put_writes[put]++;
      channel_list[channel].push_back(index);
    end
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // waits
  int key_read_base = 0;
  longint unsigned wait_start;
  string waiting_for;

  task automatic begin_wait(string what);
    wait_start = core_cycle;
    waiting_for = what;
  endtask

  function automatic bit stalled();
    longint unsigned limit;
    limit = setting[S_STALL] == 0 ? 30000 : 64'(setting[S_STALL]);
    if (core_cycle - wait_start > limit) begin
      fail($sformatf("no progress for %0d core cycles while waiting for %s", limit, waiting_for));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // register port
  logic [31:0] csr_expect;
  logic [31:0] csr_mask;
  bit csr_check;
  int csr_clear_low;
  int csr_clear_high;

  task automatic csr_issue(bit write, logic [5:0] address, logic [31:0] data);
    @(negedge clk_core);
    csr_command_write = write;
    csr_command_address = address;
    csr_command_data = data;
    csr_command++;
  endtask

  task automatic csr_finish(output logic [31:0] value, output bit abandoned);
    begin_wait("a register access");
    while (csr_done != csr_command && !stalled())
      @(negedge clk_core);
    value = csr_read_data;
    abandoned = csr_abandoned;
  endtask

  task automatic csr_access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] value);
    bit abandoned;
    csr_issue(write, address, data);
    csr_finish(value, abandoned);
    if (abandoned)
      fail($sformatf("register access to %h abandoned", address));
  endtask

  // register access at a known core edge
  //
  // clk_csr is aligned to clk_core before the command is posted, so every edge
  // of both clocks from here to the access falls where it fell at the last
  // alignment. The clk_csr edge that first samples the raised csr_req lies half
  // a core period after a clk_core edge.
  int perform_edge = 0;

  task automatic csr_aligned_issue(bit write, logic [5:0] address, logic [31:0] data);
    realtime lead;
    begin_wait("the register port to be free");
    while (csr_done != csr_command && !stalled())
      @(negedge clk_core);
    if (setting[S_CSR_GAP] != 0 || setting[S_CSR_HOLD] != 0)
      fail("an aligned register access needs csr_gap and csr_hold at 0");
    lead = 3 * csr_period - core_period * $floor(3 * csr_period / core_period);
    csr_align_offset = core_period / 2 - lead;
    if (csr_align_offset < 0)
      csr_align_offset += core_period;
    csr_align = 1'b1;
    wait (!csr_align);
    @(negedge clk_core);
    csr_command_write = write;
    csr_command_address = address;
    csr_command_data = data;
    csr_command++;
  endtask

  task automatic csr_compare(logic [5:0] address, logic [31:0] value);
    if ((value & csr_mask) !== (csr_expect & csr_mask))
      fail($sformatf("register %h read %h, expected %h under mask %h", address, value, csr_expect, csr_mask));
  endtask

  // core reset: the block's neighbours and memory ports are reset with it
  task automatic restart_core(int header_position, int beat_position);
    logic [159:0] record;
    phase++;
    hdr_next = header_position;
    hdr_limit = header_position;
    beat_next = beat_position;
    beat_limit = beat_position;
    while (cpl_next < completion_count && int'(completion_words[cpl_next + 1][71:68]) < phase) begin
      if (!completion_words[cpl_next + 1][64])
        fail($sformatf("put %0d completion was due before the core reset", cpl_next));
      cpl_next++;
    end
    for (int channel = 0; channel < 4; channel++) begin
      while (write_position[channel] < channel_list[channel].size()) begin
        record = write_words[channel_list[channel][write_position[channel]]];
        if (int'(record[135:132]) >= phase)
          break;
        if (!record[129])
          fail($sformatf("wr%0d: write of put %0d was due before the core reset", channel, record[79:64]));
        write_position[channel]++;
      end
      retire_position[channel] = write_position[channel];
    end
  endtask

  // core or register-port reset, asserted 0.2 ns before the next clk_core edge
  task automatic assert_before_core_edge(int domain, int hold);
    #(core_period - 0.2);
    if (domain == CORE) begin
      rst_core_n = 1'b0;
      #0.01;
      if (!core_outputs_low())
        fail("core ready and valid outputs did not fall as rst_core_n was asserted");
      repeat (hold) @(negedge clk_core);
    end else begin
      rst_csr_n = 1'b0;
      #0.01;
      if (csr_ack !== 1'b0)
        fail("csr_ack did not fall as rst_csr_n was asserted");
      repeat (hold) @(negedge clk_csr);
    end
  endtask

  task automatic assert_reset(int domain, int hold);
    case (domain)
      CORE: begin
        @(posedge clk_core);
        assert_before_core_edge(CORE, hold);
      end
      FABRIC: begin
        @(posedge clk_fabric);
        #(fabric_period - 0.2);
        rst_fabric_n = 1'b0;
        #0.01;
        if (tx_out_valid !== 1'b0)
          fail("tx_out_valid did not fall as rst_fabric_n was asserted");
        repeat (hold) @(negedge clk_fabric);
      end
      default: begin
        @(posedge clk_csr);
        #(csr_period / 4);
        rst_csr_n = 1'b0;
        #0.01;
        if (csr_ack !== 1'b0)
          fail("csr_ack did not fall as rst_csr_n was asserted");
        repeat (hold) @(negedge clk_csr);
      end
    endcase
  endtask

  task automatic release_reset(int domain);
    case (domain)
      CORE: begin
        @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b1;
        core_release_time = $realtime;
      end
      FABRIC: begin
        @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b1;
      end
      default: begin
        @(posedge clk_csr);
        #1.0;
        rst_csr_n = 1'b1;
      end
    endcase
    @(negedge clk_core);
  endtask

  // end of run
  task automatic final_checks();
    logic [369:0] record;
    logic [31:0] claimed [longint unsigned];
    longint unsigned line;
    longint unsigned other;
    logic [31:0] mask;
    logic [31:0] written;
    logic [255:0] data;

    if (hdr_next != header_count)
      fail($sformatf("%0d of %0d headers accepted", hdr_next, header_count));
    if (beat_next != beat_count)
      fail($sformatf("%0d of %0d payload beats accepted", beat_next, beat_count));
    while (cpl_next < completion_count && completion_words[cpl_next + 1][64])
      cpl_next++;
    if (cpl_next != completion_count)
      fail($sformatf("%0d of %0d completions received", cpl_next, completion_count));
    for (int channel = 0; channel < 4; channel++) begin
      if (write_position[channel] != channel_list[channel].size())
        fail($sformatf("wr%0d: %0d of %0d writes seen", channel, write_position[channel],
                       channel_list[channel].size()));
      if (retire_position[channel] != write_position[channel])
        fail($sformatf("wr%0d: %0d writes not answered", channel,
                       write_position[channel] - retire_position[channel]));
    end

    for (int index = 1; index <= memory_count; index++) begin
      record = memory_words[index];
      line = record[351:288] >> 5;
      mask = record[287:256];
      data = record[255:0];
      if (record[368]) begin
        other = line + longint'(signed'(record[367:352])) * 32;
        if (!(line_written.exists(line) && (line_written[line] & mask) == mask))
          line = other;
      end
      written = line_written.exists(line) ? line_written[line] : 32'h0;
      if (!record[369] && (written & mask) != mask)
        fail($sformatf("memory line %h: bytes %h expected written, written %h", line << 5, mask, written));
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (mask[byte_index] && written[byte_index]
            && line_data[line][byte_index * 8 +: 8] !== data[byte_index * 8 +: 8]) begin
          fail($sformatf("memory byte %h is %h, expected %h", (line << 5) + 64'(byte_index),
                         line_data[line][byte_index * 8 +: 8], data[byte_index * 8 +: 8]));
          break;
        end
      claimed[line] = (claimed.exists(line) ? claimed[line] : 32'h0) | mask;
    end
    foreach (line_written[written_line])
      if ((line_written[written_line] & ~(claimed.exists(written_line) ? claimed[written_line] : 32'h0)) != 0)
        fail($sformatf("memory line %h: unexpected bytes %h written", written_line << 5,
                       line_written[written_line]));
  endtask

  task automatic print_figures();
    real rate;
    string name;
    if (setting[S_FIGURE] != 0) begin
      if (first_beat_cycle < 0) begin
        fail("no payload beat accepted, so no throughput figure");
      end else begin
        rate = real'(payload_bytes) / real'(last_beat_cycle - first_beat_cycle + 1);
        name = setting[S_FIGURE] == 1 ? "payload_bytes_per_cycle"
             : setting[S_FIGURE] == 2 ? "random_payload_bytes_per_cycle" : "latency_payload_bytes_per_cycle";
        $display("FIGURE %s %0.2f", name, rate);
        $display("FIGURE traffic_start_ns %0.1f", real'(first_beat_cycle) * core_period);
        $display("FIGURE traffic_end_ns %0.1f", real'(last_beat_cycle + 1) * core_period);
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // script
  initial begin : engine
    string test;
    logic [263:0] word;
    int op;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [31:0] value;
    bit abandoned;
    bit done;
    bit csr_after_core_reset;

    for (int index = 0; index < 32; index++)
      setting[index] = 100;
    setting[S_RD_LATENCY] = 20;
    setting[S_RD_JITTER] = 0;
    setting[S_RD_OOO] = 0;
    setting[S_RD_INTERLEAVE] = 0;
    setting[S_WR_LATENCY] = 20;
    setting[S_WR_JITTER] = 0;
    setting[S_B_BATCH] = 0;
    setting[S_CSR_GAP] = 0;
    setting[S_FIGURE] = 0;
    setting[S_WATCHDOG] = 100000;
    setting[S_TX_VALID] = 50;
    setting[S_STALL] = 0;
    setting[S_CSR_HOLD] = 0;
    setting[S_RD_HOLD] = 0;
    for (int index = 0; index < 16; index++)
      coverage[index] = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    $display("lugger_ise_tb: test %s, seed %0d, core period %0.4f ns", test, seed, core_period);
    load_case(test);

    // power-on reset of every domain
    #(3 * csr_period);
    release_reset(CSR);
    release_reset(FABRIC);
    release_reset(CORE);
    repeat (8) @(negedge clk_core);

    done = 1'b0;
    for (int pc = 1; pc <= int'(script_words[0]) && !done; pc++) begin
      word = script_words[pc];
      op = int'(word[7:0]);
      a = word[71:8];
      b = word[135:72];
      c = word[199:136];
      d = word[263:200];
      case (op)
        OP_END: done = 1'b1;
        OP_SET: setting[a[4:0]] = int'(b);
        OP_HDR_RELEASE: hdr_limit = int'(a);
        OP_PLD_RELEASE: beat_limit = int'(a);
        OP_WAIT_HDR: begin
          begin_wait($sformatf("header %0d to be accepted", a));
          while (hdr_next < int'(a) && !stalled())
            @(negedge clk_core);
        end
        OP_WAIT_CPL: begin
          begin_wait($sformatf("completion %0d", a));
          while (cpl_next < int'(a) && !stalled())
            @(negedge clk_core);
        end
        OP_CSR: begin
          csr_expect = c[31:0];
          csr_mask = c[63:32];
          csr_check = d[1];
          csr_issue(d[0], a[5:0], b[31:0]);
          if (d[2]) begin
            begin_wait("a register request to be raised");
            while (rst_csr_n && csr_started != csr_command && csr_done != csr_command && !stalled())
              @(negedge clk_core);
          end else begin
            csr_finish(value, abandoned);
            if (abandoned)
              fail($sformatf("register access to %h abandoned", a[5:0]));
            else if (csr_check)
              csr_compare(a[5:0], value);
          end
        end
        OP_CSR_WAIT: begin
          csr_finish(value, abandoned);
          if (d[5]) begin
            if (!abandoned || csr_acknowledged == csr_command)
              fail($sformatf("register access to %h acknowledged across a register-port reset",
                             csr_command_address));
          end else if (abandoned) begin
            if (d[4])
              fail($sformatf("register access to %h abandoned", csr_command_address));
            coverage[C_CSR_ABANDONED]++;
          end else begin
            if (csr_check)
              csr_compare(csr_command_address, value);
            if (d[3] && csr_ack_time <= core_release_time)
              fail("a register access was acknowledged while the core was in reset");
          end
        end
        OP_CSR_POLL: begin
          csr_expect = c[31:0];
          csr_mask = c[63:32];
          begin_wait($sformatf("register %h to read %h under mask %h", a[5:0], csr_expect, csr_mask));
          value = ~csr_expect;
          while ((value & csr_mask) != (csr_expect & csr_mask)) begin
            csr_access(1'b0, a[5:0], 32'h0, value);
            if (core_cycle - wait_start > b) begin
              fail($sformatf("register %h read %h, still not %h under mask %h after %0d cycles",
                             a[5:0], value, csr_expect, csr_mask, b));
              break;
            end
          end
        end
        OP_MEM_WRITE: begin
          for (int byte_index = 0; byte_index < 8; byte_index++) begin
            if (c[byte_index]) begin
              longint unsigned address;
              address = a + 64'(byte_index);
              line_data[address >> 5][8'(address & 31) * 8 +: 8] = b[byte_index * 8 +: 8];
            end
          end
        end
        OP_WAIT_CYCLES: repeat (int'(a)) @(negedge clk_core);
        OP_WAIT_KEYREADS: begin
          begin_wait($sformatf("%0d key-table reads", a));
          while (key_reads - key_read_base < int'(a) && !stalled())
            @(negedge clk_core);
        end
        OP_CHECK_KEYREADS: begin
          if (b[0] && key_reads - key_read_base != int'(a))
            fail($sformatf("%0d key-table reads, expected %0d", key_reads - key_read_base, a));
          key_read_base = key_reads;
        end
        OP_WAIT_RETIRED: begin
          begin_wait($sformatf("%0d responses on wr%0d", b, a));
          while (retired_total[a[1:0]] < int'(b) && !stalled())
            @(negedge clk_core);
          if (retired_total[a[1:0]] < int'(b))
            $display("  %0d responses on wr%0d, %0d writes outstanding", retired_total[a[1:0]], a[1:0],
                     write_outstanding[a[1:0]]);
        end
        OP_HOLD_B: write_hold[a] = b[0];
        OP_RESET_ASSERT: assert_reset(int'(a), int'(b));
        OP_RESET_RELEASE: release_reset(int'(a));
        OP_CORE_RESTART: restart_core(int'(a), int'(b));
        OP_CHECK_HDR: begin
          if (hdr_next != int'(a))
            fail($sformatf("%0d headers accepted, expected %0d", hdr_next, a));
        end
        OP_CHECK_CPL: begin
          if (cpl_next != int'(a))
            fail($sformatf("%0d completions received, expected %0d", cpl_next, a));
        end
        OP_CHECK_IDLE: begin
          if (cpl_next != hdr_next || read_outstanding != 0
              || write_outstanding[0] + write_outstanding[1] + write_outstanding[2] + write_outstanding[3] != 0)
            fail($sformatf("IDLE read 1 with %0d puts, %0d reads and %0d writes outstanding",
                           hdr_next - cpl_next, read_outstanding,
                           write_outstanding[0] + write_outstanding[1] + write_outstanding[2] + write_outstanding[3]));
        end
        OP_MEASURE: begin
          measure_skip = int'(a);
          measure_channels = b[3:0] == 4'h0 ? 4'hF : b[3:0];
          measure_state = 1;
        end
        OP_MEASURE_CHECK: begin
          begin_wait("a write request after the measured beat");
          while (measure_state != 3 && !stalled())
            @(negedge clk_core);
          $display("FIGURE beat_to_write_cycles %0d", measure_result);
          if (measure_result > longint'(a))
            fail($sformatf("first write request %0d cycles after its beat, limit %0d", measure_result, a));
          measure_state = 0;
        end
        OP_WAIT_CSR_ACK: begin
          begin_wait("a register acknowledge");
          while (csr_acknowledged != csr_command && !stalled())
            @(negedge clk_core);
        end
        OP_CLEAR_MARK: begin
          csr_access(1'b1, a[5:0], 32'h0, value);
          csr_clear_low = csr_req_completions;
          csr_clear_high = csr_ack_completions;
        end
        OP_CHECK_CLEARED: begin
          csr_access(1'b0, a[5:0], 32'h0, value);
          if (int'(value) < cpl_next - csr_clear_high || int'(value) > cpl_next - csr_clear_low)
            fail($sformatf("counter %h read %0d after a clear under traffic, expected %0d to %0d",
                           a[5:0], value, cpl_next - csr_clear_high, cpl_next - csr_clear_low));
        end
        OP_SHIFT: begin
          if (rst_core_n || rst_fabric_n || rst_csr_n)
            fail("a shift sequence needs every reset asserted");
          shift_mode = 1'b1;
          scan_mode = 1'b1;
          scan_en = 1'b1;
          repeat (int'(a)) begin
            @(negedge clk_core);
            scan_in = {$urandom, $urandom, $urandom};
          end
          scan_en = 1'b0;
          scan_mode = 1'b0;
          scan_in = '0;
          @(negedge clk_core);
          shift_mode = 1'b0;
          repeat (8) @(negedge clk_core);
        end
        OP_WRITE_BOUND: begin
          write_bound[a[1:0]] = int'(b);
          write_bounded[a[1:0]] = c[0];
        end
        OP_WAIT_STALL: begin
          // quiet for b cycles, then at least c writes taken
          begin_wait($sformatf("wr%0d to stop taking writes", a[1:0]));
          while (core_cycle - (taken_cycle[a[1:0]] > wait_start ? taken_cycle[a[1:0]] : wait_start) < b
                 && !stalled())
            @(negedge clk_core);
          $display("  wr%0d stopped at %0d addresses and %0d data, none for %0d cycles", a[1:0],
                   address_taken[a[1:0]], data_taken[a[1:0]], b);
          if (address_taken[a[1:0]] < int'(c) || data_taken[a[1:0]] < int'(c))
            fail($sformatf("wr%0d stopped at %0d addresses and %0d data, expected at least %0d", a[1:0],
                           address_taken[a[1:0]], data_taken[a[1:0]], c));
        end
        OP_CSR_FIND_PERFORM: begin
          // a write whose effect on hdr_ready shows its perform edge, c edges earlier
          int edges;
          csr_check = 1'b0;
          csr_aligned_issue(d[0], a[5:0], b[31:0]);
          if (hdr_ready !== 1'b1)
            fail("hdr_ready is low before the write that finds the perform edge");
          edges = 0;
          begin_wait("hdr_ready to fall after a register write");
          while (hdr_ready === 1'b1 && !stalled()) begin
            @(posedge clk_core);
            edges++;
            @(negedge clk_core);
          end
          perform_edge = edges - int'(c);
          $display("  register write to %h performed at core edge %0d after its command", a[5:0],
                   perform_edge);
          if (perform_edge < 3)
            fail($sformatf("hdr_ready fell %0d core edges after the command", edges));
          csr_finish(value, abandoned);
          if (abandoned)
            fail($sformatf("register access to %h abandoned", a[5:0]));
        end
        OP_CSR_AT_PERFORM: begin
          // d[15:8] is the reset, d[31:16] its hold in cycles of its own clock,
          // and d[39:32] the signed offset of the reset's edge from the perform edge
          csr_expect = c[31:0];
          csr_mask = c[63:32];
          csr_check = d[1];
          if (perform_edge < 3)
            fail("a register access at its perform edge needs that edge found first");
          csr_aligned_issue(d[0], a[5:0], b[31:0]);
          repeat (perform_edge - 1 + int'(signed'(d[39:32]))) @(posedge clk_core);
          assert_before_core_edge(int'(d[15:8]), int'(d[31:16]));
        end
        OP_CHECK_COVER: begin
          if (coverage[a[3:0]] < int'(b))
            fail($sformatf("coverage point %0d reached %0d times, needs %0d", a, coverage[a[3:0]], b));
        end
        default: fail($sformatf("unknown script operation %0d", op));
      endcase
      if (failures >= 10)
        done = 1'b1;
    end

    repeat (20) @(negedge clk_core);
    final_checks();
    print_figures();
    finish_run();
  end

endmodule
