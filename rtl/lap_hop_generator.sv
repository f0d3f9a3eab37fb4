// Hop generator. Every producer slot holds the link a consumer claimed at issue, and a consumer map points each
// consumer back to its producer. An L1D return is captured in R0, R1 reads the slot state and decides whether the
// hop joins the chain of the hop its load consumed, R2 adds the offset, and R3 creates at most one hop a cycle with
// its chain and tag, writes it into the hop buffer and pushes it on the hop queue. R4 is the request register, and
// hopreq_ready only loads R4 and moves the queue read pointer.
module lap_hop_generator (
  input  logic                                                    clk,
  input  logic                                                    reset,
  input  logic                                                    test_mode,
  input  logic                                                    hop_enable,

  // issue at I0 and claims at I3
  input  logic [2:0]                                              issue_valid,
  input  logic [2:0][lap_pkg::SLOT_BITS-1:0]                      issue_slot,
  input  logic [2:0]                                              claim_valid,
  input  logic [2:0][lap_pkg::SLOT_BITS-1:0]                      claim_producer,
  input  logic [2:0][lap_pkg::SLOT_BITS-1:0]                      claim_consumer,
  input  logic [2:0][12:0]                                        claim_offset,
  input  logic [2:0][1:0]                                         claim_size,

  // L1D returns
  input  logic                                                    ldret0_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           ldret0_slot,
  input  logic [63:0]                                             ldret0_data,
  input  logic                                                    ldret1_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           ldret1_slot,
  input  logic [63:0]                                             ldret1_data,
  input  logic                                                    ldret2_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           ldret2_slot,
  input  logic [63:0]                                             ldret2_data,

  // hop request
  output logic                                                    hopreq_valid,
  output logic [47:0]                                             hopreq_addr,
  output logic [1:0]                                              hopreq_size,
  output logic [lap_pkg::TAG_BITS+lap_pkg::SLOT_BITS-1:0]         hopreq_id,
  input  logic                                                    hopreq_ready,

  // hop buffer entries
  input  logic [lap_pkg::SLOTS-1:0]                               entry_live,
  input  logic [lap_pkg::SLOTS-1:0][lap_pkg::CHAIN_BITS-1:0]      entry_chain,
  input  logic [lap_pkg::SLOTS-1:0]                               entry_window_edge,
  input  logic [lap_pkg::SLOTS-1:0]                               entry_chain_broadcast,
  input  logic                                                    hop_data_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           hop_data_slot,

  // hop creation and predicted address
  output logic                                                    create_valid,
  output logic [lap_pkg::SLOT_BITS-1:0]                           create_slot,
  output logic [lap_pkg::CHAIN_BITS-1:0]                          create_chain,
  output logic [lap_pkg::TAG_BITS-1:0]                            create_tag,
  output logic                                                    address_write_valid,
  output logic [47:0]                                             address_write_data,
  output logic [1:0]                                              address_write_size,

  // links
  output logic [lap_pkg::SLOTS-1:0]                               consumer_map_valid,
  output logic [lap_pkg::SLOTS-1:0][lap_pkg::SLOT_BITS-1:0]       consumer_map_producer,
  output logic [lap_pkg::SLOTS-1:0][lap_pkg::SLOT_BITS-1:0]       link_consumer,

  // chain control
  input  logic [5:0]                                              broadcast_valid,
  input  logic [5:0][lap_pkg::CHAIN_BITS-1:0]                     broadcast_chain,
  input  logic [5:0][lap_pkg::TAG_BITS-1:0]                       broadcast_tag,
  input  logic [lap_pkg::CHAINS-1:0][lap_pkg::TAG_BITS-1:0]       next_tag,
  input  logic [lap_pkg::CHAINS-1:0]                              chain_in_use,
  input  logic [lap_pkg::SLOTS-1:0]                               replay_pending,

  // events
  output logic [1:0]                                              claim_success_count,
  output logic                                                    hop_count,
  output logic [1:0]                                              hop_drop_count
);

  localparam int SLOTS = lap_pkg::SLOTS;
  localparam int SLOT_BITS = lap_pkg::SLOT_BITS;
  localparam int CHAINS = lap_pkg::CHAINS;
  localparam int CHAIN_BITS = lap_pkg::CHAIN_BITS;
  localparam int TAG_BITS = lap_pkg::TAG_BITS;
  localparam int DEPTH = lap_pkg::HOP_QUEUE_DEPTH;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int PIPES = 3;
  localparam int BROADCASTS = 6;

  // a tag at or after the refuted one, half the tag space ahead
  function automatic logic at_or_after(input logic [TAG_BITS-1:0] tag, input logic [TAG_BITS-1:0] from);
    logic [TAG_BITS-1:0] distance;
    distance = tag - from;
    return !distance[TAG_BITS-1];
  endfunction

  // refutation broadcast covers a hop
  function automatic logic covered(input logic [CHAIN_BITS-1:0] chain, input logic [TAG_BITS-1:0] tag,
                                   input logic [BROADCASTS-1:0] valid,
                                   input logic [BROADCASTS-1:0][CHAIN_BITS-1:0] refuted_chain,
                                   input logic [BROADCASTS-1:0][TAG_BITS-1:0] refuted_tag);
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < BROADCASTS; b++) begin
      hit = hit | (valid[b] && refuted_chain[b] == chain && at_or_after(tag, refuted_tag[b]));
    end
    return hit;
  endfunction

  // refutation broadcast names a chain
  function automatic logic chain_broadcast(input logic [CHAIN_BITS-1:0] chain,
                                           input logic [BROADCASTS-1:0] valid,
                                           input logic [BROADCASTS-1:0][CHAIN_BITS-1:0] refuted_chain);
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < BROADCASTS; b++) begin
      hit = hit | (valid[b] && refuted_chain[b] == chain);
    end
    return hit;
  endfunction

  // slot among a group of three
  function automatic logic member(input logic [SLOT_BITS-1:0] slot, input logic [PIPES-1:0] valid,
                                  input logic [PIPES-1:0][SLOT_BITS-1:0] group_slot);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < PIPES; k++) begin
      hit = hit | (valid[k] && group_slot[k] == slot);
    end
    return hit;
  endfunction

  // one-hot slot select, for the wide AND-OR reads of the slot arrays
  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_BITS-1:0] slot);
    logic [SLOTS-1:0] select;
    for (int i = 0; i < SLOTS; i++) begin
      select[i] = slot == SLOT_BITS'(i);
    end
    return select;
  endfunction

  // slot state
  logic [SLOTS-1:0]                   slot_claimed;
  logic [SLOTS-1:0]                   slot_returned;
  logic [SLOTS-1:0]                   slot_owed;
  logic [SLOTS-1:0][12:0]             slot_offset;
  logic [SLOTS-1:0][1:0]              slot_size;

  // R0 to R2
  logic [PIPES-1:0]                   r0_valid;
  logic [PIPES-1:0][SLOT_BITS-1:0]    r0_slot;
  logic [PIPES-1:0][63:0]             r0_data;
  logic [PIPES-1:0]                   r1_valid;
  logic [PIPES-1:0][SLOT_BITS-1:0]    r1_slot;
  logic [PIPES-1:0][47:13]            r1_data;
  logic [PIPES-1:0][13:0]             r1_low;
  logic [PIPES-1:0]                   r1_sign;
  logic [PIPES-1:0][SLOT_BITS-1:0]    r1_link;
  logic [PIPES-1:0]                   r1_linked;
  logic [PIPES-1:0]                   r1_link_broadcast;
  logic [PIPES-1:0][CHAIN_BITS-1:0]   r1_chain;
  logic [PIPES-1:0]                   r2_valid;
  logic [PIPES-1:0][SLOT_BITS-1:0]    r2_slot;
  logic [PIPES-1:0][47:0]             r2_address;
  logic [PIPES-1:0][1:0]              r2_size;
  logic [PIPES-1:0]                   r2_join;
  logic [PIPES-1:0][CHAIN_BITS-1:0]   r2_chain;
  logic [PIPES-1:0][TAG_BITS-1:0]     r2_tag;

  // hop queue
  logic [DEPTH-1:0]                   queue_valid;
  logic [DEPTH-1:0]                   queue_cancelled;
  logic [DEPTH-1:0][SLOT_BITS-1:0]    queue_slot;
  logic [DEPTH-1:0][TAG_BITS-1:0]     queue_tag;
  logic [DEPTH-1:0][CHAIN_BITS-1:0]   queue_chain;
  logic [DEPTH-1:0][47:0]             queue_address;
  logic [DEPTH-1:0][1:0]              queue_size;
  logic [POINTER_BITS-1:0]            queue_read;
  logic [POINTER_BITS-1:0]            queue_write;

  // R4
  logic                               r4_valid;
  logic [SLOT_BITS-1:0]               r4_slot;
  logic [TAG_BITS-1:0]                r4_tag;
  logic [47:0]                        r4_address;
  logic [1:0]                         r4_size;
  logic                               r4_accepted;

  //--------------------------------------------------------------------------------------------------------------
  // Claims
  //--------------------------------------------------------------------------------------------------------------

  // A producer with a replay still pending takes no claim, so its consumer slot stays put until the replay drain
  // has read it.
  logic [PIPES-1:0][SLOTS-1:0]        claim_select;
  logic [PIPES-1:0]                   claim_win;

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      claim_select[k] = decode(claim_producer[k]);
      claim_win[k] = claim_valid[k];
      claim_win[k] = claim_win[k] && !(|(claim_select[k] & (slot_claimed | slot_returned | replay_pending)));
      claim_win[k] = claim_win[k] && !member(claim_producer[k], r0_valid, r0_slot);
      claim_win[k] = claim_win[k] && !member(claim_producer[k], issue_valid, issue_slot);
      claim_win[k] = claim_win[k] && !member(claim_consumer[k], issue_valid, issue_slot);
      for (int j = 0; j < k; j++) begin
        claim_win[k] = claim_win[k] && !(claim_valid[j] && claim_producer[j] == claim_producer[k]);
      end
    end
  end

  // per-slot events
  logic [SLOTS-1:0]                   issue_hit;
  logic [SLOTS-1:0]                   return_hit;
  logic [SLOTS-1:0]                   claim_hit;
  logic [SLOTS-1:0]                   map_hit;
  logic [SLOTS-1:0][PIPES-1:0]        claim_port;
  logic [SLOTS-1:0][PIPES-1:0]        map_port;
  logic [SLOTS-1:0]                   owed_set;
  logic [SLOTS-1:0]                   owed_clear;
  logic                               queue_discard;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue_hit[s] = member(SLOT_BITS'(s), issue_valid, issue_slot);
      return_hit[s] = member(SLOT_BITS'(s), r0_valid, r0_slot);
      for (int k = 0; k < PIPES; k++) begin
        claim_port[s][k] = claim_win[k] && claim_select[k][s];
        map_port[s][k] = claim_win[k] && claim_consumer[k] == SLOT_BITS'(s);
      end
      claim_hit[s] = |claim_port[s];
      map_hit[s] = |map_port[s];
      owed_set[s] = create_valid && create_slot == SLOT_BITS'(s);
      owed_clear[s] = hop_data_valid && hop_data_slot == SLOT_BITS'(s);
      owed_clear[s] = owed_clear[s] || (queue_discard && queue_slot[queue_read] == SLOT_BITS'(s));
    end
  end

  // slot and map flags
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_claimed <= '0;
      slot_returned <= '0;
      slot_owed <= '0;
      consumer_map_valid <= '0;
    end else begin
      slot_claimed <= (slot_claimed | claim_hit) & ~issue_hit;
      slot_returned <= (slot_returned | return_hit) & ~issue_hit;
      slot_owed <= owed_set | (slot_owed & ~owed_clear);
      consumer_map_valid <= (consumer_map_valid | map_hit) & ~issue_hit;
    end
  end

  // map producer
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        consumer_map_producer[s] <= '0;
      end else if (map_hit[s]) begin
        consumer_map_producer[s] <= (map_port[s][0] ? claim_producer[0] : '0)
                                  | (map_port[s][1] ? claim_producer[1] : '0)
                                  | (map_port[s][2] ? claim_producer[2] : '0);
      end
    end
  end

  // claimed link, one gated group per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 slot_clock;
    logic [SLOT_BITS-1:0] consumer;
    logic [12:0]          offset;
    logic [1:0]           size;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (claim_hit[s] || reset),
      .test_enable (test_mode),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      consumer <= '0;
      offset <= '0;
      size <= '0;
      for (int k = 0; k < PIPES; k++) begin
        if (claim_port[s][k] && !reset) begin
          consumer <= claim_consumer[k];
          offset <= claim_offset[k];
          size <= claim_size[k];
        end
      end
    end

    assign link_consumer[s] = consumer;
    assign slot_offset[s] = offset;
    assign slot_size[s] = size;
  end

  assign claim_success_count = 2'(claim_win[0]) + 2'(claim_win[1]) + 2'(claim_win[2]);

  //--------------------------------------------------------------------------------------------------------------
  // R0 capture
  //--------------------------------------------------------------------------------------------------------------

  logic [PIPES-1:0]                ldret_valid;
  logic [PIPES-1:0][SLOT_BITS-1:0] ldret_slot;
  logic [PIPES-1:0][63:0]          ldret_data;

  assign ldret_valid = {ldret2_valid, ldret1_valid, ldret0_valid};
  assign ldret_slot = {ldret2_slot, ldret1_slot, ldret0_slot};
  assign ldret_data = {ldret2_data, ldret1_data, ldret0_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid <= '0;
    end else begin
      r0_valid <= ldret_valid;
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_r0
    logic                 r0_clock;
    logic [SLOT_BITS-1:0] slot;
    logic [63:0]          data;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (ldret_valid[k] || reset),
      .test_enable (test_mode),
      .gated_clk   (r0_clock)
    );

    always_ff @(posedge r0_clock) begin
      if (reset) begin
        slot <= '0;
        data <= '0;
      end else begin
        slot <= ldret_slot[k];
        data <= ldret_data[k];
      end
    end

    assign r0_slot[k] = slot;
    assign r0_data[k] = data;
  end

  //--------------------------------------------------------------------------------------------------------------
  // R1 slot read, chain link and low offset add
  //--------------------------------------------------------------------------------------------------------------

  logic [PIPES-1:0][SLOTS-1:0]       r0_select;
  logic [PIPES-1:0][SLOTS-1:0]       r0_link_select;
  logic [PIPES-1:0][SLOT_BITS-1:0]   r0_link;
  logic [PIPES-1:0][CHAIN_BITS-1:0]  r0_link_chain;
  logic [PIPES-1:0]                  r0_canonical;
  logic [PIPES-1:0]                  r0_linked;
  logic [PIPES-1:0]                  r0_link_broadcast;
  logic [PIPES-1:0][12:0]            r0_offset;
  logic [PIPES-1:0][13:0]            r0_low;
  logic [PIPES-1:0]                  r0_candidate;

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      r0_select[k] = decode(r0_slot[k]);
      r0_canonical[k] = (&r0_data[k][63:47]) || !(|r0_data[k][63:47]);

      // producer of the hop this load consumed, and its entry
      r0_link[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        r0_link[k] = r0_link[k] | (r0_select[k][i] ? consumer_map_producer[i] : '0);
      end
      r0_link_select[k] = decode(r0_link[k]);
      r0_link_chain[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        r0_link_chain[k] = r0_link_chain[k] | (r0_link_select[k][i] ? entry_chain[i] : '0);
      end
      r0_linked[k] = |(r0_select[k] & consumer_map_valid) && |(r0_link_select[k] & entry_live);
      r0_link_broadcast[k] = |(r0_link_select[k] & entry_chain_broadcast);

      // The offset adds into the low 13 bits here already, and R2 applies the carry less the offset's sign to
      // the upper bits.
      r0_offset[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        r0_offset[k] = r0_offset[k] | (r0_select[k][i] ? slot_offset[i] : '0);
      end
      r0_low[k] = {1'b0, r0_data[k][12:0]} + {1'b0, r0_offset[k]};

      r0_candidate[k] = r0_valid[k] && hop_enable && r0_canonical[k];
      r0_candidate[k] = r0_candidate[k] && |(r0_select[k] & slot_claimed & ~slot_owed & ~entry_live);
      r0_candidate[k] = r0_candidate[k] && !member(r0_slot[k], issue_valid, issue_slot);

      // one hop of a slot on its way to R3 at a time
      r0_candidate[k] = r0_candidate[k] && !member(r0_slot[k], r1_valid, r1_slot);
      r0_candidate[k] = r0_candidate[k] && !member(r0_slot[k], r2_valid, r2_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= '0;
    end else begin
      r1_valid <= r0_candidate;
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_r1
    logic                  r1_clock;
    logic [SLOT_BITS-1:0]  slot;
    logic [47:13]          data;
    logic [13:0]           low;
    logic                  sign;
    logic [SLOT_BITS-1:0]  link;
    logic                  linked;
    logic                  link_broadcast;
    logic [CHAIN_BITS-1:0] chain;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (r0_valid[k] || reset),
      .test_enable (test_mode),
      .gated_clk   (r1_clock)
    );

    always_ff @(posedge r1_clock) begin
      if (reset) begin
        slot <= '0;
        data <= '0;
        low <= '0;
        sign <= 1'b0;
        link <= '0;
        linked <= 1'b0;
        link_broadcast <= 1'b0;
        chain <= '0;
      end else begin
        slot <= r0_slot[k];
        data <= r0_data[k][47:13];
        low <= r0_low[k];
        sign <= r0_offset[k][12];
        link <= r0_link[k];
        linked <= r0_linked[k];
        link_broadcast <= r0_link_broadcast[k];
        chain <= r0_link_chain[k];
      end
    end

    assign r1_slot[k] = slot;
    assign r1_data[k] = data;
    assign r1_low[k] = low;
    assign r1_sign[k] = sign;
    assign r1_link[k] = link;
    assign r1_linked[k] = linked;
    assign r1_link_broadcast[k] = link_broadcast;
    assign r1_chain[k] = chain;
  end

  //--------------------------------------------------------------------------------------------------------------
  // R2 address and membership
  //--------------------------------------------------------------------------------------------------------------

  logic [PIPES-1:0][SLOTS-1:0]     r1_link_select;
  logic [PIPES-1:0][SLOT_BITS-1:0] r1_link_consumer;
  logic [PIPES-1:0]                r1_join;
  logic [PIPES-1:0][SLOTS-1:0]     r1_select;
  logic [PIPES-1:0]                r1_alive;
  logic [PIPES-1:0][1:0]           r1_size;
  logic [PIPES-1:0][47:0]          r1_address;
  logic [PIPES-1:0][TAG_BITS-1:0]  r1_tag;
  logic [PIPES-1:0][TAG_BITS-1:0]  r1_tag_now;

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      // The consumer check of the membership is made a cycle after the entry was read. A live entry's consumer is
      // the one in its producer's slot state, and that slot takes no new claim before the edge after next.
      r1_link_select[k] = decode(r1_link[k]);
      r1_link_consumer[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        r1_link_consumer[k] = r1_link_consumer[k] | (r1_link_select[k][i] ? link_consumer[i] : '0);
      end
      r1_join[k] = r1_linked[k] && r1_link_consumer[k] == r1_slot[k];

      // dropped by a reissue, or by a broadcast of its chain in R1 or R2
      r1_alive[k] = r1_valid[k] && !member(r1_slot[k], issue_valid, issue_slot);
      r1_alive[k] = r1_alive[k] && !(r1_join[k] && r1_link_broadcast[k]);
      r1_alive[k] = r1_alive[k] && !(r1_join[k] && chain_broadcast(r1_chain[k], broadcast_valid, broadcast_chain));

      r1_select[k] = decode(r1_slot[k]);
      r1_size[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        r1_size[k] = r1_size[k] | (r1_select[k][i] ? slot_size[i] : '0);
      end

      // upper address bits take the low carry less the offset's sign
      r1_address[k][12:0] = r1_low[k][12:0];
      if (r1_low[k][13] && !r1_sign[k]) begin
        r1_address[k][47:13] = r1_data[k] + 1'b1;
      end else if (!r1_low[k][13] && r1_sign[k]) begin
        r1_address[k][47:13] = r1_data[k] - 1'b1;
      end else begin
        r1_address[k][47:13] = r1_data[k];
      end

      // next tag of the joined chain as R3 will see it
      r1_tag_now[k] = next_tag[r1_chain[k]];
      if (create_valid && create_chain == r1_chain[k]) begin
        r1_tag[k] = r1_tag_now[k] + 1'b1;
      end else begin
        r1_tag[k] = r1_tag_now[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= '0;
    end else begin
      r2_valid <= r1_alive;
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_r2
    logic                  r2_clock;
    logic [SLOT_BITS-1:0]  slot;
    logic [47:0]           address;
    logic [1:0]            size;
    logic                  joined;
    logic [CHAIN_BITS-1:0] chain;
    logic [TAG_BITS-1:0]   tag;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (r1_valid[k] || reset),
      .test_enable (test_mode),
      .gated_clk   (r2_clock)
    );

    always_ff @(posedge r2_clock) begin
      if (reset) begin
        slot <= '0;
        address <= '0;
        size <= '0;
        joined <= 1'b0;
        chain <= '0;
        tag <= '0;
      end else begin
        slot <= r1_slot[k];
        address <= r1_address[k];
        size <= r1_size[k];
        joined <= r1_join[k];
        chain <= r1_chain[k];
        tag <= r1_tag[k];
      end
    end

    assign r2_slot[k] = slot;
    assign r2_address[k] = address;
    assign r2_size[k] = size;
    assign r2_join[k] = joined;
    assign r2_chain[k] = chain;
    assign r2_tag[k] = tag;
  end

  //--------------------------------------------------------------------------------------------------------------
  // R3 arbitration, chain and tag
  //--------------------------------------------------------------------------------------------------------------

  logic [PIPES-1:0]                r2_alive;
  logic [PIPES-1:0]                r2_pick;
  logic [PIPES-1:0]                r2_full;
  logic [PIPES-1:0]                r2_fits;
  logic                            alive_below;
  logic                            chain_free;
  logic [CHAIN_BITS-1:0]           free_chain;
  logic                            queue_full;
  logic [1:0]                      create_size;
  logic [47:0]                     create_address;

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      r2_alive[k] = r2_valid[k] && !member(r2_slot[k], issue_valid, issue_slot);
      r2_alive[k] = r2_alive[k] && !(r2_join[k] && chain_broadcast(r2_chain[k], broadcast_valid, broadcast_chain));
    end
  end

  // lowest pipe wins
  always_comb begin
    alive_below = 1'b0;
    for (int k = 0; k < PIPES; k++) begin
      r2_pick[k] = r2_alive[k] && !alive_below;
      alive_below = alive_below || r2_alive[k];
    end
  end

  // chain full when a live entry of the chain sits exactly half the tag space behind its next tag
  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      r2_full[k] = 1'b0;
      for (int e = 0; e < SLOTS; e++) begin
        r2_full[k] = r2_full[k] || (entry_live[e] && entry_window_edge[e] && entry_chain[e] == r2_chain[k]);
      end
    end
  end

  // lowest free chain
  always_comb begin
    chain_free = 1'b0;
    free_chain = '0;
    for (int c = CHAINS - 1; c >= 0; c--) begin
      if (!chain_in_use[c]) begin
        chain_free = 1'b1;
        free_chain = CHAIN_BITS'(c);
      end
    end
  end

  assign queue_full = queue_valid[queue_write];

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      r2_fits[k] = (r2_join[k] ? !r2_full[k] : chain_free) && !queue_full;
    end
  end

  // created hop
  always_comb begin
    create_valid = 1'b0;
    create_slot = '0;
    create_chain = '0;
    create_tag = '0;
    create_size = '0;
    create_address = '0;
    for (int k = 0; k < PIPES; k++) begin
      if (r2_pick[k]) begin
        create_valid = r2_fits[k];
        create_slot = r2_slot[k];
        create_chain = r2_join[k] ? r2_chain[k] : free_chain;
        create_tag = r2_join[k] ? r2_tag[k] : next_tag[free_chain];
        create_size = r2_size[k];
        create_address = r2_address[k];
      end
    end
  end

  // The predicted address and size are written whenever a candidate survives to R3, even if it is then dropped.
  // Its entry is not live, so the word is never used, and the write enable stays off the chain-full path.
  assign address_write_valid = |r2_alive;
  assign address_write_data = create_address;
  assign address_write_size = create_size;

  assign hop_drop_count = 2'(r2_alive[0]) + 2'(r2_alive[1]) + 2'(r2_alive[2]) - 2'(create_valid);

  //--------------------------------------------------------------------------------------------------------------
  // Hop queue
  //--------------------------------------------------------------------------------------------------------------

  logic [DEPTH-1:0]  queue_cancel;
  logic [DEPTH-1:0]  queue_push;
  logic              head_valid;
  logic              head_ready;
  logic              load_enable;
  logic              queue_pop;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_cancel[i] = queue_valid[i] && covered(queue_chain[i], queue_tag[i], broadcast_valid, broadcast_chain,
                                                  broadcast_tag);
      queue_push[i] = create_valid && queue_write == POINTER_BITS'(i);
    end
  end

  // head and request register load
  assign head_valid = queue_valid[queue_read];
  assign head_ready = head_valid && !queue_cancelled[queue_read] && !queue_cancel[queue_read];
  assign queue_discard = head_valid && queue_cancelled[queue_read];
  assign load_enable = !r4_valid || hopreq_ready;
  assign queue_pop = queue_discard || (load_enable && head_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_cancelled <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_push[i]) begin
          queue_valid[i] <= 1'b1;
          queue_cancelled[i] <= 1'b0;
        end else begin
          if (queue_pop && queue_read == POINTER_BITS'(i)) begin
            queue_valid[i] <= 1'b0;
          end
          if (queue_cancel[i]) begin
            queue_cancelled[i] <= 1'b1;
          end
        end
      end
      if (queue_pop) begin
        queue_read <= (queue_read == POINTER_BITS'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      if (create_valid) begin
        queue_write <= (queue_write == POINTER_BITS'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic                  queue_clock;
    logic [SLOT_BITS-1:0]  slot;
    logic [TAG_BITS-1:0]   tag;
    logic [CHAIN_BITS-1:0] chain;
    logic [47:0]           address;
    logic [1:0]            size;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push[i] || reset),
      .test_enable (test_mode),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      if (reset) begin
        slot <= '0;
        tag <= '0;
        chain <= '0;
        address <= '0;
        size <= '0;
      end else begin
        slot <= create_slot;
        tag <= create_tag;
        chain <= create_chain;
        address <= create_address;
        size <= create_size;
      end
    end

    assign queue_slot[i] = slot;
    assign queue_tag[i] = tag;
    assign queue_chain[i] = chain;
    assign queue_address[i] = address;
    assign queue_size[i] = size;
  end

  //--------------------------------------------------------------------------------------------------------------
  // R4 request register
  //--------------------------------------------------------------------------------------------------------------

  logic r4_clock;
  logic r4_load;

  assign r4_load = load_enable && head_ready;

  // A request stays on the port unchanged until it is taken, even when a refutation has covered it since. The L1D
  // still answers it, and the answer is dropped because the hop is no longer live. The slot owes that answer.
  // Taken requests are counted one cycle later, to keep hopreq_ready on the load enable and the read pointer alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
      r4_accepted <= 1'b0;
    end else begin
      if (load_enable) begin
        r4_valid <= head_ready;
      end
      r4_accepted <= r4_valid && load_enable;
    end
  end

  lap_clock_gate u_r4_gate (
    .clk         (clk),
    .enable      (load_enable || reset),
    .test_enable (test_mode),
    .gated_clk   (r4_clock)
  );

  always_ff @(posedge r4_clock) begin
    if (reset || !r4_load) begin
      r4_slot <= '0;
      r4_tag <= '0;
      r4_address <= '0;
      r4_size <= '0;
    end else begin
      r4_slot <= queue_slot[queue_read];
      r4_tag <= queue_tag[queue_read];
      r4_address <= queue_address[queue_read];
      r4_size <= queue_size[queue_read];
    end
  end

  assign hopreq_valid = r4_valid;
  assign hopreq_addr = r4_address;
  assign hopreq_size = r4_size;
  assign hopreq_id = {r4_tag, r4_slot};
  assign hop_count = r4_accepted;

endmodule
