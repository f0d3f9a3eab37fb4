// Link trainer.
// Two loads retire a cycle, and each address is compared with the last WINDOW_DEPTH canonical values that retired.
// The youngest value within a 13-bit signed offset of the address trains the link kept under the load's own folded
// PC. Updates gather in a write-back buffer: a missing word is read from its bank in the first idle bank cycle, its
// pending update is merged as the word arrives, and the word goes back to the bank in the next idle cycle, which is
// often the one right after the read. Later updates merge in place, and an entry that has waited AGE_LIMIT cycles
// takes its bank from the lookups.
module lap_trainer
  import lap_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic train_enable,
  input  logic sweeping,

  // retire ports
  input  logic        rtr0_valid,
  input  logic [47:0] rtr0_pc,
  input  logic [47:0] rtr0_addr,
  input  logic [1:0]  rtr0_size,
  input  logic [63:0] rtr0_data,
  input  logic        rtr1_valid,
  input  logic [47:0] rtr1_pc,
  input  logic [47:0] rtr1_addr,
  input  logic [1:0]  rtr1_size,
  input  logic [63:0] rtr1_data,

  // bank operations
  output logic [BANKS-1:0]                   trainer_request_valid,
  output logic [BANKS-1:0]                   trainer_request_forced,
  output logic [BANKS-1:0]                   trainer_request_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]     trainer_request_row,
  output logic [BANKS-1:0][63:0]             trainer_request_word,
  input  logic [BANKS-1:0]                   bank_busy,
  input  logic [BANKS-1:0][63:0]             bank_read_data,

  // buffer contents
  output logic [BUFFER_DEPTH-1:0]                buffer_present,
  output logic [BUFFER_DEPTH-1:0][BANK_BITS-1:0] buffer_bank,
  output logic [BUFFER_DEPTH-1:0][ROW_BITS-1:0]  buffer_row,
  output logic [BUFFER_DEPTH-1:0][63:0]          buffer_word,

  // events
  output logic [1:0] train_count,
  output logic [1:0] train_drop_count,
  output logic [3:0] forced_writeback_count
);

  localparam int RETIRES = 2;
  localparam int PC_TAG_BITS = 24 - BANK_BITS - ROW_BITS;
  localparam int UPDATE_BITS = PC_TAG_BITS + 13 + 2;
  localparam int AGE_BITS = $clog2(AGE_LIMIT + 1);
  localparam int FETCH_PORTS = 3;

  // The window keeps each value v as the key 4096 - v, so that address + key = address - v + 4096. The offset fits
  // in 13 bits exactly when that sum lies in 0 to 8191, that is, when its upper 35 bits are zero. We test them bit by
  // bit against the carry each bit would pass on, so that only the low 13 bits need an adder, and the offset is the
  // low sum less 4096.
  function automatic logic [47:0] key_of(input logic [47:0] value);
    return 48'd4096 - value;
  endfunction

  function automatic logic [13:0] offset_of(input logic [47:0] address, input logic [47:0] key);
    logic [13:0] low;
    logic [34:0] half_sum;
    logic [33:0] either;
    low = {1'b0, address[12:0]} + {1'b0, key[12:0]};
    half_sum = address[47:13] ^ key[47:13];
    either = address[46:13] | key[46:13];
    return {half_sum == {either, low[13]}, ~low[12], low[11:0]};
  endfunction

  // One update of a link word {way 1, way 0}, with a flag that the word changed. A way holds valid, tag, offset,
  // confidence and size. Only a hit with the same offset and size at full confidence leaves the word as it was.
  function automatic logic [64:0] merge_update(input logic [63:0] word, input logic [UPDATE_BITS-1:0] update);
    logic [1:0][31:0] way;
    logic [1:0]       valid;
    logic [1:0][2:0]  confidence;
    logic [1:0]       tag_equal;
    logic [1:0]       same;
    logic [1:0]       hit;
    logic             miss;
    logic             older;
    logic [1:0]       victim;
    logic [1:0]       renew;
    logic [1:0]       raise;
    logic [1:0]       lower;
    logic [1:0]       decay;
    logic             idle;
    way = word;
    for (int w = 0; w < 2; w++) begin
      valid[w] = way[w][31];
      confidence[w] = way[w][4:2];
      tag_equal[w] = way[w][30:18] == update[UPDATE_BITS-1-:PC_TAG_BITS];
      same[w] = {way[w][17:5], way[w][1:0]} == update[14:0];
    end
    hit[0] = valid[0] & tag_equal[0];
    hit[1] = valid[1] & tag_equal[1] & ~hit[0];
    miss = ~hit[0] & ~hit[1];

    // On a miss an invalid way is filled (way 0 first), else the way with lower confidence decays (way 0 on a tie).
    older = confidence[1] < confidence[0];
    victim[0] = miss & valid[0] & valid[1] & ~older;
    victim[1] = miss & valid[0] & valid[1] & older;
    for (int w = 0; w < 2; w++) begin
      renew[w] = (hit[w] & ~same[w] & (confidence[w] <= 3'd3)) | (victim[w] & (confidence[w] == 3'd0));
      raise[w] = hit[w] & same[w] & (confidence[w] != 3'd7);
      lower[w] = hit[w] & ~same[w] & (confidence[w] > 3'd3);
      decay[w] = victim[w] & (confidence[w] != 3'd0);
    end
    renew[0] = renew[0] | (miss & ~valid[0]);
    renew[1] = renew[1] | (miss & valid[0] & ~valid[1]);
    idle = (hit[0] & same[0] & (confidence[0] == 3'd7)) | (hit[1] & same[1] & (confidence[1] == 3'd7));

    for (int w = 0; w < 2; w++) begin
      if (renew[w])
        way[w] = {1'b1, update[UPDATE_BITS-1:2], 3'd0, update[1:0]};
      else if (raise[w])
        way[w][4:2] = confidence[w] + 3'd1;
      else if (lower[w])
        way[w][4:2] = confidence[w] - 3'd3;
      else if (decay[w])
        way[w][4:2] = confidence[w] - 3'd1;
    end
    return {~idle, way};
  endfunction

  // port bundles
  logic [RETIRES-1:0]       port_valid;
  logic [RETIRES-1:0][47:0] port_pc;
  logic [RETIRES-1:0][47:0] port_addr;
  logic [RETIRES-1:0][1:0]  port_size;
  logic [RETIRES-1:0][63:0] port_data;

  assign port_valid = {rtr1_valid, rtr0_valid};
  assign port_pc = {rtr1_pc, rtr0_pc};
  assign port_addr = {rtr1_addr, rtr0_addr};
  assign port_size = {rtr1_size, rtr0_size};
  assign port_data = {rtr1_data, rtr0_data};

  // T0 capture
  logic [RETIRES-1:0]       retire_valid;
  logic [RETIRES-1:0][47:0] retire_pc;
  logic [RETIRES-1:0][47:0] retire_addr;
  logic [RETIRES-1:0][1:0]  retire_size;
  logic [RETIRES-1:0][63:0] retire_data;

  always_ff @(posedge clk) begin
    if (reset)
      retire_valid <= '0;
    else
      retire_valid <= port_valid;
  end

  for (genvar k = 0; k < RETIRES; k++) begin : g_capture
    logic        capture_clk;
    logic [47:0] pc;
    logic [47:0] addr;
    logic [1:0]  size;
    logic [63:0] data;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[k]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      pc <= port_pc[k];
      addr <= port_addr[k];
      size <= port_size[k];
      data <= port_data[k];
    end

    assign retire_pc[k] = pc;
    assign retire_addr[k] = addr;
    assign retire_size[k] = size;
    assign retire_data[k] = data;
  end

  // T1 retire qualification
  logic [RETIRES-1:0] retire_active;
  logic [RETIRES-1:0] retire_canonical;
  logic [RETIRES-1:0] retire_train;
  logic [RETIRES-1:0] value_insert;

  for (genvar k = 0; k < RETIRES; k++) begin : g_canonical
    assign retire_canonical[k] = (&retire_data[k][63:47]) | ~|retire_data[k][63:47];
  end

  assign retire_active = retire_valid & {RETIRES{~sweeping}};
  assign retire_train = retire_active & {RETIRES{train_enable}};
  assign value_insert = retire_active & retire_canonical;

  // T1 window, entry 0 youngest
  logic                                window_clk;
  logic                                window_shift;
  logic [WINDOW_DEPTH-1:0]             window_valid;
  logic [WINDOW_DEPTH-1:0][47:0]       window_key;
  logic [WINDOW_DEPTH-1:0]             window_valid_next;
  logic [WINDOW_DEPTH-1:0][47:0]       window_key_next;
  logic [RETIRES-1:0][47:0]            retire_key;

  assign window_shift = |value_insert;

  for (genvar k = 0; k < RETIRES; k++) begin : g_key
    assign retire_key[k] = key_of(retire_data[k][47:0]);
  end

  always_comb begin
    window_valid_next[0] = 1'b1;
    window_key_next[0] = value_insert[1] ? retire_key[1] : retire_key[0];
    window_valid_next[1] = (&value_insert) | window_valid[0];
    window_key_next[1] = (&value_insert) ? retire_key[0] : window_key[0];
    for (int i = 2; i < WINDOW_DEPTH; i++) begin
      window_valid_next[i] = (&value_insert) ? window_valid[i-2] : window_valid[i-1];
      window_key_next[i] = (&value_insert) ? window_key[i-2] : window_key[i-1];
    end
  end

  lap_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift | reset),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset)
      window_valid <= '0;
    else
      window_valid <= window_valid_next;
  end

  always_ff @(posedge window_clk) begin
    window_key <= window_key_next;
  end

  // T1 subtract and range check
  logic [RETIRES-1:0]                          trained;
  logic [RETIRES-1:0][WINDOW_DEPTH-1:0]        match;
  logic [RETIRES-1:0][WINDOW_DEPTH-1:0][12:0]  difference;
  logic                                        self_match;
  logic [12:0]                                 self_difference;
  logic [RETIRES-1:0][BANK_BITS-1:0]           train_bank;
  logic [RETIRES-1:0][ROW_BITS-1:0]            train_row;
  logic [RETIRES-1:0][PC_TAG_BITS-1:0]         train_tag;
  logic [RETIRES-1:0][1:0]                     train_size;

  always_ff @(posedge clk) begin
    if (reset)
      trained <= '0;
    else
      trained <= retire_train;
  end

  for (genvar k = 0; k < RETIRES; k++) begin : g_range
    logic                              range_clk;
    logic [23:0]                       fold;
    logic [WINDOW_DEPTH-1:0][13:0]     offset;
    logic [WINDOW_DEPTH-1:0]           match_q;
    logic [WINDOW_DEPTH-1:0][12:0]     difference_q;
    logic [BANK_BITS-1:0]              bank_q;
    logic [ROW_BITS-1:0]               row_q;
    logic [PC_TAG_BITS-1:0]            tag_q;
    logic [1:0]                        size_q;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (retire_train[k]),
      .test_enable (test_mode),
      .gated_clk   (range_clk)
    );

    for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
      assign offset[i] = offset_of(retire_addr[k], window_key[i]);
    end

    assign fold = retire_pc[k][23:0] ^ retire_pc[k][47:24];

    always_ff @(posedge range_clk) begin
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        match_q[i] <= window_valid[i] & offset[i][13];
        difference_q[i] <= offset[i][12:0];
      end
      bank_q <= fold[BANK_BITS-1:0];
      row_q <= fold[BANK_BITS+:ROW_BITS];
      tag_q <= fold[23-:PC_TAG_BITS];
      size_q <= retire_size[k];
    end

    assign match[k] = match_q;
    assign difference[k] = difference_q;
    assign train_bank[k] = bank_q;
    assign train_row[k] = row_q;
    assign train_tag[k] = tag_q;
    assign train_size[k] = size_q;

    // Retire 1 also sees the value that retire 0 brings in the same group.
    if (k == 1) begin : g_self
      logic [13:0] offset_self;

      assign offset_self = offset_of(retire_addr[1], retire_key[0]);

      always_ff @(posedge range_clk) begin
        self_match <= value_insert[0] & offset_self[13];
        self_difference <= offset_self[12:0];
      end
    end
  end

  // T2 youngest match
  logic [RETIRES-1:0]                  youngest_found;
  logic [RETIRES-1:0][12:0]            youngest_offset;

  for (genvar k = 0; k < RETIRES; k++) begin : g_youngest
    logic [WINDOW_DEPTH:0]       candidates;
    logic [WINDOW_DEPTH:0][12:0] offsets;
    logic [WINDOW_DEPTH:0]       first;

    if (k == 1) begin : g_self
      assign candidates = {match[1], self_match};
      assign offsets = {difference[1], self_difference};
    end else begin : g_window
      assign candidates = {match[0], 1'b0};
      assign offsets = {difference[0], 13'd0};
    end

    for (genvar i = 0; i <= WINDOW_DEPTH; i++) begin : g_first
      if (i == 0) begin : g_head
        assign first[i] = candidates[i];
      end else begin : g_rest
        assign first[i] = candidates[i] & ~|candidates[i-1:0];
      end
    end

    always_comb begin
      youngest_offset[k] = '0;
      for (int i = 0; i <= WINDOW_DEPTH; i++)
        youngest_offset[k] = youngest_offset[k] | ({13{first[i]}} & offsets[i]);
    end

    assign youngest_found[k] = |candidates;
  end

  // buffer entry state
  logic [BUFFER_DEPTH-1:0]                  entry_valid;
  logic [BUFFER_DEPTH-1:0]                  entry_fetched;
  logic [BUFFER_DEPTH-1:0]                  entry_reading;
  logic [BUFFER_DEPTH-1:0]                  entry_second;
  logic [BUFFER_DEPTH-1:0]                  entry_present;
  logic [BUFFER_DEPTH-1:0]                  entry_dirty;
  logic [BUFFER_DEPTH-1:0]                  entry_aged;
  logic [BUFFER_DEPTH-1:0]                  entry_granted;
  logic [BUFFER_DEPTH-1:0]                  entry_written;
  logic [BUFFER_DEPTH-1:0][BANK_BITS-1:0]   entry_bank;
  logic [BUFFER_DEPTH-1:0][ROW_BITS-1:0]    entry_row;
  logic [BUFFER_DEPTH-1:0][63:0]            entry_word;
  logic [BUFFER_DEPTH-1:0][63:0]            entry_next;

  // T3 allocation
  logic [BUFFER_DEPTH-1:0]                  allocate_first;
  logic [BUFFER_DEPTH-1:0]                  allocate_second;

  // T2 update registers
  logic [RETIRES-1:0]                       update_valid;
  logic [RETIRES-1:0][BANK_BITS-1:0]        update_bank;
  logic [RETIRES-1:0][ROW_BITS-1:0]         update_row;
  logic [RETIRES-1:0][UPDATE_BITS-1:0]      update;
  logic [RETIRES-1:0][BUFFER_DEPTH-1:0]     update_hit;
  logic                                     update_same;
  logic [RETIRES-1:0]                       retired;

  // T2 buffer match
  // The match is against the entries as they will be after this edge's allocations.
  logic [RETIRES-1:0][BUFFER_DEPTH-1:0]     hit_next;

  for (genvar k = 0; k < RETIRES; k++) begin : g_hit_next
    logic [RETIRES-1:0] same_as_update;

    for (genvar j = 0; j < RETIRES; j++) begin : g_update
      assign same_as_update[j] = (update_bank[j] == train_bank[k]) & (update_row[j] == train_row[k]);
    end

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
      assign hit_next[k][e] = allocate_first[e] ? same_as_update[0]
                            : allocate_second[e] ? same_as_update[1]
                            : entry_valid[e] & (entry_bank[e] == train_bank[k]) & (entry_row[e] == train_row[k]);
    end
  end

  logic [RETIRES-1:0] update_next;

  assign update_next = trained & youngest_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
      retired <= '0;
    end else begin
      update_valid <= update_next;
      retired <= trained;
    end
  end

  always_ff @(posedge clk) begin
    update_bank <= train_bank;
    update_row <= train_row;
    for (int k = 0; k < RETIRES; k++)
      update[k] <= {train_tag[k], youngest_offset[k], train_size[k]};
    for (int k = 0; k < RETIRES; k++)
      update_hit[k] <= hit_next[k] & {BUFFER_DEPTH{update_next[k]}};
    update_same <= (train_bank[0] == train_bank[1]) & (train_row[0] == train_row[1]);
  end

  // T3 hits, allocation and drops
  logic [RETIRES-1:0][BUFFER_DEPTH-1:0] hit;
  logic [RETIRES-1:0]                   miss;
  logic                                 follow;
  logic [BUFFER_DEPTH-1:0]              free;
  logic [BUFFER_DEPTH-1:0]              first_pool;
  logic [BUFFER_DEPTH-1:0]              first_free;
  logic [BUFFER_DEPTH-1:0]              rest;
  logic [BUFFER_DEPTH-1:0]              second_pool;
  logic [BUFFER_DEPTH-1:0]              second_free;
  logic [BUFFER_DEPTH-1:0]              second_choice;
  logic [BUFFER_DEPTH-1:0]              waiting_fetch;
  logic [BUFFER_DEPTH-1:0]              waiting_write;
  logic [BUFFER_DEPTH-1:0]              written;
  logic [BUFFER_DEPTH-1:0]              fetching;
  logic [BUFFER_DEPTH-1:0]              double_hit;
  logic [BUFFER_DEPTH-1:0]              append_first;
  logic [BUFFER_DEPTH-1:0]              append_second;
  logic [RETIRES-1:0]                   drop;

  // Hits are registered with the update's valid already in them.
  assign hit = update_hit;

  for (genvar k = 0; k < RETIRES; k++) begin : g_miss
    assign miss[k] = update_valid[k] & ~|update_hit[k];
  end

  // When both updates of a group miss on the same word, one entry takes them in order.
  assign follow = miss[1] & update_valid[0] & update_same;

  // An invalid entry is taken before a clean one, so that a word is only evicted when the buffer is full. An entry
  // whose word is written back at this edge, and does not change in this cycle, is as good as clean.
  assign free = (~entry_valid | (entry_present & ~entry_dirty) | (written & ~entry_second)) & ~hit[0] & ~hit[1];
  assign first_pool = (|(free & ~entry_valid)) ? (free & ~entry_valid) : free;
  assign first_free = first_pool & (~first_pool + 1'b1);
  assign rest = free & ~first_free;
  assign second_pool = (|(rest & ~entry_valid)) ? (rest & ~entry_valid) : rest;
  assign second_free = second_pool & (~second_pool + 1'b1);
  assign second_choice = miss[0] ? second_free : first_free;

  assign allocate_first = first_free & {BUFFER_DEPTH{miss[0]}};
  assign allocate_second = second_choice & {BUFFER_DEPTH{miss[1] & ~follow}};

  // Entries still waiting for their word or for their read hold the first pending update in the low bits of the
  // word register, and the second in a register of its own. The read applies the first, and an entry with a second
  // is not yet present and applies it in the next cycle.
  assign waiting_fetch = entry_valid & ~entry_fetched & ~entry_reading;
  assign waiting_write = entry_present & entry_dirty;
  assign fetching = entry_valid & ~entry_fetched;
  assign written = (waiting_write | entry_reading) & entry_written;

  // A word being fetched takes one more update as pending. Any further update is dropped until the word is present.
  assign append_first = hit[0] & fetching & ~entry_second;
  assign append_second = hit[1] & fetching & ~entry_second & ~hit[0];

  assign drop[0] = (miss[0] & ~|free) | |(hit[0] & entry_second);
  assign drop[1] = (follow & ~|free) | (miss[1] & ~follow & ~|second_choice)
                 | |(hit[1] & (entry_second | (fetching & hit[0])));

  // a retire is finished when it matched nothing, or when its update is in the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      train_count <= '0;
      train_drop_count <= '0;
    end else begin
      train_count <= {1'b0, retired[0] & ~drop[0]} + {1'b0, retired[1] & ~drop[1]};
      train_drop_count <= {1'b0, drop[0]} + {1'b0, drop[1]};
    end
  end

  // When both updates of a group hit one present word, a shared merge applies the first and the entry's own merge
  // the second. Only one entry can be hit twice in a cycle.
  logic [63:0] chain_word;
  logic [64:0] chain_result;

  assign double_hit = hit[0] & hit[1] & entry_present;

  always_comb begin
    chain_word = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++)
      chain_word = chain_word | ({64{double_hit[e]}} & entry_word[e]);
  end

  assign chain_result = merge_update(chain_word, update[0]);

  // Fetch ports, each holding a bank that returns a word this cycle. A bank serves one read a cycle, so the entry
  // that reads finds its port by its bank.
  logic [FETCH_PORTS-1:0]                   fetch_valid;
  logic [FETCH_PORTS-1:0][BANK_BITS-1:0]    fetch_bank;
  logic [FETCH_PORTS-1:0][63:0]             fetch_data;
  logic [RETIRES-1:0]                       direct_grant;

  for (genvar p = 0; p < FETCH_PORTS; p++) begin : g_fetch_data
    assign fetch_data[p] = bank_read_data[fetch_bank[p]];
  end

  // buffer entries
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic                   valid;
    logic                   fetched;
    logic                   second;
    logic                   dirty;
    logic [AGE_BITS-1:0]    age;
    logic                   aged;
    logic [BANK_BITS-1:0]   bank;
    logic [ROW_BITS-1:0]    row;
    logic [UPDATE_BITS-1:0] pending;
    logic [63:0]            word;
    logic                   reading;
    logic                   allocate;
    logic                   chained;
    logic                   present_hit;
    logic                   apply;
    logic                   append;
    logic [63:0]            read_word;
    logic [63:0]            base;
    logic [UPDATE_BITS-1:0] hit_update;
    logic [UPDATE_BITS-1:0] apply_update;
    logic [64:0]            merged;
    logic                   changed;
    logic                   word_clk;

    assign allocate = allocate_first[e] | allocate_second[e];
    assign chained = double_hit[e];
    assign present_hit = (hit[0][e] | hit[1][e]) & entry_present[e];
    assign append = append_first[e] | append_second[e];

    always_comb begin
      read_word = '0;
      for (int p = 0; p < FETCH_PORTS; p++)
        read_word = read_word | ({64{fetch_valid[p] & (fetch_bank[p] == bank)}} & fetch_data[p]);
    end

    // The read applies the first pending update, the next cycle the second if there is one, and a present word
    // applies this group's hits.
    assign hit_update = hit[0][e] ? update[0] : update[1];
    assign base = reading ? read_word : chained ? chain_result[63:0] : word;
    assign apply_update = reading ? word[UPDATE_BITS-1:0] : chained ? update[1] : second ? pending : hit_update;
    assign apply = reading | (fetched & second) | present_hit;
    assign merged = merge_update(base, apply_update);
    assign changed = (apply & merged[64]) | (chained & chain_result[64]);
    assign entry_next[e] = reading ? merged[63:0] : word;

    // state
    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
        fetched <= 1'b0;
        reading <= 1'b0;
        second <= 1'b0;
        dirty <= 1'b0;
        age <= '0;
        aged <= 1'b0;
      end else if (allocate) begin
        valid <= 1'b1;
        fetched <= 1'b0;
        reading <= allocate_first[e] ? direct_grant[0] : direct_grant[1];
        second <= allocate_first[e] & follow;
        dirty <= 1'b0;
        age <= '0;
        aged <= 1'b0;
      end else begin
        fetched <= fetched | reading;
        reading <= waiting_fetch[e] & entry_granted[e];
        second <= ~fetched & (second | append);
        // A word written back from its read is clean, and its second update makes it dirty again.
        if (reading)
          dirty <= changed & ~entry_granted[e];
        else
          dirty <= (dirty & ~entry_granted[e]) | changed;
        // The aged flag repeats age == AGE_LIMIT in a flop of its own to start the forced request from a register.
        if (~(waiting_fetch[e] | waiting_write[e]) | entry_granted[e]) begin
          age <= '0;
          aged <= 1'b0;
        end else if (~aged) begin
          age <= age + 1'b1;
          aged <= age == AGE_BITS'(AGE_LIMIT - 1);
        end
      end
    end

    // address and second update
    always_ff @(posedge clk) begin
      if (allocate) begin
        bank <= allocate_first[e] ? update_bank[0] : update_bank[1];
        row <= allocate_first[e] ? update_row[0] : update_row[1];
      end
      if (allocate_first[e] & follow)
        pending <= update[1];
      else if (append)
        pending <= hit_update;
    end

    // word, or the first pending update while the word is being fetched
    lap_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (allocate | apply),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (allocate)
        word <= {{(64 - UPDATE_BITS){1'b0}}, allocate_first[e] ? update[0] : update[1]};
      else
        word <= merged[63:0];
    end

    assign entry_valid[e] = valid;
    assign entry_fetched[e] = fetched;
    assign entry_reading[e] = reading;
    assign entry_second[e] = second;
    assign entry_present[e] = fetched & ~second;
    assign entry_dirty[e] = dirty;
    assign entry_aged[e] = aged;
    assign entry_bank[e] = bank;
    assign entry_row[e] = row;
    assign entry_word[e] = word;
  end

  assign buffer_present = entry_present;
  assign buffer_bank = entry_bank;
  assign buffer_row = entry_row;
  assign buffer_word = entry_word;

  // bank requests
  // Each bank serves an aged entry first, then writes back the word it returned in this cycle, then another dirty
  // word, then a fetch, each time the lowest entry. A bank with none of these reads the word of an update that
  // misses in this cycle and takes an entry, so that its entry starts with the read; an update dropped for want of
  // an entry reads nothing. Reads go to the lowest banks that can read, as far as the fetch ports allow.
  logic [BANKS-1:0][BUFFER_DEPTH-1:0] pick;
  logic [BANKS-1:0]                   request_write;
  logic [BANKS-1:0]                   request_fetch;
  logic [BANKS-1:0]                   request_forced;
  logic [BANKS-1:0][RETIRES-1:0]      direct;
  logic [BANKS-1:0]                   able;
  logic [BANKS-1:0]                   read_able;
  logic [BANKS-1:0]                   read_entry;
  logic [BANKS-1:0][RETIRES-1:0]      read_direct;
  logic [BANKS-1:0][1:0]              fetch_rank;
  logic [BANKS-1:0]                   fetch_free;
  logic [BANKS-1:0]                   grant;

  // An update that misses takes an entry when one is free, and the second of two misses when two are. These are
  // the misses that drop leaves, found from counts of free entries rather than from the entry choice, which is
  // slower.
  logic                 free_any;
  logic                 free_two;
  logic [RETIRES-1:0]   placed;

  always_comb begin
    logic seen;
    seen = 1'b0;
    free_two = 1'b0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      free_two = free_two | (seen & free[e]);
      seen = seen | free[e];
    end
    free_any = seen;
  end

  assign placed[0] = miss[0] & free_any;
  assign placed[1] = miss[1] & ~follow & (miss[0] ? free_two : free_any);

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    logic [BUFFER_DEPTH-1:0] on_bank;
    logic [BUFFER_DEPTH-1:0] aged;
    logic [BUFFER_DEPTH-1:0] through;
    logic [BUFFER_DEPTH-1:0] writes;
    logic [BUFFER_DEPTH-1:0] fetches;
    logic [BUFFER_DEPTH-1:0] chosen;
    logic [RETIRES-1:0]      missing;

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
      assign on_bank[e] = entry_bank[e] == BANK_BITS'(b);
    end

    assign aged = (waiting_fetch | waiting_write) & entry_aged & on_bank;
    assign through = entry_reading & on_bank;
    assign writes = waiting_write & on_bank;
    assign fetches = waiting_fetch & on_bank;
    assign chosen = (|aged) ? aged : (|through) ? through : (|writes) ? writes : fetches;
    assign pick[b] = chosen & (~chosen + 1'b1);

    for (genvar k = 0; k < RETIRES; k++) begin : g_missing
      assign missing[k] = miss[k] & (update_bank[k] == BANK_BITS'(b));
    end

    // Whether an update takes an entry is known late, so each bank's direct read is first found without it.
    assign read_direct[b][0] = able[b] & ~|chosen & missing[0];
    assign read_direct[b][1] = able[b] & ~|chosen & ~missing[0] & missing[1] & ~follow;
    assign direct[b][0] = ~|chosen & missing[0] & placed[0];
    assign direct[b][1] = ~|chosen & ~missing[0] & missing[1] & placed[1];

    assign request_forced[b] = |aged;
    assign request_write[b] = |(pick[b] & (entry_present | entry_reading));
    assign request_fetch[b] = (|chosen & ~request_write[b]) | (|direct[b]);
    assign able[b] = ~sweeping & (request_forced[b] | ~bank_busy[b]);
    assign read_entry[b] = able[b] & |chosen & ~request_write[b];
    assign read_able[b] = request_fetch[b] & able[b];
  end

  // fetch port for each bank that can read, in bank order
  // The direct reads below a bank are added last, since they wait for the entry count.
  always_comb begin
    logic [2:0]         entries_below;
    logic [RETIRES-1:0] direct_below;
    logic [2:0]         below;
    entries_below = '0;
    direct_below = '0;
    for (int b = 0; b < BANKS; b++) begin
      below = entries_below + {2'b00, direct_below[0] & placed[0]} + {2'b00, direct_below[1] & placed[1]};
      fetch_rank[b] = below[1:0];
      fetch_free[b] = below < 3'(FETCH_PORTS);
      entries_below = entries_below + {2'b00, read_entry[b]};
      direct_below = direct_below | read_direct[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_grant
    assign trainer_request_valid[b] = request_write[b] | (request_fetch[b] & fetch_free[b]);
    assign trainer_request_forced[b] = request_forced[b] & trainer_request_valid[b];
    assign trainer_request_write[b] = request_write[b];
    assign grant[b] = trainer_request_valid[b] & able[b];
  end

  // The table grants a request by the same rule, from the lookups on the bank. Deciding here spares the trainer the
  // round trip through the table.
  always_comb begin
    entry_granted = '0;
    entry_written = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry_granted = entry_granted | (pick[b] & {BUFFER_DEPTH{grant[b]}});
      entry_written = entry_written | (pick[b] & {BUFFER_DEPTH{request_write[b] & able[b]}});
    end
  end

  // row and word of each bank's request
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      trainer_request_row[b] = direct[b][0] ? update_row[0] : direct[b][1] ? update_row[1] : '0;
      trainer_request_word[b] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        trainer_request_row[b] = trainer_request_row[b] | ({ROW_BITS{pick[b][e]}} & entry_row[e]);
        trainer_request_word[b] = trainer_request_word[b] | ({64{pick[b][e]}} & entry_next[e]);
      end
    end
  end

  // fetch ports take the granted reads
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
      fetch_bank <= '0;
    end else begin
      for (int p = 0; p < FETCH_PORTS; p++) begin
        fetch_valid[p] <= 1'b0;
        fetch_bank[p] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          if (grant[b] & request_fetch[b] & fetch_rank[b] == 2'(p)) begin
            fetch_valid[p] <= 1'b1;
            fetch_bank[p] <= BANK_BITS'(b);
          end
        end
      end
    end
  end

  // reads of the words that miss this cycle
  always_comb begin
    direct_grant = '0;
    for (int b = 0; b < BANKS; b++)
      direct_grant = direct_grant | (direct[b] & {RETIRES{grant[b]}});
  end

  // forced operations
  // The table grants every forced request, and the count needs no grant.
  logic [3:0] forced_total;

  always_comb begin
    forced_total = '0;
    for (int b = 0; b < BANKS; b++)
      forced_total = forced_total + {3'b000, trainer_request_forced[b]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      forced_writeback_count <= '0;
    else
      forced_writeback_count <= forced_total;
  end

endmodule
