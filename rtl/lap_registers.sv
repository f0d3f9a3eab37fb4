// Register port, control, status and event counters.
// The requester holds rp_we, rp_addr and rp_wdata from before rp_req rises until it sees rp_ack, so we sample them
// straight from the ports once the synchronized request is seen in clk, and park the read data in a clk register
// that loads only at the access. The acknowledge returns through two synchronizer stages and rp_ack, so rp_rdata
// loads on the edge that raises rp_ack, qualified by the last stage alone. The core half of the handshake follows
// rp_req and is not reset by the core reset, so each request is served once and rp_ack rises once, while rp_req is
// high. Units report their events as small counts each cycle, which we register once before the counters.
module lap_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        rp_clk,
  input  logic        rp_reset,
  input  logic        test_mode,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  // CONTROL takes bits 31 and 2:0, the rest are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rp_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  input  logic [1:0]  lookup_count,
  input  logic [1:0]  lookup_lost_count,
  input  logic [1:0]  claim_success_count,
  input  logic        hop_count,
  input  logic [1:0]  hop_drop_count,
  input  logic [1:0]  train_count,
  input  logic [1:0]  train_drop_count,
  input  logic [1:0]  verify_hit_count,
  input  logic [1:0]  verify_miss_count,
  input  logic [2:0]  refutation_count,
  input  logic        replay_count,
  input  logic [3:0]  forced_writeback_count,

  input  logic        sweeping,
  input  logic        rpl_busy,
  input  logic [5:0]  replay_fifo_count,

  output logic        predict_enable,
  output logic        train_enable,
  output logic        hop_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4C41_5001;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_COUNTER = 8'h10;

  localparam int COUNTERS = 13;

  // request into clk, not reset: it follows rp_req, which the requester holds low while the port is reset
  logic req_sync;

  lap_sync u_req_sync (
    .clk   (clk),
    .reset (1'b0),
    .data  (rp_req),
    .q     (req_sync)
  );

  // core handshake. ack falls only with the synchronized request, also during a core reset, so an access already
  // made is never made again; a request not yet served waits for the end of the reset.
  logic ack;
  logic access;
  logic write_access;

  assign access       = req_sync && !ack && !reset;
  assign write_access = access && rp_we;

  always_ff @(posedge clk) begin
    if (!req_sync)
      ack <= 1'b0;
    else if (access)
      ack <= 1'b1;
  end

  // control
  logic control_write;
  logic clear_counters;

  assign control_write  = write_access && rp_addr == ADDR_CONTROL;
  assign clear_counters = control_write && rp_wdata[31];

  always_ff @(posedge clk) begin
    if (reset) begin
      predict_enable <= 1'b1;
      train_enable   <= 1'b1;
      hop_enable     <= 1'b1;
    end else if (control_write) begin
      predict_enable <= rp_wdata[0];
      train_enable   <= rp_wdata[1];
      hop_enable     <= rp_wdata[2];
    end
  end

  // event counts
  logic [1:0] lookup_step;
  logic [1:0] lookup_lost_step;
  logic [1:0] claim_step;
  logic       hop_step;
  logic [1:0] hop_drop_step;
  logic [1:0] train_step;
  logic [1:0] train_drop_step;
  logic [1:0] verify_hit_step;
  logic [1:0] verify_miss_step;
  logic [2:0] refutation_step;
  logic       replay_step;
  logic [3:0] forced_writeback_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_step           <= '0;
      lookup_lost_step      <= '0;
      claim_step            <= '0;
      hop_step              <= 1'b0;
      hop_drop_step         <= '0;
      train_step            <= '0;
      train_drop_step       <= '0;
      verify_hit_step       <= '0;
      verify_miss_step      <= '0;
      refutation_step       <= '0;
      replay_step           <= 1'b0;
      forced_writeback_step <= '0;
    end else begin
      lookup_step           <= lookup_count;
      lookup_lost_step      <= lookup_lost_count;
      claim_step            <= claim_success_count;
      hop_step              <= hop_count;
      hop_drop_step         <= hop_drop_count;
      train_step            <= train_count;
      train_drop_step       <= train_drop_count;
      verify_hit_step       <= verify_hit_count;
      verify_miss_step      <= verify_miss_count;
      refutation_step       <= refutation_count;
      replay_step           <= replay_count;
      forced_writeback_step <= forced_writeback_count;
    end
  end

  logic [COUNTERS-1:0][3:0] increment;

  assign increment = {
    forced_writeback_step,
    {3'b0, replay_step},
    {1'b0, refutation_step},
    {2'b0, verify_miss_step},
    {2'b0, verify_hit_step},
    {2'b0, train_drop_step},
    {2'b0, train_step},
    {2'b0, hop_drop_step},
    {3'b0, hop_step},
    {2'b0, claim_step},
    {2'b0, lookup_lost_step},
    {2'b0, lookup_step},
    4'd1
  };

  // counters
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (reset || clear_counters)
      counter <= '0;
    else
      for (int i = 0; i < COUNTERS; i++)
        counter[i] <= counter[i] + 32'(increment[i]);
  end

  // read select
  logic [31:0] read_value;
  logic [7:0]  counter_offset;

  assign counter_offset = rp_addr - ADDR_COUNTER;

  always_comb begin
    read_value = '0;
    if (rp_addr == ADDR_ID)
      read_value = ID_VALUE;
    else if (rp_addr == ADDR_CONTROL)
      read_value = {29'b0, hop_enable, train_enable, predict_enable};
    else if (rp_addr == ADDR_STATUS)
      read_value = {18'b0, replay_fifo_count, 6'b0, rpl_busy, sweeping};
    else if (counter_offset < 8'(COUNTERS))
      read_value = counter[counter_offset[3:0]];
  end

  // read data hold
  logic        read_hold_clk;
  logic [31:0] read_hold;

  lap_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= rp_we ? '0 : read_value;
  end

  // acknowledge into rp_clk
  logic ack_sync;

  lap_sync u_ack_sync (
    .clk   (rp_clk),
    .reset (rp_reset),
    .data  (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge rp_clk) begin
    if (rp_reset)
      rp_ack <= 1'b0;
    else
      rp_ack <= ack_sync;
  end

  // read data in rp_clk
  logic load_rdata;
  logic rdata_clk;

  assign load_rdata = ack_sync && !rp_ack;

  lap_clock_gate u_rdata_gate (
    .clk         (rp_clk),
    .enable      (load_rdata || rp_reset),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rp_reset)
      rp_rdata <= '0;
    else
      rp_rdata <= read_hold;
  end

endmodule
