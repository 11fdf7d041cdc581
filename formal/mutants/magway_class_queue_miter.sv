// ============================================================================
// magway_class_queue_miter.sv    Group record queue against its mutant
// ============================================================================

module magway_class_queue_miter #(
  parameter bit QUALIFIED = 1'b1
) (
  input  logic        reset_request,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [22:0] write_data,
  input  logic        read_ready
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  // The clock toggles on every solver step, so that the clock gates' latches
  // are modelled. Reset is asserted in the first cycle and may return in any
  // later one.
  logic clk;
  logic started = 1'b0;
  logic rst;

  magway_formal_clock u_clock (
    .clk      (clk),
    .power_up ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = ~started | reset_request;

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  logic        original_read_valid;
  logic [22:0] original_read_data;
  logic        mutant_read_valid;
  logic [22:0] mutant_read_data;

  magway_class_queue u_original (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .write_valid (write_valid),
    .write_data  (write_data),
    .read_valid  (original_read_valid),
    .read_data   (original_read_data),
    .read_ready  (read_ready)
  );

  magway_class_queue_mutant u_mutant (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .write_valid (write_valid),
    .write_data  (write_data),
    .read_valid  (mutant_read_valid),
    .read_data   (mutant_read_data),
    .read_ready  (read_ready)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // read_data is compared only while read_valid is high, because the reader
  // takes it only then
  always_comb begin
    if (started) begin
      assert (mutant_read_valid == original_read_valid);
      if (original_read_valid || !QUALIFIED)
        assert (mutant_read_data == original_read_data);
    end
  end

  // ==========================================================================
  // Induction invariants
  // ==========================================================================

  // Entry 0 may differ only until its first write after a reset, and no entry
  // can be read before that write
  logic entry_differs;
  logic untouched;

  assign entry_differs = u_mutant.entry[22:0] != u_original.entry[22:0];
  assign untouched     = (u_original.write_pointer == 3'd0) && (u_original.read_pointer == 3'd0) &&
                         (u_original.count == 4'd0);

  always_comb begin
    if (started) begin
      assert (u_mutant.write_pointer == u_original.write_pointer);
      assert (u_mutant.read_pointer == u_original.read_pointer);
      assert (u_mutant.count == u_original.count);
      assert (u_mutant.entry[183:23] == u_original.entry[183:23]);
      assert (!entry_differs || untouched);
    end
  end

endmodule
