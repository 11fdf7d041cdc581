// ============================================================================
// ICGx1_ASAP7_75t_R.sv    Behavioural clock gate for project benches
// ============================================================================

// The kit's model takes its inputs through the delayed nets of its timing
// checks, which Verilator leaves undriven, so its gated clock is wrong
// there. The latch is open while CLK is low, as in the cell's Liberty.
module ICGx1_ASAP7_75t_R (
    output logic  GCLK,
    input  logic  CLK,
    input  logic  ENA,
    input  logic  SE
);

    logic  enable_latched;

    always_latch
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
