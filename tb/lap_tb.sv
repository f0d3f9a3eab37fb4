// Self-checking top-level testbench of lap

// lowered only to see the replay queue check fail
`ifndef REPLAY_QUEUE_BOUND
`define REPLAY_QUEUE_BOUND 32
`endif

module lap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAL = 4096;
  localparam int SLOTS = 128;
  localparam logic [63:0] NOT_A_POINTER = 64'h8000_5A5A_0000_0000;
  localparam int REPLAY_QUEUE_BOUND = `REPLAY_QUEUE_BOUND;

  // ------------------------------------------------------------------
  // plusargs and clocks

  string test_name;
  int seed = 1;
  real period_ns = 1.25;
  real rp_period_ns = 10.0;
  longint watchdog_cycles;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;

  // the rp_clk phase keeps the two clocks' edges apart
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rp_period_ns=%f", rp_period_ns));
    fork
      begin
        #0.001;
        forever begin
          #(period_ns / 2.0);
          clk = ~clk;
        end
      end
      begin
        #3.7;
        forever begin
          rp_clk = ~rp_clk;
          #(rp_period_ns / 2.0);
        end
      end
    join_none
  end

  // ------------------------------------------------------------------
  // ports

  logic        rst_n = 1'b0;
  logic        rp_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        ldret0_valid, ldret1_valid, ldret2_valid;
  logic [6:0]  ldret0_slot, ldret1_slot, ldret2_slot;
  logic [63:0] ldret0_data, ldret1_data, ldret2_data;
  logic        hopdat_valid;
  logic [12:0] hopdat_id;
  logic        hopdat_err;
  logic [63:0] hopdat_data;
  logic        hopreq_valid;
  logic [47:0] hopreq_addr;
  logic [1:0]  hopreq_size;
  logic [12:0] hopreq_id;
  logic        hopreq_ready;
  logic        agu0_valid, agu1_valid, agu2_valid;
  logic [6:0]  agu0_slot, agu1_slot, agu2_slot;
  logic [47:0] agu0_addr, agu1_addr, agu2_addr;
  logic [1:0]  agu0_size, agu1_size, agu2_size;
  logic        vfy0_valid, vfy1_valid, vfy2_valid;
  logic [6:0]  vfy0_slot, vfy1_slot, vfy2_slot;
  logic        vfy0_hit, vfy1_hit, vfy2_hit;
  logic [63:0] vfy0_data, vfy1_data, vfy2_data;
  logic        iss0_valid, iss1_valid, iss2_valid;
  logic [6:0]  iss0_slot, iss1_slot, iss2_slot;
  logic [47:0] iss0_pc, iss1_pc, iss2_pc;
  logic        iss0_src_valid, iss1_src_valid, iss2_src_valid;
  logic [6:0]  iss0_src_slot, iss1_src_slot, iss2_src_slot;
  logic        rtr0_valid, rtr1_valid;
  logic [47:0] rtr0_pc, rtr1_pc;
  logic [47:0] rtr0_addr, rtr1_addr;
  logic [1:0]  rtr0_size, rtr1_size;
  logic [63:0] rtr0_data, rtr1_data;
  logic        rpl_valid;
  logic [6:0]  rpl_slot;
  logic        rpl_busy;
  logic        rp_req = 1'b0;
  logic        rp_we = 1'b0;
  logic [7:0]  rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  lap dut (.*);

  lap_model model (.*);

  // ------------------------------------------------------------------
  // time base: `cycle` counts rising clock edges

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // random numbers from the bench's own generator, so that every simulator
  // draws the same stimulus for one seed

  logic [31:0] random_state = 32'h1234_5678;
  bit random_trace = $test$plusargs("random_trace");

  function automatic int unsigned random32();
    logic [31:0] x;
    x = random_state == 0 ? 32'h1 : random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    if (random_trace)
      $display("RANDOM %0t %h", $time, x);
    return x;
  endfunction

  // ------------------------------------------------------------------
  // errors and cases

  int tb_errors = 0;
  longint refuting_misses = 0;
  int dr7_errors = 0;
  int replay_queue_slots = 0;
  int replay_queue_peak = 0;
  int replay_queue_case_peak = 0;
  int replay_queue_errors = 0;
  longint replays_sent = 0;
  int replays_of [SLOTS];
  string case_id = "";
  int case_errors_at_start;
  int case_checks_at_start;
  int case_count = 0;

  function automatic void fail(string message);
    tb_errors++;
    if (tb_errors <= 30)
      $display("ERROR tb cycle %0d (%0t) [%s]: %s", cycle, $time, case_id, message);
  endfunction

  function automatic int all_errors();
    return tb_errors + model.errors;
  endfunction

  // for diagnosis only: +skip=ID leaves a case out
  function automatic bit skipped(string id);
    string name;
    return $value$plusargs("skip=%s", name) && name == id;
  endfunction

  function automatic void case_begin(string id, string title);
    case_id = id;
    case_errors_at_start = all_errors();
    case_checks_at_start = model.checks;
    $display("CASE %s %s: start at cycle %0d", id, title, cycle);
  endfunction

  function automatic void case_end();
    int found;
    found = all_errors() - case_errors_at_start;
    $display("CASE %s: %s, %0d cycles checked, %0d errors", case_id, found == 0 ? "pass" : "FAIL",
             model.checks - case_checks_at_start, found);
    case_count++;
    case_id = "";
  endfunction


  task automatic wait_cycles(longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint e);
    while (cycle < e)
      @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // stimulus calendar, indexed by the edge that samples it

  typedef struct packed {
    logic        valid;
    logic [6:0]  slot;
    logic [47:0] pc;
    logic        src_valid;
    logic [6:0]  src;
  } issue_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  slot;
    logic [63:0] data;
  } return_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  slot;
    logic [47:0] addr;
    logic [1:0]  size;
  } agu_t;

  // `owner` is the slot that the retire frees, for the random program
  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [47:0] addr;
    logic [1:0]  size;
    logic [63:0] data;
    logic        owned;
    logic [6:0]  owner;
  } retire_t;

  issue_t  cal_issue [CAL][3];
  return_t cal_return [CAL][3];
  agu_t    cal_agu [CAL][3];
  retire_t cal_retire [CAL][2];
  bit      cal_ready_low [CAL];
  longint  scheduled_last = 0;
  retire_t retire_backlog [$];
  longint  slot_retired [SLOTS];

  function automatic int cal_index(longint e);
    if (e < cycle + 2 || e >= cycle + CAL - 2)
      fail($sformatf("stimulus for edge %0d scheduled at cycle %0d", e, cycle));
    if (e > scheduled_last)
      scheduled_last = e;
    return int'(e % CAL);
  endfunction

  function automatic void at_issue(longint e, int port, logic [6:0] slot, logic [47:0] pc, bit src_valid,
                                   logic [6:0] src);
    int i;
    i = cal_index(e);
    if (cal_issue[i][port].valid)
      fail($sformatf("issue port %0d booked twice at edge %0d", port, e));
    cal_issue[i][port] = '{valid: 1'b1, slot: slot, pc: pc, src_valid: src_valid, src: src_valid ? src : 7'd0};
  endfunction

  function automatic void at_return(longint e, int pipe, logic [6:0] slot, logic [63:0] data);
    int i;
    i = cal_index(e);
    if (cal_return[i][pipe].valid)
      fail($sformatf("return pipe %0d booked twice at edge %0d", pipe, e));
    cal_return[i][pipe] = '{valid: 1'b1, slot: slot, data: data};
  endfunction

  function automatic void at_agu(longint e, int port, logic [6:0] slot, logic [47:0] addr, logic [1:0] size);
    int i;
    i = cal_index(e);
    if (cal_agu[i][port].valid)
      fail($sformatf("agu port %0d booked twice at edge %0d", port, e));
    cal_agu[i][port] = '{valid: 1'b1, slot: slot, addr: addr, size: size};
  endfunction

  function automatic void at_retire(longint e, int k, logic [47:0] pc, logic [47:0] addr, logic [1:0] size,
                                    logic [63:0] data);
    int i;
    i = cal_index(e);
    if (cal_retire[i][k].valid)
      fail($sformatf("retire %0d booked twice at edge %0d", k, e));
    cal_retire[i][k] = '{valid: 1'b1, pc: pc, addr: addr, size: size, data: data, owned: 1'b0, owner: 7'd0};
  endfunction

  function automatic void at_retire_slot(longint e, int k, logic [47:0] pc, logic [47:0] addr, logic [1:0] size,
                                         logic [63:0] data, logic [6:0] slot);
    at_retire(e, k, pc, addr, size, data);
    cal_retire[int'(e % CAL)][k].owned = 1;
    cal_retire[int'(e % CAL)][k].owner = slot;
  endfunction

  function automatic bit issue_free(longint e, int port);
    return !cal_issue[int'(e % CAL)][port].valid;
  endfunction

  function automatic bit return_free(longint e, int pipe);
    return !cal_return[int'(e % CAL)][pipe].valid;
  endfunction

  function automatic bit agu_free(longint e, int port);
    return !cal_agu[int'(e % CAL)][port].valid;
  endfunction

  // ------------------------------------------------------------------
  // hop request handshake and the L1D behind it

  typedef struct {
    logic [12:0] id;
    logic [47:0] addr;
    longint      due;
    bit          err;
    longint      accepted;
  } pending_t;

  // ready: 0 always, 1 toggling, 2 random, with cal_ready_low on top
  int ready_mode = 0;
  int ready_percent = 50;
  int latency_min = 2;
  int latency_max = 6;
  int error_percent = 0;
  int slot_latency [SLOTS];
  int slot_error [SLOTS];
  pending_t l1d [$];
  longint hop_requests = 0;
  longint hop_answers = 0;
  logic [63:0] memory [logic [47:0]];
  bit slot_in_flight [SLOTS];
  int taken_count [SLOTS];
  longint taken_edge [SLOTS];
  longint answered_edge [SLOTS];

  // a consumer that sends its AGU with the address and size of its producer's
  // request, as a load whose prediction was right
  bit verify_on [SLOTS];
  logic [6:0] verify_by [SLOTS];

  initial
    for (int s = 0; s < SLOTS; s++) begin
      slot_latency[s] = -1;
      slot_error[s] = -1;
      replays_of[s] = 0;
      slot_in_flight[s] = 0;
      slot_retired[s] = 0;
      taken_count[s] = 0;
      taken_edge[s] = -1;
      answered_edge[s] = -1;
      verify_on[s] = 0;
    end

  function automatic logic [63:0] mem_read(logic [47:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return {16'h9E37, addr} ^ {addr[15:0], 48'h0};
  endfunction

  function automatic bit ready_for(longint e);
    if (cal_ready_low[int'(e % CAL)])
      return 0;
    case (ready_mode)
      1: return e[0];
      2: return (random32() % 100) < ready_percent;
      default: return 1;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // DR-16: a request offered without ready stays on the port unchanged. The
  // driver calls this, because it knows the ready of the next edge.

  logic        offered_valid = 1'b0;
  logic [47:0] offered_addr;
  logic [1:0]  offered_size;
  logic [12:0] offered_id;
  logic        offered_ready;
  longint      held_requests = 0;
  int          handshake_errors = 0;

  function automatic void hold_check(logic ready);
    if (model.reset_seen && !model.in_reset && offered_valid && !offered_ready) begin
      held_requests++;
      assert (hopreq_valid === 1'b1 && hopreq_addr === offered_addr && hopreq_size === offered_size
              && hopreq_id === offered_id)
      else begin
        handshake_errors++;
        fail($sformatf("DR-16: hop request id %h addr %h size %0d became valid %b id %h addr %h size %0d %s",
                       offered_id, offered_addr, offered_size, hopreq_valid, hopreq_id, hopreq_addr, hopreq_size,
                       "without ready"));
      end
    end
    offered_valid = hopreq_valid === 1'b1 && model.reset_seen && !model.in_reset;
    offered_addr = hopreq_addr;
    offered_size = hopreq_size;
    offered_id = hopreq_id;
    offered_ready = ready;
  endfunction

  // ------------------------------------------------------------------
  // drive the inputs for the next edge, half a cycle ahead

  bit responder_on = 1;

  always @(negedge clk) begin
    longint e;
    int i;
    issue_t issue_now [3];
    return_t return_now [3];
    agu_t agu_now [3];
    retire_t retire_now [2];
    bit ready;
    e = cycle + 1;
    i = int'(e % CAL);
    for (int k = 0; k < 3; k++) begin
      issue_now[k] = cal_issue[i][k];
      return_now[k] = cal_return[i][k];
      agu_now[k] = cal_agu[i][k];
      cal_issue[i][k] = '0;
      cal_return[i][k] = '0;
      cal_agu[i][k] = '0;
    end
    for (int k = 0; k < 2; k++) begin
      if (cal_retire[i][k].valid)
        retire_backlog.push_back(cal_retire[i][k]);
      cal_retire[i][k] = '0;
    end

    // no load retires while rpl_busy is high
    retire_now[0] = '0;
    retire_now[1] = '0;
    if (rpl_busy !== 1'b1 || !rst_n) begin
      for (int k = 0; k < 2; k++)
        if (retire_backlog.size() > 0) begin
          retire_now[k] = retire_backlog.pop_front();
          if (retire_now[k].owned)
            slot_retired[retire_now[k].owner] = e;
        end
    end

    iss0_valid = issue_now[0].valid; iss0_slot = issue_now[0].slot; iss0_pc = issue_now[0].pc;
    iss0_src_valid = issue_now[0].src_valid; iss0_src_slot = issue_now[0].src;
    iss1_valid = issue_now[1].valid; iss1_slot = issue_now[1].slot; iss1_pc = issue_now[1].pc;
    iss1_src_valid = issue_now[1].src_valid; iss1_src_slot = issue_now[1].src;
    iss2_valid = issue_now[2].valid; iss2_slot = issue_now[2].slot; iss2_pc = issue_now[2].pc;
    iss2_src_valid = issue_now[2].src_valid; iss2_src_slot = issue_now[2].src;
    ldret0_valid = return_now[0].valid; ldret0_slot = return_now[0].slot; ldret0_data = return_now[0].data;
    ldret1_valid = return_now[1].valid; ldret1_slot = return_now[1].slot; ldret1_data = return_now[1].data;
    ldret2_valid = return_now[2].valid; ldret2_slot = return_now[2].slot; ldret2_data = return_now[2].data;
    agu0_valid = agu_now[0].valid; agu0_slot = agu_now[0].slot; agu0_addr = agu_now[0].addr;
    agu0_size = agu_now[0].size;
    agu1_valid = agu_now[1].valid; agu1_slot = agu_now[1].slot; agu1_addr = agu_now[1].addr;
    agu1_size = agu_now[1].size;
    agu2_valid = agu_now[2].valid; agu2_slot = agu_now[2].slot; agu2_addr = agu_now[2].addr;
    agu2_size = agu_now[2].size;
    rtr0_valid = retire_now[0].valid; rtr0_pc = retire_now[0].pc; rtr0_addr = retire_now[0].addr; rtr0_size = retire_now[0].size;
    rtr0_data = retire_now[0].data;
    rtr1_valid = retire_now[1].valid; rtr1_pc = retire_now[1].pc; rtr1_addr = retire_now[1].addr; rtr1_size = retire_now[1].size;
    rtr1_data = retire_now[1].data;

    // the L1D takes a request on an edge with valid and ready, and answers it once
    ready = ready_for(e);
    hopreq_ready = ready;
    hold_check(ready);
    if (!rst_n) begin
      l1d.delete();
      for (int s = 0; s < SLOTS; s++)
        slot_in_flight[s] = 0;
    end else if (responder_on && model.reset_seen && !model.in_reset && hopreq_valid === 1'b1 && ready) begin
      pending_t p;
      int latency;
      logic [6:0] s;
      s = hopreq_id[6:0];
      if (slot_in_flight[s])
        fail($sformatf("second hop request for slot %0d while one is outstanding", s));
      slot_in_flight[s] = 1;
      taken_count[s]++;
      taken_edge[s] = e;
      latency = slot_latency[s] >= 0 ? slot_latency[s] : latency_min + int'(random32() % (latency_max - latency_min + 1));
      p.id = hopreq_id;
      p.addr = hopreq_addr;
      p.due = e + latency;
      p.err = slot_error[s] >= 0 ? slot_error[s] != 0 : (random32() % 100) < error_percent;
      p.accepted = e;
      slot_latency[s] = -1;
      slot_error[s] = -1;
      if (verify_on[s]) begin
        void'(book_agu(e + 4, verify_by[s], hopreq_addr, hopreq_size));
        verify_on[s] = 0;
      end
      l1d.push_back(p);
      hop_requests++;
    end
    hopdat_valid = 0;
    hopdat_id = '0;
    hopdat_err = 0;
    hopdat_data = '0;
    if (rst_n)
      for (int j = 0; j < l1d.size(); j++)
        if (l1d[j].due <= e && l1d[j].accepted < e) begin
          hopdat_valid = 1;
          hopdat_id = l1d[j].id;
          hopdat_err = l1d[j].err;
          hopdat_data = l1d[j].err ? 64'hBAD0_BAD0_BAD0_BAD0 : mem_read(l1d[j].addr);
          slot_in_flight[l1d[j].id[6:0]] = 0;
          answered_edge[l1d[j].id[6:0]] = e;
          l1d.delete(j);
          hop_answers++;
          break;
        end
  end

  // ------------------------------------------------------------------
  // last verify answer of each slot, with rpl_busy on its edge

  longint      answer_edge [SLOTS];
  logic        answer_hit [SLOTS];
  logic [63:0] answer_data [SLOTS];
  logic        answer_busy [SLOTS];
  longint      busy_cycles = 0;

  function automatic void note_answer(logic valid, logic [6:0] slot, logic hit, logic [63:0] data);
    if (valid === 1'b1) begin
      answer_edge[slot] = cycle;
      answer_hit[slot] = hit;
      answer_data[slot] = data;
      answer_busy[slot] = rpl_busy;
    end
  endfunction

  always @(negedge clk) begin
    note_answer(vfy0_valid, vfy0_slot, vfy0_hit, vfy0_data);
    note_answer(vfy1_valid, vfy1_slot, vfy1_hit, vfy1_data);
    note_answer(vfy2_valid, vfy2_slot, vfy2_hit, vfy2_data);
    if (rpl_busy === 1'b1)
      busy_cycles++;
  end

  function automatic void expect_answer(logic [6:0] slot, longint at, bit hit, logic [63:0] data, bit busy);
    if (answer_edge[slot] != at)
      fail($sformatf("no verify answer for slot %0d at edge %0d (last at %0d)", slot, at, answer_edge[slot]));
    else if (answer_hit[slot] !== hit || answer_data[slot] !== (hit ? data : 64'd0) || answer_busy[slot] !== busy)
      fail($sformatf("verify of slot %0d at edge %0d: hit %b data %h rpl_busy %b, expected %b %h %b", slot, at,
                     answer_hit[slot], answer_data[slot], answer_busy[slot], hit, hit ? data : 64'd0, busy));
    $display("%s: slot %0d answered at edge %0d, hit %b, data %h, rpl_busy %b", case_id, slot, answer_edge[slot],
             answer_hit[slot], answer_data[slot], answer_busy[slot]);
  endfunction

  initial
    for (int s = 0; s < SLOTS; s++)
      answer_edge[s] = -1;

  // ------------------------------------------------------------------
  // register port requester, in rp_clk

  // one requester at a time
  bit rp_lock = 0;

  // `at_once` raises the request without waiting for an rp_clk edge
  task automatic reg_access(bit we, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit at_once = 0);
    int guard;
    while (rp_lock)
      @(posedge rp_clk);
    rp_lock = 1;
    while (rp_ack !== 1'b0)
      @(negedge rp_clk);
    if (!at_once) begin
      @(posedge rp_clk);
      #1;
    end
    rp_we = we;
    rp_addr = addr;
    rp_wdata = wdata;
    rp_req = 1'b1;
    guard = 0;
    do begin
      @(negedge rp_clk);
      guard++;
    end while (rp_ack !== 1'b1 && guard < 400);
    if (guard >= 400)
      fail($sformatf("register access to %h not acknowledged", addr));
    rdata = rp_rdata;
    @(posedge rp_clk);
    #1;
    rp_req = 1'b0;
    guard = 0;
    do begin
      @(negedge rp_clk);
      guard++;
    end while (rp_ack !== 1'b0 && guard < 400);
    if (guard >= 400)
      fail($sformatf("register access to %h: acknowledge stuck high", addr));
    rp_lock = 0;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(0, addr, '0, rdata);
  endtask

  // a read raised at once, for the first cycle after a reset
  task automatic reg_read_at_once(logic [7:0] addr, output logic [31:0] rdata);
    reg_access(0, addr, '0, rdata, 1);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, addr, wdata, unused);
  endtask

  // ------------------------------------------------------------------
  // program building blocks

  localparam logic [47:0] TRAIN_PC = 48'h0055_0000_7FF8;

  longint training_index = 0;
  longint node_index = 0;
  longint slot_cursor = 0;

  // a PC that folds to the given bank, row and tag
  function automatic logic [47:0] make_pc(int bank, int row, int tag);
    logic [23:0] f;
    logic [23:0] high;
    f = {tag[12:0], row[7:0], bank[2:0]};
    high = 24'h40_0000 ^ {tag[3:0], 20'h0};
    return {high, f ^ high};
  endfunction

  function automatic logic [47:0] sext(logic [12:0] offset);
    return {{35{offset[12]}}, offset};
  endfunction

  // node addresses 1 MiB apart, so that no value is near another node
  function automatic logic [47:0] new_node();
    node_index++;
    return 48'h1000_0000_0000 + 48'(node_index) * 48'h10_0000;
  endfunction

  // access size of a load, known to the core by its PC; 8 bytes unless trained otherwise
  logic [1:0] pc_size [logic [47:0]];

  function automatic logic [1:0] load_size(logic [47:0] pc);
    return pc_size.exists(pc) ? pc_size[pc] : 2'd3;
  endfunction

  // Train each link with eight offsets seen at retire: the first fills the way,
  // the next seven raise it to confidence 7. The first update is given time to
  // fetch its word, so that the others merge into the buffered word.
  task automatic train_links(logic [47:0] pcs [], logic [12:0] offsets [], logic [1:0] sizes []);
    longint e;
    int n;
    n = pcs.size();
    for (int l = 0; l < n; l++)
      pc_size[pcs[l]] = sizes[l];
    for (int rep = 0; rep < 8; rep++) begin
      e = cycle + 3;
      for (int l = 0; l < n; l++) begin
        logic [47:0] value;
        logic [47:0] addr;
        training_index++;
        value = 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000;
        addr = 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000;
        at_retire(e + l, 0, TRAIN_PC, addr, 2'd3, {16'h0, value});
        at_retire(e + l, 1, pcs[l], value + sext(offsets[l]), sizes[l], NOT_A_POINTER);
      end
      wait_cycles(rep == 0 ? 40 : n);
    end
    wait_cycles(40);
  endtask

  function automatic logic [6:0] next_slot();
    slot_cursor++;
    return 7'(slot_cursor);
  endfunction

  // ------------------------------------------------------------------
  // Chains: loads L0..Ln walk a list, each through the link of `pc_link`, so
  // L(i) claims the hop of L(i-1). L(i) sits in slot first_slot + i * stride,
  // is issued at `start` + i on `port`, and returns on `pipe` at
  // start + 4 + 3i + phase; hop i is created three edges after that return,
  // accepted two edges later, and verified by L(i+1).

  typedef struct {
    int          length;
    logic [6:0]  slot [40];
    logic [47:0] node [42];
    logic [12:0] offset;
    logic [1:0]  size;
    longint      start;
    int          phase;
  } chain_t;

  task automatic build_chain(output chain_t c, input int length, input logic [6:0] first_slot,
                                      input logic [47:0] pc_head, input logic [47:0] pc_link,
                                      input logic [12:0] offset, input longint start, input int port,
                                      input int pipe, input int phase, input int stride = 1);
    c.length = length;
    c.offset = offset;
    c.size = load_size(pc_link);
    c.start = start;
    c.phase = phase;
    for (int i = 0; i <= length + 1; i++)
      c.node[i] = new_node();
    for (int i = 0; i <= length; i++) begin
      c.slot[i] = 7'(first_slot + i * stride);
      memory[c.node[i] + sext(offset)] = {16'h0, c.node[i+1]};
    end
    for (int i = 0; i <= length; i++) begin
      if (i == 0)
        at_issue(start, port, c.slot[0], pc_head, 0, '0);
      else
        at_issue(start + i, port, c.slot[i], pc_link, 1, c.slot[i-1]);
      at_return(start + 4 + 3 * i + phase, pipe, c.slot[i], {16'h0, c.node[i+1]});
    end
  endtask

  // edges of hop i of a chain, without contention
  function automatic longint chain_created(chain_t c, int i);
    return c.start + 4 + 3 * i + c.phase + 3;
  endfunction

  // the load that consumes hop i, and the address it really uses
  function automatic logic [6:0] chain_consumer(chain_t c, int i);
    return c.slot[i+1];
  endfunction

  function automatic logic [47:0] chain_address(chain_t c, int i);
    return c.node[i+1] + sext(c.offset);
  endfunction

  // ------------------------------------------------------------------
  // start-up and the end of a run

  task automatic start_up();
    rst_n = 0;
    rp_rst_n = 0;
    wait_cycles(12);
    @(posedge rp_clk);
    @(posedge rp_clk);
    @(negedge rp_clk);
    rp_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_until(model.sweep_end + 8);
  endtask

  task automatic drain(longint limit);
    longint deadline;
    deadline = cycle + limit;
    wait_until(scheduled_last + 2);
    while (cycle < deadline && (l1d.size() > 0 || retire_backlog.size() > 0 || model.replays_owed() > 0
                             || model.r4_valid || model.queue.size() > 0 || rpl_busy === 1'b1))
      @(posedge clk);
    wait_cycles(8);
    if (cycle >= deadline)
      fail("the block did not go idle");
  endtask

  // counters read once the block is idle: every one but CYCLES is exact then
  task automatic check_counters(bit drops_allowed, bit forced_allowed);
    logic [31:0] value;
    string names [13] = '{"CYCLES", "LOOKUPS", "LOOKUPS_LOST", "CLAIMS", "HOPS", "HOP_DROPS", "TRAINS",
                          "TRAIN_DROPS", "VERIFY_HITS", "VERIFY_MISSES", "REFUTATIONS", "REPLAYS",
                          "FORCED_WRITEBACKS"};
    for (int c = 0; c < 13; c++) begin
      reg_read(8'h10 + 8'(c), value);
      $display("COUNTER %s %0d (model %0d to %0d)", names[c], value, model.count_lo[c], model.count_hi[c]);
      if (c == model.C_TRAIN_DROPS && !drops_allowed && value != 0)
        fail($sformatf("%0d training updates dropped under a load that leaves the buffer room", value));
      if (c == model.C_FORCED && !forced_allowed && value != 0)
        fail($sformatf("%0d forced write-backs under a load that leaves the banks free", value));
    end
  endtask

  task automatic finish_run();
    wait_cycles(12);
    if (model.replays_owed() != 0)
      fail($sformatf("%0d replays still owed at the end", model.replays_owed()));
    if (replays_sent != model.mark_count - model.merged_marks - model.replays_lost)
      fail($sformatf("%0d replays sent for %0d marks, %0d of them merged and %0d cleared by a core reset",
                     replays_sent, model.mark_count, model.merged_marks, model.replays_lost));
    if (l1d.size() != 0)
      fail($sformatf("%0d hop requests unanswered at the end", l1d.size()));
    $display("CASE DR-7: %s, rpl_busy high on the edge of each of %0d refuting misses", dr7_errors == 0 ? "pass" : "FAIL",
             refuting_misses);
    $display("CASE HOLD: %s, hop request held unchanged over each of %0d edges without ready",
             handshake_errors == 0 ? "pass" : "FAIL", held_requests);
    $display("CASE REPLAY-QUEUE: %s, at most %0d slots in the replay queue, bound %0d, %0d replays sent",
             replay_queue_errors == 0 ? "pass" : "FAIL", replay_queue_peak, REPLAY_QUEUE_BOUND, replays_sent);
    $display("SUMMARY model: %0d hops, %0d hits, %0d refutations, %0d replay marks, %0d register reads checked",
             model.hop_count, model.hit_count, model.refute_count, model.mark_count, model.reads_checked);
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() == 0 && model.checks > 0 && case_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", all_errors());
      $error("lap_tb: %0d errors", all_errors());
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // DR-7: on the edge of every refuting miss rpl_busy is already high


  always @(negedge clk)
    if (model.reset_seen && !model.in_reset && model.refute_edge) begin
      refuting_misses++;
      assert (rpl_busy === 1'b1)
      else begin
        dr7_errors++;
        fail($sformatf("DR-7: refuting miss at edge %0d with rpl_busy low", cycle));
      end
    end

  // ------------------------------------------------------------------
  // Replay queue: the slots that the model's pending vector moves in, at most
  // four an edge, less the slots sent on rpl_valid. Each slot sent must be the
  // model's queue head, and the count must stay within the 32 entries and
  // agree with the model's own queue.

  always @(negedge clk)
    if (!model.reset_seen || model.in_reset)
      replay_queue_slots = 0;
    else begin
      replay_queue_slots += model.replay_entered - int'(rpl_valid === 1'b1);
      if (rpl_valid === 1'b1) begin
        replays_sent++;
        replays_of[rpl_slot]++;
      end
      if (replay_queue_slots > replay_queue_peak)
        replay_queue_peak = replay_queue_slots;
      if (replay_queue_slots > replay_queue_case_peak)
        replay_queue_case_peak = replay_queue_slots;
      assert (model.replay_entered <= 4 && replay_queue_slots >= 0 && replay_queue_slots <= REPLAY_QUEUE_BOUND
              && replay_queue_slots == model.replay_queue.size()
              && (rpl_valid !== 1'b1 || rpl_slot === model.expected_rpl_slot))
      else begin
        replay_queue_errors++;
        fail($sformatf("replay queue holds %0d slots after edge %0d (model %0d, %0d moved in), bound %0d, %s",
                       replay_queue_slots, cycle, model.replay_queue.size(), model.replay_entered, REPLAY_QUEUE_BOUND,
                       rpl_valid === 1'b1 ? $sformatf("slot %0d sent, %0d expected", rpl_slot, model.expected_rpl_slot)
                                          : "none sent"));
        if (replay_queue_errors == 1)
          $error("lap_tb: replay queue occupancy %0d outside 0 to %0d or out of step with the model",
                 replay_queue_slots, REPLAY_QUEUE_BOUND);
      end
    end

  // ------------------------------------------------------------------
  // watchdog

  initial begin
    watchdog_cycles = 60000;
    #1;
    wait_cycles(watchdog_cycles);
    $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
    $error("lap_tb: watchdog");
    $finish;
  end

  // ------------------------------------------------------------------
  // tests

  `include "lap_tb_cases.svh"

  initial begin
    for (int i = 0; i < CAL; i++) begin
      for (int k = 0; k < 3; k++) begin
        cal_issue[i][k] = '0;
        cal_return[i][k] = '0;
        cal_agu[i][k] = '0;
      end
      cal_retire[i][0] = '0;
      cal_retire[i][1] = '0;
      cal_ready_low[i] = 0;
    end
    hopreq_ready = 1;
    {iss0_valid, iss1_valid, iss2_valid, ldret0_valid, ldret1_valid, ldret2_valid} = '0;
    {agu0_valid, agu1_valid, agu2_valid, rtr0_valid, rtr1_valid, hopdat_valid} = '0;
    #0.5;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    $display("lap_tb: test %s, seed %0d, clk %0.3f ns, rp_clk %0.3f ns", test_name, seed, period_ns, rp_period_ns);
    start_up();

    // Each test is forked as a process of its own. Verilator inlines every task, and with all ten tests in
    // this block their C++ was one function of 172,000 lines that took the compiler 13 minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "registers": fork test_registers(); join
      "resets": fork test_resets(); join
      "hops": fork test_hops(); join
      "training": fork test_training(); join
      "verify": fork test_verify(); join
      "refute": fork test_refute(); join
      "random": fork test_random(); join
      "review": fork test_review(); join
      "buffer_random": fork test_buffer_random(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
