// Shift test of the stitched netlist: one pattern through every scan chain at once
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 64'hB38F_0E5D_C721_94A6;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks share the shift clock. The functional inputs float, so that an X that leaks into the
  // shift path shows at scan_out.
  lap dut (
    .clk       (clk),
    .rp_clk    (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #2.5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  logic [CHAINS-1:0] observed [$];
  int failed = 0;

  // one shift, scan_out sampled half a cycle after the edge
  task automatic shift(logic [CHAINS-1:0] value);
    scan_in = value;
    @(posedge clk);
    @(negedge clk);
    observed.push_back(scan_out);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan: no length or inversion given for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    @(negedge clk);

    // flush with zeros, then the pattern followed by zeros
    repeat (longest + 2)
      shift('0);
    observed.delete();
    for (int bit_index = 0; bit_index < PATTERN_BITS + longest + 2; bit_index++)
      shift(bit_index < PATTERN_BITS ? {CHAINS{PATTERN[PATTERN_BITS-1-bit_index]}} : '0);

    // Chain k of n flops shows pattern bit i after shift i + n - 1, inverted when n is odd
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      int first_change;
      int position;
      logic expected;
      logic actual;
      mismatches = 0;
      unknown = 0;
      first_change = -1;
      for (int sample = 0; sample < observed.size(); sample++) begin
        position = sample - length[chain] + 1;
        expected = (position >= 0 && position < PATTERN_BITS) ? PATTERN[PATTERN_BITS-1-position] : 1'b0;
        actual = observed[sample][chain];
        if ($isunknown(actual))
          unknown++;
        else if (actual !== (expected ^ invert[chain]))
          mismatches++;
        if (first_change < 0 && actual !== observed[0][chain])
          first_change = sample;
      end
      if (length[chain] > 0 && unknown == 0 && mismatches == 0) begin
        $display("scan: chain %2d: %0d flops, %s, pattern out after %0d shifts: pass", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", first_change + 1);
      end else begin
        failed++;
        $display("scan: chain %2d: FAIL, %0d flops in the netlist, %0d unknown and %0d wrong of %0d samples, first change after %0d shifts",
                 chain, length[chain], unknown, mismatches, observed.size(), first_change + 1);
      end
    end

    if (failed > 0)
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan: all %0d chains shift the pattern", CHAINS);
    $finish;
  end

endmodule
