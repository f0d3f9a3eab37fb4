// Two-stage synchronizer
module lap_sync (
  input  logic clk,
  input  logic reset,
  input  logic data,
  output logic q
);

  logic q1;
  logic q2;

  always_ff @(posedge clk) begin
    if (reset) begin
      q1 <= 1'b0;
      q2 <= 1'b0;
    end else begin
      q1 <= data;
      q2 <= q1;
    end
  end

  assign q = q2;

endmodule
