// ============================================================================
// magway_reset.sv    Compute and AHB reset synchronizers
// ============================================================================

module magway_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic ahb_hresetn,
  output logic rst,
  output logic rst_port,
  output logic hrst,
  output logic hresetn_synced
);

  // --------------------------------------------------------------------------
  // Compute reset
  // --------------------------------------------------------------------------

  // No scan flop has an asynchronous reset, so rst_n is sampled as data by a
  // plain synchronizer and reaches nothing else. rst is the third stage, and
  // every reset of the domain is synchronous to clk.
  logic rst_n_synced;
  logic request;

  magway_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign request = ~rst_n_synced;

  // rst_port is taken from the second stage and held one cycle past rst, so
  // the port logic is in reset one cycle longer on each side. A request of a
  // single cycle still gives a whole sequence.
  logic leaving;

  always_ff @(posedge clk) begin
    rst     <= request;
    leaving <= rst & ~request;
  end

  assign rst_port = request | rst | leaving;

  // --------------------------------------------------------------------------
  // AHB reset
  // --------------------------------------------------------------------------

  // Assertion waits for the two-flop copy, which filters an asynchronous
  // fall of the port. Release follows the port in the same cycle, because the
  // fabric releases it in step with hclk and the manager may start a transfer
  // in the first cycle.
  magway_sync u_hrst_sync (
    .clk (hclk),
    .d   (ahb_hresetn),
    .q   (hresetn_synced)
  );

  assign hrst = ~(ahb_hresetn | hresetn_synced);

endmodule
