// Chain control. Refutations are registered in C0 and broadcast from there for one cycle (C1), so every entry and
// pipeline stage holding a later hop of the chain is cancelled on the next edge. It keeps the next sequence tag
// and the in-use flag of each chain, and collects replay marks in a pending vector indexed by producer entry, which
// drains its lowest bit each cycle into the replay FIFO, and the FIFO sends one consumer slot a cycle.
module lap_chain_control (
  input  logic                                                    clk,
  input  logic                                                    reset,

  // refutations and creation
  input  logic [5:0]                                              refute_valid,
  input  logic [5:0][lap_pkg::CHAIN_BITS-1:0]                     refute_chain,
  input  logic [5:0][lap_pkg::TAG_BITS-1:0]                       refute_tag,
  input  logic                                                    create_valid,
  input  logic [lap_pkg::CHAIN_BITS-1:0]                          create_chain,

  // hop buffer entries
  input  logic [lap_pkg::SLOTS-1:0]                               entry_keep,
  input  logic [lap_pkg::SLOTS-1:0][lap_pkg::CHAIN_BITS-1:0]      entry_chain,
  input  logic [lap_pkg::SLOTS-1:0][lap_pkg::SLOT_BITS-1:0]       link_consumer,
  input  logic [lap_pkg::SLOTS-1:0]                               replay_mark,

  // broadcast and chain state
  output logic [5:0]                                              broadcast_valid,
  output logic [5:0][lap_pkg::CHAIN_BITS-1:0]                     broadcast_chain,
  output logic [5:0][lap_pkg::TAG_BITS-1:0]                       broadcast_tag,
  output logic [lap_pkg::CHAINS-1:0][lap_pkg::TAG_BITS-1:0]       next_tag,
  output logic [lap_pkg::CHAINS-1:0]                              chain_in_use,
  output logic [lap_pkg::SLOTS-1:0]                               replay_pending,

  // replay
  output logic                                                    rpl_valid,
  output logic [lap_pkg::SLOT_BITS-1:0]                           rpl_slot,
  output logic                                                    rpl_busy,

  // events
  output logic [2:0]                                              refutation_count,
  output logic                                                    replay_count,
  output logic [5:0]                                              replay_fifo_count
);

  localparam int SLOTS = lap_pkg::SLOTS;
  localparam int SLOT_BITS = lap_pkg::SLOT_BITS;
  localparam int CHAINS = lap_pkg::CHAINS;
  localparam int CHAIN_BITS = lap_pkg::CHAIN_BITS;
  localparam int DEPTH = lap_pkg::REPLAY_DEPTH;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int GROUP = 8;
  localparam int GROUPS = SLOTS / GROUP;

  //--------------------------------------------------------------------------------------------------------------
  // C0 refutation register
  //--------------------------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= '0;
      broadcast_chain <= '0;
      broadcast_tag <= '0;
    end else begin
      broadcast_valid <= refute_valid;
      broadcast_chain <= refute_chain;
      broadcast_tag <= refute_tag;
    end
  end

  assign refutation_count = 3'(broadcast_valid[0]) + 3'(broadcast_valid[1]) + 3'(broadcast_valid[2])
                          + 3'(broadcast_valid[3]) + 3'(broadcast_valid[4]) + 3'(broadcast_valid[5]);

  //--------------------------------------------------------------------------------------------------------------
  // Chain table
  //--------------------------------------------------------------------------------------------------------------

  // in use after this edge, from the entries that stay live and the one created
  logic [CHAINS-1:0] chain_in_use_next;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      chain_in_use_next[c] = create_valid && create_chain == CHAIN_BITS'(c);
      for (int e = 0; e < SLOTS; e++) begin
        chain_in_use_next[c] = chain_in_use_next[c] || (entry_keep[e] && entry_chain[e] == CHAIN_BITS'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= '0;
      chain_in_use <= '0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        if (create_valid && create_chain == CHAIN_BITS'(c)) begin
          next_tag[c] <= next_tag[c] + 1'b1;
        end
      end
      chain_in_use <= chain_in_use_next;
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Replay pending vector
  //--------------------------------------------------------------------------------------------------------------

  logic [COUNT_BITS-1:0]         fifo_count;
  logic                          fifo_room;
  logic [GROUPS-1:0]             group_pending;
  logic [GROUPS-1:0]             group_below;
  logic [SLOTS-1:0]              pending_below;
  logic [SLOTS-1:0]              drain_select;
  logic                          drain_valid;
  logic [SLOT_BITS-1:0]          drain_slot;
  logic [SLOTS-1:0]              pending_next;

  assign fifo_room = fifo_count != COUNT_BITS'(DEPTH);

  // lowest pending bit, by groups of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pending[g] = |replay_pending[g * GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = |(group_pending & ((GROUPS'(1) << g) - 1'b1));
      for (int i = 0; i < GROUP; i++) begin
        pending_below[g * GROUP + i] = |(replay_pending[g * GROUP +: GROUP] & ((GROUP'(1) << i) - 1'b1));
        pending_below[g * GROUP + i] = pending_below[g * GROUP + i] || group_below[g];
      end
    end
    drain_select = replay_pending & ~pending_below;
    drain_valid = fifo_room && (|group_pending);
  end

  // its consumer slot
  always_comb begin
    drain_slot = '0;
    for (int e = 0; e < SLOTS; e++) begin
      drain_slot = drain_slot | (drain_select[e] ? link_consumer[e] : '0);
    end
  end

  assign pending_next = (replay_pending & ~(fifo_room ? drain_select : '0)) | replay_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_pending <= '0;
    end else begin
      replay_pending <= pending_next;
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // Replay FIFO and output
  //--------------------------------------------------------------------------------------------------------------

  logic [DEPTH-1:0][SLOT_BITS-1:0] fifo_slot;
  logic [POINTER_BITS-1:0]         fifo_read;
  logic [POINTER_BITS-1:0]         fifo_write;
  logic                            fifo_pop;
  logic [COUNT_BITS-1:0]           fifo_count_next;

  assign fifo_pop = fifo_count != '0;
  assign fifo_count_next = fifo_count + COUNT_BITS'(drain_valid) - COUNT_BITS'(fifo_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_read <= (fifo_read == POINTER_BITS'(DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      if (drain_valid) begin
        fifo_write <= (fifo_write == POINTER_BITS'(DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        fifo_slot[i] <= '0;
      end else if (drain_valid && fifo_write == POINTER_BITS'(i)) begin
        fifo_slot[i] <= drain_slot;
      end
    end
  end

  // busy from a refuting miss until the last replay has been sent
  always_ff @(posedge clk) begin
    if (reset) begin
      rpl_valid <= 1'b0;
      rpl_slot <= '0;
      rpl_busy <= 1'b0;
    end else begin
      rpl_valid <= fifo_pop;
      rpl_slot <= fifo_pop ? fifo_slot[fifo_read] : '0;
      rpl_busy <= (|refute_valid) || (|pending_next) || (fifo_count_next != '0) || fifo_pop;
    end
  end

  assign replay_count = rpl_valid;
  assign replay_fifo_count = 6'(fifo_count);

endmodule
