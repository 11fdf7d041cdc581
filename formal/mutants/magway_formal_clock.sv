// ============================================================================
// magway_formal_clock.sv    Clock of one edge per solver step
// ============================================================================

// Read with read_verilog -formal, because $global_clock needs the Yosys
// Verilog frontend. Each solver step is half a clock period, so the
// clock-gate latches are modelled.
module magway_formal_clock (
  output logic       clk,
  output logic [1:0] power_up
);

  initial begin
    clk      = 1'b0;
    power_up = 2'b11;
  end

  always @($global_clock) begin
    clk      <= ~clk;
    power_up <= {power_up[0], 1'b0};
  end

endmodule
