// Control outputs of lap known from the first edge on which its reset has acted
module lap_reset_x_monitor (
  input logic        clk,
  input logic        rp_clk,
  input logic        reset,
  input logic        rp_reset,
  input logic        hopreq_valid,
  input logic [47:0] hopreq_addr,
  input logic [1:0]  hopreq_size,
  input logic [12:0] hopreq_id,
  input logic        vfy0_valid,
  input logic        vfy1_valid,
  input logic        vfy2_valid,
  input logic        vfy0_hit,
  input logic        vfy1_hit,
  input logic        vfy2_hit,
  input logic        rpl_valid,
  input logic        rpl_busy,
  input logic        rp_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  int check_cycles;
  bit armed = 1'b0;
  bit rp_armed = 1'b0;
  int cycles = 0;
  int rp_cycles = 0;
  int unknown = 0;
  int active = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("x_check_cycles=%d", check_cycles))
      check_cycles = 1000;
  end

  function automatic void check(string name, logic [47:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("reset-x: %s unknown in clk cycle %0d after the reset acted", name, cycles);
    end
  endfunction

  // Each domain is armed by the edge that samples its synchronized reset high and checked half a cycle
  // after every edge from that one on
  always @(posedge clk)
    if (reset === 1'b1 && !armed) begin
      armed <= 1'b1;
      $display("reset-x: clk checks start at %0t", $realtime);
    end

  always @(posedge rp_clk)
    if (rp_reset === 1'b1 && !rp_armed) begin
      rp_armed <= 1'b1;
      $display("reset-x: rp_clk checks start at %0t", $realtime);
    end

  always @(negedge rp_clk)
    if (rp_armed) begin
      rp_cycles++;
      check("rp_ack", rp_ack);
    end

  always @(negedge clk)
    if (armed) begin
      cycles++;
      check("hopreq_valid", hopreq_valid);
      check("hopreq_addr", hopreq_addr);
      check("hopreq_size", hopreq_size);
      check("hopreq_id", hopreq_id);
      check("vfy0_valid", vfy0_valid);
      check("vfy1_valid", vfy1_valid);
      check("vfy2_valid", vfy2_valid);
      check("vfy0_hit", vfy0_hit);
      check("vfy1_hit", vfy1_hit);
      check("vfy2_hit", vfy2_hit);
      check("rpl_valid", rpl_valid);
      check("rpl_busy", rpl_busy);
      if (hopreq_valid | vfy0_valid | vfy1_valid | vfy2_valid | rpl_valid | rpl_busy)
        active++;
      if (cycles == check_cycles) begin
        $display("reset-x: %0d clk cycles (%0d with a valid or busy output high) and %0d rp_clk cycles checked, %0d unknown values: %s",
                 cycles, active, rp_cycles, unknown, unknown == 0 && rp_cycles > 0 ? "pass" : "FAIL");
        if (unknown > 0 || rp_cycles == 0)
          $error("reset-x: failed");
        $finish;
      end
    end

endmodule

bind lap lap_reset_x_monitor u_reset_x_monitor (.*);
