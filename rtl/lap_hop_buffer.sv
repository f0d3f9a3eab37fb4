// Hop buffer. One entry per producer slot holds the state of its live hop in flops, and the predicted address and
// size and the hop data sit in register files, one copy of each per verify port. A verify finds its producer through
// the consumer map in V1, compares its address and size with the prediction in V2 and answers in V3. A mismatch, or
// the end of a hop whose consumer has not verified, is a refutation, and a refutation broadcast cancels the entries
// at or after the refuted tag of its chain and marks those that already sent a hit for replay.
module lap_hop_buffer (
  input  logic                                                    clk,
  input  logic                                                    reset,
  input  logic                                                    test_mode,

  // issue at I0
  input  logic [2:0]                                              issue_valid,
  input  logic [2:0][lap_pkg::SLOT_BITS-1:0]                      issue_slot,

  // AGU
  input  logic                                                    agu0_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           agu0_slot,
  input  logic [47:0]                                             agu0_addr,
  input  logic [1:0]                                              agu0_size,
  input  logic                                                    agu1_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           agu1_slot,
  input  logic [47:0]                                             agu1_addr,
  input  logic [1:0]                                              agu1_size,
  input  logic                                                    agu2_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           agu2_slot,
  input  logic [47:0]                                             agu2_addr,
  input  logic [1:0]                                              agu2_size,

  // verify
  output logic                                                    vfy0_valid,
  output logic [lap_pkg::SLOT_BITS-1:0]                           vfy0_slot,
  output logic                                                    vfy0_hit,
  output logic [63:0]                                             vfy0_data,
  output logic                                                    vfy1_valid,
  output logic [lap_pkg::SLOT_BITS-1:0]                           vfy1_slot,
  output logic                                                    vfy1_hit,
  output logic [63:0]                                             vfy1_data,
  output logic                                                    vfy2_valid,
  output logic [lap_pkg::SLOT_BITS-1:0]                           vfy2_slot,
  output logic                                                    vfy2_hit,
  output logic [63:0]                                             vfy2_data,

  // hop data
  input  logic                                                    hopdat_valid,
  input  logic [lap_pkg::TAG_BITS+lap_pkg::SLOT_BITS-1:0]         hopdat_id,
  input  logic                                                    hopdat_err,
  input  logic [63:0]                                             hopdat_data,

  // hop generator
  input  logic                                                    create_valid,
  input  logic [lap_pkg::SLOT_BITS-1:0]                           create_slot,
  input  logic [lap_pkg::CHAIN_BITS-1:0]                          create_chain,
  input  logic [lap_pkg::TAG_BITS-1:0]                            create_tag,
  input  logic                                                    address_write_valid,
  input  logic [47:0]                                             address_write_data,
  input  logic [1:0]                                              address_write_size,
  input  logic [lap_pkg::SLOTS-1:0]                               consumer_map_valid,
  input  logic [lap_pkg::SLOTS-1:0][lap_pkg::SLOT_BITS-1:0]       consumer_map_producer,
  input  logic [lap_pkg::SLOTS-1:0][lap_pkg::SLOT_BITS-1:0]       link_consumer,
  output logic [lap_pkg::SLOTS-1:0]                               entry_live,
  output logic [lap_pkg::SLOTS-1:0][lap_pkg::CHAIN_BITS-1:0]      entry_chain,
  output logic [lap_pkg::SLOTS-1:0]                               entry_window_edge,
  output logic [lap_pkg::SLOTS-1:0]                               entry_chain_broadcast,
  output logic                                                    hop_data_valid,
  output logic [lap_pkg::SLOT_BITS-1:0]                           hop_data_slot,

  // chain control
  input  logic [5:0]                                              broadcast_valid,
  input  logic [5:0][lap_pkg::CHAIN_BITS-1:0]                     broadcast_chain,
  input  logic [5:0][lap_pkg::TAG_BITS-1:0]                       broadcast_tag,
  output logic [5:0]                                              refute_valid,
  output logic [5:0][lap_pkg::CHAIN_BITS-1:0]                     refute_chain,
  output logic [5:0][lap_pkg::TAG_BITS-1:0]                       refute_tag,
  output logic [lap_pkg::SLOTS-1:0]                               entry_keep,
  output logic [lap_pkg::SLOTS-1:0]                               replay_mark,

  // events
  output logic [1:0]                                              verify_hit_count,
  output logic [1:0]                                              verify_miss_count
);

  localparam int SLOTS = lap_pkg::SLOTS;
  localparam int SLOT_BITS = lap_pkg::SLOT_BITS;
  localparam int CHAIN_BITS = lap_pkg::CHAIN_BITS;
  localparam int TAG_BITS = lap_pkg::TAG_BITS;
  localparam int PORTS = 3;
  localparam int BROADCASTS = 6;

  // predicted address word: size, chain and tag above the address
  localparam int CHAIN_LOW = 48 + TAG_BITS;
  localparam int SIZE_LOW = CHAIN_LOW + CHAIN_BITS;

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

  // one-hot slot select, for the wide AND-OR reads of the entry arrays
  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_BITS-1:0] slot);
    logic [SLOTS-1:0] select;
    for (int i = 0; i < SLOTS; i++) begin
      select[i] = slot == SLOT_BITS'(i);
    end
    return select;
  endfunction

  // entry state
  logic [SLOTS-1:0]                 entry_data_present;
  logic [SLOTS-1:0]                 entry_error;
  logic [SLOTS-1:0]                 entry_verified;
  logic [SLOTS-1:0]                 entry_hit_sent;
  logic [SLOTS-1:0][TAG_BITS-1:0]   entry_tag;

  //--------------------------------------------------------------------------------------------------------------
  // Cancel and end
  //--------------------------------------------------------------------------------------------------------------

  logic [SLOTS-1:0] entry_cancel;
  logic [SLOTS-1:0] entry_end;

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      entry_chain_broadcast[e] = 1'b0;
      for (int b = 0; b < BROADCASTS; b++) begin
        if (broadcast_valid[b] && broadcast_chain[b] == entry_chain[e]) begin
          entry_chain_broadcast[e] = 1'b1;
        end
      end
      entry_cancel[e] = entry_live[e] && covered(entry_chain[e], entry_tag[e], broadcast_valid, broadcast_chain,
                                                 broadcast_tag);
      entry_end[e] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        entry_end[e] = entry_end[e] || (issue_valid[k] && issue_slot[k] == SLOT_BITS'(e));
      end
    end
  end

  assign entry_keep = entry_live & ~entry_cancel & ~entry_end;
  assign replay_mark = entry_cancel & entry_hit_sent;

  // ending an unverified hop refutes it
  logic [PORTS-1:0][SLOTS-1:0]      end_select;
  logic [PORTS-1:0]                 end_refute;
  logic [PORTS-1:0][CHAIN_BITS-1:0] end_chain;
  logic [PORTS-1:0][TAG_BITS-1:0]   end_tag;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      end_select[k] = decode(issue_slot[k]);
      end_refute[k] = issue_valid[k] && |(end_select[k] & entry_live & ~entry_verified);
      end_chain[k] = '0;
      end_tag[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        end_chain[k] = end_chain[k] | (end_select[k][i] ? entry_chain[i] : '0);
        end_tag[k] = end_tag[k] | (end_select[k][i] ? entry_tag[i] : '0);
      end
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Hop data
  //--------------------------------------------------------------------------------------------------------------

  logic                  data_valid;
  logic [SLOT_BITS-1:0]  data_slot;
  logic [TAG_BITS-1:0]   data_tag;
  logic                  data_error;
  logic [63:0]           data_word;
  logic                  data_clock;
  logic [SLOTS-1:0]      data_select;
  logic [TAG_BITS-1:0]   data_entry_tag;
  logic                  data_match;
  logic                  data_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= hopdat_valid;
    end
  end

  lap_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (hopdat_valid || reset),
    .test_enable (test_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset) begin
      data_slot <= '0;
      data_tag <= '0;
      data_error <= 1'b0;
      data_word <= '0;
    end else begin
      {data_tag, data_slot} <= hopdat_id;
      data_error <= hopdat_err;
      data_word <= hopdat_data;
    end
  end

  // data of a live hop with that tag, else dropped
  always_comb begin
    data_select = decode(data_slot);
    data_entry_tag = '0;
    for (int i = 0; i < SLOTS; i++) begin
      data_entry_tag = data_entry_tag | (data_select[i] ? entry_tag[i] : '0);
    end
    data_match = data_valid && |(data_select & entry_live) && data_entry_tag == data_tag;
    data_write = data_match && !data_error;
  end

  assign hop_data_valid = data_valid;
  assign hop_data_slot = data_slot;

  //--------------------------------------------------------------------------------------------------------------
  // Verify pipelines
  //--------------------------------------------------------------------------------------------------------------

  logic [PORTS-1:0]                  agu_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   agu_slot;
  logic [PORTS-1:0][47:0]            agu_addr;
  logic [PORTS-1:0][1:0]             agu_size;

  assign agu_valid = {agu2_valid, agu1_valid, agu0_valid};
  assign agu_slot = {agu2_slot, agu1_slot, agu0_slot};
  assign agu_addr = {agu2_addr, agu1_addr, agu0_addr};
  assign agu_size = {agu2_size, agu1_size, agu0_size};

  logic [PORTS-1:0]                  v0_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v0_slot;
  logic [PORTS-1:0][47:0]            v0_address;
  logic [PORTS-1:0][1:0]             v0_size;
  logic [PORTS-1:0][SLOTS-1:0]       v0_select;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v0_producer;
  logic [PORTS-1:0][SLOTS-1:0]       v0_producer_select;
  logic [PORTS-1:0]                  v0_match;
  logic [PORTS-1:0]                  v0_data_ready;

  logic [PORTS-1:0]                  v1_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v1_slot;
  logic [PORTS-1:0][47:0]            v1_address;
  logic [PORTS-1:0][1:0]             v1_size;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v1_producer;
  logic [PORTS-1:0]                  v1_match;
  logic [PORTS-1:0]                  v1_data_ready;
  logic [PORTS-1:0][SLOTS-1:0]       v1_producer_select;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v1_consumer;
  logic [PORTS-1:0][CHAIN_BITS-1:0]  v1_chain;
  logic [PORTS-1:0][TAG_BITS-1:0]    v1_tag;
  logic [PORTS-1:0]                  v1_equal;
  logic [PORTS-1:0]                  v1_keep;

  logic [PORTS-1:0]                  v2_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v2_slot;
  logic [PORTS-1:0][SLOT_BITS-1:0]   v2_producer;
  logic [PORTS-1:0]                  v2_match;
  logic [PORTS-1:0][CHAIN_BITS-1:0]  v2_chain;
  logic [PORTS-1:0][TAG_BITS-1:0]    v2_tag;
  logic [PORTS-1:0]                  v2_data_ready;
  logic [PORTS-1:0]                  v2_equal;
  logic [PORTS-1:0]                  v2_keep;
  logic [PORTS-1:0]                  v2_hit;
  logic [PORTS-1:0]                  v2_refute;

  logic [PORTS-1:0]                  vfy_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   vfy_slot;
  logic [PORTS-1:0]                  vfy_hit;
  logic [PORTS-1:0][63:0]            vfy_data;

  logic [PORTS-1:0][63:0]            address_read;
  logic [PORTS-1:0][63:0]            data_read;

  // V0 capture
  always_ff @(posedge clk) begin
    if (reset) begin
      v0_valid <= '0;
    end else begin
      v0_valid <= agu_valid;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_v0
    logic                 v0_clock;
    logic [SLOT_BITS-1:0] slot;
    logic [47:0]          address;
    logic [1:0]           size;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (agu_valid[k] || reset),
      .test_enable (test_mode),
      .gated_clk   (v0_clock)
    );

    always_ff @(posedge v0_clock) begin
      if (reset) begin
        slot <= '0;
        address <= '0;
        size <= '0;
      end else begin
        slot <= agu_slot[k];
        address <= agu_addr[k];
        size <= agu_size[k];
      end
    end

    assign v0_slot[k] = slot;
    assign v0_address[k] = address;
    assign v0_size[k] = size;
  end

  // V1 producer lookup, entry as of this cycle with this cycle's cancel applied
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      v0_select[k] = decode(v0_slot[k]);
      v0_producer[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        v0_producer[k] = v0_producer[k] | (v0_select[k][i] ? consumer_map_producer[i] : '0);
      end
      v0_producer_select[k] = decode(v0_producer[k]);
      v0_match[k] = v0_valid[k] && |(v0_select[k] & consumer_map_valid);
      v0_match[k] = v0_match[k] && |(v0_producer_select[k] & entry_live & ~entry_verified & ~entry_cancel);
      v0_data_ready[k] = |(v0_producer_select[k] & entry_data_present & ~entry_error);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v1_valid <= '0;
    end else begin
      v1_valid <= v0_valid;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_v1
    logic                  v1_clock;
    logic [SLOT_BITS-1:0]  slot;
    logic [47:0]           address;
    logic [1:0]            size;
    logic [SLOT_BITS-1:0]  producer;
    logic                  match;
    logic                  data_ready;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (v0_valid[k] || reset),
      .test_enable (test_mode),
      .gated_clk   (v1_clock)
    );

    always_ff @(posedge v1_clock) begin
      if (reset) begin
        slot <= '0;
        address <= '0;
        size <= '0;
        producer <= '0;
        match <= 1'b0;
        data_ready <= 1'b0;
      end else begin
        slot <= v0_slot[k];
        address <= v0_address[k];
        size <= v0_size[k];
        producer <= v0_producer[k];
        match <= v0_match[k];
        data_ready <= v0_data_ready[k];
      end
    end

    assign v1_slot[k] = slot;
    assign v1_address[k] = address;
    assign v1_size[k] = size;
    assign v1_producer[k] = producer;
    assign v1_match[k] = match;
    assign v1_data_ready[k] = data_ready;
  end

  // V2 compare of address and size, with chain and tag from the predicted address word. The consumer check is made
  // here, a cycle after the entry was read: a live entry's consumer is the one in its producer's slot state, and
  // that slot takes no new claim before the edge after next.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      v1_producer_select[k] = decode(v1_producer[k]);
      v1_consumer[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        v1_consumer[k] = v1_consumer[k] | (v1_producer_select[k][i] ? link_consumer[i] : '0);
      end
      v1_chain[k] = address_read[k][CHAIN_LOW +: CHAIN_BITS];
      v1_tag[k] = address_read[k][48 +: TAG_BITS];
      v1_equal[k] = v1_address[k] == address_read[k][47:0] && v1_size[k] == address_read[k][SIZE_LOW +: 2];
      v1_keep[k] = v1_match[k] && v1_consumer[k] == v1_slot[k];
      v1_keep[k] = v1_keep[k] && !covered(v1_chain[k], v1_tag[k], broadcast_valid, broadcast_chain, broadcast_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      v2_valid <= '0;
      v2_slot <= '0;
      v2_producer <= '0;
      v2_match <= '0;
      v2_chain <= '0;
      v2_tag <= '0;
      v2_data_ready <= '0;
      v2_equal <= '0;
    end else begin
      v2_valid <= v1_valid;
      v2_slot <= v1_slot;
      v2_producer <= v1_producer;
      v2_match <= v1_keep;
      v2_chain <= v1_chain;
      v2_tag <= v1_tag;
      v2_data_ready <= v1_data_ready;
      v2_equal <= v1_equal;
    end
  end

  // V3 verdict
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      v2_keep[k] = v2_valid[k] && v2_match[k];
      v2_keep[k] = v2_keep[k] && !covered(v2_chain[k], v2_tag[k], broadcast_valid, broadcast_chain, broadcast_tag);
      v2_hit[k] = v2_keep[k] && v2_equal[k] && v2_data_ready[k];
      v2_refute[k] = v2_keep[k] && !v2_equal[k];
    end
  end

  // verify refutations first, then ends
  assign refute_valid = {end_refute, v2_refute};
  assign refute_chain = {end_chain, v2_chain};
  assign refute_tag = {end_tag, v2_tag};

  always_ff @(posedge clk) begin
    if (reset) begin
      vfy_valid <= '0;
      vfy_slot <= '0;
      vfy_hit <= '0;
    end else begin
      vfy_valid <= v2_valid;
      for (int k = 0; k < PORTS; k++) begin
        vfy_slot[k] <= v2_valid[k] ? v2_slot[k] : '0;
      end
      vfy_hit <= v2_hit;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_vfy
    logic        vfy_clock;
    logic [63:0] data;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (v2_hit[k] || vfy_hit[k] || reset),
      .test_enable (test_mode),
      .gated_clk   (vfy_clock)
    );

    always_ff @(posedge vfy_clock) begin
      if (reset || !v2_hit[k]) begin
        data <= '0;
      end else begin
        data <= data_read[k];
      end
    end

    assign vfy_data[k] = data;
  end

  assign vfy0_valid = vfy_valid[0];
  assign vfy0_slot = vfy_slot[0];
  assign vfy0_hit = vfy_hit[0];
  assign vfy0_data = vfy_data[0];
  assign vfy1_valid = vfy_valid[1];
  assign vfy1_slot = vfy_slot[1];
  assign vfy1_hit = vfy_hit[1];
  assign vfy1_data = vfy_data[1];
  assign vfy2_valid = vfy_valid[2];
  assign vfy2_slot = vfy_slot[2];
  assign vfy2_hit = vfy_hit[2];
  assign vfy2_data = vfy_data[2];

  assign verify_hit_count = 2'(vfy_hit[0]) + 2'(vfy_hit[1]) + 2'(vfy_hit[2]);
  assign verify_miss_count = 2'(vfy_valid[0] && !vfy_hit[0]) + 2'(vfy_valid[1] && !vfy_hit[1])
                           + 2'(vfy_valid[2] && !vfy_hit[2]);

  //--------------------------------------------------------------------------------------------------------------
  // Predicted address and hop data copies
  //--------------------------------------------------------------------------------------------------------------

  // The address copy is read in V1. The data copy is read one cycle later in V2, from the registered producer;
  // its word cannot change in between, because data is written at most once per hop and a hit needs the data to
  // have been present before V1.
  logic [PORTS-1:0] data_read_enable;
  logic [63:0]      address_word;

  assign data_read_enable = v1_valid & v1_match & v1_data_ready;
  assign address_word = {{(64 - SIZE_LOW - 2){1'b0}}, address_write_size, create_chain, create_tag, address_write_data};

  lap_regfile_128x64 u_address_copy0 (
    .clk           (clk),
    .read_enable   (v0_valid[0]),
    .read_address  (v0_producer[0]),
    .read_data     (address_read[0]),
    .write_enable  (address_write_valid),
    .write_address (create_slot),
    .write_data    (address_word)
  );

  lap_regfile_128x64 u_address_copy1 (
    .clk           (clk),
    .read_enable   (v0_valid[1]),
    .read_address  (v0_producer[1]),
    .read_data     (address_read[1]),
    .write_enable  (address_write_valid),
    .write_address (create_slot),
    .write_data    (address_word)
  );

  lap_regfile_128x64 u_address_copy2 (
    .clk           (clk),
    .read_enable   (v0_valid[2]),
    .read_address  (v0_producer[2]),
    .read_data     (address_read[2]),
    .write_enable  (address_write_valid),
    .write_address (create_slot),
    .write_data    (address_word)
  );

  lap_regfile_128x64 u_data_copy0 (
    .clk           (clk),
    .read_enable   (data_read_enable[0]),
    .read_address  (v1_producer[0]),
    .read_data     (data_read[0]),
    .write_enable  (data_write),
    .write_address (data_slot),
    .write_data    (data_word)
  );

  lap_regfile_128x64 u_data_copy1 (
    .clk           (clk),
    .read_enable   (data_read_enable[1]),
    .read_address  (v1_producer[1]),
    .read_data     (data_read[1]),
    .write_enable  (data_write),
    .write_address (data_slot),
    .write_data    (data_word)
  );

  lap_regfile_128x64 u_data_copy2 (
    .clk           (clk),
    .read_enable   (data_read_enable[2]),
    .read_address  (v1_producer[2]),
    .read_data     (data_read[2]),
    .write_enable  (data_write),
    .write_address (data_slot),
    .write_data    (data_word)
  );

  //--------------------------------------------------------------------------------------------------------------
  // Entry state
  //--------------------------------------------------------------------------------------------------------------

  logic [SLOTS-1:0] entry_create;
  logic [SLOTS-1:0] entry_data_set;
  logic [SLOTS-1:0] entry_error_set;
  logic [SLOTS-1:0] entry_verified_set;
  logic [SLOTS-1:0] entry_hit_set;
  logic [SLOTS-1:0] entry_edge_next;
  logic [TAG_BITS-1:0] edge_tag;

  // the tag that reaches the window edge when this creation advances its chain
  assign edge_tag = create_tag + TAG_BITS'((1 << (TAG_BITS - 1)) + 1);

  always_comb begin
    for (int e = 0; e < SLOTS; e++) begin
      entry_create[e] = create_valid && create_slot == SLOT_BITS'(e);
      entry_data_set[e] = data_write && data_select[e];
      entry_error_set[e] = data_match && data_error && data_select[e];
      entry_verified_set[e] = 1'b0;
      entry_hit_set[e] = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        entry_verified_set[e] = entry_verified_set[e] || (v2_keep[k] && v2_producer[k] == SLOT_BITS'(e));
        entry_hit_set[e] = entry_hit_set[e] || (v2_hit[k] && v2_producer[k] == SLOT_BITS'(e));
      end
      entry_edge_next[e] = entry_window_edge[e];
      if (create_valid && create_chain == entry_chain[e]) begin
        entry_edge_next[e] = entry_tag[e] == edge_tag;
      end
    end
  end

  // A creation resets every flag of its entry. The window edge flag marks the entry whose tag is exactly half the
  // tag space behind its chain's next tag; it moves only when the chain creates a hop.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_live <= '0;
      entry_data_present <= '0;
      entry_error <= '0;
      entry_verified <= '0;
      entry_hit_sent <= '0;
      entry_window_edge <= '0;
    end else begin
      entry_live <= entry_create | entry_keep;
      entry_data_present <= ~entry_create & (entry_data_present | entry_data_set);
      entry_error <= ~entry_create & (entry_error | entry_error_set);
      entry_verified <= ~entry_create & (entry_verified | entry_verified_set);
      entry_hit_sent <= ~entry_create & (entry_hit_sent | entry_hit_set);
      entry_window_edge <= ~entry_create & entry_edge_next;
    end
  end

  // chain and tag, one gated group per entry
  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic                  entry_clock;
    logic [CHAIN_BITS-1:0] chain;
    logic [TAG_BITS-1:0]   tag;

    lap_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_create[e] || reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        chain <= '0;
        tag <= '0;
      end else begin
        chain <= create_chain;
        tag <= create_tag;
      end
    end

    assign entry_chain[e] = chain;
    assign entry_tag[e] = tag;
  end

endmodule
