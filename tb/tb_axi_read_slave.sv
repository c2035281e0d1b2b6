module tb_axi_read_slave
  import lugger_ise_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int SLOTS = 64;

  logic [63:0] random_state;
  bit              slot_busy [SLOTS];
  logic [5:0]      slot_id [SLOTS];
  int              slot_beats [SLOTS];
  int              slot_sent [SLOTS];
  longint unsigned slot_due [SLOTS];
  longint unsigned slot_order [SLOTS];
  logic [511:0]    slot_data [SLOTS][8];
  logic [1:0]      slot_response [SLOTS][8];
  longint unsigned order = 0;
  int index_outstanding = 0;
  int key_outstanding = 0;
  int current = -1;
  int cycles_out_of_reset = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    random_state = seed_for(4);
    for (int slot = 0; slot < SLOTS; slot++)
      slot_busy[slot] = 1'b0;
  end

  function automatic bit eligible(int slot);
    if (!slot_busy[slot] || slot_due[slot] > core_cycle)
      return 1'b0;
    if (setting[S_RD_HOLD] != 0 && slot_id[slot] < 32)
      return 1'b0;
    for (int other = 0; other < SLOTS; other++)
      if (slot_busy[other] && slot_id[other] == slot_id[slot] && slot_order[other] < slot_order[slot])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void accept(logic [63:0] address, logic [5:0] id, logic [7:0] length,
                                 logic [2:0] size);
    int slot;
    bit loaded;
    longint unsigned block;
    logic [511:0] data;
    int first;

    if (id >= 36)
      fail($sformatf("rd: ARID %0d is neither an index nor a key-table ID", id));
    if (id < 32) begin
      if (size != 3'd6)
        fail($sformatf("rd: index read %h with arsize %0d", address, size));
      if (length > 7)
        fail($sformatf("rd: index read %h with arlen %0d", address, length));
      if (address[5:0] != 0)
        fail($sformatf("rd: index read %h not aligned to 64 bytes", address));
      if (8'(address[11:6]) + length > 8'd63)
        fail($sformatf("rd: index read %h of %0d beats crosses 4 KB", address, length + 1));
      index_outstanding++;
      if (index_outstanding > 32)
        fail("rd: more than 32 index reads outstanding");
    end else begin
      if (size != 3'd4 || length != 0 || address[3:0] != 0)
        fail($sformatf("rd: key-table read %h arlen %0d arsize %0d", address, length, size));
      key_outstanding++;
      key_reads++;
      if (key_outstanding > 4)
        fail("rd: more than 4 key-table reads outstanding");
      if (key_outstanding == 4)
        coverage[C_KEY_READS_4]++;
    end

    slot = -1;
    for (int candidate = 0; candidate < SLOTS; candidate++)
      if (!slot_busy[candidate] && slot < 0)
        slot = candidate;
    if (slot < 0) begin
      fail("rd: more reads outstanding than the bench holds");
      return;
    end
    slot_busy[slot] = 1'b1;
    slot_id[slot] = id;
    slot_beats[slot] = (id < 32) ? int'(length) + 1 : 1;
    slot_sent[slot] = 0;
    slot_order[slot] = order++;
    slot_due[slot] = core_cycle + 64'(setting[S_RD_LATENCY]);
    if (setting[S_RD_JITTER] > 0)
      slot_due[slot] += next_random(random_state) % 64'(setting[S_RD_JITTER]);
    read_outstanding++;

    // data is taken when the address is accepted
    for (int beat = 0; beat < slot_beats[slot]; beat++) begin
      block = (address & ~64'd63) + 64 * beat;
      data = read_block(block, loaded);
      if (!loaded)
        fail($sformatf("rd: read of %h, outside the index arrays and key table", block));
      if (id >= 32) begin
        first = int'(address[5:0]);
        for (int lane = 0; lane < 64; lane++)
          if (lane < first || lane >= first + 16)
            data[lane * 8 +: 8] = 8'(next_random(random_state));
      end
      slot_data[slot][beat] = data;
      slot_response[slot][beat] = block_response.exists(block >> 6) ? block_response[block >> 6] : 2'b00;
    end
  endfunction

  function automatic int choose();
    int chosen;
    int count;
    if (current >= 0 && setting[S_RD_INTERLEAVE] == 0 && slot_busy[current]
        && !(setting[S_RD_HOLD] != 0 && slot_id[current] < 32 && slot_sent[current] == 0))
      return current;
    chosen = -1;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (eligible(slot)) begin
        if (setting[S_RD_OOO] != 0 || setting[S_RD_INTERLEAVE] != 0) begin
          count++;
          if (next_random(random_state) % 64'(count) == 0)
            chosen = slot;
        end else if (chosen < 0 || slot_order[slot] < slot_order[chosen]) begin
          chosen = slot;
        end
      end
    end
    return chosen;
  endfunction

  always @(posedge clk) begin
    int slot;
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      for (int index = 0; index < SLOTS; index++)
        slot_busy[index] = 1'b0;
      index_outstanding = 0;
      key_outstanding = 0;
      read_outstanding = 0;
      current = -1;
      cycles_out_of_reset = 0;
    end else begin
      cycles_out_of_reset++;
      if (cycles_out_of_reset > 4 && rready !== 1'b1)
        fail("rd_rready is low while the block is out of reset");

      if (rvalid && rready && rlast) begin
        read_outstanding--;
        if (rid < 32)
          index_outstanding--;
        else
          key_outstanding--;
      end
      if (arvalid && arready)
        accept(araddr, arid, arlen, arsize);
      if (arvalid && !arready)
        coverage[C_AR_STALL]++;

      if (!rvalid || rready) begin
        slot = choose();
        if (slot >= 0 && chance(random_state, setting[S_RVALID])) begin
          if (current >= 0 && slot != current && slot_busy[current])
            coverage[C_R_INTERLEAVE]++;
          rvalid <= 1'b1;
          rdata <= slot_data[slot][slot_sent[slot]];
          rresp <= slot_response[slot][slot_sent[slot]];
          rid <= slot_id[slot];
          slot_sent[slot]++;
          rlast <= slot_sent[slot] == slot_beats[slot];
          current = slot;
          if (slot_sent[slot] == slot_beats[slot]) begin
            slot_busy[slot] = 1'b0;
            for (int other = 0; other < SLOTS; other++)
              if (slot_busy[other] && slot_order[other] < slot_order[slot])
                coverage[C_R_OUT_OF_ORDER]++;
          end
        end else begin
          rvalid <= 1'b0;
          for (int word = 0; word < 8; word++)
            rdata[word * 64 +: 64] <= next_random(random_state);
          rid <= 6'(next_random(random_state));
          rlast <= random_state[7];
          rresp <= 2'(random_state[9:8]);
        end
      end
      arready <= chance(random_state, setting[S_ARREADY]);
    end
  end

endmodule
