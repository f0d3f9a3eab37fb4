// Reset synchronizer, active-low in, active-high synchronous out
module lap_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_q1;
  logic reset_q2;

  always_ff @(posedge clk) begin
    reset_q1 <= reset_n;
    reset_q2 <= reset_q1;
  end

  assign reset = !reset_q2;

endmodule
