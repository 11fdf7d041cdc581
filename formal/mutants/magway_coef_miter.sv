// ============================================================================
// magway_coef_miter.sv    Class queue and coefficient fetch against mutant
// ============================================================================

module magway_coef_miter (
  input  logic         reset_request,
  input  logic         test_mode,
  input  logic [1:0]   cfg_format,
  input  logic         record_write,
  input  logic [22:0]  record,
  input  logic         coef_write,
  input  logic [7:0]   coef_write_address,
  input  logic [127:0] coef_write_data,
  input  logic [127:0] sram_read_data,
  input  logic         grp_ready
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic       clk;
  logic [1:0] power_up;
  logic       started = 1'b0;
  logic       rst;

  magway_formal_clock u_clock (
    .clk      (clk),
    .power_up (power_up)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = ~started | reset_request;

  // The format changes only while the block is idle, and here not at all.
  // Scan shift is left out, because an open test pin loads every slot from
  // the queue head whether it is valid or not.
  logic [1:0] held_format;

  always_ff @(posedge clk) begin
    held_format <= cfg_format;
  end

  always_comb begin
    assume (!test_mode);
    if (started)
      assume (cfg_format == held_format);
  end

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  // Both copies are wired as in the classifier. The coefficient store is
  // shared through sram_read_data, which is sound while the store pins of the
  // two copies agree, and that is asserted below.
  logic         original_queue_valid;
  logic [22:0]  original_queue_data;
  logic         original_record_ready;
  logic         original_sram_enable;
  logic         original_sram_write;
  logic [7:0]   original_sram_address;
  logic [127:0] original_sram_write_data;
  logic         original_grp_valid;
  logic [261:0] original_grp_data;

  magway_class_queue u_original_queue (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .write_valid (record_write),
    .write_data  (record),
    .read_valid  (original_queue_valid),
    .read_data   (original_queue_data),
    .read_ready  (original_queue_valid && original_record_ready)
  );

  magway_coef u_original_coef (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .cfg_format         (cfg_format),
    .record_valid       (original_queue_valid),
    .record_data        (original_queue_data),
    .record_ready       (original_record_ready),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .sram_enable        (original_sram_enable),
    .sram_write         (original_sram_write),
    .sram_address       (original_sram_address),
    .sram_write_data    (original_sram_write_data),
    .sram_read_data     (sram_read_data),
    .grp_valid          (original_grp_valid),
    .grp_ready          (grp_ready),
    .grp_data           (original_grp_data)
  );

  logic         mutant_queue_valid;
  logic [22:0]  mutant_queue_data;
  logic         mutant_record_ready;
  logic         mutant_sram_enable;
  logic         mutant_sram_write;
  logic [7:0]   mutant_sram_address;
  logic [127:0] mutant_sram_write_data;
  logic         mutant_grp_valid;
  logic [261:0] mutant_grp_data;

  magway_class_queue_mutant u_mutant_queue (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .write_valid (record_write),
    .write_data  (record),
    .read_valid  (mutant_queue_valid),
    .read_data   (mutant_queue_data),
    .read_ready  (mutant_queue_valid && mutant_record_ready)
  );

  magway_coef u_mutant_coef (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .cfg_format         (cfg_format),
    .record_valid       (mutant_queue_valid),
    .record_data        (mutant_queue_data),
    .record_ready       (mutant_record_ready),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .sram_enable        (mutant_sram_enable),
    .sram_write         (mutant_sram_write),
    .sram_address       (mutant_sram_address),
    .sram_write_data    (mutant_sram_write_data),
    .sram_read_data     (sram_read_data),
    .grp_valid          (mutant_grp_valid),
    .grp_ready          (grp_ready),
    .grp_data           (mutant_grp_data)
  );

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // The fetch has registers without reset, so both copies start from the
  // same arbitrary state. It is held through the first clock edge, where
  // the solver's model of an edge is free.
  always_comb begin
    if (power_up[1]) begin
      assume (u_mutant_queue.entry == u_original_queue.entry);
      assume (u_mutant_queue.write_pointer == u_original_queue.write_pointer);
      assume (u_mutant_queue.read_pointer == u_original_queue.read_pointer);
      assume (u_mutant_queue.count == u_original_queue.count);
      assume (u_mutant_coef.active == u_original_coef.active);
      assume (u_mutant_coef.step == u_original_coef.step);
      assume (u_mutant_coef.block_count == u_original_coef.block_count);
      assume (u_mutant_coef.group_count == u_original_coef.group_count);
      assume (u_mutant_coef.pending_word == u_original_coef.pending_word);
      assume (u_mutant_coef.pending_write == u_original_coef.pending_write);
      assume (u_mutant_coef.access_enable == u_original_coef.access_enable);
      assume (u_mutant_coef.access_write == u_original_coef.access_write);
      assume (u_mutant_coef.access_address == u_original_coef.access_address);
      assume (u_mutant_coef.store_word == u_original_coef.store_word);
      assume (u_mutant_coef.map_set == u_original_coef.map_set);
      assume (u_mutant_coef.map_class[0] == u_original_coef.map_class[0]);
      assume (u_mutant_coef.map_class[1] == u_original_coef.map_class[1]);
      assume (u_mutant_coef.map_fixed == u_original_coef.map_fixed);
      assume (u_mutant_coef.fixed_filter == u_original_coef.fixed_filter);
      assume (u_mutant_coef.first_slot == u_original_coef.first_slot);
      assume (u_mutant_coef.second_slot == u_original_coef.second_slot);
      assume (u_mutant_coef.grp_valid == u_original_coef.grp_valid);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Store pins count only while the store is enabled, and grp_data only
  // while grp_valid is high
  always_comb begin
    if (started) begin
      assert (mutant_record_ready == original_record_ready);
      assert (mutant_sram_enable == original_sram_enable);
      assert (mutant_grp_valid == original_grp_valid);
      if (original_sram_enable) begin
        assert (mutant_sram_write == original_sram_write);
        assert (mutant_sram_address == original_sram_address);
      end
      if (original_sram_enable && original_sram_write)
        assert (mutant_sram_write_data == original_sram_write_data);
      if (original_grp_valid)
        assert (mutant_grp_data == original_grp_data);
    end
  end

  // ==========================================================================
  // Induction invariants
  // ==========================================================================

  logic entry_differs;
  logic untouched;

  assign entry_differs = u_mutant_queue.entry[22:0] != u_original_queue.entry[22:0];
  assign untouched     = (u_original_queue.write_pointer == 3'd0) && (u_original_queue.read_pointer == 3'd0) &&
                         (u_original_queue.count == 4'd0);

  always_comb begin
    assert (started || power_up[1]);
    if (started) begin
      assert (u_mutant_queue.write_pointer == u_original_queue.write_pointer);
      assert (u_mutant_queue.read_pointer == u_original_queue.read_pointer);
      assert (u_mutant_queue.count == u_original_queue.count);
      assert (u_mutant_queue.entry[183:23] == u_original_queue.entry[183:23]);
      assert (!entry_differs || (untouched && !u_original_coef.active));
      assert (u_mutant_coef.active == u_original_coef.active);
      assert (u_mutant_coef.step == u_original_coef.step);
      assert (u_mutant_coef.block_count == u_original_coef.block_count);
      assert (u_mutant_coef.group_count == u_original_coef.group_count);
      assert (u_mutant_coef.pending_word == u_original_coef.pending_word);
      assert (u_mutant_coef.pending_write == u_original_coef.pending_write);
      assert (u_mutant_coef.access_enable == u_original_coef.access_enable);
      assert (u_mutant_coef.access_write == u_original_coef.access_write);
      assert ((u_mutant_coef.access_address == u_original_coef.access_address) || !u_original_coef.access_enable);
      assert (u_mutant_coef.store_word == u_original_coef.store_word);
      assert (u_mutant_coef.map_set == u_original_coef.map_set);
      assert (u_mutant_coef.map_class[0] == u_original_coef.map_class[0]);
      assert (u_mutant_coef.map_class[1] == u_original_coef.map_class[1]);
      assert (u_mutant_coef.map_fixed == u_original_coef.map_fixed);
      assert (u_mutant_coef.fixed_filter == u_original_coef.fixed_filter);
      assert ((u_mutant_coef.first_slot == u_original_coef.first_slot) || !original_grp_valid);
      assert ((u_mutant_coef.second_slot == u_original_coef.second_slot) || !original_grp_valid);
    end
  end

endmodule
