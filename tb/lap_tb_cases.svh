// Test cases of lap_tb, one task per run

// ------------------------------------------------------------------
// workload: four list walks, each iteration a pointer load, a field load
// and an unrelated load on the three issue ports

bit walk_running = 0;
longint walk_iterations = 0;

task automatic walk_workload(logic [47:0] pc_next [4], logic [47:0] pc_val [4]);
  logic [47:0] node [4];
  logic [6:0] previous [4];
  bit previous_valid [4];
  longint a;
  for (int w = 0; w < 4; w++) begin
    node[w] = new_node();
    previous_valid[w] = 0;
  end
  a = cycle + 4;
  while (walk_running) begin
    int w;
    logic [47:0] next;
    logic [63:0] value;
    logic [6:0] slot_next;
    logic [6:0] slot_val;
    logic [6:0] slot_other;
    logic [47:0] pc_other;
    logic [47:0] addr_other;
    int bank;
    int row;
    w = int'(a % 4);
    next = new_node();
    value = NOT_A_POINTER | 64'(random32());
    memory[node[w] + 48'd16] = {16'h0, next};
    memory[node[w] + 48'd8] = value;
    slot_next = next_slot();
    slot_val = next_slot();
    slot_other = next_slot();
    bank = (2 * w + 2 + int'(random32() % 6)) % 8;
    row = int'(random32() % 256);
    pc_other = make_pc(bank, row, 1000 + int'(random32() % 4000));
    addr_other = 48'h4000_0000_0000 + 48'(random32());
    at_issue(a, 0, slot_next, pc_next[w], previous_valid[w], previous[w]);
    at_issue(a, 1, slot_val, pc_val[w], previous_valid[w], previous[w]);
    at_issue(a, 2, slot_other, pc_other, 0, '0);
    at_return(a + 7, 0, slot_next, {16'h0, next});
    at_return(a + 5, 1, slot_val, value);
    at_return(a + 3, 2, slot_other, NOT_A_POINTER ^ 64'(random32()));
    at_agu(a + 20, 0, slot_next, node[w] + 48'd16, load_size(pc_next[w]));
    at_agu(a + 20, 1, slot_val, node[w] + 48'd8, load_size(pc_val[w]));
    at_agu(a + 20, 2, slot_other, addr_other, 2'd3);
    at_retire(a + 24, 0, pc_next[w], node[w] + 48'd16, 2'd3, {16'h0, next});
    at_retire(a + 24, 1, pc_val[w], node[w] + 48'd8, 2'd2, value);
    previous[w] = slot_next;
    previous_valid[w] = 1;
    node[w] = next;
    walk_iterations++;
    a++;
    wait_until(a - 4);
  end
endtask

task automatic test_workload();
  logic [47:0] pc_next [4];
  logic [47:0] pc_val [4];
  logic [47:0] pcs [];
  logic [12:0] offsets [];
  logic [1:0] sizes [];
  logic [31:0] start [4];
  logic [31:0] stop [4];
  longint cycles;

  case_begin("WORKLOAD", "sustained 3 lookups, 1 hop and 2 trained retires per cycle");
  pcs = new[8];
  offsets = new[8];
  sizes = new[8];
  for (int w = 0; w < 4; w++) begin
    pc_next[w] = make_pc(2 * w, 10 + w, 100 + w);
    pc_val[w] = make_pc(2 * w + 1, 20 + w, 200 + w);
    pcs[w] = pc_next[w];
    offsets[w] = 13'd16;
    sizes[w] = 2'd3;
    pcs[w + 4] = pc_val[w];
    offsets[w + 4] = 13'd8;
    sizes[w + 4] = 2'd2;
  end
  train_links(pcs, offsets, sizes);

  walk_running = 1;
  fork
    walk_workload(pc_next, pc_val);
  join_none
  wait_cycles(200);

  // the steady window, bounded by the register reads themselves
  reg_read(8'h10, start[0]);
  reg_read(8'h11, start[1]);
  reg_read(8'h14, start[2]);
  reg_read(8'h16, start[3]);
  wait_cycles(4100);
  reg_read(8'h10, stop[0]);
  reg_read(8'h11, stop[1]);
  reg_read(8'h14, stop[2]);
  reg_read(8'h16, stop[3]);
  walk_running = 0;

  cycles = longint'(stop[0] - start[0]);
  if (cycles < 4000)
    fail($sformatf("steady window of %0d cycles, short of 4000", cycles));
  $display("FIGURE lookups_per_kcycle %0d", 1000 * longint'(stop[1] - start[1]) / cycles);
  $display("FIGURE hops_per_kcycle %0d", 1000 * longint'(stop[2] - start[2]) / cycles);
  $display("FIGURE trains_per_kcycle %0d", 1000 * longint'(stop[3] - start[3]) / cycles);
  $display("WORKLOAD window %0d cycles, %0d iterations walked", cycles, walk_iterations);
  drain(400);
  check_counters(0, 0);
  case_end();
endtask

// ------------------------------------------------------------------
// links used by the directed cases

localparam logic [47:0] PC_HEAD = 48'h0066_0012_3450;
logic [47:0] pc_link;
logic [12:0] link_offset;
logic [47:0] pc_link2;

task automatic train_directed_links();
  logic [47:0] pcs [];
  logic [12:0] offsets [];
  logic [1:0] sizes [];
  pc_link = make_pc(3, 77, 1234);
  pc_link2 = make_pc(5, 91, 2345);
  link_offset = 13'd24;
  pcs = new[2];
  offsets = new[2];
  sizes = new[2];
  pcs[0] = pc_link;
  offsets[0] = link_offset;
  sizes[0] = 2'd3;
  pcs[1] = pc_link2;
  offsets[1] = -13'sd40;
  sizes[1] = 2'd2;
  train_links(pcs, offsets, sizes);
  if (!model.pc_confident(pc_link) || !model.pc_confident(pc_link2))
    fail("the directed links did not become confident in the model");
endtask

// One hop: producer in `producer` (head PC) and its consumer, issued at
// `start` and start+1, the producer returning at start+5. The hop is created
// at start+8 and taken at start+10, and its data comes `latency` edges later.
task automatic one_hop(longint start, logic [6:0] producer, logic [6:0] consumer, int latency,
                       output logic [47:0] address, output logic [63:0] data);
  logic [47:0] node;
  node = new_node();
  address = new_node() + sext(link_offset);
  data = {16'h0, new_node()};
  memory[address] = data;
  at_issue(start, 0, producer, PC_HEAD, 0, '0);
  at_issue(start + 1, 0, consumer, pc_link, 1, producer);
  at_return(start + 5, 0, producer, {16'h0, address - sext(link_offset)});
  slot_latency[producer] = latency;
endtask

// ------------------------------------------------------------------
// verify: DR-4 and DR-6

task automatic test_verify();
  longint s;
  longint t;
  logic [47:0] address;
  logic [63:0] data;
  logic [47:0] old_address;
  chain_t c [5];
  chain_t d;

  train_directed_links();

  case_begin("DR-4", "verify in the same cycle as hop launch and as hop data write");
  // Each round reuses producer slot 10, so the register files hold the
  // previous round's address and data when the new hop is written.
  // round 1: AGU sampled the edge before the hop is created, then again later
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd40, 6, address, data);
  t = s + 5;
  at_agu(t + 2, 0, 7'd40, address, load_size(pc_link));
  at_agu(t + 30, 1, 7'd40, address, load_size(pc_link));
  old_address = address;
  wait_cycles(45);
  // round 2: AGU sampled at the creation edge with the old predicted address: refutes
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd41, 6, address, data);
  t = s + 5;
  at_agu(t + 3, 0, 7'd41, old_address, load_size(pc_link));
  old_address = address;
  wait_cycles(45);
  // round 3: AGU sampled at the creation edge with the new address: plain miss, verified
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd42, 6, address, data);
  t = s + 5;
  at_agu(t + 3, 1, 7'd42, address, load_size(pc_link));
  at_agu(t + 30, 2, 7'd42, address, load_size(pc_link));
  wait_cycles(45);
  // round 4: AGU sampled with the hop data (h = t+5+8): no data yet
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd43, 8, address, data);
  t = s + 5;
  at_agu(t + 5 + 8, 2, 7'd43, address, load_size(pc_link));
  wait_cycles(45);
  // round 5: AGU sampled the edge after the hop data: hit with the new data
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd44, 8, address, data);
  t = s + 5;
  at_agu(t + 5 + 8 + 1, 0, 7'd44, address, load_size(pc_link));
  wait_cycles(45);
  // round 6: AGU sampled on the edge where hopreq_valid rises, and data never present (error)
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd45, 3, address, data);
  slot_error[10] = 1;
  t = s + 5;
  at_agu(t + 4, 1, 7'd45, address, load_size(pc_link));
  wait_cycles(30);
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd46, 2, address, data);
  slot_error[10] = 1;
  t = s + 5;
  at_agu(t + 12, 1, 7'd46, address, load_size(pc_link));
  wait_cycles(30);
  drain(300);
  case_end();

  case_begin("DR-6", "a mismatch on one port and a later-tag hit on another in one cycle");
  // five chains of three hops; in chain j the refuting AGU comes j edges before the hit
  s = cycle + 4;
  for (int j = 0; j < 5; j++)
    build_chain(c[j], 3, 7'(20 + 4 * j), PC_HEAD, pc_link, link_offset, s + 12 * j, 0, 0, 0);
  wait_until(s + 90);
  for (int j = 0; j < 5; j++) begin
    longint n;
    n = cycle + 6 + 8 * j;
    at_agu(n - j, 0, chain_consumer(c[j], 0), chain_address(c[j], 0) + 48'd8, c[j].size);
    at_agu(n, 1, chain_consumer(c[j], 1), chain_address(c[j], 1), c[j].size);
    at_agu(n + 12, 2, chain_consumer(c[j], 2), chain_address(c[j], 2), c[j].size);
  end
  wait_cycles(80);
  drain(300);

  // A chain whose later hops wait in R4 and the queue when the refutation
  // arrives: hop 2 in R4 with ready low, hops 3 to 6 in the queue (6 created
  // on the edge before the broadcast), hop 7 joining in R1.
  s = cycle + 4;
  build_chain(d, 8, 7'd60, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
  for (longint e = chain_created(d, 2) + 1; e < chain_created(d, 2) + 40; e++)
    cal_ready_low[int'(e % CAL)] = 1;
  at_agu(chain_created(d, 1) + 12, 1, chain_consumer(d, 1), chain_address(d, 1) + 48'd16, d.size);
  wait_until(chain_created(d, 2) + 45);
  for (longint e = chain_created(d, 2) + 1; e < chain_created(d, 2) + 40; e++)
    cal_ready_low[int'(e % CAL)] = 0;
  drain(300);
  case_end();

  case_begin("VFY-1", "a refutation broadcast while a later hop of the chain is in V0 to V3, from every source and port");
  // Chain A has three hops, and hop 1 is verified with the right address at n
  // on port k. Hop 0 is refuted by a wrong address on verify port j, or by an
  // issue of its producer on issue port j, so that the broadcast falls in the
  // cycle ending at n+1+i. For i = 0 to 2 the verify of hop 1 is cancelled and
  // misses, and at i = 3 it hits and its consumer is replayed. The one hop of
  // chain B is verified at n on another port and hits, whatever the broadcast.
  for (int source = 0; source < 6; source++)
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 4; i++) begin
        int other;
        // a refuting verify at n would need port k as well
        if (source == k && i == 3)
          continue;
        s = cycle + 4;
        build_chain(c[0], 3, 7'(7 * (12 * source + 4 * k + i)), PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
        build_chain(c[1], 1, c[0].slot[0] + 7'd4, PC_HEAD, pc_link, link_offset, s, 1, 1, 1);
        t = chain_created(c[0], 2) + 14;
        at_agu(t, k, chain_consumer(c[0], 1), chain_address(c[0], 1), c[0].size);
        if (source < 3)
          at_agu(t - 3 + i, source, chain_consumer(c[0], 0), chain_address(c[0], 0) + 48'd8, c[0].size);
        else
          at_issue(t - 1 + i, source - 3, c[0].slot[0], PC_HEAD, 0, '0);
        other = free_agu(t);
        at_agu(t, other, chain_consumer(c[1], 0), chain_address(c[1], 0), c[1].size);
        wait_until(t + 4);
        if (answer_edge[chain_consumer(c[0], 1)] != t + 3 || answer_hit[chain_consumer(c[0], 1)] !== (i == 3))
          fail($sformatf("source %0d, port %0d, broadcast ending at n+%0d: the verify of hop 1 %s", source, k,
                         i + 1, i == 3 ? "did not hit" : "was not cancelled"));
        if (answer_edge[chain_consumer(c[1], 0)] != t + 3 || answer_hit[chain_consumer(c[1], 0)] !== 1'b1)
          fail($sformatf("source %0d, port %0d, broadcast ending at n+%0d: chain B's verify on port %0d did not hit",
                         source, k, i + 1, other));
        // B's producer is issued again, which frees its chain
        at_issue(cycle + 4, 0, c[1].slot[0], PC_HEAD, 0, '0);
        drain(200);
      end
  case_end();
endtask

// ------------------------------------------------------------------
// HOP-5: chain A is held at its full window while its oldest live hop steps
// through every slot, and a hop of chain B joins in that window on each pipe.
// In step c, A's load in slot c returns at edge 3c of the walk and makes hop c
// three edges later, which puts A's hop c-31 at the window edge. B's hop c
// reaches R3 in the next cycle, and at edge 3c+3 the slot of A's hop c-31 is
// issued again. That ends the verified hop and lets A's hop c+1 through. B's
// loads run 20 slots ahead of A's, so A's own issues end B's verified hops.

localparam int FULL_WINDOW_LAPS = 3;

task automatic full_window_walk();
  int steps;
  longint base;
  logic [47:0] a_value;
  logic [47:0] b_value;
  steps = 31 + FULL_WINDOW_LAPS * SLOTS + 1;
  base = cycle + 12;
  a_value = new_node();
  b_value = new_node();
  for (int c = 0; c < steps; c++) begin
    longint r;
    logic [6:0] a_slot;
    logic [6:0] b_slot;
    logic [47:0] a_next;
    logic [47:0] b_next;
    int pipe;
    r = base + 3 * c;
    wait_until(r - 10);
    a_slot = 7'(c);
    b_slot = 7'(c + 20);
    pipe = c % 3;
    a_next = new_node();
    b_next = new_node();
    memory[a_value + sext(link_offset)] = {16'h0, a_next};
    memory[b_value + sext(link_offset)] = {16'h0, b_next};
    at_issue(r - 7, 0, a_slot, c == 0 ? PC_HEAD : pc_link, c > 0, a_slot - 7'd1);
    at_issue(r - 6, 1, b_slot, c == 0 ? PC_HEAD : pc_link, c > 0, b_slot - 7'd1);
    at_return(r, (pipe + 1) % 3, a_slot, {16'h0, a_value});
    at_return(r + 1, pipe, b_slot, {16'h0, b_value});
    if (c >= 31)
      at_issue(r + 3, 2, a_slot - 7'd31, PC_HEAD, 0, '0);

    // the next load of each walk verifies the hop as soon as its data is in
    if (c < steps - 1) begin
      slot_latency[a_slot] = 2;
      slot_latency[b_slot] = 2;
      verify_on[a_slot] = 1;
      verify_by[a_slot] = a_slot + 7'd1;
      verify_on[b_slot] = 1;
      verify_by[b_slot] = b_slot + 7'd1;
    end
    a_value = a_next;
    b_value = b_next;
  end
endtask

// ------------------------------------------------------------------
// RPL-1: chains along the cycles that adding `stride` to a slot number runs
// through, cut into chains of at most 31 slots from `offset` on. The hits on
// every hop but the first are cancelled by a wrong address on the first.
// With `parity` at 0 or 1 only the hops of that parity are verified, one a
// cycle on the three verify ports in turn, and the others are cancelled
// unverified (RPL-5).

task automatic replay_round(int stride, int offset, int parity = -1);
  int cycles;
  int length;
  int count;
  int first [6];
  int hops [6];
  chain_t c [6];
  longint s;
  longint r;
  longint marks;
  int expected;
  int port;

  cycles = 1;
  while (cycles < SLOTS && stride % (2 * cycles) == 0)
    cycles = 2 * cycles;
  length = SLOTS / cycles;
  count = 0;
  for (int start = 0; start < cycles; start++)
    for (int i = 0; i < length; i += 31)
      if (length - i >= 3) begin
        first[count] = (start + (offset + i) * stride) % SLOTS;
        hops[count] = (length - i < 31 ? length - i : 31) - 1;
        count++;
      end

  // three chains at a time, their returns interleaved
  s = cycle + 4;
  r = s;
  for (int j = 0; j < count; j++) begin
    if (j > 0 && j % 3 == 0)
      s = s + 97;
    build_chain(c[j], hops[j], 7'(first[j]), PC_HEAD, pc_link, link_offset, s, j % 3, j % 3, j % 3, stride);
    if (chain_created(c[j], hops[j] - 1) > r)
      r = chain_created(c[j], hops[j] - 1);
  end
  wait_until(r + 20);

  marks = model.mark_count;
  expected = 0;
  port = 0;
  r = cycle + 4;
  for (int j = 0; j < count; j++)
    for (int i = 1; i < hops[j]; i++)
      if (parity < 0) begin
        r = book_agu(r, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
        expected++;
      end else if (i % 2 == parity) begin
        while (!agu_free(r, port))
          r++;
        at_agu(r, port, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
        port = (port + 1) % 3;
        r++;
        expected++;
      end
  for (int j = 0; j < count; j++)
    void'(book_agu(r + 1, chain_consumer(c[j], 0), chain_address(c[j], 0) + 48'd8, c[j].size));
  wait_cycles(20);
  drain(400);
  if (model.mark_count - marks != expected)
    fail($sformatf("stride %0d: %0d replay marks, expected one for each of the %0d hits", stride,
                   model.mark_count - marks, expected));
  $display("%s: stride %0d from %0d, %0d chains, %0d replays", parity < 0 ? "RPL-1" : "RPL-5", stride, offset, count,
           expected);
endtask

// ------------------------------------------------------------------
// Replay bursts. Chain j has hits[j] + 1 hops from slot first[j] on, and its
// hops 1 to hits[j] are verified with hits. The chains are built three at a
// time on their own ports and pipes. refute_burst then refutes hop 0 of a
// chain so that the refutation is registered at edge n+3: a wrong address
// sampled at n on verify port `source`, or for source 3 to 5 an issue of the
// chain's head at n+2 on issue port source-3, which ends the unverified hop.

chain_t burst [6];
int burst_hits [6];
int burst_first [6];

task automatic build_burst(int count);
  longint s;
  longint r;
  int gap;
  gap = 0;
  for (int j = 0; j < count; j++)
    if (3 * burst_hits[j] + 16 > gap)
      gap = 3 * burst_hits[j] + 16;
  s = cycle + 4;
  r = s;
  for (int j = 0; j < count; j++) begin
    if (j > 0 && j % 3 == 0)
      s = s + gap;
    build_chain(burst[j], burst_hits[j] + 1, 7'(burst_first[j]), PC_HEAD, pc_link, link_offset, s, j % 3, j % 3,
                j % 3);
    if (chain_created(burst[j], burst_hits[j]) > r)
      r = chain_created(burst[j], burst_hits[j]);
  end
  wait_until(r + 20);
  r = cycle + 4;
  for (int j = 0; j < count; j++)
    for (int i = 1; i <= burst_hits[j]; i++)
      r = book_agu(r, chain_consumer(burst[j], i), chain_address(burst[j], i), burst[j].size);
  wait_until(r + 8);
endtask

function automatic void refute_burst(int j, longint n, int source);
  if (source < 3)
    at_agu(n, source, chain_consumer(burst[j], 0), chain_address(burst[j], 0) + 48'd8, burst[j].size);
  else
    at_issue(n + 2, source - 3, burst[j].slot[0], PC_HEAD, 0, '0);
endfunction

// replays sent to each consumer of the burst's hits since `earlier`
function automatic int burst_replay_errors(int count, int earlier [SLOTS]);
  int errors;
  errors = 0;
  for (int j = 0; j < count; j++)
    for (int i = 1; i <= burst_hits[j]; i++) begin
      logic [6:0] consumer;
      consumer = chain_consumer(burst[j], i);
      if (replays_of[consumer] - earlier[consumer] != 1) begin
        errors++;
        fail($sformatf("consumer %0d of burst chain %0d replayed %0d times", consumer, j,
                       replays_of[consumer] - earlier[consumer]));
      end
    end
  return errors;
endfunction

// ------------------------------------------------------------------
// refutations: DR-8, DR-9 and the replay cases

task automatic test_refute();
  longint s;
  longint r;
  chain_t c [3];
  chain_t d [4];
  logic [47:0] address;
  logic [63:0] data;
  logic [31:0] hops_before;
  logic [31:0] hops_after;
  logic [31:0] drops_before;
  logic [31:0] drops_after;
  int strides [];
  int offsets [];
  longint e;
  longint marks;
  longint sent;
  int replays_before [SLOTS];
  logic [47:0] value;
  logic [31:0] status [3];
  int peak;

  train_directed_links();

  case_begin("DR-8", "two and three refutations in one cycle with long chains");
  // two refuted chains of 21 hops and a third one that is not refuted
  s = cycle + 4;
  for (int j = 0; j < 3; j++)
    build_chain(c[j], 21, 7'(22 * j), PC_HEAD, pc_link, link_offset, s, j, j, j);
  wait_until(chain_created(c[2], 20) + 20);
  r = cycle + 4;
  for (int i = 1; i < 21; i++)
    for (int j = 0; j < 3; j++)
      at_agu(r + i, j, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
  at_agu(r + 22, 2, chain_consumer(c[2], 0), chain_address(c[2], 0), c[2].size);
  at_agu(r + 24, 0, chain_consumer(c[0], 0), chain_address(c[0], 0) - 48'd8, c[0].size);
  at_agu(r + 24, 1, chain_consumer(c[1], 0), chain_address(c[1], 0) + 48'd8, c[1].size);
  wait_cycles(40);
  drain(400);
  $display("DR-8 two refutations: %0d replay marks so far", model.mark_count);

  // three refuted chains of 21 hops, one refutation on each verify port
  s = cycle + 4;
  for (int j = 0; j < 3; j++)
    build_chain(c[j], 21, 7'(22 * j), PC_HEAD, pc_link, link_offset, s, j, j, j);
  wait_until(chain_created(c[2], 20) + 20);
  r = cycle + 4;
  for (int i = 1; i < 21; i++)
    for (int j = 0; j < 3; j++)
      at_agu(r + i, j, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
  for (int j = 0; j < 3; j++)
    at_agu(r + 24, j, chain_consumer(c[j], 0), chain_address(c[j], 0) ^ 48'h40, c[j].size);

  // The 60 marks land at r+28 and drain from r+29, the lowest pending bit of
  // each quarter at each edge. Entry 64 is the only mark of its quarter and
  // moves at r+29, entry 63 is the last of the 30 in its quarter and moves at
  // r+58. While they drain, three producers are issued again and claimed:
  // slots 64 and 1 have moved by the time they return and make their hops,
  // and slot 63, still pending, makes none.
  at_issue(r + 32, 0, 7'd64, PC_HEAD, 0, '0);
  at_issue(r + 33, 0, 7'd100, pc_link, 1, 7'd64);
  at_return(r + 40, 0, 7'd64, {16'h0, new_node()});
  at_issue(r + 40, 1, 7'd1, PC_HEAD, 0, '0);
  at_issue(r + 41, 1, 7'd101, pc_link, 1, 7'd1);
  at_return(r + 48, 1, 7'd1, {16'h0, new_node()});
  at_issue(r + 34, 2, 7'd63, PC_HEAD, 0, '0);
  at_issue(r + 35, 2, 7'd102, pc_link, 1, 7'd63);
  at_return(r + 42, 2, 7'd63, {16'h0, new_node()});
  wait_cycles(120);
  drain(400);
  $display("DR-8 three refutations: %0d replay marks in all", model.mark_count);

  // two refutations of one chain in one cycle
  s = cycle + 4;
  build_chain(c[0], 12, 7'd0, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
  wait_until(chain_created(c[0], 11) + 20);
  r = cycle + 4;
  for (int i = 1; i < 12; i++)
    if (i != 5)
      at_agu(r + i, i % 3, chain_consumer(c[0], i), chain_address(c[0], i), c[0].size);
  at_agu(r + 14, 0, chain_consumer(c[0], 5), chain_address(c[0], 5) + 48'd8, c[0].size);
  at_agu(r + 14, 1, chain_consumer(c[0], 0), chain_address(c[0], 0) + 48'd8, c[0].size);
  wait_cycles(40);
  drain(400);
  case_end();

  case_begin("HOP-1", "a chain of 36 hops: the hop after 31 live ones is dropped");
  s = cycle + 4;
  build_chain(c[0], 36, 7'd0, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
  wait_until(chain_created(c[0], 35) + 20);
  for (int i = 0; i < 36; i++)
    at_agu(cycle + 4 + i / 3, i % 3, chain_consumer(c[0], i), chain_address(c[0], i), c[0].size);
  wait_cycles(30);
  drain(300);
  case_end();

  case_begin("HOP-5", "a chain at its full window beside another chain's joins, the window edge in every slot");
  reg_read(8'h14, hops_before);
  reg_read(8'h15, drops_before);
  full_window_walk();
  drain(300);
  reg_read(8'h14, hops_after);
  reg_read(8'h15, drops_after);
  if (hops_after - hops_before != 2 * (31 + FULL_WINDOW_LAPS * SLOTS) || drops_after != drops_before)
    fail($sformatf("HOPS rose by %0d and HOP_DROPS by %0d, expected every hop of both walks and no drop",
                   hops_after - hops_before, drops_after - drops_before));
  case_end();

  case_begin("DR-9", "slot reuse before the consumer verifies");
  // In chain j the producer of hop 0 is issued again at x, with the verify of
  // hop 0 sampled at x-2, x-1, x or x+1 (j = 0..3); hops 1 and 2 have hit.
  s = cycle + 4;
  for (int j = 0; j < 4; j++)
    build_chain(d[j], 3, 7'(20 + 5 * j), PC_HEAD, pc_link, link_offset, s + 12 * j, 0, 0, 0);
  wait_until(s + 80);
  for (int j = 0; j < 4; j++) begin
    longint x;
    x = cycle + 10 + 12 * j;
    at_agu(x - 6, 0, chain_consumer(d[j], 1), chain_address(d[j], 1), d[j].size);
    at_agu(x - 6, 1, chain_consumer(d[j], 2), chain_address(d[j], 2), d[j].size);
    at_issue(x, 2, d[j].slot[0], PC_HEAD, 0, '0);
    at_agu(x - 2 + j, 2, chain_consumer(d[j], 0), chain_address(d[j], 0), d[j].size);
  end
  wait_cycles(70);
  drain(300);

  // the producer issued again while its hop is still unanswered at the L1D
  s = cycle + 4;
  one_hop(s, 7'd90, 7'd91, 30, address, data);
  at_issue(s + 15, 1, 7'd90, PC_HEAD, 0, '0);
  at_agu(s + 20, 0, 7'd91, address, load_size(pc_link));
  wait_cycles(60);
  drain(300);
  case_end();

  case_begin("RPL-1", "a replay from every producer entry, its consumers setting and clearing every bit of rpl_slot");
  // Between them the six rounds replay, from every producer entry, consumers
  // whose slot numbers have each bit once set and once clear.
  strides = '{1, 44, 87, 106, 29, 51};
  offsets = '{0, 0, 0, 15, 15, 15};
  for (int round = 0; round < strides.size(); round++)
    replay_round(strides[round], offsets[round]);
  case_end();

  case_begin("RPL-2", "four refutations in one cycle mark 40 consumers, ten in each quarter of the pending vector");
  // The refutations are registered at e and mark ten consumers in each quarter
  // at e+1. Four marks move at each of the next ten edges while the queue sends
  // one, so the pending vector is empty at e+11 with 31 slots queued. Two
  // producers are issued again and claimed meanwhile. Slot 97, whose bit moved
  // at e+2, returns with R1 at e+7 and makes its hop. Slot 106, the last bit of
  // its quarter, moving at e+11, returns with R1 at e+10 and makes none.
  burst_hits = '{10, 10, 10, 10, 0, 0};
  burst_first = '{0, 32, 64, 96, 0, 0};
  build_burst(4);
  replays_before = replays_of;
  sent = replays_sent;
  marks = model.mark_count;
  replay_queue_case_peak = 0;
  r = cycle + 6;
  for (int j = 0; j < 4; j++)
    refute_burst(j, r, j);
  e = r + 3;
  value = new_node();
  address = value + sext(link_offset);
  data = {16'h0, new_node()};
  memory[address] = data;
  at_issue(e + 1, 1, 7'd97, PC_HEAD, 0, '0);
  at_issue(e + 2, 1, 7'd120, pc_link, 1, 7'd97);
  at_return(e + 6, 0, 7'd97, {16'h0, value});
  at_agu(e + 30, 0, 7'd120, address, load_size(pc_link));
  at_issue(e + 2, 2, 7'd106, PC_HEAD, 0, '0);
  at_issue(e + 3, 2, 7'd121, pc_link, 1, 7'd106);
  at_return(e + 9, 1, 7'd106, {16'h0, new_node()});
  wait_until(e + 34);
  expect_answer(7'd120, e + 33, 1, data, 1);
  drain(400);
  if (model.mark_count - marks != 40 || model.mark_edge != e + 1)
    fail($sformatf("%0d replay marks, the last at edge %0d, expected 40 at %0d", model.mark_count - marks,
                   model.mark_edge, e + 1));
  $display("FIGURE replay_drain_edges %0d", model.pending_empty_edge - model.mark_edge);
  $display("RPL-2: 40 marks at edge %0d, pending vector empty %0d edges later, at most %0d slots queued, %0d replays",
           e + 1, model.pending_empty_edge - model.mark_edge, replay_queue_case_peak, replays_sent - sent);
  if (model.pending_empty_edge - model.mark_edge != 10 || replay_queue_case_peak != 31)
    fail("the marks took other than ten edges to move, or the queue peaked at other than 31 slots");
  if (replays_sent - sent != 40 || burst_replay_errors(4, replays_before) != 0)
    fail($sformatf("%0d replays sent, expected each of the 40 consumers once", replays_sent - sent));
  case_end();

  case_begin("RPL-3", "the replay queue full, 120 marks against its 32 entries: none lost, each sent once, in order");
  // Thirty hits in each quarter are cancelled at e+1. Four marks move at each
  // of the next ten edges, leaving 31 slots queued at e+11. At e+12 two move,
  // one into the last free entry and one into the entry of the slot sent at
  // that edge, and the queue holds all 32. From then on one mark moves for each
  // slot sent, lower quarters first, until the last at e+90. STATUS is read
  // while the queue is full, while it empties and once it is empty.
  burst_hits = '{30, 30, 30, 30, 0, 0};
  build_burst(4);
  replays_before = replays_of;
  sent = replays_sent;
  marks = model.mark_count;
  replay_queue_case_peak = 0;
  r = cycle + 6;
  for (int j = 0; j < 4; j++)
    refute_burst(j, r, j);
  e = r + 3;
  wait_until(e + 14);
  reg_read(8'h02, status[0]);
  wait_until(e + 92);
  reg_read(8'h02, status[1]);
  reg_read(8'h02, status[2]);
  drain(400);
  peak = replay_queue_case_peak;
  $display("FIGURE replay_queue_peak %0d", peak);
  $display("RPL-3: %0d marks at edge %0d, pending vector empty %0d edges later, STATUS replay count read %0d, %0d, %0d",
           model.mark_count - marks, e + 1, model.pending_empty_edge - model.mark_edge, status[0][13:8],
           status[1][13:8], status[2][13:8]);
  if (model.mark_count - marks != 120 || model.pending_empty_edge - model.mark_edge != 89)
    fail("the marks were not 120, or did not take 89 edges to move");
  if (peak != 32 || status[0][13:8] != 32)
    fail($sformatf("queue peak %0d and STATUS replay count %0d while full, expected 32 in both", peak,
                   status[0][13:8]));
  if (replays_sent - sent != 120 || burst_replay_errors(4, replays_before) != 0)
    fail($sformatf("%0d replays sent, expected each of the 120 consumers once", replays_sent - sent));
  case_end();

  case_begin("RPL-5", "cancelled hops that never hit are not replayed, in every entry, beside hits on each port");
  // Two offsets and both parities leave every entry unverified in some round
  // while later hops of its chain hit on all three verify ports.
  for (int round = 0; round < 4; round++)
    replay_round(1, round < 2 ? 0 : 15, round % 2);
  case_end();

  case_begin("RPL-4", "a refutation during a burst of replays, its marks below the bits still pending");
  // The burst's hits are in entries 17 to 26 of each quarter, cancelled at
  // e+1. Two more chains, with hits in entries 1 to 7 and 65 to 71, are refuted
  // at e+5, when five bits of each quarter have moved. Their bits move ahead of
  // the burst's pending bits in quarters 0 and 2, and their slots leave after
  // every slot already in the queue.
  burst_hits = '{10, 10, 10, 10, 7, 7};
  burst_first = '{16, 48, 80, 112, 0, 64};
  build_burst(6);
  replays_before = replays_of;
  sent = replays_sent;
  marks = model.mark_count;
  r = cycle + 6;
  for (int j = 0; j < 4; j++)
    refute_burst(j, r, j);
  refute_burst(4, r + 5, 1);
  refute_burst(5, r + 5, 2);
  e = r + 3;
  drain(400);
  $display("RPL-4: %0d marks at edges %0d and %0d, pending vector empty at edge %0d, %0d replays",
           model.mark_count - marks, e + 1, e + 6, model.pending_empty_edge, replays_sent - sent);
  if (model.mark_count - marks != 54 || model.mark_edge != e + 6)
    fail($sformatf("%0d replay marks, the last at edge %0d, expected 54 with the last at %0d", model.mark_count - marks,
                   model.mark_edge, e + 6));
  if (replays_sent - sent != 54 || burst_replay_errors(6, replays_before) != 0)
    fail($sformatf("%0d replays sent, expected each of the 54 consumers once", replays_sent - sent));
  case_end();
endtask

// ------------------------------------------------------------------
// hops: DR-1 and DR-5

function automatic int free_port(longint e);
  for (int k = 0; k < 3; k++)
    if (issue_free(e, k))
      return k;
  fail($sformatf("no free issue port at edge %0d", e));
  return 0;
endfunction

function automatic int free_pipe(longint e);
  for (int k = 0; k < 3; k++)
    if (return_free(e, k))
      return k;
  fail($sformatf("no free return pipe at edge %0d", e));
  return 0;
endfunction

function automatic int free_agu(longint e);
  for (int k = 0; k < 3; k++)
    if (agu_free(e, k))
      return k;
  fail($sformatf("no free agu port at edge %0d", e));
  return 0;
endfunction

// a later life of `producer`: issued at e, claimed by `consumer` at e+1, returning `value` at e+6
task automatic reclaim(longint e, logic [6:0] producer, logic [6:0] consumer, logic [47:0] value);
  at_issue(e, free_port(e), producer, PC_HEAD, 0, '0);
  at_issue(e + 1, free_port(e + 1), consumer, pc_link, 1, producer);
  at_return(e + 6, free_pipe(e + 6), producer, {16'h0, value});
endtask

task automatic train_workload_links(output logic [47:0] pc_next [4], output logic [47:0] pc_val [4]);
  logic [47:0] pcs [];
  logic [12:0] offsets [];
  logic [1:0] sizes [];
  pcs = new[8];
  offsets = new[8];
  sizes = new[8];
  for (int w = 0; w < 4; w++) begin
    pc_next[w] = make_pc(2 * w, 10 + w, 100 + w);
    pc_val[w] = make_pc(2 * w + 1, 20 + w, 200 + w);
    pcs[w] = pc_next[w];
    offsets[w] = 13'd16;
    sizes[w] = 2'd3;
    pcs[w + 4] = pc_val[w];
    offsets[w + 4] = 13'd8;
    sizes[w + 4] = 2'd2;
  end
  train_links(pcs, offsets, sizes);
endtask

task automatic test_hops();
  longint s;
  logic [47:0] address;
  logic [63:0] data;
  logic [47:0] value;
  logic [47:0] pc_next [4];
  logic [47:0] pc_val [4];
  logic [31:0] hops_counted;
  logic [31:0] hops_before;
  longint requests_at_start;

  train_directed_links();

  case_begin("DR-1", "slot reuse while hop data is owed, with late and error returns");
  // late answer: slot 5 is reused twice while its first request is unanswered
  s = cycle + 4;
  one_hop(s, 7'd5, 7'd30, 80, address, data);
  at_agu(s + 20, 0, 7'd30, address, load_size(pc_link));
  value = new_node();
  memory[value + sext(link_offset)] = 64'h0000_0BAD_0000_0001;
  reclaim(s + 30, 7'd5, 7'd31, value);
  at_agu(s + 50, 0, 7'd31, value + sext(link_offset), load_size(pc_link));
  value = new_node();
  memory[value + sext(link_offset)] = 64'h0000_0600_D000_0002;
  reclaim(s + 95, 7'd5, 7'd32, value);
  at_agu(s + 120, 0, 7'd32, value + sext(link_offset), load_size(pc_link));
  // late error answer on slot 6, then a hop of its next life answered with an error, then a good one
  one_hop(s + 2, 7'd6, 7'd33, 60, address, data);
  slot_error[6] = 1;
  at_agu(s + 22, 1, 7'd33, address, load_size(pc_link));
  reclaim(s + 32, 7'd6, 7'd34, new_node());
  value = new_node();
  reclaim(s + 80, 7'd6, 7'd35, value);
  at_agu(s + 100, 1, 7'd35, value + sext(link_offset), load_size(pc_link));
  wait_until(s + 14);
  slot_latency[5] = 4;
  wait_until(s + 88);
  slot_latency[6] = 3;
  slot_error[6] = 1;
  wait_until(s + 130);
  value = new_node();
  reclaim(cycle + 4, 7'd6, 7'd36, value);
  slot_latency[6] = 5;
  at_agu(cycle + 30, 1, 7'd36, value + sext(link_offset), load_size(pc_link));
  wait_cycles(40);
  drain(300);

  // Slot 7 reused while its request waits in R4 with ready low. The request
  // stays until ready returns, and the new life makes no hop while the old
  // answer is owed.
  s = cycle + 4;
  for (longint e = s + 9; e < s + 41; e++)
    cal_ready_low[int'(e % CAL)] = 1;
  one_hop(s, 7'd7, 7'd37, 3, address, data);
  value = new_node();
  at_issue(s + 12, 1, 7'd7, PC_HEAD, 0, '0);
  at_issue(s + 13, 1, 7'd38, pc_link, 1, 7'd7);
  at_return(s + 17, 1, 7'd7, {16'h0, value});
  at_agu(s + 60, 2, 7'd38, value + sext(link_offset), load_size(pc_link));
  wait_cycles(80);
  drain(300);

  // a burst of reused slots with random latency and errors
  latency_min = 1;
  latency_max = 45;
  error_percent = 30;
  for (int round = 0; round < 3; round++) begin
    s = cycle + 4;
    for (int i = 0; i < 8; i++) begin
      value = new_node();
      reclaim(s + 7 * i, 7'(50 + i), 7'(60 + 8 * round + i), value);
      void'(book_agu(s + 7 * i + 12 + int'(random32() % 40), 7'(60 + 8 * round + i), value + sext(link_offset),
                     load_size(pc_link)));
    end
    wait_cycles(70);
  end
  drain(400);
  latency_min = 2;
  latency_max = 6;
  error_percent = 0;
  case_end();

  case_begin("HOP-2", "sixteen chains in use, a chain freed near R3; returns of two pipes reaching R3 together");
  // seventeen one-hop chains whose entries stay live: the last finds no free chain
  s = cycle + 4;
  for (int i = 0; i < 17; i++) begin
    value = new_node();
    at_issue(s + 3 * i, 0, 7'(i), PC_HEAD, 0, '0);
    at_issue(s + 3 * i + 1, 0, 7'(20 + i), pc_link, 1, 7'(i));
    at_return(s + 3 * i + 6, 0, 7'(i), {16'h0, value});
    at_agu(s + 3 * i + 30, 1, 7'(20 + i), value + sext(link_offset), load_size(pc_link));
  end
  wait_cycles(90);
  // Two chains freed on consecutive edges, the higher first, with a new chain's
  // hop dropped on the first of them: the next new chain takes the lower one.
  begin
    longint x;
    x = cycle + 16;
    for (int j = 0; j < 2; j++) begin
      value = new_node();
      at_issue(x - 12 + 2 * j, 0, 7'(110 + 2 * j), PC_HEAD, 0, '0);
      at_issue(x - 11 + 2 * j, 0, 7'(111 + 2 * j), pc_link, 1, 7'(110 + 2 * j));
      at_return(j == 0 ? x - 2 : x + 1, 0, 7'(110 + 2 * j), {16'h0, value});
      at_agu(x + 30 + j, 2, 7'(111 + 2 * j), value + sext(link_offset), load_size(pc_link));
    end
    at_issue(x, 1, 7'd15, PC_HEAD, 0, '0);
    at_issue(x + 1, 1, 7'd6, PC_HEAD, 0, '0);
    wait_cycles(50);
  end
  // With all sixteen chains in use, one is freed by the end of its only hop (issue
  // at x, end at x+1) while a new chain's hop reaches R3 at x+1+d, d = 0 to 3:
  // at d = 0 the chain is still in use and the hop is dropped, from d = 1 on
  // the hop takes the freed chain.
  for (int d = 0; d < 4; d++) begin
    longint x;
    logic [6:0] producer;
    producer = 7'(100 + 2 * d);
    x = cycle + 16;
    value = new_node();
    at_issue(x - 12, 0, producer, PC_HEAD, 0, '0);
    at_issue(x - 11, 0, producer + 7'd1, pc_link, 1, producer);
    at_issue(x, 1, 7'(d), PC_HEAD, 0, '0);
    at_return(x + d - 2, 0, producer, {16'h0, value});
    at_agu(x + 30, 2, producer + 7'd1, value + sext(link_offset), load_size(pc_link));
    wait_cycles(50);
  end
  // the chains end as their producers are issued again
  s = cycle + 4;
  for (int i = 0; i < 17; i++)
    at_issue(s + i, 2, 7'(i), PC_HEAD, 0, '0);
  wait_cycles(30);
  // two pipes, and then three, with candidates in one cycle: the lowest makes its hop
  s = cycle + 4;
  for (int k = 0; k < 3; k++) begin
    at_issue(s, k, 7'(40 + k), PC_HEAD, 0, '0);
    at_issue(s + 1, k, 7'(44 + k), pc_link, 1, 7'(40 + k));
    at_issue(s + 2, k, 7'(50 + k), PC_HEAD, 0, '0);
    at_issue(s + 3, k, 7'(54 + k), pc_link, 1, 7'(50 + k));
  end
  for (int k = 1; k < 3; k++)
    at_return(s + 7, k, 7'(40 + k), {16'h0, new_node()});
  at_return(s + 10, 0, 7'(40), {16'h0, new_node()});
  for (int k = 0; k < 3; k++)
    at_return(s + 13, k, 7'(50 + k), {16'h0, new_node()});
  wait_cycles(30);
  drain(300);
  case_end();

  case_begin("DR-5", "hopreq_ready toggling every cycle, no request lost or repeated");
  train_workload_links(pc_next, pc_val);
  requests_at_start = hop_requests;
  ready_mode = 1;
  walk_running = 1;
  fork
    walk_workload(pc_next, pc_val);
  join_none
  wait_cycles(400);
  ready_mode = 2;
  ready_percent = 40;
  wait_cycles(300);
  ready_mode = 1;
  wait_cycles(200);
  walk_running = 0;
  ready_mode = 1;
  drain(600);
  ready_mode = 0;
  reg_read(8'h14, hops_counted);
  if (longint'(hops_counted) != hop_requests)
    fail($sformatf("HOPS reads %0d, the L1D took %0d requests", hops_counted, hop_requests));
  $display("DR-5: %0d requests taken with ready toggling, %0d answered", hop_requests - requests_at_start,
           hop_answers);
  case_end();

  if (!skipped("HOP-3")) begin
  case_begin("HOP-3", "claims dropped or refused when a slot is issued again or the producer returns early");
  // Consumer C claims producer P, issued at n. Variants: P issued again by
  // an older port of C's own group at n (that load is C's producer, so the
  // claim stands), at n+1 and at n+2; C issued again at n+1 and n+2; P
  // returning at n+2 and n+3; no interference. A later return of P shows
  // whether the claim was taken.
  for (int v = 0; v < 8; v++) begin
    logic [6:0] producer;
    logic [6:0] consumer;
    longint n;
    producer = 7'(60 + 2 * v);
    consumer = 7'(61 + 2 * v);
    s = cycle + 4;
    n = s + 2;
    value = new_node();
    at_issue(s, 0, producer, PC_HEAD, 0, '0);
    at_issue(n, 1, consumer, pc_link, 1, producer);
    case (v)
      0: at_issue(n, 0, producer, PC_HEAD, 0, '0);
      1: at_issue(n + 1, 0, producer, PC_HEAD, 0, '0);
      2: at_issue(n + 2, 0, producer, PC_HEAD, 0, '0);
      3: at_issue(n + 1, 0, consumer, PC_HEAD, 0, '0);
      4: at_issue(n + 2, 0, consumer, PC_HEAD, 0, '0);
      default: ;
    endcase
    if (v == 5)
      at_return(n + 2, 0, producer, {16'h0, value});
    else if (v == 6)
      at_return(n + 3, 0, producer, {16'h0, value});
    else
      at_return(n + 8, 0, producer, {16'h0, value});
    at_agu(n + 30, 2, consumer, value + sext(link_offset), load_size(pc_link));
    wait_cycles(40);
  end
  drain(300);
  case_end();
  end

  case_begin("HOP-4", "a return whose slot is issued again in R1, R2 or R3, on every issue port and return pipe");
  // Producer P, claimed by C, returns at t on pipe q and is issued again at
  // t+d on port k. For d = 1 and 2 the candidate is dropped. At d = 3 the hop
  // is made on that edge, and the issue ends it unverified, which refutes it
  // while its request is already in R4.
  reg_read(8'h14, hops_before);
  requests_at_start = hop_requests;
  for (int q = 0; q < 3; q++)
    for (int k = 0; k < 3; k++)
      for (int d = 1; d < 4; d++) begin
        logic [6:0] producer;
        producer = 7'(24 * q + 8 * k + 2 * d);
        s = cycle + 4;
        at_issue(s, 0, producer, PC_HEAD, 0, '0);
        at_issue(s + 1, 0, producer + 7'd1, pc_link, 1, producer);
        at_return(s + 5, q, producer, {16'h0, new_node()});
        at_issue(s + 5 + d, k, producer, PC_HEAD, 0, '0);
        wait_cycles(12);
      end
  drain(300);
  reg_read(8'h14, hops_counted);
  if (hop_requests - requests_at_start != 9 || longint'(hops_counted - hops_before) != 9)
    fail($sformatf("%0d hop requests taken and HOPS rose by %0d, expected 9, one for each port and pipe at d = 3",
                   hop_requests - requests_at_start, hops_counted - hops_before));
  case_end();
endtask

// TRAIN-5: an update dropped for want of an entry takes none of the three
// trainer reads of its cycle. Edges count from s and are the T3 edges of the
// updates and the I1 edges of the lookups. Lookups hold bank 7 up to edge
// DROP_CASE_EDGE and bank 3 up to the edge before, so the ten entries that
// the updates of edges 1 to 6 take wait for their reads, all but the one on
// bank 5, which is read at once and written back at edge 7. Entry A, taken
// on bank 7 at edge 1, reaches AGE_LIMIT at DROP_CASE_EDGE, when bank 3's
// fetch is released. There retire 0's update X misses on bank 1 and takes the
// free entry, and retire 1's update Y misses on bank 2 and is dropped. X and
// the fetch on bank 3 leave the third read to A, whose forced operation takes
// bank 7 from the lookup of that edge.
localparam int DROP_CASE_EDGE = 17;
localparam int DROP_CASE_ROW = 240;

task automatic test_dropped_update();
  logic [47:0] word_pc [12];
  logic [47:0] value;
  logic [47:0] previous;
  logic [12:0] offset;
  longint s;
  int busy_entries;
  int counter [5] = '{model.C_LOOKUPS, model.C_LOOKUPS_LOST, model.C_TRAINS, model.C_TRAIN_DROPS, model.C_FORCED};
  string name [5] = '{"LOOKUPS", "LOOKUPS_LOST", "TRAINS", "TRAIN_DROPS", "FORCED_WRITEBACKS"};
  // FORCED_WRITEBACKS is checked against the model alone
  longint expected [5] = '{2 * DROP_CASE_EDGE - 2, 1, 14, 1, -1};
  logic [31:0] at_start [5];
  logic [31:0] at_end [5];
  longint model_at_start [5];

  // word_pc: A, then banks 7 and 3 for edges 2 to 5, bank 5, X and Y
  word_pc[0] = make_pc(7, DROP_CASE_ROW, 7600);
  for (int k = 2; k <= 5; k++) begin
    word_pc[2 * k - 3] = make_pc(7, DROP_CASE_ROW + k, 7600 + k);
    word_pc[2 * k - 2] = make_pc(3, DROP_CASE_ROW + k, 7610 + k);
  end
  word_pc[9] = make_pc(5, DROP_CASE_ROW, 7620);
  word_pc[10] = make_pc(1, DROP_CASE_ROW, 7621);
  word_pc[11] = make_pc(2, DROP_CASE_ROW, 7622);
  offset = 13'd24;

  // start from an idle buffer that holds none of the case's words
  drain(300);
  wait_cycles(40);
  busy_entries = 0;
  for (int e = 0; e < model.DEPTH; e++) begin
    if (model.buffer_fetching(e) || model.buffer_dirty[e])
      busy_entries++;
    for (int w = 0; w < 12; w++)
      if (model.buffer_valid[e] && model.buffer_word_index[e] == model.word_of(word_pc[w]))
        busy_entries++;
  end
  if (busy_entries != 0)
    fail($sformatf("%0d write-back buffer entries busy or holding the case's words at the start", busy_entries));
  for (int c = 0; c < 5; c++) begin
    reg_read(8'h10 + 8'(counter[c]), at_start[c]);
    model_at_start[c] = model.count_lo[counter[c]];
  end

  s = cycle + 8;

  // lookups without a producer, holding banks 7 and 3
  for (int k = 1; k <= DROP_CASE_EDGE; k++) begin
    at_issue(s + k - 1, 0, next_slot(), make_pc(7, DROP_CASE_ROW - 20, 7640 + k), 0, '0);
    if (k < DROP_CASE_EDGE)
      at_issue(s + k - 1, 1, next_slot(), make_pc(3, DROP_CASE_ROW - 20, 7660 + k), 0, '0);
  end

  // Each update matches a value retired one edge before it or beside it on
  // retire 0, and reaches T3 three edges after its retire.
  previous = '0;
  for (int k = 1; k <= DROP_CASE_EDGE; k++) begin
    training_index++;
    value = 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000;
    if (k == 1 || k == 6 || k == DROP_CASE_EDGE - 1)
      at_retire(s + k - 3, 0, TRAIN_PC, 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
                {16'h0, value});
    else if (k <= 5)
      at_retire(s + k - 3, 0, word_pc[2 * k - 3], previous + sext(offset), 2'd3, {16'h0, value});
    else if (k == DROP_CASE_EDGE)
      at_retire(s + k - 3, 0, word_pc[10], previous + sext(offset), 2'd3, {16'h0, value});
    if (k == 1)
      at_retire(s + k - 3, 1, word_pc[0], value + sext(offset), 2'd3, NOT_A_POINTER);
    else if (k <= 5)
      at_retire(s + k - 3, 1, word_pc[2 * k - 2], value + sext(offset), 2'd3, NOT_A_POINTER);
    else if (k == 6)
      at_retire(s + k - 3, 1, word_pc[9], value + sext(offset), 2'd3, NOT_A_POINTER);
    else if (k == DROP_CASE_EDGE)
      at_retire(s + k - 3, 1, word_pc[11], value + sext(offset), 2'd3, NOT_A_POINTER);
    previous = value;
  end
  drain(300);

  // counters against the model and against the scenario
  for (int c = 0; c < 5; c++) begin
    longint rise;
    longint model_rise;
    reg_read(8'h10 + 8'(counter[c]), at_end[c]);
    rise = longint'(at_end[c]) - longint'(at_start[c]);
    model_rise = model.count_lo[counter[c]] - model_at_start[c];
    $display("TRAIN-5: %s rose by %0d, model %0d%s", name[c], rise, model_rise,
             expected[c] >= 0 ? $sformatf(", expected %0d", expected[c]) : "");
    if (model.count_lo[counter[c]] != model.count_hi[counter[c]] || rise != model_rise)
      fail($sformatf("%s rose by %0d, the model by %0d to %0d", name[c], rise, model_rise,
                     model.count_hi[counter[c]] - model_at_start[c]));
    if (expected[c] >= 0 && rise != expected[c])
      fail($sformatf("%s rose by %0d, expected %0d", name[c], rise, expected[c]));
  end
endtask

// ------------------------------------------------------------------
// training: DR-2 and DR-3

task automatic test_training();
  logic [47:0] hot [2];
  logic [12:0] hot_offset [2];
  logic [1:0] hot_size [2];
  longint s;
  longint lookups_issued;
  logic [31:0] lookups;
  logic [31:0] lost;
  logic [31:0] forced;
  logic [31:0] drops;

  case_begin("DR-2", "same-bank hot loop whose links still become confident");
  // two PCs in one word, looked up by all three ports every cycle, trained
  // together in every other cycle
  hot[0] = make_pc(4, 50, 300);
  hot[1] = make_pc(4, 50, 301);
  hot_offset[0] = 13'd40;
  hot_offset[1] = -13'sd48;
  hot_size[0] = 2'd1;
  hot_size[1] = 2'd0;
  lookups_issued = 0;
  s = cycle + 4;
  for (int i = 0; i < 160; i++) begin
    at_issue(s + i, 0, next_slot(), hot[0], 0, '0);
    at_issue(s + i, 1, next_slot(), hot[1], 0, '0);
    at_issue(s + i, 2, next_slot(), hot[i % 2], 0, '0);
    lookups_issued += 3;
  end
  for (int i = 0; i < 70; i++) begin
    logic [47:0] value_a;
    logic [47:0] value_b;
    training_index++;
    value_a = 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000;
    training_index++;
    value_b = 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000;
    at_retire(s + 2 * i, 0, TRAIN_PC, 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
              {16'h0, value_a});
    at_retire(s + 2 * i, 1, TRAIN_PC, 48'h3000_0001_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
              {16'h0, value_b});
    at_retire(s + 2 * i + 1, 0, hot[0], value_a + sext(hot_offset[0]), hot_size[0], NOT_A_POINTER);
    at_retire(s + 2 * i + 1, 1, hot[1], value_b + sext(hot_offset[1]), hot_size[1], NOT_A_POINTER);
  end
  wait_until(s + 160 + 80);

  // both links now predict: a producer returns and the hop goes out at the trained offset
  for (int h = 0; h < 2; h++) begin
    logic [47:0] value;
    s = cycle + 4;
    value = new_node();
    at_issue(s, 0, 7'(110 + 2 * h), PC_HEAD, 0, '0);
    at_issue(s + 1, 0, 7'(111 + 2 * h), hot[h], 1, 7'(110 + 2 * h));
    at_return(s + 6, 0, 7'(110 + 2 * h), {16'h0, value});
    at_agu(s + 25, 0, 7'(111 + 2 * h), value + sext(hot_offset[h]), hot_size[h]);
    lookups_issued += 2;
    wait_cycles(40);
  end
  drain(300);
  if (model.hop_count < 2)
    fail("the hot-loop links made no hop");
  reg_read(8'h11, lookups);
  reg_read(8'h12, lost);
  reg_read(8'h1C, forced);
  $display("DR-2: %0d lookups issued, LOOKUPS %0d, LOOKUPS_LOST %0d, FORCED_WRITEBACKS %0d", lookups_issued,
           lookups, lost, forced);
  if (forced == 0 || lost == 0)
    fail("the hot loop never forced its bank");
  if (longint'(lookups) + longint'(lost) != lookups_issued)
    fail("LOOKUPS and LOOKUPS_LOST do not add up to the lookups issued");
  case_end();

  case_begin("DR-3", "list walk with a field load reaching steady hops");
  test_list_walk();
  case_end();

  case_begin("TRAIN-3", "write-back buffer full while lookups hold the banks: updates dropped and counted");
  // Twelve new words in banks 0 to 2 while every cycle looks those banks up:
  // fetches wait for their age limit, the buffer fills and later updates drop.
  // These words are never looked up with a producer afterwards.
  s = cycle + 4;
  for (int i = 0; i < 60; i++)
    for (int k = 0; k < 3; k++)
      at_issue(s + i, k, next_slot(), make_pc(k, 200 + i % 7, 7000 + i), 0, '0);
  for (int i = 0; i < 12; i++) begin
    logic [47:0] value_a;
    training_index++;
    value_a = 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000;
    at_retire(s + 2 + i, 0, TRAIN_PC, 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
              {16'h0, value_a});
    at_retire(s + 2 + i, 1, make_pc(i % 3, 100 + i, 8000 + i), value_a + 48'd16, 2'd3, NOT_A_POINTER);
  end
  wait_until(s + 60 + 60);
  drain(300);
  reg_read(8'h17, drops);
  reg_read(8'h1C, forced);
  $display("TRAIN-3: TRAIN_DROPS %0d, FORCED_WRITEBACKS %0d", drops, forced);
  if (drops == 0)
    fail("no training update was dropped with every buffer entry waiting");
  case_end();

  case_begin("TRAIN-4", "training under bank pressure, the buffer's words seen through the predictions they make");
  test_buffer_state();
  case_end();

  case_begin("TRAIN-5", "an update dropped for want of an entry takes none of the three trainer reads of its cycle");
  test_dropped_update();
  case_end();
endtask

// Forty-eight links, two to a word, in 24 words train on both retire lanes
// every cycle. Each bank holds three words whose rows differ in one address bit
// from the first, bit b and bit b+4 in bank b. The words outnumber the buffer's
// entries, and lookups hold half of the banks at a time, so words are evicted
// and fetched again, fetches and write-backs wait, entries age out and force
// their banks, updates pend behind fetches and some are dropped. A link mostly
// repeats its offset and size and sometimes changes one, so its confidence
// rises and falls. Often both lanes of a group train one word, and at times a
// third PC of the word takes a way. Every other cycle a producer and a consumer
// through a random link are issued, and the hop that a confident lookup makes
// shows the word it read. The consumer verifies with the request's own address
// and size, so no hop is refuted. In the other cycles a probe claims on port 1
// through a random link for a producer issued beside it on port 0, which never
// returns, so CLAIMS counts what those lookups read.
localparam int STATE_CASE_WORDS = 24;
localparam int STATE_CASE_CYCLES = 12000;

task automatic test_buffer_state();
  logic [47:0] link_pc [2 * STATE_CASE_WORDS];
  logic [12:0] trained_offset [2 * STATE_CASE_WORDS];
  logic [1:0] trained_size [2 * STATE_CASE_WORDS];
  int word_bank [STATE_CASE_WORDS];
  int word_row [STATE_CASE_WORDS];
  logic [47:0] previous;
  longint s;
  int pair;
  int noise;
  int probes;
  longint hops_before;
  logic [31:0] value;

  for (int w = 0; w < STATE_CASE_WORDS; w++) begin
    int b;
    int row;
    b = w % 8;
    row = (37 * b + 90) % 256;
    if (w / 8 == 1)
      row = row ^ (1 << b);
    else if (w / 8 == 2)
      row = row ^ (1 << ((b + 4) % 8));
    word_bank[w] = b;
    word_row[w] = row;
    for (int l = 0; l < 2; l++) begin
      link_pc[2 * w + l] = make_pc(b, row, 7100 + 2 * w + l);
      trained_offset[2 * w + l] = 13'(8 * (2 * w + l + 1));
      trained_size[2 * w + l] = 2'(w + l);
    end
  end
  hops_before = hop_requests;
  s = cycle + 30;
  previous = 48'h7000_0000_0000;
  at_retire(s - 1, 1, TRAIN_PC, 48'h6800_0000_0000, 2'd3, {16'h0, previous});
  pair = 0;
  noise = 0;
  probes = 0;
  for (longint i = 0; i < STATE_CASE_CYCLES; i++) begin
    int word;
    int half;
    wait_until(s + i - 20);

    // training, both lanes on one word in about a third of the groups
    word = int'(random32() % STATE_CASE_WORDS);
    for (int k = 0; k < 2; k++) begin
      int j;
      int roll;
      logic [12:0] offset;
      logic [1:0] size;
      logic [47:0] next;
      logic [47:0] pc;
      if (k == 1) begin
        if (random32() % 3 != 0)
          word = int'(random32() % STATE_CASE_WORDS);
      end
      j = 2 * word + int'(random32() % 2);
      roll = int'(random32() % 100);
      pc = link_pc[j];
      offset = trained_offset[j];
      size = trained_size[j];
      if (roll < 8)
        offset = offset + 13'd8;
      else if (roll < 14)
        size = size ^ 2'd1;
      else if (roll < 20)
        pc = make_pc(word_bank[word], word_row[word], 7300 + word % 3);
      next = 48'h7000_0000_0000 + 48'(2 * i + k + 1) * 48'h10_0000;
      at_retire(s + i, k, pc, previous + sext(offset), size, {16'h0, next});
      previous = next;
    end

    // a probe, then lookups on banks 0 to 3 or 4 to 7, from slots 0 to 63, on the ports left free
    if (i % 2 == 1) begin
      logic [6:0] probe;
      probe = 7'(112 + probes % 16);
      at_issue(s + i, 0, probe, PC_HEAD, 0, '0);
      at_issue(s + i, 1, 7'(noise % 64), link_pc[random32() % (2 * STATE_CASE_WORDS)], 1, probe);
      noise++;
      probes++;
    end
    half = int'(i / 250) % 2;
    for (int k = 0; k < 3; k++)
      if (issue_free(s + i, k)) begin
        int bank;
        int row;
        int tag;
        bank = 4 * half + int'(random32() % 4);
        row = int'(random32() % 256);
        tag = 1000 + int'(random32() % 4000);
        at_issue(s + i, k, 7'(noise % 64), make_pc(bank, row, tag), 0, '0);
        noise++;
      end

    // producer on port 2 and consumer on a port that turns, from slots 64 to 77 and 96 to 109
    if (i % 2 == 0) begin
      logic [6:0] producer;
      logic [6:0] consumer;
      producer = 7'(64 + pair % 14);
      consumer = 7'(96 + pair % 14);
      at_issue(s + i + 1, 2, producer, PC_HEAD, 0, '0);
      at_issue(s + i + 2, (pair + 1) % 3, consumer, link_pc[random32() % (2 * STATE_CASE_WORDS)], 1, producer);
      at_return(s + i + 7, 0, producer, {16'h0, new_node()});
      verify_on[producer] = 1;
      verify_by[producer] = consumer;
      pair++;
    end
  end
  drain(400);
  for (int p = 64; p < 78; p++)
    verify_on[p] = 0;
  $display("TRAIN-4: %0d hops from %0d producers, %0d probes", hop_requests - hops_before, pair, probes);
  check_counters(1, 1);
  reg_read(8'h1C, value);
  if (value == 0)
    fail("no bank was forced");
  reg_read(8'h17, value);
  if (value == 0)
    fail("no update was dropped");
  if (hop_requests - hops_before < 100)
    fail("too few hops to show the table's words");
endtask

task automatic test_list_walk();
  logic [47:0] pc_next_load;
  logic [47:0] pc_field_load;
  logic [47:0] node;
  logic [6:0] previous;
  bit previous_valid;
  longint a;
  longint hops_before;
  longint hits_before;
  int steady;
  int pool;
  pc_next_load = make_pc(6, 33, 555);
  pc_field_load = make_pc(7, 33, 556);
  node = new_node();
  previous_valid = 0;
  pool = 0;

  // the head pointer is loaded before the walk
  a = cycle + 4;
  at_retire(a, 0, PC_HEAD, 48'h5000_0000_0000, 2'd3, {16'h0, node});

  // paced walk: the links train, one iteration every 60 cycles
  for (int i = 0; i < 10 + 60; i++) begin
    logic [47:0] next;
    logic [63:0] field;
    logic [6:0] slot_next;
    logic [6:0] slot_field;
    if (i == 10) begin
      hops_before = model.hop_count;
      hits_before = model.hit_count;
    end
    a = i <= 10 ? cycle + 6 : a + 4;
    next = new_node();
    field = 64'(i * 3 + 1);
    memory[node + 48'd16] = {16'h0, next};
    memory[node + 48'd8] = field;
    slot_next = 7'(64 + pool % 48);
    slot_field = 7'(64 + (pool + 1) % 48);
    pool += 2;
    at_issue(a, 0, slot_next, pc_next_load, previous_valid, previous);
    at_issue(a, 1, slot_field, pc_field_load, previous_valid, previous);
    at_return(a + 7, 0, slot_next, {16'h0, next});
    at_return(a + 5, 1, slot_field, field);
    at_agu(a + 20, 0, slot_next, node + 48'd16, 2'd3);
    at_agu(a + 20, 1, slot_field, node + 48'd8, 2'd2);
    at_retire(a + 24, 0, pc_next_load, node + 48'd16, 2'd3, {16'h0, next});
    at_retire(a + 24, 1, pc_field_load, node + 48'd8, 2'd2, field);
    previous = slot_next;
    previous_valid = 1;
    node = next;
    if (i < 10)
      wait_cycles(60);
    else
      wait_until(a - 6);
  end
  wait_cycles(40);
  drain(300);
  steady = int'(model.hit_count - hits_before);
  $display("DR-3: links confident %0d %0d, %0d hops and %0d hits in 60 steady iterations", model.pc_confident(pc_next_load),
           model.pc_confident(pc_field_load), model.hop_count - hops_before, steady);
  if (!model.pc_confident(pc_next_load) || !model.pc_confident(pc_field_load))
    fail("the list walk did not make both links confident");
  if (steady < 58)
    fail($sformatf("only %0d of 60 steady iterations hit", steady));
endtask

// ------------------------------------------------------------------
// registers: every register across the asynchronous clock, clear and enables

task automatic read_all_registers();
  logic [31:0] value;
  logic [7:0] unmapped [8] = '{8'h03, 8'h0F, 8'h1D, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
  reg_read(8'h00, value);
  reg_read(8'h01, value);
  reg_read(8'h02, value);
  for (int c = 0; c < 13; c++)
    reg_read(8'h10 + 8'(c), value);
  foreach (unmapped[i])
    reg_read(unmapped[i], value);
endtask

// a short chain with a refutation and replays, two returns racing to R3 and a bank conflict
task automatic register_traffic();
  chain_t c;
  longint s;
  longint r;
  s = cycle + 4;
  build_chain(c, 6, 7'd20, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
  at_issue(s + 2, 1, 7'd40, make_pc(3, 78, 9), 0, '0);
  at_issue(s + 2, 2, 7'd41, make_pc(3, 79, 9), 0, '0);
  wait_until(chain_created(c, 5) + 20);
  r = cycle + 4;
  for (int i = 1; i < 6; i++)
    at_agu(r + i, 0, chain_consumer(c, i), chain_address(c, i), c.size);
  at_agu(r + 8, 1, chain_consumer(c, 0), chain_address(c, 0) + 48'd32, c.size);
  wait_cycles(30);
  s = cycle + 4;
  at_issue(s, 0, 7'd50, PC_HEAD, 0, '0);
  at_issue(s, 1, 7'd51, PC_HEAD, 0, '0);
  at_issue(s + 1, 0, 7'd52, pc_link, 1, 7'd50);
  at_issue(s + 1, 1, 7'd53, pc_link, 1, 7'd51);
  at_return(s + 6, 0, 7'd50, {16'h0, new_node()});
  at_return(s + 6, 1, 7'd51, {16'h0, new_node()});
  drain(300);
endtask

task automatic test_registers();
  logic [31:0] value;
  longint s;
  logic [47:0] address;
  logic [63:0] data;
  logic [31:0] counts [13];
  logic [31:0] claims;

  case_begin("REG-1", "every register read across the asynchronous register clock");
  read_all_registers();
  reg_read(8'h00, value);
  if (value != 32'h4C41_5001)
    fail($sformatf("ID reads %h", value));
  case_end();

  case_begin("REG-2", "CONTROL written and read back, writes elsewhere ignored");
  reg_write(8'h01, 32'h0000_0000);
  reg_read(8'h01, value);
  reg_write(8'h01, 32'h0000_0005);
  reg_read(8'h01, value);
  reg_write(8'h01, 32'h7FFF_FFFA);
  reg_read(8'h01, value);
  reg_write(8'h01, 32'h0000_0007);
  reg_read(8'h01, value);
  reg_write(8'h00, 32'h0000_0000);
  reg_write(8'h02, 32'hFFFF_FFFF);
  reg_write(8'h10, 32'h0000_0000);
  reg_write(8'h16, 32'h1234_5678);
  reg_write(8'h40, 32'hFFFF_FFFF);
  reg_write(8'hFF, 32'hFFFF_FFFF);
  read_all_registers();
  case_end();

  train_directed_links();

  case_begin("REG-3", "counters over traffic, and the counter clear");
  register_traffic();
  read_all_registers();
  reg_write(8'h01, 32'h8000_0007);
  reg_read(8'h01, value);
  read_all_registers();
  register_traffic();
  read_all_registers();
  // a clear and reads while a walk keeps every counter moving
  begin
    logic [47:0] pc_next [4];
    logic [47:0] pc_val [4];
    train_workload_links(pc_next, pc_val);
    walk_running = 1;
    fork
      walk_workload(pc_next, pc_val);
    join_none
    wait_cycles(100);
    read_all_registers();
    reg_write(8'h01, 32'h8000_0007);
    read_all_registers();
    walk_running = 0;
    drain(300);
  end
  read_all_registers();
  case_end();

  case_begin("REG-4", "the three enables of CONTROL");
  // predict_enable off: a confident lookup claims nothing
  reg_read(8'h13, claims);
  reg_write(8'h01, 32'h0000_0006);
  s = cycle + 4;
  one_hop(s, 7'd10, 7'd11, 3, address, data);
  at_agu(s + 20, 0, 7'd11, address, load_size(pc_link));
  wait_cycles(40);
  reg_write(8'h01, 32'h0000_0007);
  reg_read(8'h13, value);
  if (value != claims)
    fail("a claim was taken with predict_enable off");
  // hop_enable off: the claim is taken, the return makes no hop
  reg_write(8'h01, 32'h0000_0003);
  s = cycle + 4;
  one_hop(s, 7'd12, 7'd13, 3, address, data);
  at_agu(s + 20, 0, 7'd13, address, load_size(pc_link));
  wait_cycles(40);
  reg_write(8'h01, 32'h0000_0007);
  // train_enable off: retires are not counted and train nothing
  reg_write(8'h01, 32'h0000_0005);
  s = cycle + 4;
  for (int i = 0; i < 8; i++) begin
    training_index++;
    at_retire(s + i, 0, TRAIN_PC, 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
              {16'h0, 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000});
    at_retire(s + i, 1, pc_link2, 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000 + 48'd8, 2'd1,
              NOT_A_POINTER);
  end
  wait_cycles(40);
  reg_write(8'h01, 32'h0000_0007);
  // the window refills before the next match
  s = cycle + 4;
  for (int i = 0; i < 16; i++) begin
    training_index++;
    at_retire(s + i, 0, TRAIN_PC, 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
              {16'h0, 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000});
    training_index++;
    at_retire(s + i, 1, TRAIN_PC, 48'h3000_0000_0000 + 48'(training_index) * 48'h10_0000, 2'd3,
              {16'h0, 48'h2000_0000_0000 + 48'(training_index) * 48'h10_0000});
  end
  wait_cycles(40);
  // the link of pc_link2 still predicts its trained offset
  s = cycle + 4;
  begin
    logic [47:0] value48;
    value48 = new_node();
    at_issue(s, 0, 7'd14, PC_HEAD, 0, '0);
    at_issue(s + 1, 0, 7'd15, pc_link2, 1, 7'd14);
    at_return(s + 6, 0, 7'd14, {16'h0, value48});
    at_agu(s + 25, 0, 7'd15, value48 - 48'd40, load_size(pc_link2));
  end
  wait_cycles(40);
  drain(200);
  read_all_registers();
  case_end();

  case_begin("REG-5", "STATUS in the table sweep and during replays");
  // the replays of a refuted chain are read in STATUS
  begin
    chain_t c;
    longint r;
    s = cycle + 4;
    build_chain(c, 24, 7'd0, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
    wait_until(chain_created(c, 23) + 20);
    r = cycle + 4;
    for (int i = 1; i < 24; i++)
      at_agu(r + i, i % 3, chain_consumer(c, i), chain_address(c, i), c.size);
    at_agu(r + 26, 0, chain_consumer(c, 0), chain_address(c, 0) + 48'd8, c.size);
    wait_until(r + 26);
    reg_read(8'h02, value);
    reg_read(8'h02, value);
    drain(300);
  end
  // the sweep after a core reset
  @(negedge clk);
  rst_n = 0;
  wait_cycles(6);
  @(negedge clk);
  rst_n = 1;
  reg_read(8'h02, value);
  if (value[0] !== 1'b1)
    fail("STATUS.clearing is 0 right after the core reset");
  reg_read(8'h10, value);
  wait_until(model.sweep_end + 8);
  reg_read(8'h02, value);
  read_all_registers();
  case_end();
endtask

// ------------------------------------------------------------------
// resets: DR-10 and the register port reset

task automatic test_resets();
  chain_t c [2];
  longint s;
  longint r;
  longint f;
  logic [31:0] value;
  logic [47:0] pc_next [4];
  logic [47:0] pc_val [4];
  logic [47:0] address;
  logic [63:0] data;
  longint e;
  longint sent;
  longint lost;
  int replays_before [SLOTS];

  train_directed_links();

  case_begin("DR-10", "rst_n alone in mid-traffic with replays pending");
  s = cycle + 4;
  for (int j = 0; j < 2; j++)
    build_chain(c[j], 20, 7'(21 * j), PC_HEAD, pc_link, link_offset, s, j, j, j);
  wait_until(chain_created(c[1], 19) + 20);
  r = cycle + 4;
  for (int i = 1; i < 20; i++)
    for (int j = 0; j < 2; j++)
      at_agu(r + i, j, chain_consumer(c[j], i), chain_address(c[j], i), c[j].size);
  at_agu(r + 22, 0, chain_consumer(c[0], 0), chain_address(c[0], 0) + 48'd8, c[0].size);
  at_agu(r + 22, 1, chain_consumer(c[1], 0), chain_address(c[1], 0) + 48'd8, c[1].size);
  // traffic on every input port through the reset
  for (int i = 0; i < 18; i++) begin
    at_issue(r + 24 + i, 2, 7'(100 + i % 20), i % 2 ? pc_link : PC_HEAD, i % 2, 7'(100 + (i - 1) % 20));
    at_return(r + 26 + i, 2, 7'(100 + i % 20), {16'h0, new_node()});
    at_agu(r + 26 + i, 2, 7'(100 + i % 20), new_node(), 2'd3);
    at_retire(r + 24 + i, 0, TRAIN_PC, new_node(), 2'd3, {16'h0, new_node()});
  end
  wait_until(r + 22 + 3 + 8);
  if (model.replays_owed() < 20)
    fail($sformatf("only %0d replays pending when the reset comes", model.replays_owed()));
  $display("DR-10: core reset with %0d replays pending, rpl_busy %b", model.replays_owed(), rpl_busy);
  fork
    reg_read(8'h13, value);
  join_none
  @(negedge clk);
  rst_n = 0;
  wait_cycles(10);
  @(negedge clk);
  rst_n = 1;
  f = cycle + 1;
  // first cycle after the reset: AGU transfers sampled at f+1 are ignored, those at f+2 answered
  for (int k = 0; k < 3; k++) begin
    at_agu(f + 1, k, 7'(10 + k), 48'h1234_5678_0000, 2'd3);
    at_agu(f + 2, k, 7'(20 + k), 48'h1234_5678_0000, 2'd3);
    at_issue(f + 2, k, 7'(30 + k), pc_link, 1, 7'(33 + k));
    at_return(f + 2, k, 7'(33 + k), {16'h0, new_node()});
  end
  at_retire(f + 2, 0, TRAIN_PC, new_node(), 2'd3, {16'h0, new_node()});
  at_retire(f + 2, 1, pc_link, new_node(), 2'd3, {16'h0, new_node()});
  fork
    begin
      logic [31:0] early;
      reg_read(8'h10, early);
      $display("DR-10: CYCLES %0d read right after the reset", early);
    end
  join_none
  wait_until(model.sweep_end + 8);
  // a link confident before the reset claims nothing after the sweep
  s = cycle + 4;
  one_hop(s, 7'd40, 7'd41, 3, address, data);
  at_agu(s + 25, 0, 7'd41, address, load_size(pc_link));
  wait_cycles(40);
  reg_read(8'h13, value);
  if (value != 0)
    fail($sformatf("CLAIMS reads %0d after the reset", value));
  // the table was cleared: train again, and a chain makes its hops
  train_directed_links();
  s = cycle + 4;
  build_chain(c[0], 4, 7'd40, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
  wait_until(chain_created(c[0], 3) + 20);
  for (int i = 0; i < 4; i++)
    at_agu(cycle + 4 + i, 0, chain_consumer(c[0], i), chain_address(c[0], i), c[0].size);
  wait_cycles(20);
  drain(300);
  if (model.hop_count == 0)
    fail("no hop after the core reset");
  case_end();

  case_begin("RST-2", "rp_rst_n alone during a register access, core traffic running");
  train_workload_links(pc_next, pc_val);
  walk_running = 1;
  fork
    walk_workload(pc_next, pc_val);
  join_none
  wait_cycles(50);
  // a read cut short, then a counter clear cut short
  for (int round = 0; round < 2; round++) begin
    while (rp_lock)
      @(posedge rp_clk);
    rp_lock = 1;
    @(posedge rp_clk);
    #1;
    rp_we = round == 1;
    rp_addr = round == 0 ? 8'h00 : 8'h01;
    rp_wdata = round == 0 ? 32'h0 : 32'h8000_0007;
    rp_req = 1;
    @(posedge rp_clk);
    @(negedge rp_clk);
    rp_rst_n = 0;
    @(posedge rp_clk);
    #1;
    rp_req = 0;
    repeat (4) @(posedge rp_clk);
    @(negedge rp_clk);
    rp_rst_n = 1;
    rp_lock = 0;
    // first sampled high at the next edge f, still reset at f+1, the request follows f+1
    @(posedge rp_clk);
    reg_read(round == 0 ? 8'h00 : 8'h01, value);
    if (round == 0 && value != 32'h4C41_5001)
      fail($sformatf("ID reads %h in the first access after the port reset", value));
    read_all_registers();
  end
  walk_running = 0;
  drain(300);
  read_all_registers();
  case_end();

  case_begin("RST-3", "rst_n alone during a register write");
  // a write raised during the core reset is made once the reset ends
  @(negedge clk);
  rst_n = 0;
  fork
    reg_write(8'h01, 32'h0000_0003);
  join_none
  wait_cycles(12);
  @(negedge clk);
  rst_n = 1;
  wait_until(model.sweep_end + 8);
  while (rp_lock)
    @(posedge rp_clk);
  reg_read(8'h01, value);
  if (value != 32'h3)
    fail($sformatf("CONTROL reads %h, the write held over the reset was not made", value));
  // A write made before the reset is undone by it and not made again, though
  // rp_req is still high when the reset ends.
  fork
    reg_write(8'h01, 32'h0000_0005);
  join_none
  repeat (2) @(posedge rp_clk);
  @(negedge clk);
  rst_n = 0;
  wait_cycles(8);
  @(negedge clk);
  rst_n = 1;
  wait_until(model.sweep_end + 8);
  reg_read(8'h01, value);
  if (value != 32'h7)
    fail($sformatf("CONTROL reads %h, the write made before the reset was made again after it", value));
  // Writes raised one cycle before rst_n falls and together with it. The first
  // is made at the last edge before the reset and undone by it, and the second
  // meets the first reset edge and is made once the reset ends.
  for (int lead = 1; lead >= 0; lead--) begin
    while (rp_lock)
      @(posedge rp_clk);
    @(negedge clk);
    fork
      begin
        logic [31:0] unused;
        reg_access(1, 8'h01, 32'(5 + lead), unused, 1);
      end
    join_none
    if (lead == 1)
      @(negedge clk);
    rst_n = 0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1;
    wait_until(model.sweep_end + 8);
    while (rp_lock)
      @(posedge rp_clk);
    reg_read(8'h01, value);
    if (value != (lead == 1 ? 32'h7 : 32'h5))
      fail($sformatf("CONTROL reads %h after a write raised %0d cycles before rst_n fell", value, lead));
  end
  reg_write(8'h01, 32'h0000_0007);
  read_all_registers();
  case_end();

  case_begin("RST-4", "rst_n alone in mid-burst of replays, a register read and transfers in the first cycle after it");
  // Eighty marks fill the queue, and the core reset comes with all 32 entries
  // taken and 34 bits still pending. Both are cleared and their replays are lost. A
  // STATUS read raised in the first cycle after the reset shows the reset
  // values, and transfers sampled at f+2 are served.
  train_directed_links();
  burst_hits = '{20, 20, 20, 20, 0, 0};
  burst_first = '{0, 32, 64, 96, 0, 0};
  build_burst(4);
  r = cycle + 6;
  for (int j = 0; j < 4; j++)
    refute_burst(j, r, j);
  e = r + 3;
  wait_until(e + 16);
  $display("RST-4: core reset with %0d slots queued and %0d bits pending", model.replay_queue.size(),
           model.pending_count);
  if (model.replay_queue.size() != 32 || model.pending_count != 34)
    fail("the burst is not where the case needs it when the reset comes");
  lost = model.replays_lost;
  @(negedge clk);
  rst_n = 0;
  wait_cycles(8);
  @(negedge clk);
  rst_n = 1;
  f = cycle + 1;
  for (int k = 0; k < 3; k++) begin
    at_agu(f + 2, k, burst[k].slot[2], chain_address(burst[k], 1), burst[k].size);
    at_issue(f + 2, k, 7'(110 + k), pc_link, 1, 7'(100 + k));
    at_return(f + 2, k, 7'(100 + k), {16'h0, new_node()});
  end
  while (cycle < f + 1)
    @(negedge clk);
  reg_read_at_once(8'h02, value);
  if (value !== 32'h0000_0001)
    fail($sformatf("STATUS reads %h in the first access after the core reset, expected 00000001", value));
  if (model.replays_lost - lost < 60)
    fail($sformatf("%0d replays cleared by the reset, the burst owed more", model.replays_lost - lost));
  $display("RST-4: %0d replays cleared by the reset, STATUS %h in the first access after it",
           model.replays_lost - lost, value);
  wait_until(model.sweep_end + 8);
  drain(300);
  read_all_registers();
  case_end();

  case_begin("RST-5", "rp_rst_n alone in mid-burst of replays, a register read in the first cycle after it");
  // The register port reset does not reach the core side. All 120 replays of
  // the burst leave as the model has them while rp_ack and rp_rdata are held at
  // 0, and a STATUS read raised in the first rp_clk cycle after the reset
  // shows the queue full.
  train_directed_links();
  burst_hits = '{30, 30, 30, 30, 0, 0};
  build_burst(4);
  replays_before = replays_of;
  sent = replays_sent;
  r = cycle + 6;
  for (int j = 0; j < 4; j++)
    refute_burst(j, r, j);
  e = r + 3;
  wait_until(e + 4);
  while (rp_lock)
    @(posedge rp_clk);
  rp_lock = 1;
  @(negedge rp_clk);
  rp_rst_n = 0;
  repeat (4) @(posedge rp_clk);
  @(negedge rp_clk);
  rp_rst_n = 1;
  rp_lock = 0;
  @(posedge rp_clk);
  reg_read(8'h02, value);
  $display("RST-5: STATUS %h at cycle %0d in the first access after the port reset, %0d replays sent so far", value,
           cycle, replays_sent - sent);
  if (value[13:8] != 32 || value[1] !== 1'b1)
    fail($sformatf("STATUS reads %h in the first access after the port reset, expected the queue full", value));
  drain(400);
  if (replays_sent - sent != 120 || burst_replay_errors(4, replays_before) != 0)
    fail($sformatf("%0d replays sent, expected each of the 120 consumers once", replays_sent - sent));
  read_all_registers();
  case_end();

  case_begin("RST-6", "rst_n alone for 2 to 5 cycles after an ID read is made, the next access already on the lines");
  test_short_reset();
  case_end();
endtask

// RST-6: the read of ID is made two or three edges after its request, and
// rst_n falls 10 to 21 cycles after the request, for 2 to 5 cycles, while the
// acknowledge crosses into rp_clk. The request rises at four phases of rp_clk
// in turn. At the falling rp_clk edge where the requester first sees rp_ack at
// 1, it lowers rp_req and puts a write of 0 to CONTROL on the lines, without
// requesting it. The core makes the read once, so rp_ack rises once, while
// rp_req is high, and CONTROL keeps its reset value.
bit port_watch = 0;
int acks_without_request = 0;

task automatic watch_port();
  bit ack_before;
  ack_before = rp_ack === 1'b1;
  while (port_watch) begin
    @(negedge rp_clk);
    if (rp_ack === 1'b1 && !ack_before && rp_req !== 1'b1) begin
      acks_without_request++;
      fail($sformatf("rp_ack rises at %0t with rp_req low", $realtime));
    end
    ack_before = rp_ack === 1'b1;
  end
endtask

task automatic test_short_reset();
  logic [31:0] value;
  longint rise;
  int timings;
  int wrong_reads;
  int wrong_controls;

  timings = 0;
  wrong_reads = 0;
  wrong_controls = 0;
  acks_without_request = 0;
  port_watch = 1;
  fork
    watch_port();
  join_none
  for (int delay = 10; delay <= 21; delay++)
    for (int length = 2; length <= 5; length++) begin
      while (rp_lock)
        @(posedge rp_clk);
      rp_lock = 1;
      // steps of 2.6 ns move the rise across the rp_clk period and keep it off the clk edges
      @(posedge rp_clk);
      #(1.0 + 2.6 * (timings % 4));
      rp_we = 0;
      rp_addr = 8'h00;
      rp_wdata = '0;
      rp_req = 1;
      rise = cycle;
      fork
        begin
          wait_until(rise + delay);
          @(negedge clk);
          rst_n = 0;
          wait_cycles(length);
          @(negedge clk);
          rst_n = 1;
        end
        begin
          int guard;
          guard = 0;
          do begin
            @(negedge rp_clk);
            guard++;
          end while (rp_ack !== 1'b1 && guard < 400);
          value = rp_rdata;
          // Change the port 1 ns after the edge, so that the model and watch_port still sample the old values.
          #1;
          rp_req = 0;
          rp_we = 1;
          rp_addr = 8'h01;
          rp_wdata = '0;
          if (guard >= 400)
            fail("the read of ID was not acknowledged");
          else if (value != 32'h4C41_5001) begin
            wrong_reads++;
            fail($sformatf("ID reads %h with rst_n low %0d cycles after the request for %0d cycles", value, delay,
                           length));
          end
        end
      join
      wait_until(model.sweep_end + 8);
      rp_lock = 0;
      reg_read(8'h01, value);
      if (value != 32'h7) begin
        wrong_controls++;
        fail($sformatf("CONTROL reads %h after rst_n low %0d cycles after an ID read for %0d cycles", value, delay,
                       length));
      end
      timings++;
    end
  port_watch = 0;
  $display("RST-6: %0d timings, %0d wrong ID reads, %0d CONTROL reads not 7, rp_ack rose %0d times with rp_req low",
           timings, wrong_reads, wrong_controls, acks_without_request);
endtask

// ------------------------------------------------------------------
// random: three list walks with field loads, unrelated loads, some of them
// claiming through a link, wrong addresses, slot reuse as retires free the
// slots, random ready, latency and errors

bit random_running = 0;

// for diagnosis only: no consumer issued in the same cycle as its producer
bit same_group_off = $test$plusargs("no_same_group");
longint slot_issued [SLOTS];
bit slot_busy [SLOTS];

function automatic int take_slot();
  int start;
  start = int'(random32() % SLOTS);
  for (int i = 0; i < SLOTS; i++) begin
    int s;
    s = (start + i) % SLOTS;
    if (slot_busy[s] && slot_retired[s] > slot_issued[s] && slot_retired[s] < cycle)
      slot_busy[s] = 0;
    if (!slot_busy[s])
      return s;
  end
  return -1;
endfunction

function automatic bit still_queued(int s, longint e);
  return s >= 0 && slot_busy[s] && !(slot_retired[s] > slot_issued[s]);
endfunction

// the first cycle at or after `e` with a free retire lane, after `after`
function automatic longint book_retire(longint e, longint after, logic [47:0] pc, logic [47:0] addr,
                                       logic [1:0] size, logic [63:0] data, logic [6:0] slot);
  longint x;
  x = e > after ? e : after;
  while (cal_retire[int'(x % CAL)][0].valid && cal_retire[int'(x % CAL)][1].valid)
    x++;
  if (!cal_retire[int'(x % CAL)][0].valid && !(x == after))
    at_retire_slot(x, 0, pc, addr, size, data, slot);
  else if (!cal_retire[int'(x % CAL)][1].valid)
    at_retire_slot(x, 1, pc, addr, size, data, slot);
  else begin
    x++;
    at_retire_slot(x, 0, pc, addr, size, data, slot);
  end
  return x;
endfunction

function automatic longint book_return(longint e, logic [6:0] slot, logic [63:0] data);
  longint x;
  x = e;
  while (!return_free(x, 0) && !return_free(x, 1) && !return_free(x, 2))
    x++;
  at_return(x, free_pipe(x), slot, data);
  return x;
endfunction

function automatic longint book_agu(longint e, logic [6:0] slot, logic [47:0] addr, logic [1:0] size);
  longint x;
  x = e;
  while (!agu_free(x, 0) && !agu_free(x, 1) && !agu_free(x, 2))
    x++;
  at_agu(x, free_agu(x), slot, addr, size);
  return x;
endfunction

task automatic random_program(logic [47:0] pc_next [3], logic [12:0] next_offset [3], logic [47:0] pc_field [3],
                              logic [12:0] field_offset [3]);
  logic [47:0] node [3];
  int previous [3];
  longint walker_retire [3];
  int last_noise;
  for (int w = 0; w < 3; w++) begin
    node[w] = new_node();
    previous[w] = -1;
    walker_retire[w] = 0;
  end
  last_noise = -1;
  for (int s = 0; s < SLOTS; s++) begin
    slot_busy[s] = 0;
    slot_issued[s] = 0;
  end
  while (random_running) begin
    longint e;
    int port;
    @(posedge clk);
    #(period_ns / 4.0);
    e = cycle + 2;
    port = 0;
    for (int w = 0; w < 3 && port < 3; w++) begin
      int slot;
      bit wrong;
      bit keep;
      bit src;
      logic [47:0] next;
      logic [47:0] address;
      logic [63:0] data;
      longint r;
      longint a;
      if (random32() % 100 >= 30)
        continue;
      slot = take_slot();
      if (slot < 0)
        break;
      if (previous[w] < 0) begin
        // a head load starts the walk: its value is the first node
        slot_busy[slot] = 1;
        slot_issued[slot] = e;
        at_issue(e, port, 7'(slot), PC_HEAD, 0, '0);
        r = book_return(e + 3 + random32() % 8, 7'(slot), {16'h0, node[w]});
        a = book_agu(e + 1 + random32() % 12, 7'(slot), 48'h5000_0000_0000 + 48'(slot), 2'd3);
        walker_retire[w] = book_retire((r > a ? r : a) + 4 + random32() % 6, walker_retire[w], PC_HEAD,
                                       48'h5000_0000_0000 + 48'(slot), 2'd3, {16'h0, node[w]}, 7'(slot));
        previous[w] = slot;
        port++;
        continue;
      end
      // the next-pointer load, and sometimes the field load beside it
      src = still_queued(previous[w], e);
      next = new_node();
      address = node[w] + sext(next_offset[w]);
      memory[address] = {16'h0, next};
      // A wrong address either loses the walk or, as a stand-in for a walk that
      // goes on, still returns the next node, so later hops of the chain can
      // have hit by the time this one is refuted.
      wrong = random32() % 100 < 10;
      keep = random32() % 2;
      if (wrong)
        address = address + (random32() % 2 ? 48'(8 + 8 * (random32() % 8)) : 48'h10_0000 + 48'(random32() % 4096));
      data = wrong && !keep ? mem_read(address) : {16'h0, next};
      slot_busy[slot] = 1;
      slot_issued[slot] = e;
      at_issue(e, port, 7'(slot), pc_next[w], src, 7'(previous[w]));
      port++;
      r = book_return(e + 3 + random32() % 10, 7'(slot), data);
      a = book_agu(e + 4 + random32() % 30, 7'(slot), address, load_size(pc_next[w]));
      walker_retire[w] = book_retire((r > a ? r : a) + 4 + random32() % 8, walker_retire[w], pc_next[w], address,
                                     2'd3, data, 7'(slot));
      if (port < 3 && random32() % 2) begin
        int field_slot;
        logic [47:0] field_address;
        logic [63:0] field;
        field_slot = take_slot();
        if (field_slot >= 0) begin
          field_address = node[w] + sext(field_offset[w]);
          field = 64'(random32() % 1000);
          memory[field_address] = field;
          slot_busy[field_slot] = 1;
          slot_issued[field_slot] = e;
          at_issue(e, port, 7'(field_slot), pc_field[w],
                   still_queued(previous[w], e), 7'(previous[w]));
          port++;
          r = book_return(e + 3 + random32() % 10, 7'(field_slot), field);
          a = book_agu(e + 1 + random32() % 22, 7'(field_slot), field_address, load_size(pc_field[w]));
          walker_retire[w] = book_retire((r > a ? r : a) + 4 + random32() % 8, walker_retire[w], pc_field[w],
                                         field_address, 2'd2, field, 7'(field_slot));
        end
      end
      previous[w] = slot;
      node[w] = next;
      if (wrong && !keep) begin
        previous[w] = -1;
        node[w] = new_node();
      end
    end

    // unrelated loads, some of them through a link on an unrelated producer
    while (port < 3 && random32() % 100 < 45) begin
      int slot;
      logic [47:0] pc;
      logic [47:0] address;
      logic [63:0] data;
      bit linked;
      longint r;
      longint a;
      int bank;
      int row;
      logic [31:0] high;
      logic [31:0] low;
      logic [1:0] size;
      slot = take_slot();
      if (slot < 0)
        break;
      linked = random32() % 100 < 8 && still_queued(last_noise, e);
      if (linked && same_group_off && slot_issued[last_noise] == e)
        linked = 0;
      if (linked)
        pc = pc_next[random32() % 3];
      else begin
        bank = int'(random32() % 8);
        row = int'(random32() % 256);
        pc = make_pc(bank, row, 3000 + int'(random32() % 3000));
      end
      high = random32();
      low = random32();
      address = 48'h4000_0000_0000 + {high[15:0], low} % 48'h1000_0000_0000;
      if (random32() % 100 < 40)
        data = {16'h0, new_node()};
      else begin
        high = random32();
        low = random32();
        data = NOT_A_POINTER ^ {high, low};
      end
      slot_busy[slot] = 1;
      slot_issued[slot] = e;
      at_issue(e, port, 7'(slot), pc, linked, linked ? 7'(last_noise) : 7'(random32()));
      port++;
      r = book_return(e + 3 + random32() % 12, 7'(slot), data);
      size = linked ? load_size(pc) : 2'(random32());
      a = book_agu(e + 1 + random32() % 25, 7'(slot), address, size);
      void'(book_retire((r > a ? r : a) + 3 + random32() % 10, 0, pc, address, size, data, 7'(slot)));
      last_noise = slot;
    end
  end
endtask

task automatic test_random();
  logic [47:0] pc_next [3];
  logic [47:0] pc_field [3];
  logic [12:0] next_offset [3];
  logic [12:0] field_offset [3];
  logic [47:0] pcs [];
  logic [12:0] offsets [];
  logic [1:0] sizes [];
  logic [31:0] value;

  case_begin("RANDOM", $sformatf("three list walks, unrelated loads, wrong addresses, seed %0d", seed));
  pcs = new[6];
  offsets = new[6];
  sizes = new[6];
  for (int w = 0; w < 3; w++) begin
    pc_next[w] = make_pc(2 * w + 1, 40 + random32() % 100, 400 + w);
    pc_field[w] = make_pc(2 * w + 2, 40 + random32() % 100, 500 + w);
    next_offset[w] = 13'(8 * (random32() % 400)) - 13'd1600;
    field_offset[w] = 13'(8 * (random32() % 400)) - 13'd1600;
    pcs[2 * w] = pc_next[w];
    offsets[2 * w] = next_offset[w];
    sizes[2 * w] = 2'd3;
    pcs[2 * w + 1] = pc_field[w];
    offsets[2 * w + 1] = field_offset[w];
    sizes[2 * w + 1] = 2'd2;
  end
  train_links(pcs, offsets, sizes);
  ready_mode = 2;
  ready_percent = 75;
  latency_min = 1;
  latency_max = 14;
  error_percent = 5;
  random_running = 1;
  fork
    random_program(pc_next, next_offset, pc_field, field_offset);
  join_none
  for (int i = 0; i < 6; i++) begin
    wait_cycles(400);
    reg_read(8'h11 + 8'(i), value);
    reg_read(8'h02, value);
  end
  random_running = 0;
  ready_mode = 0;
  drain(800);
  check_counters(0, 0);
  $display("RANDOM: %0d hops, %0d hits, %0d refutations, %0d replays marked", model.hop_count, model.hit_count,
           model.refute_count, model.mark_count);
  case_end();
endtask

// ------------------------------------------------------------------
// review: DR-13 to DR-17

task automatic test_review();
  longint s;
  longint t;
  longint n;
  logic [47:0] address;
  logic [63:0] data;
  logic [31:0] count_before;
  logic [31:0] count_after;
  longint busy_before;
  int taken_before;
  chain_t c;

  train_directed_links();

  if (!skipped("DR-13")) begin
    case_begin("DR-13", "memory written after the hop data: the verify still hits with the old word");
    // The block sees no store or snoop. The hit carries the word the L1D answered
    // with, and the core, which tracks the hop's address, must not use it.
    for (int round = 0; round < 2; round++) begin
      logic [6:0] consumer;
      longint h;
      consumer = 7'(40 + round);
      s = cycle + 4;
      one_hop(s, 7'd10, consumer, 4, address, data);
      t = s + 5;
      h = t + 9;
      n = h + 1 + 6 * round;
      at_agu(n, round, consumer, address, load_size(pc_link));
      wait_until(h + 1);
      if (answered_edge[10] != h)
        fail($sformatf("hop data of slot 10 at edge %0d, the case needs it at %0d", answered_edge[10], h));
      memory[address] = data ^ 64'h0000_0000_00FF_FF00;
      wait_until(n + 4);
      expect_answer(consumer, n + 3, 1, data, 0);
      if (answer_data[consumer] == memory[address])
        fail("the verify returned the stored word, which the block cannot know");
      $display("DR-13: hop data %h at edge %0d, store of %h at edge %0d, verify at %0d returns the old word", data, h,
               memory[address], h + 1, n + 3);
      wait_cycles(20);
    end
    drain(200);
    case_end();
  end

  if (!skipped("DR-14")) begin
    case_begin("DR-14", "verify with the predicted address and another size misses and refutes; the same size hits");
    // round 1 has the link's size, the others each one of the other three codes
    for (int round = 0; round < 4; round++) begin
      logic [6:0] consumer;
      logic [1:0] size;
      bit same;
      consumer = 7'(44 + round);
      size = load_size(pc_link) ^ 2'(round == 0 ? 1 : round);
      same = round == 1;
      if (same)
        size = load_size(pc_link);
      reg_read(8'h1A, count_before);
      s = cycle + 4;
      one_hop(s, 7'd10, consumer, 3, address, data);
      t = s + 5;
      n = t + 12;
      at_agu(n, 1, consumer, address, size);
      wait_until(n + 4);
      expect_answer(consumer, n + 3, same, data, !same);
      wait_cycles(10);
      reg_read(8'h1A, count_after);
      if (count_after - count_before != (same ? 0 : 1))
        fail($sformatf("REFUTATIONS rose by %0d for a verify of size %0d against %0d", count_after - count_before, size,
                       load_size(pc_link)));
    end
    // A chain of three hops whose later consumers hit: the size mismatch on hop 0
    // cancels hops 1 and 2 and replays both consumers.
    s = cycle + 4;
    build_chain(c, 3, 7'd20, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
    wait_until(chain_created(c, 2) + 20);
    reg_read(8'h1B, count_before);
    n = cycle + 4;
    at_agu(n, 0, chain_consumer(c, 1), chain_address(c, 1), c.size);
    at_agu(n, 1, chain_consumer(c, 2), chain_address(c, 2), c.size);
    at_agu(n + 4, 2, chain_consumer(c, 0), chain_address(c, 0), c.size ^ 2'd2);
    wait_until(n + 8);
    expect_answer(chain_consumer(c, 1), n + 3, 1, {16'h0, c.node[3]}, 0);
    expect_answer(chain_consumer(c, 0), n + 7, 0, '0, 1);
    drain(200);
    reg_read(8'h1B, count_after);
    if (count_after - count_before != 2)
      fail($sformatf("%0d replays after the size mismatch, expected the two consumers that hit",
                     count_after - count_before));
    case_end();
  end

  if (!skipped("DR-15")) begin
    case_begin("DR-15", "verify before the hop exists and before its data: plain misses without rpl_busy");
    // round 0: AGU at t+1, before the hop is created at t+3. It is not matched,
    // so the AGU after the data still hits.
    // round 1: AGU at t+1 and at t+5, data at t+8. The second marks the hop
    // verified, so a third AGU after the data misses, and the producer's reissue
    // refutes nothing.
    busy_before = busy_cycles;
    reg_read(8'h1A, count_before);
    s = cycle + 4;
    one_hop(s, 7'd11, 7'd50, 3, address, data);
    t = s + 5;
    at_agu(t + 1, 0, 7'd50, address, load_size(pc_link));
    at_agu(t + 12, 0, 7'd50, address, load_size(pc_link));
    wait_until(t + 5);
    expect_answer(7'd50, t + 4, 0, '0, 0);
    wait_until(t + 16);
    if (answered_edge[11] != t + 8)
      fail($sformatf("hop data of slot 11 at edge %0d, the case needs it at %0d", answered_edge[11], t + 8));
    expect_answer(7'd50, t + 15, 1, data, 0);
    wait_cycles(10);
    s = cycle + 4;
    one_hop(s, 7'd12, 7'd51, 3, address, data);
    t = s + 5;
    at_agu(t + 1, 0, 7'd51, address, load_size(pc_link));
    at_agu(t + 5, 1, 7'd51, address, load_size(pc_link));
    at_agu(t + 12, 2, 7'd51, address, load_size(pc_link));
    at_issue(t + 20, 0, 7'd12, PC_HEAD, 0, '0);
    wait_until(t + 5);
    expect_answer(7'd51, t + 4, 0, '0, 0);
    wait_until(t + 9);
    expect_answer(7'd51, t + 8, 0, '0, 0);
    wait_until(t + 16);
    if (answered_edge[12] != t + 8)
      fail($sformatf("hop data of slot 12 at edge %0d, the case needs it at %0d", answered_edge[12], t + 8));
    expect_answer(7'd51, t + 15, 0, '0, 0);
    wait_until(t + 30);
    drain(200);
    reg_read(8'h1A, count_after);
    if (busy_cycles != busy_before)
      fail($sformatf("rpl_busy high for %0d cycles", busy_cycles - busy_before));
    if (count_after != count_before)
      fail($sformatf("REFUTATIONS rose by %0d", count_after - count_before));
    case_end();
  end

  if (!skipped("DR-16")) begin
    case_begin("DR-16", "refutation of the request waiting in R4: it stays until taken and is answered");
    // Hop 1 of a two-hop chain (slot 61) waits in R4 with ready low when a wrong
    // address on hop 0 refutes the chain. Ready returns at edge `back`.
    reg_read(8'h14, count_before);
    taken_before = taken_count[61];
    s = cycle + 4;
    build_chain(c, 2, 7'd60, PC_HEAD, pc_link, link_offset, s, 0, 0, 0);
    begin
      longint back;
      longint answer;
      longint first_taken;
      longint first_answer;
      back = chain_created(c, 1) + 21;
      answer = back + 30;
      for (longint e = chain_created(c, 1) + 1; e < back; e++)
        cal_ready_low[int'(e % CAL)] = 1;
      slot_latency[61] = 30;
      n = chain_created(c, 1) + 2;
      at_agu(n, 0, chain_consumer(c, 0), chain_address(c, 0) + 48'd8, c.size);
      // slot 61 again, claimed by 63 and returning while the answer is owed: no hop
      at_issue(back + 5, 0, 7'd61, PC_HEAD, 0, '0);
      at_issue(back + 6, 0, 7'd63, pc_link, 1, 7'd61);
      at_return(back + 11, 0, 7'd61, {16'h0, new_node()});
      // and once more after the answer: a hop that hits
      address = new_node();
      data = mem_read(address + sext(link_offset));
      at_issue(answer + 5, 0, 7'd61, PC_HEAD, 0, '0);
      at_issue(answer + 6, 0, 7'd64, pc_link, 1, 7'd61);
      at_return(answer + 11, 0, 7'd61, {16'h0, address});
      at_agu(answer + 30, 1, 7'd64, address + sext(link_offset), load_size(pc_link));
      wait_until(n + 4);
      expect_answer(chain_consumer(c, 0), n + 3, 0, '0, 1);
      wait_until(back + 1);
      first_taken = taken_edge[61];
      if (taken_count[61] != taken_before + 1 || taken_edge[61] != back)
        fail($sformatf("the refuted request of slot 61 was taken %0d times, last at edge %0d, expected once at %0d",
                       taken_count[61] - taken_before, taken_edge[61], back));
      wait_until(answer + 1);
      first_answer = answered_edge[61];
      if (answered_edge[61] != answer)
        fail($sformatf("slot 61 answered at edge %0d, expected %0d", answered_edge[61], answer));
      if (taken_count[61] != taken_before + 1)
        fail("slot 61 made a hop while its answer was owed");
      wait_until(answer + 35);
      if (taken_count[61] != taken_before + 2)
        fail("slot 61 made no hop after its answer");
      expect_answer(7'd64, answer + 33, 1, data, 0);
      $display("DR-16: request of slot 61 refuted in R4, taken at edge %0d, answered at %0d, next hop taken at %0d",
               first_taken, first_answer, taken_edge[61]);
    end
    drain(200);
    reg_read(8'h14, count_after);
    if (count_after - count_before != 3)
      fail($sformatf("HOPS rose by %0d, expected 3 (two chain hops, one of them refuted, and the later hop)",
                     count_after - count_before));
    case_end();
  end

  if (!skipped("DR-17"))
    test_buffer_throughput();
endtask

// DR-17: three lookups a cycle on random banks and two retires a cycle, each
// matching the window, cycling over 64 words spread over the eight banks. Each
// visit of a word trains another offset, so confidence stays at 0 and every
// update changes its word, which by then has left the buffer.
localparam int BUFFER_CASE_WORDS = 64;
localparam int BUFFER_CASE_CYCLES = 4200;

task automatic test_buffer_throughput();
  logic [47:0] word_pc [BUFFER_CASE_WORDS];
  logic [47:0] value;
  logic [47:0] previous;
  longint retires;
  longint s;
  logic [31:0] counts [13];
  string names [13] = '{"CYCLES", "LOOKUPS", "LOOKUPS_LOST", "CLAIMS", "HOPS", "HOP_DROPS", "TRAINS", "TRAIN_DROPS",
                        "VERIFY_HITS", "VERIFY_MISSES", "REFUTATIONS", "REPLAYS", "FORCED_WRITEBACKS"};

  case_begin("DR-17", "write-back buffer under 3 lookups and 2 trained retires a cycle over 64 words");
  for (int j = 0; j < BUFFER_CASE_WORDS; j++)
    word_pc[j] = make_pc(j % 8, 160 + j / 8, 6000 + j);
  reg_write(8'h01, 32'h8000_0007);
  wait_cycles(8);

  s = cycle + 8;
  previous = 48'h6000_0000_0000;
  at_retire(s - 1, 1, TRAIN_PC, 48'h5800_0000_0000, 2'd3, {16'h0, previous});
  retires = 1;
  for (longint i = 0; i < BUFFER_CASE_CYCLES; i++) begin
    for (int k = 0; k < 3; k++) begin
      int bank;
      int row;
      int tag;
      bank = int'(random32() % 8);
      row = int'(random32() % 256);
      tag = 1000 + int'(random32() % 4000);
      at_issue(s + i, k, next_slot(), make_pc(bank, row, tag), 0, '0);
    end
    for (int k = 0; k < 2; k++) begin
      longint r;
      logic [12:0] offset;
      r = 2 * i + k;
      offset = (r / BUFFER_CASE_WORDS) % 2 ? 13'd24 : 13'd16;
      value = 48'h6000_0000_0000 + 48'(r + 1) * 48'h10_0000;
      at_retire(s + i, k, word_pc[r % BUFFER_CASE_WORDS], previous + sext(offset), 2'd3, {16'h0, value});
      previous = value;
      retires++;
    end
    if (i % 1000 == 999)
      wait_until(s + i - 100);
  end
  wait_until(s + BUFFER_CASE_CYCLES + 40);
  drain(300);

  for (int c = 0; c < 13; c++)
    reg_read(8'h10 + 8'(c), counts[c]);
  for (int c = 0; c < 13; c++)
    $display("DR-17: %s %0d", names[c], counts[c]);
  $display("DR-17: %0d retires in %0d cycles, %0d updates dropped, %0d forced bank operations", retires,
           BUFFER_CASE_CYCLES, counts[7], counts[12]);
  if (counts[7] != 0)
    fail($sformatf("TRAIN_DROPS is %0d, the buffer must keep up with this load", counts[7]));
  if (longint'(counts[6]) != retires - longint'(counts[7]))
    fail($sformatf("TRAINS is %0d, but %0d retires finished (%0d sent, %0d dropped)", counts[6],
                   retires - longint'(counts[7]), retires, counts[7]));
  case_end();
endtask

// ------------------------------------------------------------------
// buffer_random: the load of DR-17 with its 64 words taken in a random order.
// Each visit of a word trains the other of two offsets, so every update still
// changes its word.

bit buffer_running = 0;
longint buffer_retires = 0;

task automatic buffer_random_load(logic [47:0] word_pc [BUFFER_CASE_WORDS]);
  bit second_offset [BUFFER_CASE_WORDS];
  logic [47:0] previous;
  longint a;
  for (int j = 0; j < BUFFER_CASE_WORDS; j++)
    second_offset[j] = 0;
  a = cycle + 8;
  previous = 48'h6000_0000_0000;
  at_retire(a - 1, 1, TRAIN_PC, 48'h5800_0000_0000, 2'd3, {16'h0, previous});
  buffer_retires++;
  while (buffer_running) begin
    for (int k = 0; k < 3; k++) begin
      int bank;
      int row;
      int tag;
      bank = int'(random32() % 8);
      row = int'(random32() % 256);
      tag = 1000 + int'(random32() % 4000);
      at_issue(a, k, next_slot(), make_pc(bank, row, tag), 0, '0);
    end
    for (int k = 0; k < 2; k++) begin
      int word;
      logic [12:0] offset;
      logic [47:0] value;
      word = int'(random32() % BUFFER_CASE_WORDS);
      offset = second_offset[word] ? 13'd24 : 13'd16;
      second_offset[word] = !second_offset[word];
      value = 48'h6000_0000_0000 + 48'(buffer_retires) * 48'h10_0000;
      at_retire(a, k, word_pc[word], previous + sext(offset), 2'd3, {16'h0, value});
      previous = value;
      buffer_retires++;
    end
    a++;
    wait_until(a - 4);
  end
endtask

task automatic test_buffer_random();
  logic [47:0] word_pc [BUFFER_CASE_WORDS];
  logic [31:0] start [3];
  logic [31:0] stop [3];
  logic [31:0] trains;
  logic [31:0] drops;
  longint cycles;
  longint window_trains;
  longint window_drops;
  longint trains_per_kcycle;

  case_begin("DR-19", "the load of DR-17 with its 64 words in a random order");
  for (int j = 0; j < BUFFER_CASE_WORDS; j++)
    word_pc[j] = make_pc(j % 8, 160 + j / 8, 6000 + j);
  buffer_running = 1;
  fork
    buffer_random_load(word_pc);
  join_none
  wait_cycles(200);

  // steady window, as in the workload run
  reg_read(8'h10, start[0]);
  reg_read(8'h16, start[1]);
  reg_read(8'h17, start[2]);
  wait_cycles(4100);
  reg_read(8'h10, stop[0]);
  reg_read(8'h16, stop[1]);
  reg_read(8'h17, stop[2]);
  buffer_running = 0;

  cycles = longint'(stop[0] - start[0]);
  window_trains = longint'(stop[1] - start[1]);
  window_drops = longint'(stop[2] - start[2]);
  if (cycles < 4000)
    fail($sformatf("steady window of %0d cycles, short of 4000", cycles));
  trains_per_kcycle = 1000 * window_trains / cycles;
  $display("DR-19: %0d trains and %0d dropped updates per 1000 cycles, %0d of %0d updates dropped (%0d.%01d%%) in %0d cycles",
           trains_per_kcycle, 1000 * window_drops / cycles, window_drops, window_trains + window_drops,
           100 * window_drops / (window_trains + window_drops),
           1000 * window_drops / (window_trains + window_drops) % 10, cycles);
  $display("FIGURE buffer_random_trains_per_kcycle %0d", trains_per_kcycle);
  drain(400);
  check_counters(1, 1);
  reg_read(8'h16, trains);
  reg_read(8'h17, drops);
  $display("FIGURE buffer_random_drops %0d", drops);
  if (longint'(trains) + longint'(drops) != buffer_retires)
    fail($sformatf("TRAINS %0d and TRAIN_DROPS %0d do not add up to the %0d retires sent", trains, drops,
                   buffer_retires));
  case_end();
endtask
