// Reference model of lap at its ports, and the testbench's scoreboard

module lap_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rp_clk,
  input  logic        rp_rst_n,

  input  logic        ldret0_valid,
  input  logic [6:0]  ldret0_slot,
  input  logic [63:0] ldret0_data,
  input  logic        ldret1_valid,
  input  logic [6:0]  ldret1_slot,
  input  logic [63:0] ldret1_data,
  input  logic        ldret2_valid,
  input  logic [6:0]  ldret2_slot,
  input  logic [63:0] ldret2_data,

  input  logic        hopdat_valid,
  input  logic [12:0] hopdat_id,
  input  logic        hopdat_err,
  input  logic [63:0] hopdat_data,

  input  logic        hopreq_valid,
  input  logic [47:0] hopreq_addr,
  input  logic [1:0]  hopreq_size,
  input  logic [12:0] hopreq_id,
  input  logic        hopreq_ready,

  input  logic        agu0_valid,
  input  logic [6:0]  agu0_slot,
  input  logic [47:0] agu0_addr,
  input  logic [1:0]  agu0_size,
  input  logic        agu1_valid,
  input  logic [6:0]  agu1_slot,
  input  logic [47:0] agu1_addr,
  input  logic [1:0]  agu1_size,
  input  logic        agu2_valid,
  input  logic [6:0]  agu2_slot,
  input  logic [47:0] agu2_addr,
  input  logic [1:0]  agu2_size,

  input  logic        vfy0_valid,
  input  logic [6:0]  vfy0_slot,
  input  logic        vfy0_hit,
  input  logic [63:0] vfy0_data,
  input  logic        vfy1_valid,
  input  logic [6:0]  vfy1_slot,
  input  logic        vfy1_hit,
  input  logic [63:0] vfy1_data,
  input  logic        vfy2_valid,
  input  logic [6:0]  vfy2_slot,
  input  logic        vfy2_hit,
  input  logic [63:0] vfy2_data,

  input  logic        iss0_valid,
  input  logic [6:0]  iss0_slot,
  input  logic [47:0] iss0_pc,
  input  logic        iss0_src_valid,
  input  logic [6:0]  iss0_src_slot,
  input  logic        iss1_valid,
  input  logic [6:0]  iss1_slot,
  input  logic [47:0] iss1_pc,
  input  logic        iss1_src_valid,
  input  logic [6:0]  iss1_src_slot,
  input  logic        iss2_valid,
  input  logic [6:0]  iss2_slot,
  input  logic [47:0] iss2_pc,
  input  logic        iss2_src_valid,
  input  logic [6:0]  iss2_src_slot,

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

  input  logic        rpl_valid,
  input  logic [6:0]  rpl_slot,
  input  logic        rpl_busy,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata
);

  localparam int SLOTS = 128;
  localparam int CHAINS = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int REPLAY_DEPTH = 32;
  localparam int QUARTERS = 4;
  localparam int QUARTER = SLOTS / QUARTERS;
  localparam int WINDOW = lap_pkg::WINDOW_DEPTH;
  localparam int WORDS = 2048;
  localparam int SWEEP_CYCLES = 256;
  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;

  localparam int BANKS = lap_pkg::BANKS;
  localparam int DEPTH = lap_pkg::BUFFER_DEPTH;
  localparam int AGE_LIMIT = lap_pkg::AGE_LIMIT;

  // sweep edges within this distance of the sweep end are not predicted
  localparam int SWEEP_GUARD = 4;

  // slack of register reads around the request and acknowledge edges
  localparam int READ_SLACK = 4;

  localparam int HISTORY = 4096;
  localparam longint UNKNOWN_COUNT = 64'd1 << 40;

  // counter numbers, register address 0x10 + number
  localparam int C_CYCLES = 0;
  localparam int C_LOOKUPS = 1;
  localparam int C_LOOKUPS_LOST = 2;
  localparam int C_CLAIMS = 3;
  localparam int C_HOPS = 4;
  localparam int C_HOP_DROPS = 5;
  localparam int C_TRAINS = 6;
  localparam int C_TRAIN_DROPS = 7;
  localparam int C_VERIFY_HITS = 8;
  localparam int C_VERIFY_MISSES = 9;
  localparam int C_REFUTATIONS = 10;
  localparam int C_REPLAYS = 11;
  localparam int C_FORCED = 12;
  localparam int COUNTERS = 13;

  typedef struct packed {
    logic        valid;
    logic        lost;
    logic        killed;
    logic [6:0]  slot;
    logic [47:0] pc;
    logic        src_valid;
    logic [6:0]  src;
  } lookup_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  consumer;
    logic [6:0]  producer;
    logic [12:0] offset;
    logic [1:0]  size;
  } claim_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  slot;
    logic [6:0]  consumer;
    logic [47:0] value;
    logic [12:0] offset;
    logic [1:0]  size;
    logic        joined;
    logic [3:0]  chain;
    logic [47:0] addr;
  } candidate_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [5:0]  tag;
    logic [3:0]  chain;
    logic [47:0] addr;
    logic [1:0]  size;
    logic        cancelled;
  } hop_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  consumer;
    logic [6:0]  producer;
    logic        matchable;
    logic [47:0] agu_addr;
    logic [1:0]  agu_size;
    logic [47:0] pred_addr;
    logic [1:0]  pred_size;
    logic [63:0] data;
    logic        present;
    logic        error;
    logic [3:0]  chain;
    logic [5:0]  tag;
    logic        equal;
    logic        cancelled;
  } verify_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  chain;
    logic [5:0]  tag;
    logic        from_verify;
  } refutation_t;

  typedef struct packed {
    logic [12:0] tag;
    logic [12:0] offset;
    logic [1:0]  size;
  } link_t;

  typedef struct packed {
    longint      due;
    logic        lane;
    logic        found;
    logic [10:0] word;
    link_t       link;
  } update_t;

  typedef struct packed {
    logic        conf;
    logic [12:0] offset;
    logic [1:0]  size;
  } outcome_t;

  typedef struct {
    logic [7:0]  addr;
    logic [31:0] rdata;
    longint      t_req;
    longint      t_ack;
    longint      first;
    longint      last;
  } read_t;

  // port vectors
  logic        iss_valid [3];
  logic [6:0]  iss_slot [3];
  logic [47:0] iss_pc [3];
  logic        iss_src_valid [3];
  logic [6:0]  iss_src_slot [3];
  logic        ldret_valid [3];
  logic [6:0]  ldret_slot [3];
  logic [63:0] ldret_data [3];
  logic        agu_valid [3];
  logic [6:0]  agu_slot [3];
  logic [47:0] agu_addr [3];
  logic [1:0]  agu_size [3];
  logic        vfy_valid [3];
  logic [6:0]  vfy_slot [3];
  logic        vfy_hit [3];
  logic [63:0] vfy_data [3];
  logic        rtr_valid [2];
  logic [47:0] rtr_pc [2];
  logic [47:0] rtr_addr [2];
  logic [1:0]  rtr_size [2];
  logic [63:0] rtr_data [2];

  assign iss_valid = '{iss0_valid, iss1_valid, iss2_valid};
  assign iss_slot = '{iss0_slot, iss1_slot, iss2_slot};
  assign iss_pc = '{iss0_pc, iss1_pc, iss2_pc};
  assign iss_src_valid = '{iss0_src_valid, iss1_src_valid, iss2_src_valid};
  assign iss_src_slot = '{iss0_src_slot, iss1_src_slot, iss2_src_slot};
  assign ldret_valid = '{ldret0_valid, ldret1_valid, ldret2_valid};
  assign ldret_slot = '{ldret0_slot, ldret1_slot, ldret2_slot};
  assign ldret_data = '{ldret0_data, ldret1_data, ldret2_data};
  assign agu_valid = '{agu0_valid, agu1_valid, agu2_valid};
  assign agu_slot = '{agu0_slot, agu1_slot, agu2_slot};
  assign agu_addr = '{agu0_addr, agu1_addr, agu2_addr};
  assign agu_size = '{agu0_size, agu1_size, agu2_size};
  assign vfy_valid = '{vfy0_valid, vfy1_valid, vfy2_valid};
  assign vfy_slot = '{vfy0_slot, vfy1_slot, vfy2_slot};
  assign vfy_hit = '{vfy0_hit, vfy1_hit, vfy2_hit};
  assign vfy_data = '{vfy0_data, vfy1_data, vfy2_data};
  assign rtr_valid = '{rtr0_valid, rtr1_valid};
  assign rtr_pc = '{rtr0_pc, rtr1_pc};
  assign rtr_addr = '{rtr0_addr, rtr1_addr};
  assign rtr_size = '{rtr0_size, rtr1_size};
  assign rtr_data = '{rtr0_data, rtr1_data};

  // ------------------------------------------------------------------
  // settings from the testbench

  // stop printing after this many errors
  int error_limit = 30;

  // +model_trace prints the model's decisions, for diagnosis
  bit trace = $test$plusargs("model_trace");

  // keep a log of replay marks (for a development stand-in of the block)
  bit log_marks = 0;
  logic [6:0] mark_log [$];

  // ------------------------------------------------------------------
  // state

  int errors = 0;
  int checks = 0;
  longint edge_count = 0;

  // reset synchronizer and its effect
  logic reset_q1 = 1'b1;
  logic reset_q2 = 1'b1;
  bit reset_seen = 0;
  bit in_reset = 0;
  longint reset_edges = 0;
  longint first_edge = 0;
  longint sweep_end = 0;

  // register port reset
  logic rp_reset_q1 = 1'b1;
  logic rp_reset_q2 = 1'b1;
  bit rp_in_reset = 0;
  bit rp_reset_seen = 0;

  // control candidates: equal unless a write is in flight, or a core reset left its access in doubt
  logic [2:0] control_a = 3'b111;
  logic [2:0] control_b = 3'b111;

  // issue and table
  lookup_t i0 [3];
  lookup_t i1 [3];
  claim_t  i2 [3];
  logic [63:0] bank_word [WORDS];

  // trainer
  logic        t0_valid [2];
  logic [47:0] t0_pc [2];
  logic [47:0] t0_addr [2];
  logic [1:0]  t0_size [2];
  logic [63:0] t0_data [2];
  logic [47:0] window_value [WINDOW];
  int          window_trust;
  logic [47:0] window_ghost [$];
  update_t     in_flight [$];

  // write-back buffer, entry by entry as the trainer keeps it. An entry is
  // fetched once its read has returned, and present when it also has no second
  // update left to apply.
  logic        buffer_valid [DEPTH];
  logic        buffer_fetched [DEPTH];
  logic        buffer_reading [DEPTH];
  logic        buffer_second [DEPTH];
  logic        buffer_dirty [DEPTH];
  int          buffer_age [DEPTH];
  logic        buffer_aged [DEPTH];
  logic [10:0] buffer_word_index [DEPTH];
  link_t       buffer_first [DEPTH];
  link_t       buffer_pending [DEPTH];
  logic [63:0] buffer_word [DEPTH];

  // bank plan of the cycle before the edge: the updates reaching T3 and each
  // bank's trainer operation, which the lookups of I1 also need
  update_t     group [2];
  bit          group_valid [2];
  bit          group_hit [2][DEPTH];
  bit          group_miss [2];
  bit          group_follow;
  int          plan_pick [BANKS];
  int          plan_direct [BANKS];
  bit          plan_write [BANKS];
  bit          plan_fetch [BANKS];
  bit          plan_forced [BANKS];
  bit          plan_grant [BANKS];

  // hop generator
  logic        claimed [SLOTS];
  logic [6:0]  consumer_of [SLOTS];
  logic [12:0] offset_of [SLOTS];
  logic [1:0]  size_of [SLOTS];
  logic        returned [SLOTS];
  logic        owed [SLOTS];
  logic        consumer_map_valid [SLOTS];
  logic [6:0]  consumer_map_producer [SLOTS];
  logic        r0_valid [3];
  logic [6:0]  r0_slot [3];
  logic [63:0] r0_data [3];
  candidate_t  r1 [3];
  candidate_t  r2 [3];
  hop_t        queue [$];
  logic        r4_valid;
  hop_t        r4;
  logic [5:0]  next_tag [CHAINS];

  // hop buffer
  logic        entry_live [SLOTS];
  logic [3:0]  entry_chain [SLOTS];
  logic [5:0]  entry_tag [SLOTS];
  logic [6:0]  entry_consumer [SLOTS];
  logic        entry_present [SLOTS];
  logic        entry_error [SLOTS];
  logic        entry_verified [SLOTS];
  logic        entry_hit_sent [SLOTS];
  logic [47:0] entry_addr [SLOTS];
  logic [1:0]  entry_size [SLOTS];
  logic [63:0] entry_data [SLOTS];
  logic        hop_data_valid;
  logic [12:0] hop_data_id;
  logic        hop_data_error;
  logic [63:0] hop_data_value;

  // verify
  logic        v0_valid [3];
  logic [6:0]  v0_slot [3];
  logic [47:0] v0_addr [3];
  logic [1:0]  v0_size [3];
  verify_t     v1 [3];
  verify_t     v2 [3];

  // chain control: the pending vector and the replay queue slot by slot
  refutation_t c0 [6];
  logic        pending_bit [SLOTS];
  int          pending_count = 0;
  logic [6:0]  replay_queue [$];
  bit          drain_now [SLOTS];
  int          drain_order [QUARTERS];
  int          drain_count = 0;
  int          replay_entered = 0;
  longint      mark_edge = 0;
  longint      pending_empty_edge = 0;

  // expected outputs after the last edge
  logic        expected_hopreq_valid;
  logic [47:0] expected_hopreq_addr;
  logic [1:0]  expected_hopreq_size;
  logic [12:0] expected_hopreq_id;
  logic        expected_vfy_valid [3];
  logic [6:0]  expected_vfy_slot [3];
  logic        expected_vfy_hit [3];
  logic [63:0] expected_vfy_data [3];
  logic        expected_rpl_valid;
  logic [6:0]  expected_rpl_slot;
  logic        expected_rpl_busy;
  logic        refute_edge;

  // counters as intervals, and their history for register reads
  longint count_lo [COUNTERS];
  longint count_hi [COUNTERS];
  longint count_raw [COUNTERS];
  longint clear_snapshot [COUNTERS];
  longint history_lo [COUNTERS][HISTORY];
  longint history_hi [COUNTERS][HISTORY];
  longint history_raw [COUNTERS][HISTORY];
  logic [1:0] history_clearing [HISTORY];
  logic [1:0] history_busy [HISTORY];
  int         history_fifo [HISTORY];
  realtime    history_time [HISTORY];
  logic [2:0] history_control_a [HISTORY];
  logic [2:0] history_control_b [HISTORY];
  bit         history_reset [HISTORY];

  // register accesses seen at the port
  bit          access_open = 0;
  bit          access_acked = 0;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  longint      access_t_req;
  longint      request_edge = 0;
  realtime     request_time = 0;
  logic        rp_req_seen = 0;
  logic        rp_ack_seen = 0;
  logic [31:0] rp_rdata_seen = '0;
  bit          rp_was_reset = 0;
  read_t       reads_due [$];
  int          reads_checked = 0;

  // The core side of the request. Its access is made at the first edge from
  // `core_first` that is not in reset, or from `core_last` when the rise
  // shares a time step with a clk edge and either capture is possible.
  bit          core_request = 0;
  logic        core_we;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  longint      core_first = -1;
  longint      core_last = -1;
  longint      core_made_first = -1;
  longint      core_made_last = -1;
  bit          core_undone = 0;
  bit          core_in_doubt = 0;

  // events of the run, for the testbench's summary
  longint refute_count = 0;
  longint mark_count = 0;
  longint merged_marks = 0;
  longint replays_lost = 0;
  longint hop_count = 0;
  longint hit_count = 0;

  // ------------------------------------------------------------------
  // functions

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR model edge %0d (%0t): %s", edge_count, $time, message);
  endfunction

  function automatic bit canonical(logic [63:0] value);
    return value[63:48] == {16{value[47]}};
  endfunction

  function automatic logic [23:0] fold(logic [47:0] pc);
    return pc[23:0] ^ pc[47:24];
  endfunction

  function automatic logic [10:0] word_of(logic [47:0] pc);
    logic [23:0] f;
    f = fold(pc);
    return {f[2:0], f[10:3]};
  endfunction

  function automatic logic [12:0] tag_of(logic [47:0] pc);
    logic [23:0] f;
    f = fold(pc);
    return f[23:11];
  endfunction

  function automatic bit covers(refutation_t r, logic [3:0] chain, logic [5:0] tag);
    logic [5:0] distance;
    distance = tag - r.tag;
    return r.valid && r.chain == chain && distance < 6'd32;
  endfunction

  function automatic bit covered(logic [3:0] chain, logic [5:0] tag);
    for (int i = 0; i < 6; i++)
      if (covers(c0[i], chain, tag))
        return 1;
    return 0;
  endfunction

  function automatic bit chain_broadcast(logic [3:0] chain);
    for (int i = 0; i < 6; i++)
      if (c0[i].valid && c0[i].chain == chain)
        return 1;
    return 0;
  endfunction

  function automatic bit in_flight_candidate(logic [6:0] slot);
    for (int k = 0; k < 3; k++)
      if ((r1[k].valid && r1[k].slot == slot) || (r2[k].valid && r2[k].slot == slot))
        return 1;
    return 0;
  endfunction

  // The lowest pending bit of each quarter moves, lower quarters first. The
  // room counts the entry of the slot sent at this edge, so a full queue
  // still takes one bit an edge.
  function automatic void plan_drain();
    int room;
    room = REPLAY_DEPTH - replay_queue.size() + int'(replay_queue.size() > 0);
    drain_count = 0;
    for (int p = 0; p < SLOTS; p++)
      drain_now[p] = 0;
    for (int q = 0; q < QUARTERS; q++)
      for (int p = q * QUARTER; p < (q + 1) * QUARTER; p++)
        if (pending_bit[p]) begin
          if (room > 0) begin
            drain_now[p] = 1;
            drain_order[drain_count] = p;
            drain_count++;
            room--;
          end
          break;
        end
  endfunction

  function automatic int replays_owed();
    return pending_count + replay_queue.size();
  endfunction

  function automatic bit issued_now(logic [6:0] slot);
    for (int k = 0; k < 3; k++)
      if (i0[k].valid && i0[k].slot == slot)
        return 1;
    return 0;
  endfunction

  // one way of a table word: [31] valid, [30:18] tag, [17:5] offset, [4:2] confidence, [1:0] size
  function automatic logic [31:0] fill_way(logic [12:0] tag, logic [12:0] offset, logic [1:0] size);
    return {1'b1, tag, offset, 3'd0, size};
  endfunction

  function automatic logic [63:0] train_word(logic [63:0] word, logic [12:0] tag, logic [12:0] offset,
                                             logic [1:0] size);
    logic [31:0] way [2];
    int hit;
    int victim;
    logic [2:0] confidence;
    way[0] = word[31:0];
    way[1] = word[63:32];
    hit = -1;
    for (int w = 0; w < 2; w++)
      if (hit < 0 && way[w][31] && way[w][30:18] == tag)
        hit = w;
    if (hit >= 0) begin
      confidence = way[hit][4:2];
      if (way[hit][17:5] == offset && way[hit][1:0] == size) begin
        if (confidence != 3'd7)
          confidence = confidence + 3'd1;
        way[hit][4:2] = confidence;
      end else begin
        confidence = (confidence > 3'd3) ? confidence - 3'd3 : 3'd0;
        way[hit][4:2] = confidence;
        if (confidence == 3'd0) begin
          way[hit][17:5] = offset;
          way[hit][1:0] = size;
        end
      end
    end else if (!way[0][31]) begin
      way[0] = fill_way(tag, offset, size);
    end else if (!way[1][31]) begin
      way[1] = fill_way(tag, offset, size);
    end else begin
      victim = (way[1][4:2] < way[0][4:2]) ? 1 : 0;
      if (way[victim][4:2] == 3'd0)
        way[victim] = fill_way(tag, offset, size);
      else
        way[victim][4:2] = way[victim][4:2] - 3'd1;
    end
    return {way[1], way[0]};
  endfunction

  function automatic outcome_t outcome(logic [63:0] word, logic [12:0] tag);
    outcome_t result;
    logic [31:0] way;
    result = '0;
    for (int w = 0; w < 2; w++) begin
      way = w == 0 ? word[31:0] : word[63:32];
      if (!result.conf && way[31] && way[30:18] == tag && way[4:2] > 3'd5) begin
        result.conf = 1;
        result.offset = way[17:5];
        result.size = way[1:0];
      end
    end
    return result;
  endfunction

  // The word a lookup reads in I2: the buffer's when present, else the bank's.
  function automatic logic [63:0] visible_word(logic [10:0] index);
    for (int e = 0; e < DEPTH; e++)
      if (buffer_present(e) && buffer_word_index[e] == index)
        return buffer_word[e];
    return bank_word[index];
  endfunction

  // for the testbench: whether `pc` would make a confident prediction now
  function automatic bit pc_confident(logic [47:0] pc);
    outcome_t result;
    result = outcome(visible_word(word_of(pc)), tag_of(pc));
    return result.conf;
  endfunction

  function automatic bit buffer_present(int e);
    return buffer_fetched[e] && !buffer_second[e];
  endfunction

  function automatic bit buffer_fetching(int e);
    return buffer_valid[e] && !buffer_fetched[e];
  endfunction

  function automatic bit buffer_waiting_fetch(int e);
    return buffer_fetching(e) && !buffer_reading[e];
  endfunction

  function automatic bit buffer_waiting_write(int e);
    return buffer_present(e) && buffer_dirty[e];
  endfunction

  // `at` is the capture edge (I0 or T0); captures up to f+256 fall in the sweep
  function automatic bit sweep_state(longint at, string what, output bit sweeping);
    sweeping = at < sweep_end;
    if (at >= sweep_end - SWEEP_GUARD && at <= sweep_end + SWEEP_GUARD) begin
      fail($sformatf("%s at edge %0d is too close to the end of the table sweep (%0d)", what, at, sweep_end));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit control_bit(int b, string what);
    if (control_a[b] != control_b[b])
      fail($sformatf("%s depends on CONTROL bit %0d while a write of it is in flight", what, b));
    return control_b[b];
  endfunction

  function automatic void count(int c, longint n);
    count_lo[c] += n;
    count_hi[c] += n;
    count_raw[c] += n;
  endfunction

  function automatic void count_maybe(int c, longint n);
    count_hi[c] += n;
    count_raw[c] += n;
  endfunction

  // a mark of a bit that is still pending merges with it
  function automatic void mark_replay(logic [6:0] producer);
    mark_count++;
    mark_edge = edge_count;
    if (log_marks)
      mark_log.push_back(entry_consumer[producer]);
    if (pending_bit[producer])
      merged_marks++;
    else
      pending_count++;
    pending_bit[producer] = 1;
  endfunction

  // ------------------------------------------------------------------
  // reset of the core domain

  task automatic core_reset();
    for (int k = 0; k < 3; k++) begin
      i0[k] = '0;
      i1[k] = '0;
      i2[k] = '0;
      r0_valid[k] = 0;
      r1[k] = '0;
      r2[k] = '0;
      v0_valid[k] = 0;
      v1[k] = '0;
      v2[k] = '0;
      expected_vfy_valid[k] = 0;
      expected_vfy_slot[k] = '0;
      expected_vfy_hit[k] = 0;
      expected_vfy_data[k] = '0;
    end
    for (int k = 0; k < 2; k++)
      t0_valid[k] = 0;
    for (int w = 0; w < WINDOW; w++)
      window_value[w] = '0;
    window_trust = WINDOW;
    window_ghost.delete();
    in_flight.delete();
    for (int w = 0; w < WORDS; w++)
      bank_word[w] = '0;
    for (int e = 0; e < DEPTH; e++) begin
      buffer_valid[e] = 0;
      buffer_fetched[e] = 0;
      buffer_reading[e] = 0;
      buffer_second[e] = 0;
      buffer_dirty[e] = 0;
      buffer_age[e] = 0;
      buffer_aged[e] = 0;
      buffer_word_index[e] = '0;
      buffer_first[e] = '0;
      buffer_pending[e] = '0;
      buffer_word[e] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      claimed[s] = 0;
      consumer_of[s] = '0;
      offset_of[s] = '0;
      size_of[s] = '0;
      returned[s] = 0;
      owed[s] = 0;
      consumer_map_valid[s] = 0;
      consumer_map_producer[s] = '0;
      entry_live[s] = 0;
      entry_chain[s] = '0;
      entry_tag[s] = '0;
      entry_consumer[s] = '0;
      entry_present[s] = 0;
      entry_error[s] = 0;
      entry_verified[s] = 0;
      entry_hit_sent[s] = 0;
      entry_addr[s] = '0;
      entry_size[s] = '0;
      entry_data[s] = '0;
      pending_bit[s] = 0;
      drain_now[s] = 0;
    end
    replays_lost += replays_owed();
    pending_count = 0;
    replay_queue.delete();
    drain_count = 0;
    replay_entered = 0;
    expected_rpl_valid = 0;
    expected_rpl_slot = '0;
    expected_rpl_busy = 0;
    queue.delete();
    r4_valid = 0;
    r4 = '0;
    for (int c = 0; c < CHAINS; c++)
      next_tag[c] = '0;
    hop_data_valid = 0;
    for (int i = 0; i < 6; i++)
      c0[i] = '0;
    expected_hopreq_valid = 0;
    expected_hopreq_addr = '0;
    expected_hopreq_size = '0;
    expected_hopreq_id = '0;
    refute_edge = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      count_lo[c] = 0;
      count_hi[c] = 0;
      count_raw[c] = 0;
      clear_snapshot[c] = 0;
    end
    control_a = 3'b111;
    control_b = 3'b111;
    port_reset();
  endtask

  // ------------------------------------------------------------------
  // Write-back buffer. Every decision of an edge uses the state before it. The
  // specification leaves the order of the bank operations open, and the model
  // takes the trainer's. On each bank an aged entry goes first, then a word
  // whose read returns in this cycle (written through), then another dirty
  // word, then a fetch, each the lowest entry. A bank with none of these reads
  // the word of an update that misses at this edge and takes an entry, and an
  // update dropped for want of an entry reads nothing. At most FETCH_PORTS
  // banks read in a cycle, the lowest that can. An invalid entry is allocated
  // before a clean one, and a word written back at this edge counts as clean.

  localparam int FETCH_PORTS = 3;

  function automatic logic [63:0] apply_link(logic [63:0] word, link_t link);
    return train_word(word, link.tag, link.offset, link.size);
  endfunction

  // entries an update that misses may take at this edge, given the entries written back at it
  function automatic void free_entries(bit written [DEPTH], output bit free_entry [DEPTH]);
    for (int e = 0; e < DEPTH; e++)
      free_entry[e] = (!buffer_valid[e] || (buffer_present(e) && !buffer_dirty[e]) || (written[e] && !buffer_second[e]))
                      && !group_hit[0][e] && !group_hit[1][e];
  endfunction

  function automatic int lowest_free(bit candidate [DEPTH]);
    for (int e = 0; e < DEPTH; e++)
      if (candidate[e] && !buffer_valid[e])
        return e;
    for (int e = 0; e < DEPTH; e++)
      if (candidate[e])
        return e;
    return -1;
  endfunction

  // T3 updates and the bank operations of this cycle; a retire without a
  // match is finished here
  task automatic plan_banks();
    bit busy [BANKS];
    bit forced_request [BANKS];
    bit able [BANKS];
    bit written [DEPTH];
    bit free_entry [DEPTH];
    bit placed [2];
    int free_count;
    int reads;

    group_valid[0] = 0;
    group_valid[1] = 0;
    group[0] = '0;
    group[1] = '0;
    while (in_flight.size() > 0 && in_flight[0].due <= edge_count) begin
      update_t u;
      u = in_flight.pop_front();
      if (u.found) begin
        group[u.lane] = u;
        group_valid[u.lane] = 1;
      end else
        count(C_TRAINS, 1);
    end
    for (int k = 0; k < 2; k++) begin
      group_miss[k] = group_valid[k];
      for (int e = 0; e < DEPTH; e++) begin
        group_hit[k][e] = group_valid[k] && buffer_valid[e] && buffer_word_index[e] == group[k].word;
        if (group_hit[k][e])
          group_miss[k] = 0;
      end
    end
    group_follow = group_miss[1] && group_valid[0] && group[0].word == group[1].word;

    for (int b = 0; b < BANKS; b++)
      busy[b] = 0;
    for (int k = 0; k < 3; k++)
      if (i0[k].valid) begin
        logic [10:0] index;
        index = word_of(i0[k].pc);
        busy[index[10:8]] = 1;
      end

    // each bank's entry and whether it can take the bank
    for (int e = 0; e < DEPTH; e++)
      written[e] = 0;
    for (int b = 0; b < BANKS; b++) begin
      int pick;
      pick = -1;
      for (int e = 0; e < DEPTH; e++)
        if (pick < 0 && buffer_word_index[e][10:8] == b && buffer_aged[e]
            && (buffer_waiting_fetch(e) || buffer_waiting_write(e)))
          pick = e;
      forced_request[b] = pick >= 0;
      for (int e = 0; e < DEPTH; e++)
        if (pick < 0 && buffer_word_index[e][10:8] == b && buffer_reading[e])
          pick = e;
      for (int e = 0; e < DEPTH; e++)
        if (pick < 0 && buffer_word_index[e][10:8] == b && buffer_waiting_write(e))
          pick = e;
      for (int e = 0; e < DEPTH; e++)
        if (pick < 0 && buffer_word_index[e][10:8] == b && buffer_waiting_fetch(e))
          pick = e;
      plan_pick[b] = pick;
      plan_write[b] = pick >= 0 && (buffer_present(pick) || buffer_reading[pick]);
      able[b] = forced_request[b] || !busy[b];
      if (plan_write[b] && able[b])
        written[pick] = 1;
    end

    // misses that find an entry, decided as buffer_edge decides them
    free_entries(written, free_entry);
    free_count = 0;
    for (int e = 0; e < DEPTH; e++)
      if (free_entry[e])
        free_count++;
    placed[0] = group_miss[0] && free_count >= 1;
    placed[1] = group_miss[1] && !group_follow && free_count >= (group_miss[0] ? 2 : 1);

    // reads and grants, lowest bank first
    reads = 0;
    for (int b = 0; b < BANKS; b++) begin
      int pick;
      pick = plan_pick[b];
      plan_direct[b] = -1;
      if (pick < 0) begin
        if (group_miss[0] && group[0].word[10:8] == b) begin
          if (placed[0])
            plan_direct[b] = 0;
        end else if (placed[1] && group[1].word[10:8] == b)
          plan_direct[b] = 1;
      end
      plan_fetch[b] = (pick >= 0 && !plan_write[b]) || plan_direct[b] >= 0;
      plan_grant[b] = 0;
      plan_forced[b] = 0;
      if (plan_write[b] || (plan_fetch[b] && reads < FETCH_PORTS)) begin
        plan_grant[b] = able[b];
        plan_forced[b] = forced_request[b];
      end
      if (plan_fetch[b] && able[b])
        reads++;
    end
  endtask

  task automatic buffer_edge();
    bit          granted [DEPTH];
    bit          written [DEPTH];
    bit          direct_grant [2];
    bit          free_entry [DEPTH];
    int          first_free;
    int          second_free;
    int          second_choice;
    int          allocate [2];
    bit          drop [2];
    int          forced_banks;
    logic [63:0] read_word [DEPTH];
    logic [63:0] next_word [DEPTH];

    for (int e = 0; e < DEPTH; e++) begin
      granted[e] = 0;
      written[e] = 0;
    end
    direct_grant[0] = 0;
    direct_grant[1] = 0;
    forced_banks = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (plan_pick[b] >= 0 && plan_grant[b]) begin
        granted[plan_pick[b]] = 1;
        written[plan_pick[b]] = plan_write[b];
      end
      if (plan_direct[b] >= 0 && plan_grant[b])
        direct_grant[plan_direct[b]] = 1;
      if (plan_forced[b])
        forced_banks++;
    end
    if (forced_banks > 0)
      count(C_FORCED, forced_banks);

    // T3: allocation and drops
    free_entries(written, free_entry);
    first_free = lowest_free(free_entry);
    if (first_free >= 0)
      free_entry[first_free] = 0;
    second_free = lowest_free(free_entry);
    second_choice = group_miss[0] ? second_free : first_free;
    allocate[0] = group_miss[0] ? first_free : -1;
    allocate[1] = group_miss[1] && !group_follow ? second_choice : -1;
    drop[0] = group_miss[0] && first_free < 0;
    drop[1] = (group_follow && first_free < 0) || (group_miss[1] && !group_follow && second_choice < 0);
    for (int e = 0; e < DEPTH; e++) begin
      if (group_hit[0][e] && buffer_second[e])
        drop[0] = 1;
      if (group_hit[1][e] && (buffer_second[e] || (buffer_fetching(e) && group_hit[0][e])))
        drop[1] = 1;
    end
    for (int k = 0; k < 2; k++)
      if (group_valid[k]) begin
        count(drop[k] ? C_TRAIN_DROPS : C_TRAINS, 1);
        if (trace)
          $display("TRACE %0d T3 lane %0d word %0d tag %0d offset %0d size %0d: %s", edge_count, k, group[k].word,
                   group[k].link.tag, $signed(group[k].link.offset), group[k].link.size,
                   drop[k] ? "dropped" : allocate[k] >= 0 ? $sformatf("allocates entry %0d", allocate[k]) : "merged");
      end

    // words returned by this cycle's reads, and the bank writes of this edge
    for (int e = 0; e < DEPTH; e++) begin
      read_word[e] = bank_word[buffer_word_index[e]];
      next_word[e] = buffer_reading[e] ? apply_link(read_word[e], buffer_first[e]) : buffer_word[e];
    end
    for (int e = 0; e < DEPTH; e++)
      if (written[e])
        bank_word[buffer_word_index[e]] = next_word[e];

    // entries
    for (int e = 0; e < DEPTH; e++) begin
      if (e == allocate[0] || e == allocate[1]) begin
        int k;
        k = e == allocate[0] ? 0 : 1;
        buffer_valid[e] = 1;
        buffer_fetched[e] = 0;
        buffer_reading[e] = direct_grant[k];
        buffer_second[e] = k == 0 && group_follow;
        buffer_dirty[e] = 0;
        buffer_age[e] = 0;
        buffer_aged[e] = 0;
        buffer_word_index[e] = group[k].word;
        buffer_first[e] = group[k].link;
        if (k == 0 && group_follow)
          buffer_pending[e] = group[1].link;
      end else begin
        bit    any_hit;
        bit    append;
        bit    changed;
        bit    waiting;
        bit    was_fetched;
        bit    was_reading;
        link_t hit_update;
        logic [63:0] merged;
        any_hit = group_hit[0][e] || group_hit[1][e];
        append = buffer_fetching(e) && !buffer_second[e]
                 && (group_hit[0][e] || (group_hit[1][e] && !group_hit[0][e]));
        hit_update = group_hit[0][e] ? group[0].link : group[1].link;
        waiting = buffer_waiting_fetch(e) || buffer_waiting_write(e);
        changed = 0;
        merged = buffer_word[e];
        if (buffer_reading[e]) begin
          merged = next_word[e];
          changed = merged != read_word[e];
        end else if (buffer_present(e) && group_hit[0][e] && group_hit[1][e]) begin
          logic [63:0] once;
          once = apply_link(buffer_word[e], group[0].link);
          merged = apply_link(once, group[1].link);
          changed = once != buffer_word[e] || merged != once;
        end else if (buffer_fetched[e] && buffer_second[e]) begin
          merged = apply_link(buffer_word[e], buffer_pending[e]);
          changed = merged != buffer_word[e];
        end else if (buffer_present(e) && any_hit) begin
          merged = apply_link(buffer_word[e], hit_update);
          changed = merged != buffer_word[e];
        end
        was_fetched = buffer_fetched[e];
        was_reading = buffer_reading[e];
        buffer_word[e] = merged;
        if (was_reading)
          buffer_dirty[e] = changed && !granted[e];
        else
          buffer_dirty[e] = (buffer_dirty[e] && !granted[e]) || changed;
        buffer_reading[e] = buffer_waiting_fetch(e) && granted[e];
        buffer_fetched[e] = was_fetched || was_reading;
        buffer_second[e] = !was_fetched && (buffer_second[e] || append);
        if (append)
          buffer_pending[e] = hit_update;
        if (!waiting || granted[e]) begin
          buffer_age[e] = 0;
          buffer_aged[e] = 0;
        end else if (!buffer_aged[e]) begin
          buffer_aged[e] = buffer_age[e] == AGE_LIMIT - 1;
          buffer_age[e]++;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // one edge of the core clock

  task automatic core_edge();
    refutation_t next_c0 [6];
    int refutations;
    verify_t next_v1 [3];
    verify_t next_v2 [3];
    bit verify_mark [3];
    bit verify_hit_mark [3];
    logic [6:0] verify_producer [3];
    bit issue_end [3];
    bit claim_ok [3];
    candidate_t next_r1 [3];
    candidate_t next_r2 [3];
    candidate_t chosen;
    bit create;
    logic [5:0] create_tag;
    logic [3:0] create_chain;
    bit returned_set [3];
    bit transfer;
    hop_t popped;
    bit popped_valid;
    bit discard;
    bit cancel_entry [SLOTS];
    lookup_t next_i1 [3];
    claim_t next_i2 [3];
    outcome_t result;
    bit sweeping;
    bit train_on;
    logic [47:0] difference;
    logic [47:0] values [$];
    int candidates;
    bit dropped;
    int lowest;

    for (int i = 0; i < 6; i++)
      next_c0[i] = '0;
    refutations = 0;
    refute_edge = 0;
    plan_drain();

    // verify V3: the output register
    for (int k = 0; k < 3; k++) begin
      verify_mark[k] = 0;
      verify_hit_mark[k] = 0;
      verify_producer[k] = v2[k].producer;
      expected_vfy_valid[k] = v2[k].valid;
      expected_vfy_slot[k] = v2[k].valid ? v2[k].consumer : '0;
      expected_vfy_hit[k] = 0;
      expected_vfy_data[k] = '0;
      if (v2[k].valid) begin
        bit cancelled;
        bit hit;
        cancelled = v2[k].cancelled || (v2[k].matchable && covered(v2[k].chain, v2[k].tag));
        hit = v2[k].matchable && v2[k].equal && v2[k].present && !v2[k].error && !cancelled;
        expected_vfy_hit[k] = hit;
        expected_vfy_data[k] = hit ? v2[k].data : '0;
        if (hit) begin
          count(C_VERIFY_HITS, 1);
          hit_count++;
        end else begin
          count(C_VERIFY_MISSES, 1);
        end
        if (v2[k].matchable) begin
          verify_mark[k] = 1;
          verify_hit_mark[k] = hit;
        end
        if (trace && v2[k].valid)
          $display("TRACE %0d V3 port %0d consumer %0d producer %0d matchable %0d equal %0d present %0d cancelled %0d hit %0d",
                   edge_count, k, v2[k].consumer, v2[k].producer, v2[k].matchable, v2[k].equal, v2[k].present,
                   cancelled, hit);
        if (v2[k].matchable && !v2[k].equal && !cancelled) begin
          next_c0[refutations] = '{valid: 1'b1, chain: v2[k].chain, tag: v2[k].tag, from_verify: 1'b1};
          refutations++;
          refute_edge = 1;
          refute_count++;
        end
      end
    end

    // verify V2: compare
    for (int k = 0; k < 3; k++) begin
      next_v2[k] = v1[k];
      if (v1[k].valid) begin
        next_v2[k].equal = v1[k].agu_addr == v1[k].pred_addr && v1[k].agu_size == v1[k].pred_size;
        if (v1[k].matchable && covered(v1[k].chain, v1[k].tag))
          next_v2[k].cancelled = 1;
      end
    end

    // verify V1: source lookup and copy reads, old words on a same-edge write
    for (int k = 0; k < 3; k++) begin
      next_v1[k] = '0;
      if (v0_valid[k]) begin
        logic [6:0] c;
        logic [6:0] p;
        c = v0_slot[k];
        p = consumer_map_producer[c];
        next_v1[k].valid = 1;
        next_v1[k].consumer = c;
        next_v1[k].producer = p;
        next_v1[k].agu_addr = v0_addr[k];
        next_v1[k].agu_size = v0_size[k];
        next_v1[k].matchable = consumer_map_valid[c] && entry_live[p] && entry_consumer[p] == c && !entry_verified[p];
        next_v1[k].pred_addr = entry_addr[p];
        next_v1[k].pred_size = entry_size[p];
        next_v1[k].data = entry_data[p];
        next_v1[k].present = entry_present[p];
        next_v1[k].error = entry_error[p];
        next_v1[k].chain = entry_chain[p];
        next_v1[k].tag = entry_tag[p];
        next_v1[k].cancelled = next_v1[k].matchable && covered(entry_chain[p], entry_tag[p]);
      end
    end

    // issue at I0 ends the slot's hop and clears its claim
    for (int k = 0; k < 3; k++) begin
      issue_end[k] = 0;
      if (i0[k].valid) begin
        logic [6:0] s;
        s = i0[k].slot;
        if (entry_live[s]) begin
          issue_end[k] = 1;
          if (trace)
            $display("TRACE %0d issue ends entry %0d (chain %0d tag %0d verified %0d)", edge_count, s, entry_chain[s],
                     entry_tag[s], entry_verified[s]);
          if (!entry_verified[s]) begin
            next_c0[refutations] = '{valid: 1'b1, chain: entry_chain[s], tag: entry_tag[s], from_verify: 1'b0};
            refutations++;
            refute_count++;
          end
        end
      end
    end

    // claims from I3
    for (int k = 0; k < 3; k++) begin
      claim_ok[k] = 0;
      if (i2[k].valid) begin
        logic [6:0] p;
        bit ok;
        p = i2[k].producer;
        ok = !claimed[p] && !returned[p] && !pending_bit[p] && !issued_now(p) && !issued_now(i2[k].consumer);
        for (int j = 0; j < 3; j++)
          if (r0_valid[j] && r0_slot[j] == p)
            ok = 0;
        for (int j = 0; j < k; j++)
          if (i2[j].valid && i2[j].producer == p)
            ok = 0;
        claim_ok[k] = ok;
        if (trace)
          $display("TRACE %0d claim port %0d consumer %0d producer %0d offset %0d: %s", edge_count, k,
                   i2[k].consumer, p, $signed(i2[k].offset), ok ? "taken" : "refused");
        if (ok)
          count(C_CLAIMS, 1);
      end
    end

    // hop pipeline R3: one creation per edge
    create = 0;
    create_tag = '0;
    create_chain = '0;
    chosen = '0;
    candidates = 0;
    lowest = -1;
    for (int k = 0; k < 3; k++) begin
      if (r2[k].valid) begin
        dropped = issued_now(r2[k].slot) || (r2[k].joined && chain_broadcast(r2[k].chain));
        if (dropped) begin
          if (issued_now(r2[k].slot))
            count_maybe(C_HOP_DROPS, 1);
        end else begin
          candidates++;
          if (lowest < 0) begin
            lowest = k;
            chosen = r2[k];
          end
        end
      end
    end
    if (candidates > 1)
      count(C_HOP_DROPS, candidates - 1);
    if (lowest >= 0) begin
      bit ok;
      ok = 1;
      if (chosen.joined) begin
        create_chain = chosen.chain;
        create_tag = next_tag[chosen.chain];
        for (int s = 0; s < SLOTS; s++) begin
          logic [5:0] distance;
          distance = create_tag - entry_tag[s];
          if (entry_live[s] && entry_chain[s] == create_chain && (distance == 6'd0 || distance >= 6'd32))
            ok = 0;
        end
      end else begin
        bit found;
        found = 0;
        for (int c = 0; c < CHAINS; c++) begin
          bit used;
          used = 0;
          for (int s = 0; s < SLOTS; s++)
            if (entry_live[s] && entry_chain[s] == c)
              used = 1;
          if (!used && !found) begin
            found = 1;
            create_chain = c;
          end
        end
        ok = found;
        create_tag = next_tag[create_chain];
      end
      if (queue.size() >= QUEUE_DEPTH)
        ok = 0;
      if (ok)
        create = 1;
      else
        count(C_HOP_DROPS, 1);
      if (trace)
        $display("TRACE %0d R3 slot %0d %s chain %0d tag %0d addr %h: %s", edge_count, chosen.slot,
                 chosen.joined ? "joins" : "new", create_chain, create_tag, chosen.addr, ok ? "created" : "dropped");
    end

    // R2: address add
    for (int k = 0; k < 3; k++) begin
      next_r2[k] = r1[k];
      if (r1[k].valid) begin
        next_r2[k].addr = r1[k].value + {{35{r1[k].offset[12]}}, r1[k].offset};
        if (issued_now(r1[k].slot) || (r1[k].joined && chain_broadcast(r1[k].chain)))
          next_r2[k].valid = 0;
      end
    end

    // R1: slot state read and chain membership
    for (int k = 0; k < 3; k++) begin
      next_r1[k] = '0;
      returned_set[k] = 0;
      if (r0_valid[k]) begin
        logic [6:0] s;
        s = r0_slot[k];
        returned_set[k] = 1;
        if (trace)
          $display("TRACE %0d R1 return slot %0d data %h claimed %0d owed %0d live %0d in flight %0d pending %0d reissued %0d",
                   edge_count, s, r0_data[k], claimed[s], owed[s], entry_live[s], in_flight_candidate(s),
                   pending_bit[s], issued_now(s));
        if (issued_now(s))
          fail($sformatf("load return of slot %0d on the edge that reissues it", s));
        if (claimed[s] && canonical(r0_data[k]) && !owed[s] && !entry_live[s] && !in_flight_candidate(s)) begin
          if (control_bit(2, "hop candidate")) begin
            next_r1[k].valid = 1;
            next_r1[k].slot = s;
            next_r1[k].consumer = consumer_of[s];
            next_r1[k].value = r0_data[k][47:0];
            next_r1[k].offset = offset_of[s];
            next_r1[k].size = size_of[s];
            if (consumer_map_valid[s] && entry_live[consumer_map_producer[s]] && entry_consumer[consumer_map_producer[s]] == s) begin
              next_r1[k].joined = 1;
              next_r1[k].chain = entry_chain[consumer_map_producer[s]];
            end
            if (issued_now(s) || (next_r1[k].joined && chain_broadcast(next_r1[k].chain)))
              next_r1[k].valid = 0;
          end
        end
      end
    end

    // hop queue and request register
    transfer = r4_valid && hopreq_ready;
    if (transfer) begin
      count(C_HOPS, 1);
      hop_count++;
    end
    // A head marked cancelled at an earlier edge leaves the queue whether or not
    // R4 can load. A head covered by this cycle's broadcast is only marked, and
    // is not loaded.
    popped_valid = 0;
    discard = 0;
    popped = '0;
    if (queue.size() > 0) begin
      discard = queue[0].cancelled;
      if (discard || ((!r4_valid || hopreq_ready) && !covered(queue[0].chain, queue[0].tag))) begin
        popped = queue.pop_front();
        popped_valid = 1;
      end
    end
    for (int i = 0; i < queue.size(); i++)
      if (covered(queue[i].chain, queue[i].tag))
        queue[i].cancelled = 1;
    // A covered request in R4 stays on the port until it is taken, and its slot
    // owes the answer like any other.
    if (!r4_valid || hopreq_ready) begin
      r4_valid = popped_valid && !discard;
      r4 = popped_valid && !discard ? popped : '0;
    end else if (popped_valid && !discard)
      fail("model: a live queue head left without a load");
    if (popped_valid && discard)
      owed[popped.slot] = 0;
    if (trace)
      $display("TRACE %0d R4 %s slot %0d tag %0d ready %0d, queue %0d%s", edge_count, r4_valid ? "holds" : "empty",
               r4.slot, r4.tag, hopreq_ready, queue.size(), popped_valid && discard ?
               $sformatf(", discarded slot %0d", popped.slot) : "");
    for (int i = 0; i < 6; i++)
      if (trace && c0[i].valid)
        $display("TRACE %0d broadcast chain %0d tag %0d", edge_count, c0[i].chain, c0[i].tag);

    // hop data
    if (hop_data_valid) begin
      logic [6:0] s;
      s = hop_data_id[6:0];
      if (!owed[s])
        fail($sformatf("hop data for slot %0d that owes none", s));
      owed[s] = 0;
      if (entry_live[s] && entry_tag[s] == hop_data_id[12:7]) begin
        if (hop_data_error) begin
          entry_error[s] = 1;
        end else begin
          entry_data[s] = hop_data_value;
          entry_present[s] = 1;
        end
      end
    end

    // replay queue head out, then the planned bits in
    expected_rpl_valid = replay_queue.size() > 0;
    expected_rpl_slot = expected_rpl_valid ? replay_queue.pop_front() : '0;
    replay_entered = drain_count;
    for (int i = 0; i < drain_count; i++) begin
      int p;
      p = drain_order[i];
      replay_queue.push_back(entry_consumer[p]);
      pending_bit[p] = 0;
      pending_count--;
      if (trace)
        $display("TRACE %0d replay queue takes consumer %0d of entry %0d, %0d slots", edge_count, entry_consumer[p], p,
                 replay_queue.size());
    end
    if (drain_count > 0 && pending_count == 0)
      pending_empty_edge = edge_count;

    // cancel of hop-buffer entries by the broadcast of the last cycle
    for (int s = 0; s < SLOTS; s++) begin
      cancel_entry[s] = entry_live[s] && covered(entry_chain[s], entry_tag[s]);
      if (cancel_entry[s] && entry_hit_sent[s])
        mark_replay(7'(s));
    end
    for (int s = 0; s < SLOTS; s++)
      if (cancel_entry[s])
        entry_live[s] = 0;

    // entry end by reissue
    for (int k = 0; k < 3; k++)
      if (issue_end[k])
        entry_live[i0[k].slot] = 0;

    // verify result lands in the entry
    for (int k = 0; k < 3; k++)
      if (verify_mark[k]) begin
        entry_verified[verify_producer[k]] = 1;
        if (verify_hit_mark[k])
          entry_hit_sent[verify_producer[k]] = 1;
      end

    // slot state: issue clears, then claims
    for (int k = 0; k < 3; k++)
      if (i0[k].valid) begin
        claimed[i0[k].slot] = 0;
        returned[i0[k].slot] = 0;
        consumer_map_valid[i0[k].slot] = 0;
      end
    for (int k = 0; k < 3; k++)
      if (claim_ok[k]) begin
        logic [6:0] p;
        p = i2[k].producer;
        claimed[p] = 1;
        consumer_of[p] = i2[k].consumer;
        offset_of[p] = i2[k].offset;
        size_of[p] = i2[k].size;
        consumer_map_valid[i2[k].consumer] = 1;
        consumer_map_producer[i2[k].consumer] = p;
      end
    for (int k = 0; k < 3; k++)
      if (returned_set[k])
        returned[r0_slot[k]] = 1;

    // creation
    if (create) begin
      logic [6:0] s;
      s = chosen.slot;
      entry_live[s] = 1;
      entry_chain[s] = create_chain;
      entry_tag[s] = create_tag;
      entry_consumer[s] = chosen.consumer;
      entry_present[s] = 0;
      entry_error[s] = 0;
      entry_verified[s] = 0;
      entry_hit_sent[s] = 0;
      entry_addr[s] = chosen.addr;
      entry_size[s] = chosen.size;
      owed[s] = 1;
      next_tag[create_chain] = create_tag + 6'd1;
      queue.push_back('{slot: s, tag: create_tag, chain: create_chain, addr: chosen.addr, size: chosen.size,
                        cancelled: 1'b0});
    end

    expected_hopreq_valid = r4_valid;
    expected_hopreq_addr = r4_valid ? r4.addr : '0;
    expected_hopreq_size = r4_valid ? r4.size : '0;
    expected_hopreq_id = r4_valid ? {r4.tag, r4.slot} : '0;

    // table I2: word read, way match and claim candidate
    for (int k = 0; k < 3; k++) begin
      next_i2[k] = '0;
      if (i1[k].valid) begin
        void'(sweep_state(edge_count - 2, "lookup", sweeping));
        if (!sweeping)
          count(i1[k].lost ? C_LOOKUPS_LOST : C_LOOKUPS, 1);
        if (!sweeping && !i1[k].lost && i1[k].src_valid) begin
          result = outcome(visible_word(word_of(i1[k].pc)), tag_of(i1[k].pc));
          if (result.conf && !i1[k].killed) begin
            next_i2[k].valid = 1;
            next_i2[k].consumer = i1[k].slot;
            next_i2[k].producer = i1[k].src;
            next_i2[k].offset = result.offset;
            next_i2[k].size = result.size;
          end
        end
        // a reissue of the producer or consumer in I2 drops the claim
        if (next_i2[k].valid)
          for (int j = 0; j < 3; j++)
            if (i0[j].valid && (i0[j].slot == i1[k].src || i0[j].slot == i1[k].slot))
              next_i2[k].valid = 0;
      end
    end
    // I3 gating by predict_enable and the sweep
    for (int k = 0; k < 3; k++)
      if (next_i2[k].valid) begin
        void'(sweep_state(edge_count - 2, "claim", sweeping));
        if (sweeping || !control_bit(0, "claim"))
          next_i2[k].valid = 0;
      end

    // table I1: bank arbitration, after the trainer's forced operations
    plan_banks();
    for (int k = 0; k < 3; k++) begin
      next_i1[k] = i0[k];
      next_i1[k].lost = 0;
      next_i1[k].killed = 0;
      if (i0[k].valid) begin
        logic [10:0] wk;
        logic [10:0] w0;
        logic [10:0] w1;
        wk = word_of(i0[k].pc);
        w0 = word_of(i0[0].pc);
        w1 = word_of(i0[1].pc);
        if (k == 1)
          next_i1[k].lost = i0[0].valid && w0[10:8] == wk[10:8] && w0[7:0] != wk[7:0];
        if (k == 2) begin
          if (i0[0].valid && w0[10:8] == wk[10:8])
            next_i1[k].lost = w0[7:0] != wk[7:0];
          else
            next_i1[k].lost = i0[1].valid && w1[10:8] == wk[10:8] && w1[7:0] != wk[7:0];
        end
        if (plan_forced[wk[10:8]])
          next_i1[k].lost = 1;
        // only a younger load of the group can have taken the producer's slot
        for (int j = k + 1; j < 3; j++)
          if (i0[j].valid && i0[k].src_valid && i0[j].slot == i0[k].src)
            next_i1[k].killed = 1;
      end
    end

    // trainer: bank operations and T3
    buffer_edge();

    // trainer T1: window match, youngest first, and window update
    if (t0_valid[0] || t0_valid[1]) begin
      void'(sweep_state(edge_count - 1, "retire", sweeping));
      if (!sweeping) begin
        train_on = control_bit(1, "retire");
        if (!train_on) begin
          // Not matched and not counted. Whether the window takes the values is
          // not specified, so older entries are in doubt until the window refills.
          window_trust = 0;
          for (int k = 0; k < 2; k++)
            if (t0_valid[k] && canonical(t0_data[k]))
              window_ghost.push_back(t0_data[k][47:0]);
        end else begin
          values.delete();
          for (int w = 0; w < WINDOW; w++)
            values.push_back(window_value[w]);
          for (int k = 0; k < 2; k++) begin
            if (t0_valid[k]) begin
              bit found;
              bit doubt;
              logic [12:0] offset;
              found = 0;
              doubt = 0;
              offset = '0;
              if (k == 1 && t0_valid[0] && canonical(t0_data[0])) begin
                difference = t0_addr[1] - t0_data[0][47:0];
                if ($signed(difference) >= -4096 && $signed(difference) <= 4095) begin
                  found = 1;
                  offset = difference[12:0];
                end
              end
              for (int w = 0; w < WINDOW; w++) begin
                difference = t0_addr[k] - values[w];
                if (!found && $signed(difference) >= -4096 && $signed(difference) <= 4095) begin
                  if (w < window_trust) begin
                    found = 1;
                    offset = difference[12:0];
                  end else
                    doubt = 1;
                end
              end
              if (!found)
                foreach (window_ghost[g]) begin
                  difference = t0_addr[k] - window_ghost[g];
                  if ($signed(difference) >= -4096 && $signed(difference) <= 4095)
                    doubt = 1;
                end
              if (!found && doubt)
                fail($sformatf("retire of pc %h may match a window value whose place is unknown", t0_pc[k]));
              in_flight.push_back('{due: edge_count + 2, lane: 1'(k), found: found, word: word_of(t0_pc[k]),
                                    link: '{tag: tag_of(t0_pc[k]), offset: offset, size: t0_size[k]}});
            end
          end
          for (int k = 0; k < 2; k++)
            if (t0_valid[k] && canonical(t0_data[k])) begin
              for (int w = WINDOW - 1; w > 0; w--)
                window_value[w] = window_value[w-1];
              window_value[0] = t0_data[k][47:0];
              if (window_trust < WINDOW)
                window_trust++;
            end
          if (window_trust == WINDOW)
            window_ghost.delete();
        end
      end
    end

    // register stages
    for (int i = 0; i < 6; i++)
      c0[i] = next_c0[i];
    if (refutations > 0)
      count(C_REFUTATIONS, refutations);
    expected_rpl_busy = refutations > 0 || pending_count > 0 || replay_queue.size() > 0 || expected_rpl_valid;
    for (int k = 0; k < 3; k++) begin
      v2[k] = next_v2[k];
      v1[k] = next_v1[k];
      r2[k] = next_r2[k];
      r1[k] = next_r1[k];
      i2[k] = next_i2[k];
      i1[k] = next_i1[k];
    end
    count(C_CYCLES, 1);
  endtask

  // port capture at the edge; nothing is taken while the core is in reset
  task automatic capture(bit active);
    if (trace && active)
      for (int k = 0; k < 3; k++)
        if (iss_valid[k])
          $display("TRACE %0d I0 port %0d slot %0d pc %h src %0d %0d", edge_count, k, iss_slot[k], iss_pc[k],
                   iss_src_valid[k], iss_src_slot[k]);
    for (int k = 0; k < 3; k++) begin
      i0[k] = '0;
      i0[k].valid = active && iss_valid[k];
      i0[k].slot = iss_slot[k];
      i0[k].pc = iss_pc[k];
      i0[k].src_valid = iss_src_valid[k];
      i0[k].src = iss_src_slot[k];
      r0_valid[k] = active && ldret_valid[k];
      r0_slot[k] = ldret_slot[k];
      r0_data[k] = ldret_data[k];
      v0_valid[k] = active && agu_valid[k];
      v0_slot[k] = agu_slot[k];
      v0_addr[k] = agu_addr[k];
      v0_size[k] = agu_size[k];
    end
    for (int k = 0; k < 2; k++) begin
      t0_valid[k] = active && rtr_valid[k];
      t0_pc[k] = rtr_pc[k];
      t0_addr[k] = rtr_addr[k];
      t0_size[k] = rtr_size[k];
      t0_data[k] = rtr_data[k];
    end
    hop_data_valid = active && hopdat_valid;
    hop_data_id = hopdat_id;
    hop_data_error = hopdat_err;
    hop_data_value = hopdat_data;
  endtask

  task automatic record_history();
    int h;
    bit sweeping;
    h = int'(edge_count % HISTORY);
    for (int c = 0; c < COUNTERS; c++) begin
      history_lo[c][h] = count_lo[c];
      history_hi[c][h] = count_hi[c];
      history_raw[c][h] = count_raw[c];
    end
    sweeping = edge_count < sweep_end;
    if (in_reset)
      history_clearing[h] = 2'b01;
    else if (edge_count >= sweep_end - SWEEP_GUARD && edge_count <= sweep_end + SWEEP_GUARD)
      history_clearing[h] = 2'b11;
    else
      history_clearing[h] = sweeping ? 2'b10 : 2'b01;
    history_fifo[h] = in_reset ? 0 : replay_queue.size();
    history_time[h] = $realtime;
    history_control_a[h] = control_a;
    history_control_b[h] = control_b;
    history_reset[h] = in_reset;
  endtask

  always @(posedge clk) begin
    bit reset_now;
    edge_count++;
    reset_now = !reset_q2;
    reset_q2 = reset_q1;
    reset_q1 = rst_n;
    if (reset_now) begin
      reset_seen = 1;
      in_reset = 1;
      core_reset();
      capture(0);
      first_edge = edge_count + 1;
      sweep_end = first_edge + SWEEP_CYCLES - 1;
    end else begin
      in_reset = 0;
      if (reset_seen)
        core_edge();
      capture(reset_seen);
      port_edge();
    end
    record_history();
    check_reads();
  end

  // ------------------------------------------------------------------
  // output checks, half a cycle after the edge
  //
  // Exact: hop requests, verify answers, replays and rpl_busy, the register
  // map, the STATUS replay count and the counters, the trainer's bank use
  // included. Bounds: counters read while they move (any value they held from
  // four edges before the access to four after it).

  always @(negedge clk) begin
    if (reset_seen) begin
      int h;
      h = int'(edge_count % HISTORY);
      history_busy[h] = rpl_busy === 1'b1 ? 2'b10 : 2'b01;
      checks++;
      if (in_reset) begin
        if (hopreq_valid !== 1'b0 || hopreq_addr !== '0 || hopreq_size !== '0 || hopreq_id !== '0)
          fail("hop request outputs not low in reset");
        for (int k = 0; k < 3; k++)
          if (vfy_valid[k] !== 1'b0 || vfy_slot[k] !== '0 || vfy_hit[k] !== 1'b0 || vfy_data[k] !== '0)
            fail($sformatf("verify %0d outputs not low in reset", k));
        if (rpl_valid !== 1'b0 || rpl_slot !== '0 || rpl_busy !== 1'b0)
          fail("replay outputs not low in reset");
      end else begin
        check_hop_request();
        check_verify();
        check_replay();
      end
    end
  end

  function automatic void check_hop_request();
    if (hopreq_valid !== expected_hopreq_valid || hopreq_addr !== expected_hopreq_addr || hopreq_size !== expected_hopreq_size
        || hopreq_id !== expected_hopreq_id)
      fail($sformatf("hop request valid %b addr %h size %0d id %h (tag %0d slot %0d), expected %b %h %0d %h (tag %0d slot %0d)",
                     hopreq_valid, hopreq_addr, hopreq_size, hopreq_id, hopreq_id[12:7], hopreq_id[6:0],
                     expected_hopreq_valid, expected_hopreq_addr, expected_hopreq_size, expected_hopreq_id, expected_hopreq_id[12:7],
                     expected_hopreq_id[6:0]));
  endfunction

  function automatic void check_verify();
    for (int k = 0; k < 3; k++)
      if (vfy_valid[k] !== expected_vfy_valid[k] || vfy_slot[k] !== expected_vfy_slot[k] || vfy_hit[k] !== expected_vfy_hit[k]
          || vfy_data[k] !== expected_vfy_data[k])
        fail($sformatf("verify %0d valid %b slot %0d hit %b data %h, expected %b %0d %b %h", k, vfy_valid[k],
                       vfy_slot[k], vfy_hit[k], vfy_data[k], expected_vfy_valid[k], expected_vfy_slot[k], expected_vfy_hit[k],
                       expected_vfy_data[k]));
  endfunction

  // Replays are exact: the slot of the queue head at every edge, in the order
  // of entry, and rpl_busy while a refutation, a pending bit or a queued or
  // sent slot is there.
  function automatic void check_replay();
    if (rpl_valid !== expected_rpl_valid || rpl_slot !== expected_rpl_slot)
      fail($sformatf("replay valid %b slot %0d, expected %b %0d (%0d slots queued, %0d bits pending)", rpl_valid,
                     rpl_slot, expected_rpl_valid, expected_rpl_slot, replay_queue.size(), pending_count));
    if (expected_rpl_valid)
      count(C_REPLAYS, 1);
    if (rpl_busy !== expected_rpl_busy)
      fail($sformatf("rpl_busy %b, expected %b (refutation registered %b, %0d bits pending, %0d slots queued)",
                     rpl_busy, expected_rpl_busy, c0[0].valid, pending_count, replay_queue.size()));
  endfunction

  // ------------------------------------------------------------------
  // register port: reset of its own domain, the core side's access, and the
  // handshake seen at the pins

  always @(posedge rp_clk) begin
    bit reset_now;
    reset_now = !rp_reset_q2;
    rp_reset_q2 = rp_reset_q1;
    rp_reset_q1 = rp_rst_n;
    rp_in_reset = reset_now;
    if (reset_now)
      rp_reset_seen = 1;
  end

  // the port's own reset, or its synchronizer on the way into or out of it
  function automatic bit port_reset_near();
    return rp_in_reset || rp_reset_q1 !== 1'b1 || rp_reset_q2 !== 1'b1 || rp_was_reset;
  endfunction

  // request rises: edge and time for the core side, and the CONTROL candidates
  always @(posedge rp_req) begin
    request_edge = edge_count;
    request_time = $realtime;
    core_request = 1;
    core_we = rp_we;
    core_addr = rp_addr;
    core_wdata = rp_wdata;
    core_first = -1;
    core_last = -1;
    core_made_first = -1;
    core_made_last = -1;
    core_undone = 0;
    core_in_doubt = 0;
    if (reset_seen && rp_we === 1'b1 && rp_addr == 8'h01) begin
      control_a = control_b;
      control_b = rp_wdata[2:0];
    end
  end

  // A request that falls before its access may be served or not, and the
  // candidates taken at its rise allow for both.
  always @(negedge rp_req)
    core_request = 0;

  // The synchronized request is seen two edges after the first edge that
  // samples it high, and a rise in the same time step as a clk edge may be
  // sampled at that edge or the next. Edges in reset make no access.
  task automatic port_edge();
    if (!core_request)
      return;
    if (core_first < 0 && edge_count >= request_edge + 2) begin
      if (history_time[int'(request_edge % HISTORY)] == request_time) begin
        core_first = request_edge + 2;
        core_last = request_edge + 3;
      end else if (history_time[int'((request_edge + 1) % HISTORY)] == request_time) begin
        core_first = request_edge + 3;
        core_last = request_edge + 4;
      end else begin
        core_first = request_edge + 3;
        core_last = request_edge + 3;
      end
    end
    if (core_first >= 0 && core_made_first < 0 && edge_count >= core_first)
      core_made_first = edge_count;
    if (core_last >= 0 && core_made_last < 0 && edge_count >= core_last)
      core_made_last = edge_count;
  endtask

  // A core reset undoes a CONTROL write already made, and a write not yet
  // made waits for the end of the reset. When the reset falls between the two
  // possible access edges, both values stay allowed.
  task automatic port_reset();
    if (!core_request || core_we !== 1'b1 || core_addr != 8'h01)
      return;
    if (core_made_last >= 0)
      core_undone = 1;
    else begin
      control_b = core_wdata[2:0];
      core_in_doubt = core_made_first >= 0;
    end
  endtask

  always @(negedge rp_clk) begin
    if (rp_reset_seen && reset_seen) begin
      if (rp_in_reset && (rp_ack !== 1'b0 || rp_rdata !== '0))
        fail("register port outputs not low in its reset");

      // request rises: the access starts
      if (rp_req === 1'b1 && !rp_req_seen) begin
        if (access_open)
          fail("register request raised again before the last access ended");
        access_open = 1;
        access_acked = 0;
        access_we = rp_we;
        access_addr = rp_addr;
        access_wdata = rp_wdata;
        access_t_req = edge_count;
        // events up to two cycles before the clear edge may still be counted after it
        for (int c = 0; c < COUNTERS; c++)
          clear_snapshot[c] = edge_count > READ_SLACK ? history_raw[c][int'((edge_count - READ_SLACK) % HISTORY)]
                                                      : 0;
      end

      // Acknowledge rises: the access is done. It rises once for each request
      // and only while the request is high, unless the port's own reset cut the
      // handshake short.
      if (rp_ack === 1'b1 && !rp_ack_seen) begin
        if (!access_open || rp_req !== 1'b1) begin
          if (!port_reset_near())
            fail("rp_ack rises without a request");
        end
        else if (!access_acked) begin
          access_acked = 1;
          if (core_made_last < 0)
            fail("rp_ack rises before the core side made the access");
          else if (!access_we)
            reads_due.push_back('{addr: access_addr, rdata: rp_rdata, t_req: access_t_req, t_ack: edge_count,
                                  first: core_made_first, last: core_made_last});
          else if (rp_rdata !== '0)
            fail($sformatf("rp_rdata %h after a write, expected 0", rp_rdata));
          if (access_we && access_addr == 8'h01 && !core_undone) begin
            control_a = core_in_doubt ? 3'b111 : access_wdata[2:0];
            control_b = access_wdata[2:0];
            if (access_wdata[31])
              clear_counters(0);
          end
        end
      end

      // acknowledge falls with the request still high: only the port's own reset does that
      if (rp_ack !== 1'b1 && rp_ack_seen && rp_req === 1'b1 && access_open) begin
        if (!port_reset_near())
          fail("rp_ack falls while the request is high");
        access_acked = 0;
      end

      // request falls: the access ends, perhaps without an acknowledge
      if (rp_req !== 1'b1 && rp_req_seen) begin
        if (access_open && !access_acked && access_we && access_addr == 8'h01 && access_wdata[31])
          clear_counters(1);
        access_open = 0;
      end
    end
    if (rp_reset_seen && reset_seen && !rp_in_reset && !rp_was_reset && rp_rdata !== rp_rdata_seen
        && !(rp_ack === 1'b1 && !rp_ack_seen))
      fail($sformatf("rp_rdata changed from %h to %h without a new acknowledge", rp_rdata_seen, rp_rdata));
    rp_was_reset = rp_in_reset;
    rp_req_seen = rp_req === 1'b1;
    rp_ack_seen = rp_ack === 1'b1;
    rp_rdata_seen = rp_rdata;
  end

  // A clear lands on one edge between the request and the acknowledge, or
  // perhaps never when the request was withdrawn.
  function automatic void clear_counters(bit maybe);
    for (int c = 0; c < COUNTERS; c++) begin
      longint since;
      since = count_raw[c] - clear_snapshot[c];
      if (since < 0)
        since = count_raw[c];
      count_lo[c] = 0;
      if (!maybe)
        count_hi[c] = since;
    end
  endfunction

  // A read returns what the register held after the edge before its access.
  // It is checked once the edges around the access are known, against those
  // edges and no further than the nearest core reset on either side.
  function automatic void check_reads();
    while (reads_due.size() > 0 && reads_due[0].t_ack + READ_SLACK <= edge_count) begin
      read_t r;
      longint from;
      longint to;
      r = reads_due.pop_front();
      from = r.first - 1 - READ_SLACK;
      to = r.last - 1 + READ_SLACK;
      if (from < 1)
        from = 1;
      if (edge_count - from >= HISTORY) begin
        fail($sformatf("register read of %h took %0d edges, beyond the model's history", r.addr, edge_count - from));
      end else begin
        for (longint e = r.first - 1; e > from; e--)
          if (reset_start(e)) begin
            from = e;
            break;
          end
        for (longint e = r.last; e <= to; e++)
          if (reset_start(e)) begin
            to = e - 1;
            break;
          end
        check_read(r, from, to);
      end
      reads_checked++;
    end
  endfunction

  function automatic bit reset_start(longint e);
    return history_reset[int'(e % HISTORY)] && !history_reset[int'((e - 1) % HISTORY)];
  endfunction

  function automatic void check_read(read_t r, longint from, longint to);
    bit ok;
    longint lo;
    longint hi;
    int h;
    logic [1:0] clearing;
    logic [1:0] busy;
    bit count_seen;
    ok = 1;
    case (r.addr)
      8'h00: ok = r.rdata == ID_VALUE;
      8'h01: begin
        ok = 0;
        for (longint e = from; e <= to; e++) begin
          h = int'(e % HISTORY);
          if (r.rdata == {29'd0, history_control_a[h]} || r.rdata == {29'd0, history_control_b[h]})
            ok = 1;
        end
      end
      8'h02: begin
        clearing = '0;
        busy = '0;
        count_seen = 0;
        for (longint e = from; e <= to; e++) begin
          h = int'(e % HISTORY);
          clearing |= history_clearing[h];
          busy |= history_busy[h];
        end
        // STATUS shows the replay queue as it was before the access edge
        for (longint e = r.first; e <= r.last; e++)
          if (history_fifo[int'((e - 1) % HISTORY)] == int'(r.rdata[13:8]))
            count_seen = 1;
        ok = r.rdata[31:14] == '0 && r.rdata[7:2] == '0 && clearing[r.rdata[0]] && busy[r.rdata[1]] && count_seen;
        if (!ok)
          fail($sformatf("STATUS read %h: clearing %b, rpl_busy %b and replay count %0d, %s %0d%s", r.rdata,
                         r.rdata[0], r.rdata[1], r.rdata[13:8], "which the queue did not hold before edge", r.first,
                         r.first < r.last ? $sformatf(" or %0d", r.last) : ""));
        return;
      end
      default: begin
        if (r.addr >= 8'h10 && r.addr < 8'h10 + COUNTERS) begin
          int c;
          c = r.addr - 8'h10;
          lo = UNKNOWN_COUNT;
          hi = 0;
          for (longint e = from; e <= to; e++) begin
            h = int'(e % HISTORY);
            if (history_lo[c][h] < lo)
              lo = history_lo[c][h];
            if (history_hi[c][h] > hi)
              hi = history_hi[c][h];
          end
          ok = longint'(r.rdata) >= lo && longint'(r.rdata) <= hi;
          if (!ok)
            fail($sformatf("register %h read %0d, expected %0d..%0d", r.addr, r.rdata, lo, hi));
          return;
        end
        ok = r.rdata == '0;
      end
    endcase
    if (!ok)
      fail($sformatf("register %h read %h", r.addr, r.rdata));
  endfunction

endmodule
