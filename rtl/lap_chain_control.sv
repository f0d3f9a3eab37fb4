// Chain control. Refutations are registered in C0 and broadcast from there for one cycle (C1), so every entry and
// pipeline stage holding a later hop of the chain is cancelled on the next edge. It keeps the next sequence tag
// and the in-use flag of each chain, and collects replay marks in a pending vector indexed by producer entry. Each
// quarter of that vector moves its lowest bit into the replay FIFO at every edge, lower quarters first and as far
// as the FIFO has room, and the FIFO sends one consumer slot a cycle.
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
  localparam int QUARTERS = 4;
  localparam int QUARTER = SLOTS / QUARTERS;
  localparam int QUARTER_GROUPS = GROUPS / QUARTERS;
  localparam int LANE_BITS = $clog2(QUARTERS);
  localparam int MOVE_BITS = $clog2(QUARTERS + 1);

  if (DEPTH % QUARTERS != 0) begin : g_depth_check
    $error("REPLAY_DEPTH must be a multiple of the four quarters, because entries are loaded by column");
  end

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

  logic [COUNT_BITS-1:0]                 fifo_count;
  logic [COUNT_BITS-1:0]                 fifo_free;
  logic [GROUPS-1:0]                     group_pending;
  logic [GROUPS-1:0]                     group_below;
  logic [SLOTS-1:0]                      pending_below;
  logic [SLOTS-1:0]                      drain_select;
  logic [SLOTS-1:0]                      drain_move;
  logic [QUARTERS-1:0]                   quarter_pending;
  logic [QUARTERS-1:0]                   quarter_move;
  logic [QUARTERS-1:0][LANE_BITS-1:0]    quarter_lane;
  logic [QUARTERS-1:0][SLOT_BITS-1:0]    quarter_slot;
  logic [MOVE_BITS-1:0]                  move_count;
  logic [SLOTS-1:0]                      pending_next;

  // The slot sent at this edge gives its entry back at once, so a full FIFO still takes one mark an edge.
  assign fifo_free = COUNT_BITS'(DEPTH) - fifo_count + COUNT_BITS'(fifo_count != '0);

  // lowest pending bit of each quarter, by groups of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pending[g] = |replay_pending[g * GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        if (h / QUARTER_GROUPS == g / QUARTER_GROUPS) begin
          group_below[g] = group_below[g] || group_pending[h];
        end
      end
      for (int i = 0; i < GROUP; i++) begin
        pending_below[g * GROUP + i] = |(replay_pending[g * GROUP +: GROUP] & ((GROUP'(1) << i) - 1'b1));
        pending_below[g * GROUP + i] = pending_below[g * GROUP + i] || group_below[g];
      end
    end
    drain_select = replay_pending & ~pending_below;
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_pending[q] = |group_pending[q * QUARTER_GROUPS +: QUARTER_GROUPS];
    end
  end

  // marks move in quarter order while the FIFO has room
  always_comb begin
    move_count = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_lane[q] = LANE_BITS'(move_count);
      quarter_move[q] = quarter_pending[q] && COUNT_BITS'(move_count) < fifo_free;
      move_count = move_count + MOVE_BITS'(quarter_move[q]);
    end
  end

  // consumer slot of each quarter's bit
  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_slot[q] = '0;
      for (int i = 0; i < QUARTER; i++) begin
        quarter_slot[q] = quarter_slot[q] | (drain_select[q * QUARTER + i] ? link_consumer[q * QUARTER + i] : '0);
      end
      drain_move[q * QUARTER +: QUARTER] = drain_select[q * QUARTER +: QUARTER] & {QUARTER{quarter_move[q]}};
    end
  end

  assign pending_next = (replay_pending & ~drain_move) | replay_mark;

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

  logic [DEPTH-1:0][SLOT_BITS-1:0]    fifo_slot;
  logic [POINTER_BITS-1:0]            fifo_read;
  logic [POINTER_BITS-1:0]            fifo_write;
  logic                               fifo_pop;
  logic [COUNT_BITS-1:0]              fifo_count_next;
  logic [POINTER_BITS:0]              write_sum;
  logic [DEPTH-1:0]                   write_at;
  logic [QUARTERS-1:0]                lane_valid;
  logic [QUARTERS-1:0][SLOT_BITS-1:0] column_slot;
  logic [DEPTH-1:0]                   fifo_load;

  assign fifo_pop = fifo_count != '0;
  assign fifo_count_next = fifo_count + COUNT_BITS'(move_count) - COUNT_BITS'(fifo_pop);
  assign write_sum = (POINTER_BITS + 1)'(fifo_write) + (POINTER_BITS + 1)'(move_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_read <= (fifo_read == POINTER_BITS'(DEPTH - 1)) ? '0 : fifo_read + 1'b1;
      end
      fifo_write <= (write_sum >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(write_sum - (POINTER_BITS + 1)'(DEPTH))
                                                               : POINTER_BITS'(write_sum);
      fifo_count <= fifo_count_next;
    end
  end

  // Moving marks are packed in quarter order into lanes, and lane j is written j entries past the write pointer.
  // Entry i is loaded only from column i mod 4, so one 4:1 select per column serves all 32 entries.
  always_comb begin
    for (int c = 0; c < QUARTERS; c++) begin
      column_slot[c] = '0;
      for (int q = 0; q < QUARTERS; q++) begin
        if (quarter_move[q] && LANE_BITS'(fifo_write) + quarter_lane[q] == LANE_BITS'(c)) begin
          column_slot[c] = column_slot[c] | quarter_slot[q];
        end
      end
    end
    for (int j = 0; j < QUARTERS; j++) begin
      lane_valid[j] = move_count > MOVE_BITS'(j);
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_at[i] = fifo_write == POINTER_BITS'(i);
    end
    for (int i = 0; i < DEPTH; i++) begin
      fifo_load[i] = 1'b0;
      for (int j = 0; j < QUARTERS; j++) begin
        fifo_load[i] = fifo_load[i] || (lane_valid[j] && write_at[(i - j + DEPTH) % DEPTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        fifo_slot[i] <= '0;
      end else if (fifo_load[i]) begin
        fifo_slot[i] <= column_slot[i % QUARTERS];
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
