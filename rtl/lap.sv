// Babbitt-LAP load-address predictor
module lap
  import lap_pkg::*;
(
  // clocks, resets and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  // the scan chains are stitched in layout, so nothing here reads scan_en or scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [15:0] scan_out,

  // L1D returns
  input  logic        ldret0_valid,
  input  logic [6:0]  ldret0_slot,
  input  logic [63:0] ldret0_data,
  input  logic        ldret1_valid,
  input  logic [6:0]  ldret1_slot,
  input  logic [63:0] ldret1_data,
  input  logic        ldret2_valid,
  input  logic [6:0]  ldret2_slot,
  input  logic [63:0] ldret2_data,

  // hop data
  input  logic        hopdat_valid,
  input  logic [12:0] hopdat_id,
  input  logic        hopdat_err,
  input  logic [63:0] hopdat_data,

  // hop request
  output logic        hopreq_valid,
  output logic [47:0] hopreq_addr,
  output logic [1:0]  hopreq_size,
  output logic [12:0] hopreq_id,
  input  logic        hopreq_ready,

  // AGU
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

  // verify
  output logic        vfy0_valid,
  output logic [6:0]  vfy0_slot,
  output logic        vfy0_hit,
  output logic [63:0] vfy0_data,
  output logic        vfy1_valid,
  output logic [6:0]  vfy1_slot,
  output logic        vfy1_hit,
  output logic [63:0] vfy1_data,
  output logic        vfy2_valid,
  output logic [6:0]  vfy2_slot,
  output logic        vfy2_hit,
  output logic [63:0] vfy2_data,

  // issue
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

  // retire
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

  // replay
  output logic        rpl_valid,
  output logic [6:0]  rpl_slot,
  output logic        rpl_busy,

  // register port
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata
);

  assign scan_out = '0;

  // resets
  logic reset;
  logic rp_reset;

  lap_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  lap_reset_sync u_rp_reset_sync (
    .clk     (rp_clk),
    .reset_n (rp_rst_n),
    .reset   (rp_reset)
  );

  // control
  logic predict_enable;
  logic train_enable;
  logic hop_enable;

  // issue and claims
  logic [2:0]                issue_valid;
  logic [2:0][SLOT_BITS-1:0] issue_slot;
  logic [2:0]                claim_valid;
  logic [2:0][SLOT_BITS-1:0] claim_producer;
  logic [2:0][SLOT_BITS-1:0] claim_consumer;
  logic [2:0][12:0]          claim_offset;
  logic [2:0][1:0]           claim_size;

  // trainer and table
  logic [BANKS-1:0]                      trainer_request_valid;
  logic [BANKS-1:0]                      trainer_request_forced;
  logic [BANKS-1:0]                      trainer_request_write;
  logic [BANKS-1:0][ROW_BITS-1:0]        trainer_request_row;
  logic [BANKS-1:0][63:0]                trainer_request_word;
  logic [BANKS-1:0]                      bank_busy;
  logic [BANKS-1:0][63:0]                bank_read_data;
  logic [BUFFER_DEPTH-1:0]               buffer_present;
  logic [BUFFER_DEPTH-1:0][BANK_BITS-1:0] buffer_bank;
  logic [BUFFER_DEPTH-1:0][ROW_BITS-1:0] buffer_row;
  logic [BUFFER_DEPTH-1:0][63:0]         buffer_word;
  logic                                  sweeping;

  // hop buffer entries
  logic [SLOTS-1:0]                 entry_live;
  logic [SLOTS-1:0][CHAIN_BITS-1:0] entry_chain;
  logic [SLOTS-1:0]                 entry_window_edge;
  logic [SLOTS-1:0]                 entry_chain_broadcast;
  logic [SLOTS-1:0]                 entry_keep;
  logic [SLOTS-1:0][SLOT_BITS-1:0]  link_consumer;
  logic [SLOTS-1:0]                 replay_mark;
  logic                             hop_data_valid;
  logic [SLOT_BITS-1:0]             hop_data_slot;

  // hop creation
  logic                             create_valid;
  logic [SLOT_BITS-1:0]             create_slot;
  logic [CHAIN_BITS-1:0]            create_chain;
  logic [TAG_BITS-1:0]              create_tag;
  logic                             address_write_valid;
  logic [47:0]                      address_write_data;
  logic [1:0]                       address_write_size;
  logic [SLOTS-1:0]                 consumer_map_valid;
  logic [SLOTS-1:0][SLOT_BITS-1:0]  consumer_map_producer;

  // refutation and broadcast
  logic [5:0]                       refute_valid;
  logic [5:0][CHAIN_BITS-1:0]       refute_chain;
  logic [5:0][TAG_BITS-1:0]         refute_tag;
  logic [5:0]                       broadcast_valid;
  logic [5:0][CHAIN_BITS-1:0]       broadcast_chain;
  logic [5:0][TAG_BITS-1:0]         broadcast_tag;
  logic [CHAINS-1:0][TAG_BITS-1:0]  next_tag;
  logic [CHAINS-1:0]                chain_in_use;
  logic [SLOTS-1:0]                 replay_pending;

  // events
  logic [1:0] lookup_count;
  logic [1:0] lookup_lost_count;
  logic [1:0] claim_success_count;
  logic       hop_count;
  logic [1:0] hop_drop_count;
  logic [1:0] train_count;
  logic [1:0] train_drop_count;
  logic [3:0] forced_writeback_count;
  logic [1:0] verify_hit_count;
  logic [1:0] verify_miss_count;
  logic [2:0] refutation_count;
  logic       replay_count;
  logic [5:0] replay_fifo_count;

  // retire training
  lap_trainer u_trainer (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (test_mode),
    .train_enable           (train_enable),
    .sweeping               (sweeping),
    .rtr0_valid             (rtr0_valid),
    .rtr0_pc                (rtr0_pc),
    .rtr0_addr              (rtr0_addr),
    .rtr0_size              (rtr0_size),
    .rtr0_data              (rtr0_data),
    .rtr1_valid             (rtr1_valid),
    .rtr1_pc                (rtr1_pc),
    .rtr1_addr              (rtr1_addr),
    .rtr1_size              (rtr1_size),
    .rtr1_data              (rtr1_data),
    .trainer_request_valid  (trainer_request_valid),
    .trainer_request_forced (trainer_request_forced),
    .trainer_request_write  (trainer_request_write),
    .trainer_request_row    (trainer_request_row),
    .trainer_request_word   (trainer_request_word),
    .bank_busy              (bank_busy),
    .bank_read_data         (bank_read_data),
    .buffer_present         (buffer_present),
    .buffer_bank            (buffer_bank),
    .buffer_row             (buffer_row),
    .buffer_word            (buffer_word),
    .train_count            (train_count),
    .train_drop_count       (train_drop_count),
    .forced_writeback_count (forced_writeback_count)
  );

  // issue lookup
  lap_table u_table (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (test_mode),
    .predict_enable         (predict_enable),
    .iss0_valid             (iss0_valid),
    .iss0_slot              (iss0_slot),
    .iss0_pc                (iss0_pc),
    .iss0_src_valid         (iss0_src_valid),
    .iss0_src_slot          (iss0_src_slot),
    .iss1_valid             (iss1_valid),
    .iss1_slot              (iss1_slot),
    .iss1_pc                (iss1_pc),
    .iss1_src_valid         (iss1_src_valid),
    .iss1_src_slot          (iss1_src_slot),
    .iss2_valid             (iss2_valid),
    .iss2_slot              (iss2_slot),
    .iss2_pc                (iss2_pc),
    .iss2_src_valid         (iss2_src_valid),
    .iss2_src_slot          (iss2_src_slot),
    .issue_valid            (issue_valid),
    .issue_slot             (issue_slot),
    .claim_valid            (claim_valid),
    .claim_producer         (claim_producer),
    .claim_consumer         (claim_consumer),
    .claim_offset           (claim_offset),
    .claim_size             (claim_size),
    .trainer_request_valid  (trainer_request_valid),
    .trainer_request_forced (trainer_request_forced),
    .trainer_request_write  (trainer_request_write),
    .trainer_request_row    (trainer_request_row),
    .trainer_request_word   (trainer_request_word),
    .bank_busy              (bank_busy),
    .bank_read_data         (bank_read_data),
    .buffer_present         (buffer_present),
    .buffer_bank            (buffer_bank),
    .buffer_row             (buffer_row),
    .buffer_word            (buffer_word),
    .sweeping               (sweeping),
    .lookup_count           (lookup_count),
    .lookup_lost_count      (lookup_lost_count)
  );

  // hop launch
  lap_hop_generator u_hop_generator (
    .clk                   (clk),
    .reset                 (reset),
    .test_mode             (test_mode),
    .hop_enable            (hop_enable),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .claim_valid           (claim_valid),
    .claim_producer        (claim_producer),
    .claim_consumer        (claim_consumer),
    .claim_offset          (claim_offset),
    .claim_size            (claim_size),
    .ldret0_valid          (ldret0_valid),
    .ldret0_slot           (ldret0_slot),
    .ldret0_data           (ldret0_data),
    .ldret1_valid          (ldret1_valid),
    .ldret1_slot           (ldret1_slot),
    .ldret1_data           (ldret1_data),
    .ldret2_valid          (ldret2_valid),
    .ldret2_slot           (ldret2_slot),
    .ldret2_data           (ldret2_data),
    .hopreq_valid          (hopreq_valid),
    .hopreq_addr           (hopreq_addr),
    .hopreq_size           (hopreq_size),
    .hopreq_id             (hopreq_id),
    .hopreq_ready          (hopreq_ready),
    .entry_live            (entry_live),
    .entry_chain           (entry_chain),
    .entry_window_edge     (entry_window_edge),
    .entry_chain_broadcast (entry_chain_broadcast),
    .hop_data_valid        (hop_data_valid),
    .hop_data_slot         (hop_data_slot),
    .create_valid          (create_valid),
    .create_slot           (create_slot),
    .create_chain          (create_chain),
    .create_tag            (create_tag),
    .address_write_valid   (address_write_valid),
    .address_write_data    (address_write_data),
    .address_write_size    (address_write_size),
    .consumer_map_valid    (consumer_map_valid),
    .consumer_map_producer (consumer_map_producer),
    .link_consumer         (link_consumer),
    .broadcast_valid       (broadcast_valid),
    .broadcast_chain       (broadcast_chain),
    .broadcast_tag         (broadcast_tag),
    .next_tag              (next_tag),
    .chain_in_use          (chain_in_use),
    .replay_pending        (replay_pending),
    .claim_success_count   (claim_success_count),
    .hop_count             (hop_count),
    .hop_drop_count        (hop_drop_count)
  );

  // verify
  lap_hop_buffer u_hop_buffer (
    .clk                   (clk),
    .reset                 (reset),
    .test_mode             (test_mode),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .agu0_valid            (agu0_valid),
    .agu0_slot             (agu0_slot),
    .agu0_addr             (agu0_addr),
    .agu0_size             (agu0_size),
    .agu1_valid            (agu1_valid),
    .agu1_slot             (agu1_slot),
    .agu1_addr             (agu1_addr),
    .agu1_size             (agu1_size),
    .agu2_valid            (agu2_valid),
    .agu2_slot             (agu2_slot),
    .agu2_addr             (agu2_addr),
    .agu2_size             (agu2_size),
    .vfy0_valid            (vfy0_valid),
    .vfy0_slot             (vfy0_slot),
    .vfy0_hit              (vfy0_hit),
    .vfy0_data             (vfy0_data),
    .vfy1_valid            (vfy1_valid),
    .vfy1_slot             (vfy1_slot),
    .vfy1_hit              (vfy1_hit),
    .vfy1_data             (vfy1_data),
    .vfy2_valid            (vfy2_valid),
    .vfy2_slot             (vfy2_slot),
    .vfy2_hit              (vfy2_hit),
    .vfy2_data             (vfy2_data),
    .hopdat_valid          (hopdat_valid),
    .hopdat_id             (hopdat_id),
    .hopdat_err            (hopdat_err),
    .hopdat_data           (hopdat_data),
    .create_valid          (create_valid),
    .create_slot           (create_slot),
    .create_chain          (create_chain),
    .create_tag            (create_tag),
    .address_write_valid   (address_write_valid),
    .address_write_data    (address_write_data),
    .address_write_size    (address_write_size),
    .consumer_map_valid    (consumer_map_valid),
    .consumer_map_producer (consumer_map_producer),
    .link_consumer         (link_consumer),
    .entry_live            (entry_live),
    .entry_chain           (entry_chain),
    .entry_window_edge     (entry_window_edge),
    .entry_chain_broadcast (entry_chain_broadcast),
    .hop_data_valid        (hop_data_valid),
    .hop_data_slot         (hop_data_slot),
    .broadcast_valid       (broadcast_valid),
    .broadcast_chain       (broadcast_chain),
    .broadcast_tag         (broadcast_tag),
    .refute_valid          (refute_valid),
    .refute_chain          (refute_chain),
    .refute_tag            (refute_tag),
    .entry_keep            (entry_keep),
    .replay_mark           (replay_mark),
    .verify_hit_count      (verify_hit_count),
    .verify_miss_count     (verify_miss_count)
  );

  // cancel and replay
  lap_chain_control u_chain_control (
    .clk               (clk),
    .reset             (reset),
    .refute_valid      (refute_valid),
    .refute_chain      (refute_chain),
    .refute_tag        (refute_tag),
    .create_valid      (create_valid),
    .create_chain      (create_chain),
    .entry_keep        (entry_keep),
    .entry_chain       (entry_chain),
    .link_consumer     (link_consumer),
    .replay_mark       (replay_mark),
    .broadcast_valid   (broadcast_valid),
    .broadcast_chain   (broadcast_chain),
    .broadcast_tag     (broadcast_tag),
    .next_tag          (next_tag),
    .chain_in_use      (chain_in_use),
    .replay_pending    (replay_pending),
    .rpl_valid         (rpl_valid),
    .rpl_slot          (rpl_slot),
    .rpl_busy          (rpl_busy),
    .refutation_count  (refutation_count),
    .replay_count      (replay_count),
    .replay_fifo_count (replay_fifo_count)
  );

  // register port
  lap_registers u_registers (
    .clk                    (clk),
    .reset                  (reset),
    .rp_clk                 (rp_clk),
    .rp_reset               (rp_reset),
    .test_mode              (test_mode),
    .rp_req                 (rp_req),
    .rp_we                  (rp_we),
    .rp_addr                (rp_addr),
    .rp_wdata               (rp_wdata),
    .rp_ack                 (rp_ack),
    .rp_rdata               (rp_rdata),
    .lookup_count           (lookup_count),
    .lookup_lost_count      (lookup_lost_count),
    .claim_success_count    (claim_success_count),
    .hop_count              (hop_count),
    .hop_drop_count         (hop_drop_count),
    .train_count            (train_count),
    .train_drop_count       (train_drop_count),
    .verify_hit_count       (verify_hit_count),
    .verify_miss_count      (verify_miss_count),
    .refutation_count       (refutation_count),
    .replay_count           (replay_count),
    .forced_writeback_count (forced_writeback_count),
    .sweeping               (sweeping),
    .rpl_busy               (rpl_busy),
    .replay_fifo_count      (replay_fifo_count),
    .predict_enable         (predict_enable),
    .train_enable           (train_enable),
    .hop_enable             (hop_enable)
  );

endmodule
