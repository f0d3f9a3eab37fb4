// Correlation table.
// Each issuing load looks up its folded PC in one of eight single-port banks, and a confident link becomes a claim
// on the hop of the load named as its producer. A bank serves one row a cycle: an aged trainer operation first, then
// the lowest issue port, whose read the other ports share on the same row, and the trainer's reads and write-backs
// take the banks that are left idle. Words held in the trainer's write-back buffer replace the bank's read data.
module lap_table
  import lap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic predict_enable,

  // issue ports
  input  logic                 iss0_valid,
  input  logic [SLOT_BITS-1:0] iss0_slot,
  input  logic [47:0]          iss0_pc,
  input  logic                 iss0_src_valid,
  input  logic [SLOT_BITS-1:0] iss0_src_slot,
  input  logic                 iss1_valid,
  input  logic [SLOT_BITS-1:0] iss1_slot,
  input  logic [47:0]          iss1_pc,
  input  logic                 iss1_src_valid,
  input  logic [SLOT_BITS-1:0] iss1_src_slot,
  input  logic                 iss2_valid,
  input  logic [SLOT_BITS-1:0] iss2_slot,
  input  logic [47:0]          iss2_pc,
  input  logic                 iss2_src_valid,
  input  logic [SLOT_BITS-1:0] iss2_src_slot,

  // issue at I0
  output logic [2:0]                issue_valid,
  output logic [2:0][SLOT_BITS-1:0] issue_slot,

  // claim requests
  output logic [2:0]                claim_valid,
  output logic [2:0][SLOT_BITS-1:0] claim_producer,
  output logic [2:0][SLOT_BITS-1:0] claim_consumer,
  output logic [2:0][12:0]          claim_offset,
  output logic [2:0][1:0]           claim_size,

  // trainer bank operations
  input  logic [BANKS-1:0]                   trainer_request_valid,
  input  logic [BANKS-1:0]                   trainer_request_forced,
  input  logic [BANKS-1:0]                   trainer_request_write,
  input  logic [BANKS-1:0][ROW_BITS-1:0]     trainer_request_row,
  input  logic [BANKS-1:0][63:0]             trainer_request_word,
  output logic [BANKS-1:0]                   bank_busy,
  output logic [BANKS-1:0][63:0]             bank_read_data,

  // write-back buffer contents
  input  logic [BUFFER_DEPTH-1:0]                buffer_present,
  input  logic [BUFFER_DEPTH-1:0][BANK_BITS-1:0] buffer_bank,
  input  logic [BUFFER_DEPTH-1:0][ROW_BITS-1:0]  buffer_row,
  input  logic [BUFFER_DEPTH-1:0][63:0]          buffer_word,

  // status and events
  output logic       sweeping,
  output logic [1:0] lookup_count,
  output logic [1:0] lookup_lost_count
);

  localparam int PORTS = 3;
  localparam int PC_TAG_BITS = 24 - BANK_BITS - ROW_BITS;

  // port bundles
  logic [PORTS-1:0]                port_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0] port_slot;
  logic [PORTS-1:0][47:0]          port_pc;
  logic [PORTS-1:0]                port_src_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0] port_src_slot;

  assign port_valid = {iss2_valid, iss1_valid, iss0_valid};
  assign port_slot = {iss2_slot, iss1_slot, iss0_slot};
  assign port_pc = {iss2_pc, iss1_pc, iss0_pc};
  assign port_src_valid = {iss2_src_valid, iss1_src_valid, iss0_src_valid};
  assign port_src_slot = {iss2_src_slot, iss1_src_slot, iss0_src_slot};

  // I0 capture
  logic [PORTS-1:0]                issue_src_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0] issue_src_slot;
  logic [PORTS-1:0][47:0]          issue_pc;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= '0;
    else
      issue_valid <= port_valid;
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_capture
    logic                 capture_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [47:0]          pc;
    logic                 src_valid;
    logic [SLOT_BITS-1:0] src_slot;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[k] | reset),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    // Other units read the slot, and we clear it in reset to keep it known.
    always_ff @(posedge capture_clk) begin
      if (reset)
        slot <= '0;
      else
        slot <= port_slot[k];
    end

    always_ff @(posedge capture_clk) begin
      pc <= port_pc[k];
      src_valid <= port_src_valid[k];
      src_slot <= port_src_slot[k];
    end

    assign issue_slot[k] = slot;
    assign issue_pc[k] = pc;
    assign issue_src_valid[k] = src_valid;
    assign issue_src_slot[k] = src_slot;
  end

  // PC fold
  logic [PORTS-1:0][23:0]            fold;
  logic [PORTS-1:0][BANK_BITS-1:0]   lookup_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]    lookup_row;
  logic [PORTS-1:0][PC_TAG_BITS-1:0] lookup_tag;

  for (genvar k = 0; k < PORTS; k++) begin : g_fold
    assign fold[k] = issue_pc[k][23:0] ^ issue_pc[k][47:24];
    assign lookup_bank[k] = fold[k][BANK_BITS-1:0];
    assign lookup_row[k] = fold[k][BANK_BITS+:ROW_BITS];
    assign lookup_tag[k] = fold[k][23-:PC_TAG_BITS];
  end

  // clear sweep
  logic [ROW_BITS-1:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping <= ~&sweep_row;
      sweep_row <= sweep_row + 1'b1;
    end
  end

  // I1 port arbitration
  logic [BANKS-1:0] forced;
  logic [PORTS-1:0] forced_port;
  logic             bank_equal_01;
  logic             bank_equal_02;
  logic             bank_equal_12;
  logic [PORTS-1:0] row_agrees;
  logic [PORTS-1:0] lookup_read;
  logic [PORTS-1:0] lookup_lost;

  // A forced request is always a valid one.
  assign forced = trainer_request_forced;

  for (genvar k = 0; k < PORTS; k++) begin : g_forced
    assign forced_port[k] = forced[lookup_bank[k]];
  end

  assign bank_equal_01 = issue_valid[0] & (lookup_bank[0] == lookup_bank[1]);
  assign bank_equal_02 = issue_valid[0] & (lookup_bank[0] == lookup_bank[2]);
  assign bank_equal_12 = issue_valid[1] & (lookup_bank[1] == lookup_bank[2]);

  // The lowest port on a bank sets its row. A higher port reads only when it wants the same row.
  assign row_agrees[0] = 1'b1;
  assign row_agrees[1] = ~bank_equal_01 | (lookup_row[0] == lookup_row[1]);
  assign row_agrees[2] = bank_equal_02 ? (lookup_row[0] == lookup_row[2])
                                       : (~bank_equal_12 | (lookup_row[1] == lookup_row[2]));

  assign lookup_read = issue_valid & ~forced_port & row_agrees & {PORTS{~sweeping}};
  assign lookup_lost = issue_valid & ~lookup_read & {PORTS{~sweeping}};

  // I1 bank arbitration
  logic [BANKS-1:0][PORTS-1:0]    bank_lookup;
  logic [BANKS-1:0]               lookup_active;
  logic [BANKS-1:0][ROW_BITS-1:0] lookup_address;
  logic [BANKS-1:0]               trainer_grant;
  logic [BANKS-1:0]               bank_enable;
  logic [BANKS-1:0]               bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    for (genvar k = 0; k < PORTS; k++) begin : g_port
      assign bank_lookup[b][k] = issue_valid[k] & (lookup_bank[k] == BANK_BITS'(b));
    end

    assign lookup_active[b] = |bank_lookup[b];
    assign lookup_address[b] = bank_lookup[b][0] ? lookup_row[0] : bank_lookup[b][1] ? lookup_row[1] : lookup_row[2];
    assign trainer_grant[b] = trainer_request_valid[b] & ~sweeping & (forced[b] | ~lookup_active[b]);
    assign bank_busy[b] = lookup_active[b];
    assign bank_enable[b] = sweeping | lookup_active[b] | trainer_request_valid[b];
    assign bank_write[b] = sweeping | (trainer_grant[b] & trainer_request_write[b]);
    assign bank_address[b] = (lookup_active[b] & ~forced[b] & ~sweeping) ? lookup_address[b]
                           : sweeping ? sweep_row : trainer_request_row[b];
  end

  // banks
  // The trainer's word is zero on a bank without a request, which every bank is during the clear sweep, so the sweep
  // writes this word.
  lap_sram_256x64 u_bank_0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (trainer_request_word[0]),
    .read_data    (bank_read_data[0])
  );

  lap_sram_256x64 u_bank_1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (trainer_request_word[1]),
    .read_data    (bank_read_data[1])
  );

  lap_sram_256x64 u_bank_2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (trainer_request_word[2]),
    .read_data    (bank_read_data[2])
  );

  lap_sram_256x64 u_bank_3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (trainer_request_word[3]),
    .read_data    (bank_read_data[3])
  );

  lap_sram_256x64 u_bank_4 (
    .clk          (clk),
    .enable       (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[4]),
    .write_data   (trainer_request_word[4]),
    .read_data    (bank_read_data[4])
  );

  lap_sram_256x64 u_bank_5 (
    .clk          (clk),
    .enable       (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[5]),
    .write_data   (trainer_request_word[5]),
    .read_data    (bank_read_data[5])
  );

  lap_sram_256x64 u_bank_6 (
    .clk          (clk),
    .enable       (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[6]),
    .write_data   (trainer_request_word[6]),
    .read_data    (bank_read_data[6])
  );

  lap_sram_256x64 u_bank_7 (
    .clk          (clk),
    .enable       (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[7]),
    .write_data   (trainer_request_word[7]),
    .read_data    (bank_read_data[7])
  );

  // claim kill in I1
  // A producer slot issued again by a younger load of the lookup's own group means the producer it names has left
  // the queue. An older load of the group may be the producer itself, issued together with its consumer.
  logic [PORTS-1:0] reused_in_group;

  for (genvar k = 0; k < PORTS; k++) begin : g_kill_group
    logic [PORTS-1:0] reuse;

    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (j <= k) begin : g_older
        assign reuse[j] = 1'b0;
      end else begin : g_compare
        assign reuse[j] = issue_valid[j] & (issue_slot[j] == issue_src_slot[k]);
      end
    end

    assign reused_in_group[k] = |reuse;
  end

  // I2 registers
  logic [PORTS-1:0]                  read_valid;
  logic [PORTS-1:0]                  read_claimable;
  logic [PORTS-1:0][BANK_BITS-1:0]   read_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]    read_row;
  logic [PORTS-1:0][PC_TAG_BITS-1:0] read_tag;
  logic [PORTS-1:0][SLOT_BITS-1:0]   read_consumer;
  logic [PORTS-1:0][SLOT_BITS-1:0]   read_producer;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      lookup_lost_count <= '0;
    end else begin
      read_valid <= lookup_read;
      lookup_lost_count <= {1'b0, lookup_lost[0]} + {1'b0, lookup_lost[1]} + {1'b0, lookup_lost[2]};
    end
  end

  always_ff @(posedge clk) begin
    read_claimable <= issue_src_valid & ~reused_in_group;
    read_bank <= lookup_bank;
    read_row <= lookup_row;
    read_tag <= lookup_tag;
    read_consumer <= issue_slot;
    read_producer <= issue_src_slot;
  end

  assign lookup_count = {1'b0, read_valid[0]} + {1'b0, read_valid[1]} + {1'b0, read_valid[2]};

  // I2 forwarding, way match and claim kill
  logic [PORTS-1:0]       candidate;
  logic [PORTS-1:0][12:0] candidate_offset;
  logic [PORTS-1:0][1:0]  candidate_size;

  for (genvar k = 0; k < PORTS; k++) begin : g_match
    logic [BUFFER_DEPTH-1:0] forward_hit;
    logic [63:0]             forward_word;
    logic [63:0]             word;
    logic [1:0][31:0]        way;
    logic [1:0]              confident;
    logic [PORTS-1:0]        reuse;

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
      assign forward_hit[e] = buffer_present[e] & (buffer_bank[e] == read_bank[k]) & (buffer_row[e] == read_row[k]);
    end

    always_comb begin
      forward_word = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++)
        forward_word = forward_word | ({64{forward_hit[e]}} & buffer_word[e]);
    end

    assign word = (|forward_hit) ? forward_word : bank_read_data[read_bank[k]];
    assign way = word;

    // confident ways
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign confident[w] = way[w][31] & (way[w][30:18] == read_tag[k]) & way[w][4] & way[w][3];
    end

    // slot reuse in I2
    for (genvar j = 0; j < PORTS; j++) begin : g_reuse
      assign reuse[j] = issue_valid[j] & ((issue_slot[j] == read_producer[k]) | (issue_slot[j] == read_consumer[k]));
    end

    assign candidate[k] = read_valid[k] & read_claimable[k] & (|confident) & ~|reuse;
    assign candidate_offset[k] = confident[0] ? way[0][17:5] : way[1][17:5];
    assign candidate_size[k] = confident[0] ? way[0][1:0] : way[1][1:0];
  end

  // claim requests
  logic [PORTS-1:0] claim_pending;

  always_ff @(posedge clk) begin
    if (reset)
      claim_pending <= '0;
    else
      claim_pending <= candidate;
  end

  always_ff @(posedge clk) begin
    claim_producer <= read_producer;
    claim_consumer <= read_consumer;
    claim_offset <= candidate_offset;
    claim_size <= candidate_size;
  end

  assign claim_valid = claim_pending & {PORTS{predict_enable}};

endmodule
