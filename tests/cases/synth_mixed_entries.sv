// ============================================================================
// synth_mixed_entries.sv  One-bit array with an unregistered entry
// ============================================================================

module synth_mixed_entries (
  input  logic       clk,
  input  logic [1:0] sel,
  input  logic       d,
  output logic       q
);

  logic flag [4];

  assign flag[0] = d;

  always_ff @(posedge clk) begin
    for (int i = 1; i < 4; i++) begin
      flag[i] <= flag[i - 1];
    end
  end

  assign q = flag[sel];

endmodule
