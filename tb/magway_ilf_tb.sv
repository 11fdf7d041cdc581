// ============================================================================
// magway_ilf_tb.sv    Self-checking top-level testbench of Magway-ILF
// ============================================================================

`timescale 1ns/1ps

module magway_ilf_tb #(
    parameter int LANES = 3
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    period_ns      = 0.943;
    real    hclk_period_ns = 2.5;
    string  test_name      = "sao";
    string  cases_folder   = "tests/cases";
    int     seed           = 1;

    logic   clk            = 1'b0;
    logic   hclk           = 1'b0;
    logic   rst_n          = 1'b0;
    logic   ahb_hresetn    = 1'b0;

    // Stretch of the clk period, for the coefficient loads with clk slower
    // than hclk
    real    clk_stretch    = 1.0;

    initial begin
        int   total_ps;
        real  high_ns;
        real  low_ns;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        total_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ns  = (total_ps / 2) / 1000.0;
        low_ns   = (total_ps - total_ps / 2) / 1000.0;
        #0.2;
        forever begin
            clk = 1'b1;
            #(high_ns * clk_stretch);
            clk = 1'b0;
            #(low_ns * clk_stretch);
        end
    end

    // The fabric clock starts at an odd phase so that its edges drift across clk
    initial begin
        #0.617;
        forever begin
            hclk = 1'b1;
            #(hclk_period_ns / 2.0);
            hclk = 1'b0;
            #(hclk_period_ns / 2.0);
        end
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic          pix_in_valid  = 1'b0;
    logic          pix_in_ready;
    logic [127:0]  pix_in_data   = '0;
    logic          ctu_in_valid  = 1'b0;
    logic          ctu_in_ready;
    logic [63:0]   ctu_in_data   = '0;
    logic          pix_out_valid;
    logic [127:0]  pix_out_data;
    logic          pix_out_credit;
    logic          pix_out_active;
    logic          pix_out_ack;

    logic          ahb_hsel;
    logic [11:0]   ahb_haddr;
    logic [1:0]    ahb_htrans;
    logic          ahb_hwrite;
    logic [2:0]    ahb_hsize;
    logic [2:0]    ahb_hburst;
    logic [3:0]    ahb_hprot;
    logic [31:0]   ahb_hwdata;
    logic          ahb_hready;
    logic [31:0]   ahb_hrdata;
    logic          ahb_hreadyout;
    logic          ahb_hresp;
    logic [7:0]    scan_out;

    // Write-data register of the AHB manager. A manager whose register
    // resets asynchronously shows its reset value from the fall of
    // ahb_hresetn until its next data phase.
    logic [31:0]   manager_hwdata;
    bit            hwdata_reset_on    = 0;
    logic [31:0]   hwdata_reset_value = '0;

    assign ahb_hwdata = hwdata_reset_on ? hwdata_reset_value : manager_hwdata;

    // The sign-off bench must keep the design's parameters, so only a build
    // that defines BENCH_LANES passes LANES down, as the 4-lane bench does.
`ifdef BENCH_LANES
    magway_ilf #(
        .LANES (LANES)
    ) dut (
`else
    magway_ilf dut (
`endif
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .pix_in_valid   (pix_in_valid),
        .pix_in_ready   (pix_in_ready),
        .pix_in_data    (pix_in_data),
        .ctu_in_valid   (ctu_in_valid),
        .ctu_in_ready   (ctu_in_ready),
        .ctu_in_data    (ctu_in_data),
        .pix_out_valid  (pix_out_valid),
        .pix_out_data   (pix_out_data),
        .pix_out_credit (pix_out_credit),
        .pix_out_active (pix_out_active),
        .pix_out_ack    (pix_out_ack),
        .ahb_hresetn    (ahb_hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hburst     (ahb_hburst),
        .ahb_hprot      (ahb_hprot),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    magway_tb_receiver u_receiver (
        .clk            (clk),
        .pix_out_valid  (pix_out_valid),
        .pix_out_active (pix_out_active),
        .pix_out_credit (pix_out_credit),
        .pix_out_ack    (pix_out_ack)
    );

    magway_tb_ahb u_ahb (
        .hclk      (hclk),
        .hresetn   (ahb_hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hburst    (ahb_hburst),
        .hprot     (ahb_hprot),
        .hwdata    (manager_hwdata),
        .hready    (ahb_hready),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CONTROL    = 12'h004;
    localparam logic [11:0] REG_WIDTH      = 12'h008;
    localparam logic [11:0] REG_STATUS     = 12'h00C;
    localparam logic [11:0] REG_COEF_ADDR  = 12'h010;
    localparam logic [11:0] REG_COEF_DATA0 = 12'h014;
    localparam logic [11:0] REG_COEF_DATA1 = 12'h018;
    localparam logic [11:0] REG_COEF_DATA2 = 12'h01C;
    localparam logic [11:0] REG_COEF_DATA3 = 12'h020;

    localparam logic [31:0] ID_VALUE       = 32'h4D57_0100;
    localparam logic [31:0] WIDTH_RESET    = 32'd1920;

    localparam int OKAY    = 0;
    localparam int ERROR   = 1;

    localparam int STATUS_IDLE    = 0;
    localparam int STATUS_PENDING = 1;
    localparam int STATUS_RESET   = 2;

    localparam int DRAIN_AT_ONCE  = 0;
    localparam int DRAIN_RANDOM   = 1;
    localparam int DRAIN_HOLD     = 2;
    localparam int DRAIN_TO_LEVEL = 3;

    // ========================================================================
    // Errors and verdict
    // ========================================================================

    int  errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 30)
            $display("ERROR %s (at %.1f ns)", text, $realtime);
    endfunction

    function automatic int all_errors();
        return errors + u_receiver.errors + u_ahb.errors;
    endfunction

    // Any process may end the run. The verdict is printed by one process,
    // and the caller waits for the end of the simulation.
    bit  stop_requested = 0;

    task automatic finish_run();
        stop_requested = 1;
        wait (!stop_requested);
    endtask

    initial begin
        wait (stop_requested);
        if (all_errors() == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d bench, %0d receiver, %0d AHB errors",
                     test_name, errors, u_receiver.errors, u_ahb.errors);
        $finish;
    end

    // Stops the run at the first failing step, so that a broken design costs little time
    task automatic stop_on_error();
        if (all_errors() != 0)
            finish_run();
    endtask

    // ========================================================================
    // Test vectors
    // ========================================================================

    string         case_name     = "";
    logic [43:0]   case_regs [];
    logic [135:0]  case_coef [];
    logic [127:0]  west_words [];
    logic [63:0]   ctu_words [];
    logic [127:0]  expect_words [];
    logic [127:0]  alternative_words [];
    logic [127:0]  received_words [];
    longint        received_cycles [];
    int            west_count    = 0;
    int            ctu_count     = 0;
    int            expect_count  = 0;

    // Pictures in the loaded stream, and where the last one begins
    int            stream_pictures = 1;
    int            last_west_first = 0;
    int            last_expect_first = 0;
    string         last_case_name  = "";

    task automatic read_words(input string path, ref logic [135:0] words[$]);
        int            handle;
        int            count;
        int            status;
        logic [135:0]  word;

        words.delete();
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            finish_run();
        end
        status = $fscanf(handle, "%h", count);
        if (status != 1) begin
            fail($sformatf("%s has no entry count", path));
            finish_run();
        end
        for (int i = 0; i < count; i++) begin
            status = $fscanf(handle, "%h", word);
            if (status != 1) begin
                fail($sformatf("%s ends after %0d of %0d entries", path, i, count));
                finish_run();
            end
            words.push_back(word);
        end
        $fclose(handle);
    endtask

    task automatic load_case_step(input string name);
        logic [135:0]  words[$];
        string         folder;

        folder = {cases_folder, "/", name, "/"};
        read_words({folder, "regs.hex"}, words);
        case_regs = new[words.size()];
        foreach (words[i])
            case_regs[i] = words[i][43:0];
        read_words({folder, "coef.hex"}, words);
        case_coef = new[words.size()];
        foreach (words[i])
            case_coef[i] = words[i];
        read_words({folder, "west.hex"}, words);
        west_words = new[words.size()];
        foreach (words[i])
            west_words[i] = words[i][127:0];
        read_words({folder, "ctu.hex"}, words);
        ctu_words = new[words.size()];
        foreach (words[i])
            ctu_words[i] = words[i][63:0];
        read_words({folder, "east.hex"}, words);
        expect_words = new[words.size()];
        foreach (words[i])
            expect_words[i] = words[i][127:0];

        west_count        = west_words.size();
        ctu_count         = ctu_words.size();
        expect_count      = expect_words.size();
        case_name         = name;
        last_case_name    = name;
        stream_pictures   = 1;
        last_west_first   = 0;
        last_expect_first = 0;
        $display("case %s: %0d register writes, %0d coefficient words, %0d west beats, %0d CTU words, %0d east beats",
                 name, case_regs.size(), case_coef.size(), west_count, ctu_count, expect_count);
    endtask

    // Another case with the same registers and coefficients, sent right
    // behind the loaded stream as a further picture
    task automatic append_case_step(input string name);
        logic [135:0]  words[$];
        string         folder;
        int            west_first;
        int            ctu_first;
        int            expect_first;

        folder = {cases_folder, "/", name, "/"};
        read_words({folder, "regs.hex"}, words);
        if (words.size() != case_regs.size())
            fail($sformatf("case %s has other registers than %s", name, case_name));
        foreach (words[i])
            if (i < case_regs.size() && words[i][43:0] != case_regs[i])
                fail($sformatf("case %s has other registers than %s", name, case_name));
        read_words({folder, "coef.hex"}, words);
        if (words.size() != case_coef.size())
            fail($sformatf("case %s has other coefficients than %s", name, case_name));
        foreach (words[i])
            if (i < case_coef.size() && words[i] != case_coef[i])
                fail($sformatf("case %s has other coefficients than %s", name, case_name));
        stop_on_error();

        west_first   = west_count;
        ctu_first    = ctu_count;
        expect_first = expect_count;
        read_words({folder, "west.hex"}, words);
        west_words = new[west_first + words.size()](west_words);
        foreach (words[i])
            west_words[west_first + i] = words[i][127:0];
        read_words({folder, "ctu.hex"}, words);
        ctu_words = new[ctu_first + words.size()](ctu_words);
        foreach (words[i])
            ctu_words[ctu_first + i] = words[i][63:0];
        read_words({folder, "east.hex"}, words);
        expect_words = new[expect_first + words.size()](expect_words);
        foreach (words[i])
            expect_words[expect_first + i] = words[i][127:0];

        west_count        = west_words.size();
        ctu_count         = ctu_words.size();
        expect_count      = expect_words.size();
        stream_pictures  += 1;
        last_case_name    = name;
        last_west_first   = west_first;
        last_expect_first = expect_first;
        $display("case %s follows at west beat %0d, CTU word %0d and east beat %0d",
                 name, west_first, ctu_first, expect_first);
    endtask

    // Expected beats of another case with the same input, for a picture
    // whose outcome may be either
    task automatic load_alternative(input string name);
        logic [135:0]  words[$];

        read_words({cases_folder, "/", name, "/east.hex"}, words);
        alternative_words = new[words.size()];
        foreach (words[i])
            alternative_words[i] = words[i][127:0];
        if (alternative_words.size() != expect_count)
            fail($sformatf("case %s has %0d east beats against %0d", name, alternative_words.size(), expect_count));
    endtask

    function automatic string beat_text(logic [127:0] beat);
        return $sformatf("comp %0d row %0d col %0d lanes %b end %0d samples %03h %03h %03h %03h top %03h",
                         beat[101:100], beat[104:102], beat[115:105], beat[99:96], beat[116],
                         beat[11:0], beat[27:16], beat[43:32], beat[59:48], beat[127:117]);
    endfunction

    // ========================================================================
    // West drivers
    // ========================================================================

    longint  cycle           = 0;
    longint  activity_cycle  = 0;

    int      west_index      = 0;
    bit      west_run        = 0;
    int      west_gap        = 0;
    int      west_gap_percent = 0;
    int      ctu_index       = 0;
    bit      ctu_run         = 0;
    int      ctu_gap         = 0;
    int      ctu_gap_percent = 0;

    always @(posedge clk) begin
        cycle++;

        if (pix_in_valid && pix_in_ready) begin
            west_index++;
            activity_cycle = cycle;
            if (west_gap_percent > 0 && $urandom_range(99) < west_gap_percent)
                west_gap = $urandom_range(8, 1);
        end else if (!pix_in_valid && west_gap > 0) begin
            west_gap--;
        end
        if (west_run && west_index < west_count && west_gap == 0) begin
            pix_in_valid <= 1'b1;
            pix_in_data  <= west_words[west_index];
        end else begin
            pix_in_valid <= 1'b0;
        end

        if (ctu_in_valid && ctu_in_ready) begin
            ctu_index++;
            activity_cycle = cycle;
            if (ctu_gap_percent > 0 && $urandom_range(99) < ctu_gap_percent)
                ctu_gap = $urandom_range(8, 1);
        end else if (!ctu_in_valid && ctu_gap > 0) begin
            ctu_gap--;
        end
        if (ctu_run && ctu_index < ctu_count && ctu_gap == 0) begin
            ctu_in_valid <= 1'b1;
            ctu_in_data  <= ctu_words[ctu_index];
        end else begin
            ctu_in_valid <= 1'b0;
        end
    end

    // ========================================================================
    // East checker
    // ========================================================================

    localparam int CHECK_OFF   = 0;
    localparam int CHECK_ON    = 1;
    localparam int CHECK_COUNT = 2;

    int      check_mode           = CHECK_OFF;
    bit      alternative_on       = 0;
    int      expect_index         = 0;
    int      mismatches           = 0;
    int      alternative_mismatches = 0;
    int      extra_beats          = 0;
    int      end_beats            = 0;
    int      counted_beats        = 0;
    int      statistics_from      = 0;
    longint  statistics_first     = 0;
    longint  statistics_last      = 0;
    longint  statistics_samples   = 0;

    always @(posedge clk) begin
        if (pix_out_valid && check_mode != CHECK_OFF) begin
            activity_cycle = cycle;
            counted_beats++;
            if (pix_out_data[116])
                end_beats++;
        end
        if (pix_out_valid && check_mode == CHECK_ON) begin
            if (expect_index >= expect_count) begin
                extra_beats++;
                if (extra_beats <= 3)
                    fail($sformatf("%s: beat %0d beyond the %0d expected: %s",
                                   case_name, expect_index, expect_count, beat_text(pix_out_data)));
            end else begin
                received_words[expect_index]  = pix_out_data;
                received_cycles[expect_index] = cycle - 1;
                if (pix_out_data != expect_words[expect_index]) begin
                    mismatches++;
                    if (!alternative_on && mismatches <= 5) begin
                        fail($sformatf("%s: beat %0d mismatch", expect_index < last_expect_first ? case_name : last_case_name,
                                       expect_index));
                        $display("    expected %032h %s", expect_words[expect_index], beat_text(expect_words[expect_index]));
                        $display("    received %032h %s", pix_out_data, beat_text(pix_out_data));
                    end
                end
                if (alternative_on && pix_out_data != alternative_words[expect_index])
                    alternative_mismatches++;
                if (expect_index == statistics_from)
                    statistics_first = cycle - 1;
                if (expect_index >= statistics_from) begin
                    statistics_last = cycle - 1;
                    statistics_samples += $countones(pix_out_data[99:96]);
                end
            end
            expect_index++;
        end
    end

    // ========================================================================
    // Latency monitor
    // ========================================================================

    localparam int LATENCY_CYCLES = 8;
    localparam int CREDIT_TO_LOAD = 3;

    // The count starts at the edge at which the window register loads a row.
    // Only the latency proof sees that edge, through a tap that its build
    // binds into the window unit, and it times every beat from it. The
    // sign-off bench sees the ports alone and times credits to beats.
`ifdef LATENCY_PROOF
    localparam bit WINDOW_TAP = 1;
`else
    localparam bit WINDOW_TAP = 0;
`endif

    // Rows in the lanes, as {lanes, column, row, component} like the beat
    longint        load_cycles [$];
    logic [19:0]   load_rows [$];
    int            latency_stream  = 0;
    int            latency_beats [4][3];
    int            latency_low [4][3];
    int            latency_high [4][3];
    int            latency_misses  = 0;
    int            rows_discarded  = 0;
    longint        last_load_cycle = 0;
    longint        last_exit_cycle = 0;
    longint        link_down_cycle = -1;

    function automatic void clear_latency();
        for (int s = 0; s < 4; s++)
            for (int c = 0; c < 3; c++) begin
                latency_beats[s][c] = 0;
                latency_low[s][c]   = 0;
                latency_high[s][c]  = 0;
            end
        latency_misses = 0;
        rows_discarded = 0;
    endfunction

    function automatic string row_text(logic [19:0] row);
        return $sformatf("comp %0d row %0d col %0d lanes %b", row[1:0], row[4:2], row[15:5], row[19:16]);
    endfunction

`ifdef LATENCY_PROOF
    // East beat as the monitor sees it. LATENCY_PROBE_LATE delays it by one
    // cycle to show that the check fails on a late beat.
    logic          east_valid;
    logic [127:0]  east_data;

`ifdef LATENCY_PROBE_LATE
    always @(negedge clk) begin
        east_valid <= pix_out_valid;
        east_data  <= pix_out_data;
    end
`else
    assign east_valid = pix_out_valid;
    assign east_data  = pix_out_data;
`endif

    // Sampled between edges, so that every value is settled. The tap
    // publishes a load at the edge after it, so a load made while the east
    // link was down is discarded when it arrives.
    always @(negedge clk) begin
        magway_latency_pkg::window_load_t  load;
        logic [19:0]  beat_row;
        logic [19:0]  loaded_row;
        longint       latency;
        int           component;

        while (magway_latency_pkg::loads.size() > 0) begin
            load = magway_latency_pkg::loads.pop_front();
            if (load.cycle <= link_down_cycle) begin
                rows_discarded++;
            end else begin
                load_cycles.push_back(load.cycle);
                load_rows.push_back(load.row);
            end
        end

        if (u_receiver.enabled && east_valid) begin
            beat_row = {east_data[99:96], east_data[115:105], east_data[104:102], east_data[101:100]};
            if (load_rows.size() == 0) begin
                latency_misses++;
                fail($sformatf("latency: beat (%s) with no row loaded into the window register", row_text(beat_row)));
            end else begin
                latency         = cycle - load_cycles.pop_front();
                loaded_row      = load_rows.pop_front();
                last_load_cycle = cycle - latency;
                last_exit_cycle = cycle;
                component       = beat_row[1:0] > 2 ? 2 : beat_row[1:0];
                if (loaded_row != beat_row)
                    fail($sformatf("latency: beat (%s) where the window register loaded (%s)",
                                   row_text(beat_row), row_text(loaded_row)));
                if (latency_beats[latency_stream][component] == 0 || latency < latency_low[latency_stream][component])
                    latency_low[latency_stream][component] = int'(latency);
                if (latency_beats[latency_stream][component] == 0 || latency > latency_high[latency_stream][component])
                    latency_high[latency_stream][component] = int'(latency);
                latency_beats[latency_stream][component]++;
                if (latency != LATENCY_CYCLES) begin
                    latency_misses++;
                    fail($sformatf("latency: beat (%s) left %0d cycles after its window register load, specified %0d",
                                   row_text(beat_row), latency, LATENCY_CYCLES));
                end
            end
        end

        // Rows in flight are discarded when the east link goes down
        if (!pix_out_active) begin
            link_down_cycle = cycle;
            rows_discarded += load_rows.size();
            load_cycles.delete();
            load_rows.delete();
        end
    end
`endif

    // Latency of every beat since clear_latency, or -1 where beats differ
    function automatic int measured_latency();
        int value;
        value = -1;
        for (int s = 0; s < 4; s++)
            for (int c = 0; c < 3; c++)
                if (latency_beats[s][c] > 0) begin
                    if (latency_low[s][c] != latency_high[s][c] || value >= 0 && latency_low[s][c] != value)
                        return -1;
                    value = latency_low[s][c];
                end
        return value;
    endfunction

    // Stream index of the loaded case: SAO, CDEF, ALF, ALF with SAO ahead
    function automatic int case_stream();
        logic [31:0] control;
        control = 32'h0;
        foreach (case_regs[i])
            if (case_regs[i][43:32] == REG_CONTROL)
                control = case_regs[i][31:0];
        if (control[1:0] == 2'd2 && control[2])
            return 3;
        return control[1:0] == 2'd3 ? 0 : int'(control[1:0]);
    endfunction

    // ========================================================================
    // Compute reset checks at the ports
    // ========================================================================

    // rst_n is changed between clock edges. Counting the first edge after
    // the change as edge 1, the ready outputs and pix_out_active must be low
    // in the cycle after edge 3 (the synchronizer's third stage), and stay
    // low until the cycle after edge 5 of the release.
    bit  reset_checks_on  = 0;
    int  reset_edges      = 0;
    int  release_edges    = 0;
    int  port_edge [3];
    bit  port_late        = 0;
    bit  port_reported    = 0;

    function automatic string port_edges(string change);
        string text;
        string names [3];
        names = '{"pix_in_ready", "ctu_in_ready", "pix_out_active"};
        text  = "";
        for (int i = 0; i < 3; i++)
            text = {text, i == 0 ? "" : ", ", names[i],
                    port_edge[i] < 0 ? " unchanged" : $sformatf(" %s at edge %0d", change, port_edge[i])};
        return text;
    endfunction

    always @(posedge clk) begin
        logic [2:0] ports;
        ports = {pix_out_active, ctu_in_ready, pix_in_ready};
        if (!rst_n) begin
            reset_edges++;
            release_edges = 0;
            if (reset_edges == 1) begin
                port_edge     = '{-1, -1, -1};
                port_late     = 0;
                port_reported = 0;
            end
            for (int i = 0; i < 3; i++)
                if (port_edge[i] < 0 && !ports[i])
                    port_edge[i] = reset_edges - 1;
            if (reset_checks_on && reset_edges >= 4 && ports != 0)
                port_late = 1;
            if (reset_checks_on && !port_reported && (ports == 0 || reset_edges >= 12)) begin
                if (port_late)
                    fail({"compute reset: ", port_edges("fell"), ", specified by edge 3"});
                else
                    $display("compute reset: %s", port_edges("fell"));
                port_reported = 1;
            end
        end else begin
            if (reset_edges > 0) begin
                release_edges = 1;
                port_edge     = '{-1, -1, -1};
                port_reported = 0;
            end else if (release_edges > 0) begin
                release_edges++;
            end
            reset_edges = 0;
            for (int i = 0; i < 3; i++)
                if (release_edges > 0 && port_edge[i] < 0 && ports[i])
                    port_edge[i] = release_edges - 1;
            if (reset_checks_on && release_edges > 0 && release_edges <= 5 && ports != 0 && !port_reported) begin
                fail($sformatf("compute reset release: ready %b%b or active %b high at edge %0d, specified after edge 4",
                               pix_in_ready, ctu_in_ready, pix_out_active, release_edges - 1));
                port_reported = 1;
            end
            if (release_edges > 0 && (port_edge[0] >= 0 && port_edge[1] >= 0 && port_edge[2] >= 0
                                      || release_edges == 3000)) begin
                if (reset_checks_on)
                    $display("compute reset release: %s", port_edges("rose"));
                release_edges = 0;
            end
        end
    end

    // ========================================================================
    // Waits
    // ========================================================================

    localparam int STALL_CYCLES = 20000;

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    // Waits until nothing has moved on the west or east ports for count cycles
    task automatic wait_quiet_step(input int count, input string label);
        longint start;
        start = cycle;
        @(negedge clk);
        while (cycle - (activity_cycle > start ? activity_cycle : start) < count) begin
            @(negedge clk);
            if (cycle - start > STALL_CYCLES) begin
                fail($sformatf("%s: ports never went quiet", label));
                finish_run();
            end
        end
    endtask

    // ========================================================================
    // AHB tasks
    // ========================================================================

    function automatic string response_name(int response);
        case (response)
            OKAY:    return "OKAY";
            ERROR:   return "ERROR";
            default: return "no response";
        endcase
    endfunction

    task automatic write_expect_step(input logic [11:0] address, input logic [31:0] data, input int expected,
                                     input string label, input logic [2:0] size = 3'd2);
        int response;
        u_ahb.write(address, data, response, size);
        if (response != expected)
            fail($sformatf("%s: write %08h to %03h gave %s, expected %s",
                           label, data, address, response_name(response), response_name(expected)));
    endtask

    task automatic read_expect_step(input logic [11:0] address, input logic [31:0] expected, input string label);
        int           response;
        logic [31:0]  data;
        u_ahb.read(address, data, response);
        if (response != OKAY)
            fail($sformatf("%s: read of %03h gave %s", label, address, response_name(response)));
        else if (data != expected)
            fail($sformatf("%s: read of %03h gave %08h, expected %08h", label, address, data, expected));
    endtask

    task automatic read_status_step(output logic [31:0] status);
        int response;
        u_ahb.read(REG_STATUS, status, response);
        if (response != OKAY)
            fail($sformatf("read of STATUS gave %s", response_name(response)));
    endtask

    // Waits for the configuration to arrive, and for idle when asked
    task automatic wait_idle_step(input string label, input bit need_idle = 1);
        logic [31:0] status;
        for (int attempt = 0; attempt < 400; attempt++) begin
            read_status_step(status);
            if ((status[STATUS_IDLE] || !need_idle) && !status[STATUS_PENDING] && !status[STATUS_RESET])
                return;
            hclk_cycles(8);
        end
        fail($sformatf("%s: STATUS stays %08h", label, status));
        finish_run();
    endtask

    task automatic commit_coefficient_step(input logic [7:0] address, input logic [127:0] data,
                                           input int expected, input string label);
        u_ahb.set_transfer(0, REG_COEF_DATA0, 1'b1, data[31:0]);
        u_ahb.set_transfer(1, REG_COEF_DATA1, 1'b1, data[63:32]);
        u_ahb.set_transfer(2, REG_COEF_DATA2, 1'b1, data[95:64]);
        u_ahb.set_transfer(3, REG_COEF_DATA3, 1'b1, data[127:96]);
        u_ahb.set_transfer(4, REG_COEF_ADDR,  1'b1, {24'd0, address});
        @(posedge hclk);
        u_ahb.start(5);
        for (int i = 0; i < 4; i++)
            if (u_ahb.sequence_resp[i] != OKAY)
                fail($sformatf("%s: COEF_DATA%0d write gave %s", label, i, response_name(u_ahb.sequence_resp[i])));
        if (u_ahb.sequence_resp[4] != expected)
            fail($sformatf("%s: commit of word %0d gave %s, expected %s", label, address,
                           response_name(u_ahb.sequence_resp[4]), response_name(expected)));
    endtask

    // Register writes and coefficient loads of the loaded case
    task automatic write_registers_step();
        logic [31:0] control;
        logic [31:0] width;
        bit          control_written;
        bit          width_written;

        control_written = 0;
        width_written   = 0;
        foreach (case_regs[i]) begin
            write_expect_step(case_regs[i][43:32], case_regs[i][31:0], OKAY, {case_name, " registers"});
            if (case_regs[i][43:32] == REG_CONTROL) begin
                control         = case_regs[i][31:0];
                control_written = 1;
            end
            if (case_regs[i][43:32] == REG_WIDTH) begin
                width         = case_regs[i][31:0];
                width_written = 1;
            end
        end
        if (control_written)
            read_expect_step(REG_CONTROL, control, {case_name, " registers"});
        if (width_written)
            read_expect_step(REG_WIDTH, width, {case_name, " registers"});
    endtask

    task automatic load_coefficients();
        foreach (case_coef[i])
            commit_coefficient_step(case_coef[i][135:128], case_coef[i][127:0], OKAY, {case_name, " coefficients"});
    endtask

    task automatic configure_step(input string name);
        load_case_step(name);
        wait_idle_step({name, " configuration"});
        write_registers_step();
        load_coefficients();
        stop_on_error();
    endtask

    // ========================================================================
    // Pictures
    // ========================================================================

    task automatic start_picture();
        @(negedge clk);
        received_words         = new[expect_count];
        received_cycles        = new[expect_count];
        expect_index           = 0;
        mismatches             = 0;
        alternative_mismatches = 0;
        extra_beats            = 0;
        end_beats              = 0;
        counted_beats          = 0;
        statistics_samples     = 0;
        statistics_first       = 0;
        statistics_last        = 0;
        check_mode             = CHECK_ON;
        west_index             = 0;
        ctu_index              = 0;
        west_gap               = 0;
        ctu_gap                = 0;
        west_run               = 1;
        ctu_run                = 1;
        latency_stream         = case_stream();
        activity_cycle         = cycle;
    endtask

    // Waits for every expected beat and then checks that nothing follows
    task automatic wait_picture_step(input string label);
        activity_cycle = cycle;
        while (expect_index < expect_count) begin
            @(negedge clk);
            if (cycle - activity_cycle > STALL_CYCLES) begin
                fail($sformatf("%s: stalled at beat %0d of %0d, west %0d of %0d, CTU %0d of %0d, link %b, held %0d, granted %0d",
                               label, expect_index, expect_count, west_index, west_count, ctu_index, ctu_count,
                               pix_out_active, u_receiver.occupancy, u_receiver.granted));
                finish_run();
            end
        end
        clk_cycles(48);
        if (west_index != west_count || ctu_index != ctu_count)
            fail($sformatf("%s: picture ended with west %0d of %0d and CTU %0d of %0d taken",
                           label, west_index, west_count, ctu_index, ctu_count));
        if (end_beats != stream_pictures)
            fail($sformatf("%s: %0d beats carried end, expected %0d", label, end_beats, stream_pictures));
        west_run = 0;
        ctu_run  = 0;
        if (alternative_on) begin
            if (mismatches != 0 && alternative_mismatches != 0)
                fail($sformatf("%s: output matches neither expectation (%0d and %0d beats differ)",
                               label, mismatches, alternative_mismatches));
            else
                $display("%s: %0d beats match the %0s expectation", label, expect_count,
                         mismatches == 0 ? "first" : "second");
        end else if (mismatches == 0 && extra_beats == 0) begin
            $display("%s: %0d beats bit-exact", label, expect_count);
        end else begin
            fail($sformatf("%s: %0d of %0d beats differ", label, mismatches, expect_count));
        end
        check_mode     = CHECK_OFF;
        alternative_on = 0;
        stop_on_error();
    endtask

    function automatic longint picture_cycles();
        return statistics_last - statistics_first + 1;
    endfunction

    task automatic play(input string name, input bit write_configuration, input string label = "");
        if (write_configuration)
            configure(name);
        else if (case_name != name)
            load_case(name);
        start_picture();
        wait_picture(label == "" ? name : label);
    endtask

    // Waits until count beats of the picture have arrived
    task automatic wait_beats(input int count, input string label);
        activity_cycle = cycle;
        while (expect_index < count && counted_beats < count) begin
            @(negedge clk);
            if (cycle - activity_cycle > STALL_CYCLES) begin
                fail($sformatf("%s: stalled at beat %0d before beat %0d", label, expect_index, count));
                finish_run();
            end
        end
    endtask

    // A picture whose beats are counted but not compared, ended by its end
    // beat or, when that beat was dropped, by STATUS.idle
    task automatic wait_unchecked_end_step(input string label);
        logic [31:0] status;
        activity_cycle = cycle;
        forever begin
            clk_cycles(64);
            if (end_beats > 0)
                break;
            if (west_index == west_count && ctu_index == ctu_count) begin
                read_status_step(status);
                if (status[STATUS_IDLE])
                    break;
            end
            if (cycle - activity_cycle > STALL_CYCLES) begin
                fail($sformatf("%s: picture never ended (west %0d of %0d, %0d beats)",
                               label, west_index, west_count, counted_beats));
                finish_run();
            end
        end
        clk_cycles(48);
        west_run   = 0;
        ctu_run    = 0;
        check_mode = CHECK_OFF;
    endtask

    // ========================================================================
    // Receiver control
    // ========================================================================

    task automatic set_drain(input int mode, input int level = 0);
        @(negedge clk);
        u_receiver.drain_mode = mode;
        u_receiver.hold_level = level;
    endtask

    // With the consumer stopped, the block must fill every free entry and
    // then stop. Fewer beats mean a lost credit, more an overrun.
    task automatic credit_audit_step(input string label);
        @(negedge clk);
        u_receiver.drain_mode = DRAIN_AT_ONCE;
        @(negedge clk);
        u_receiver.drain_mode = DRAIN_HOLD;
        wait_quiet_step(150, label);
        if (u_receiver.occupancy != u_receiver.entries || u_receiver.granted != 0)
            fail($sformatf("%s: %0d of %0d entries filled with %0d credits unused",
                           label, u_receiver.occupancy, u_receiver.entries, u_receiver.granted));
        else
            $display("%s: the block filled exactly %0d entries", label, u_receiver.entries);
    endtask

    task automatic reset_receiver(input int cycles, input int entries);
        longint ack_fall;
        longint active_fall;
        bit     link_was_up;

        @(negedge clk);
        link_was_up         = pix_out_active;
        u_receiver.in_reset = 1;
        ack_fall            = cycle + 1;
        active_fall         = 0;
        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            if (active_fall == 0 && !pix_out_active)
                active_fall = cycle;
        end
        if (link_was_up && (active_fall == 0 || active_fall - ack_fall > 6))
            fail($sformatf("pix_out_active still high %0d cycles after pix_out_ack fell",
                           active_fall == 0 ? cycles : active_fall - ack_fall));
        u_receiver.entries    = entries;
        u_receiver.drain_mode = DRAIN_AT_ONCE;
        u_receiver.in_reset   = 0;
    endtask

    task automatic wait_link_up_step(input string label);
        int waited;
        waited = 0;
        while (!(pix_out_active && pix_out_ack)) begin
            @(negedge clk);
            waited++;
            if (waited > 2000) begin
                fail($sformatf("%s: the east link never came up (active %b, ack %b)", label, pix_out_active, pix_out_ack));
                finish_run();
            end
        end
    endtask

    // ========================================================================
    // Compute reset
    // ========================================================================

    // Asserts rst_n between clock edges with the west senders untouched, and
    // restarts the loaded case once both ready outputs are low, so that the
    // first beat taken after the reset is beat 0 of a new picture
    task automatic assert_compute_reset(input real phase);
        @(posedge clk);
        #(period_ns * phase);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        west_index = 0;
        ctu_index  = 0;
        west_gap   = 0;
        ctu_gap    = 0;
        restart_checking();
    endtask

    task automatic release_compute_reset(input real phase);
        @(posedge clk);
        #(period_ns * phase);
        rst_n = 1'b1;
    endtask

    // Checker state for the picture that the restarted senders deliver
    task automatic restart_checking();
        received_words         = new[expect_count];
        received_cycles        = new[expect_count];
        expect_index           = 0;
        mismatches             = 0;
        alternative_mismatches = 0;
        extra_beats            = 0;
        end_beats              = 0;
        counted_beats          = 0;
        statistics_samples     = 0;
        check_mode             = CHECK_ON;
    endtask

    // ========================================================================
    // Latency
    // ========================================================================

    // With credits withheld and the picture stopped in front of beat
    // target, one credit is granted and its beat timed. The latency proof
    // also times the load of its row.
    task automatic time_one_credit_step(input int target, input string label, output int latency);
        int need;
        int beats_before;

        need = target - expect_index - u_receiver.granted;
        if (need < 0) begin
            fail($sformatf("%s: the block already holds credits beyond beat %0d", label, target));
            finish_run();
        end
        @(negedge clk);
        u_receiver.manual_grants = need;
        activity_cycle = cycle;
        while (expect_index < target) begin
            @(negedge clk);
            if (cycle - activity_cycle > STALL_CYCLES) begin
                fail($sformatf("%s: stalled at beat %0d before beat %0d", label, expect_index, target));
                finish_run();
            end
        end
        wait_quiet_step(150, label);
        if (expect_index != target || u_receiver.granted != 0) begin
            fail($sformatf("%s: %0d beats arrived against %0d credits", label, expect_index, target));
            finish_run();
        end
        beats_before = u_receiver.beats;
        @(negedge clk);
        u_receiver.manual_grants = 1;
        for (int waited = 0; u_receiver.beats == beats_before; waited++) begin
            @(negedge clk);
            if (waited > 200) begin
                fail($sformatf("%s: no beat within 200 cycles of a credit", label));
                finish_run();
            end
        end
        clk_cycles(2);
        latency = int'(u_receiver.beat_cycle - u_receiver.credit_cycle);
        if (WINDOW_TAP) begin
            $display("%s: beat %0d loaded into the window register %0d cycles after its credit, on pix_out_data %0d cycles later",
                     label, target, last_load_cycle - u_receiver.credit_cycle, last_exit_cycle - last_load_cycle);
            if (last_load_cycle - u_receiver.credit_cycle != CREDIT_TO_LOAD)
                fail($sformatf("%s: the credit loaded its row %0d cycles later, specified %0d",
                               label, last_load_cycle - u_receiver.credit_cycle, CREDIT_TO_LOAD));
        end else begin
            $display("%s: beat %0d on pix_out_valid %0d cycles after its credit", label, target, latency);
        end
    endtask

    function automatic int first_beat_of(input logic [1:0] component);
        for (int i = 0; i < expect_count; i++)
            if (expect_words[i][101:100] == component)
                return i;
        return -1;
    endfunction

    // Times the credit of a luma row and of the first Cb and Cr rows of the
    // loaded case, each granted alone
    task automatic latency_picture(output int credit_to_beat [3]);
        int     beats [3];
        string  names [3];

        names = '{"Y", "Cb", "Cr"};
        beats[1] = first_beat_of(2'd1);
        beats[2] = first_beat_of(2'd2);
        if (beats[1] < 0 || beats[2] < 0) begin
            fail($sformatf("%s has no Cb or no Cr beat", case_name));
            finish_run();
        end
        @(negedge clk);
        u_receiver.withhold      = 1;
        u_receiver.manual_grants = 0;
        start_picture();
        wait_quiet(150, {case_name, " held for credits"});
        beats[0] = expect_index;
        if (expect_words[beats[0]][101:100] != 0 || beats[0] + 1 >= beats[1]) begin
            fail($sformatf("%s: the block stopped at beat %0d, not inside the first luma band", case_name, beats[0]));
            finish_run();
        end
        for (int c = 0; c < 3; c++)
            time_one_credit(beats[c], {case_name, " ", names[c], " credit"}, credit_to_beat[c]);
        @(negedge clk);
        u_receiver.withhold = 0;
        wait_picture({case_name, " with credits granted one at a time"});
    endtask

    // ========================================================================
    // Command process
    // ========================================================================

    // The long steps run in this one process and the tests only post them,
    // because Verilator copies a task into every caller and the bench would
    // otherwise take many minutes to compile.
    localparam int DO_LOAD_CASE       = 1;
    localparam int DO_CONFIGURE       = 2;
    localparam int DO_WRITE           = 3;
    localparam int DO_READ            = 4;
    localparam int DO_READ_STATUS     = 5;
    localparam int DO_WAIT_IDLE       = 6;
    localparam int DO_COMMIT          = 7;
    localparam int DO_WRITE_REGISTERS = 8;
    localparam int DO_WAIT_PICTURE    = 9;
    localparam int DO_WAIT_END        = 10;
    localparam int DO_WAIT_QUIET      = 11;
    localparam int DO_AUDIT           = 12;
    localparam int DO_TIME_CREDIT     = 13;
    localparam int DO_LINK_UP         = 14;
    localparam int DO_APPEND_CASE     = 15;

    int            command_posted   = 0;
    int            command_done     = 0;
    int            command_code     = 0;
    string         command_text     = "";
    logic [11:0]   command_address  = '0;
    logic [127:0]  command_data     = '0;
    int            command_number   = 0;
    logic [2:0]    command_size     = 3'd2;
    int            command_result   = 0;
    logic [31:0]   command_value    = '0;

    initial forever begin
        wait (command_posted != command_done);
        case (command_code)
            DO_LOAD_CASE:       load_case_step(command_text);
            DO_CONFIGURE:       configure_step(command_text);
            DO_WRITE:           write_expect_step(command_address, command_data[31:0], command_number, command_text, command_size);
            DO_READ:            read_expect_step(command_address, command_data[31:0], command_text);
            DO_READ_STATUS:     read_status_step(command_value);
            DO_WAIT_IDLE:       wait_idle_step(command_text, command_number != 0);
            DO_COMMIT:          commit_coefficient_step(command_address[7:0], command_data, command_number, command_text);
            DO_WRITE_REGISTERS: write_registers_step();
            DO_WAIT_PICTURE:    wait_picture_step(command_text);
            DO_WAIT_END:        wait_unchecked_end_step(command_text);
            DO_WAIT_QUIET:      wait_quiet_step(command_number, command_text);
            DO_AUDIT:           credit_audit_step(command_text);
            DO_TIME_CREDIT:     time_one_credit_step(command_number, command_text, command_result);
            DO_LINK_UP:         wait_link_up_step(command_text);
            DO_APPEND_CASE:     append_case_step(command_text);
            default:            fail($sformatf("unknown command %0d", command_code));
        endcase
        command_done = command_posted;
    end

    task automatic post(input int code);
        command_code = code;
        command_posted++;
        wait (command_done == command_posted);
    endtask

    task automatic load_case(input string name);
        command_text = name;
        post(DO_LOAD_CASE);
    endtask

    task automatic configure(input string name);
        command_text = name;
        post(DO_CONFIGURE);
    endtask

    task automatic append_case(input string name);
        command_text = name;
        post(DO_APPEND_CASE);
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected,
                                input string label, input logic [2:0] size = 3'd2);
        command_address = address;
        command_data    = {96'd0, data};
        command_number  = expected;
        command_text    = label;
        command_size    = size;
        post(DO_WRITE);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
        command_address = address;
        command_data    = {96'd0, expected};
        command_text    = label;
        post(DO_READ);
    endtask

    task automatic read_status(output logic [31:0] status);
        post(DO_READ_STATUS);
        status = command_value;
    endtask

    task automatic wait_idle(input string label);
        command_text   = label;
        command_number = 1;
        post(DO_WAIT_IDLE);
    endtask

    task automatic wait_configured(input string label);
        command_text   = label;
        command_number = 0;
        post(DO_WAIT_IDLE);
    endtask

    task automatic commit_coefficient(input logic [7:0] address, input logic [127:0] data,
                                      input int expected, input string label);
        command_address = {4'd0, address};
        command_data    = data;
        command_number  = expected;
        command_text    = label;
        post(DO_COMMIT);
    endtask

    task automatic write_registers();
        post(DO_WRITE_REGISTERS);
    endtask

    task automatic wait_picture(input string label);
        command_text = label;
        post(DO_WAIT_PICTURE);
    endtask

    task automatic wait_unchecked_end(input string label);
        command_text = label;
        post(DO_WAIT_END);
    endtask

    task automatic wait_quiet(input int count, input string label);
        command_number = count;
        command_text   = label;
        post(DO_WAIT_QUIET);
    endtask

    task automatic credit_audit(input string label);
        command_text = label;
        post(DO_AUDIT);
    endtask

    task automatic time_one_credit(input int target, input string label, output int latency);
        command_number = target;
        command_text   = label;
        post(DO_TIME_CREDIT);
        latency = command_result;
    endtask

    task automatic wait_link_up(input string label);
        command_text = label;
        post(DO_LINK_UP);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic test_data(input string first, input string second = "", input string third = "",
                             input string fourth = "");
        play(first, 1);
        if (second != "")
            play(second, 1);
        if (third != "")
            play(third, 1);
        if (fourth != "")
            play(fourth, 1);
    endtask

    // sao10 also with a slow west sender and credits to spare, so that the
    // window waits for the last columns of a component
    task automatic test_sao();
        play("sao", 1);
        configure("sao10");
        west_gap_percent = 100;
        ctu_gap_percent  = 50;
        start_picture();
        wait_picture("sao10 with a slow sender");
        west_gap_percent = 0;
        ctu_gap_percent  = 0;
        play("sao10", 0, "sao10 at full rate");
    endtask

    // Random gaps on both west ports and a consumer that frees entries at
    // random, so that credits run out and the west buffers fill
    task automatic test_alf();
        configure("alf");
        west_gap_percent = 30;
        ctu_gap_percent  = 30;
        set_drain(DRAIN_RANDOM);
        u_receiver.drain_percent = 35;
        start_picture();
        wait_picture("alf with stalls");
        west_gap_percent = 0;
        ctu_gap_percent  = 0;
        set_drain(DRAIN_AT_ONCE);
        play("alf", 0, "alf at full rate");
        play("alf_aps", 1);
        play("alf9", 1);
        play("alf11", 1);
        play("alf_tie", 1);
    endtask

    // The reference sample of SAO ahead of ALF, located by its line in info.txt
    task automatic test_alf_sao();
        int     handle;
        string  line;
        int     beat;
        int     lane;
        bit     found;
        logic [11:0] expected;
        logic [11:0] received;

        play("alf12", 1);
        play("alf_peak", 1);
        play("alf_sao", 1);
        beat  = -1;
        lane  = -1;
        found = 0;
        handle = $fopen({cases_folder, "/alf_sao/info.txt"}, "r");
        if (handle != 0) begin
            while (!found && $fgets(line, handle) != 0) begin
                if (find_text(line, "152") >= 0) begin
                    beat = number_after(line, "beat");
                    lane = number_after(line, "lane");
                    found = beat >= 0 && lane >= 0;
                end
            end
            $fclose(handle);
        end
        if (!found || beat >= expect_count || lane > 3) begin
            fail("alf_sao: info.txt gives no east beat and lane for the sample 152");
            return;
        end
        expected = expect_words[beat][16*lane +: 12];
        received = received_words[beat][16*lane +: 12];
        $display("alf_sao: SAO band offset then ALF at east beat %0d lane %0d (%s): expected %0d, received %0d",
                 beat, lane, beat_text(received_words[beat]), expected, received);
        if (expected != 12'd152 || received != 12'd152)
            fail("alf_sao: the reference sample is not 152");
    endtask

    // Each stream runs at full rate, with credits trickling in, with credits
    // granted one at a time, through a compute reset mid-picture and after
    // one between pictures. The latency proof times every beat as well.
    task automatic test_latency();
        string  names [4];
        string  streams [4];
        string  components [3];
        int     credit_to_beat [3];
        int     port_low;
        int     port_high;
        bit     complete;
        int     latency;

        names      = '{"sao_small", "cdef_small", "alf_small", "alf_sao"};
        streams    = '{"SAO", "CDEF", "ALF", "ALF with SAO ahead"};
        components = '{"Y", "Cb", "Cr"};
        port_low   = -1;
        port_high  = -1;
        clear_latency();
        foreach (names[i]) begin
            play(names[i], 1, {names[i], " at full rate"});

            // credits trickling in
            set_drain(DRAIN_RANDOM);
            u_receiver.drain_percent = 20;
            start_picture();
            wait_picture({names[i], " with credits trickling in"});
            set_drain(DRAIN_AT_ONCE);

            // one credit at a time
            latency_picture(credit_to_beat);
            foreach (credit_to_beat[c]) begin
                if (credit_to_beat[c] != CREDIT_TO_LOAD + LATENCY_CYCLES)
                    fail($sformatf("%s: a %s credit gave its beat %0d cycles later, specified %0d",
                                   names[i], components[c], credit_to_beat[c], CREDIT_TO_LOAD + LATENCY_CYCLES));
                if (port_low < 0 || credit_to_beat[c] < port_low)
                    port_low = credit_to_beat[c];
                if (credit_to_beat[c] > port_high)
                    port_high = credit_to_beat[c];
            end

            // compute reset mid-picture
            start_picture();
            wait_beats(expect_count / 2, {names[i], " before a compute reset"});
            assert_compute_reset(0.6);
            clk_cycles(12);
            release_compute_reset(0.2);
            wait_picture({names[i], " after a compute reset mid-picture"});

            // compute reset between pictures
            wait_idle({names[i], " before a compute reset between pictures"});
            assert_compute_reset(0.4);
            clk_cycles(12);
            release_compute_reset(0.4);
            play(names[i], 0, {names[i], " after a compute reset between pictures"});
            if (WINDOW_TAP && load_rows.size() != 0)
                fail($sformatf("%s: %0d rows loaded into the window register never left", names[i], load_rows.size()));
        end

        // Port figure: credit to beat less the specified credit to load. The
        // latency proof shows that split beat by beat.
        if (!WINDOW_TAP) begin
            $display("latency: %0d to %0d cycles from a credit to its beat on pix_out_valid, all streams and components",
                     port_low, port_high);
            if (port_low == port_high)
                $display("FIGURE latency_cycles %0d", port_low - CREDIT_TO_LOAD);
            else
                fail("latency: credit to beat differs between formats or components");
            return;
        end

        complete = 1;
        for (int s = 0; s < 4; s++)
            for (int c = 0; c < 3; c++) begin
                if (latency_beats[s][c] == 0) begin
                    complete = 0;
                    fail($sformatf("latency: no %s beat of the %s stream was timed", components[c], streams[s]));
                end
                $display("latency %s, %s: %0d beats, %0d to %0d cycles from the window register load to pix_out_data",
                         streams[s], components[c], latency_beats[s][c], latency_low[s][c], latency_high[s][c]);
            end
        $display("latency: %0d rows discarded while the east link was down", rows_discarded);
        latency = measured_latency();
        if (latency >= 0)
            $display("FIGURE latency_cycles %0d", latency);
        if (!complete || latency != LATENCY_CYCLES || latency_misses != 0)
            fail($sformatf("latency: %0d beats differ from the specified %0d cycles, or formats and components differ",
                           latency_misses, LATENCY_CYCLES));
    endtask

    // Full-rate workload with a 16-entry receiver that returns each credit
    // in the cycle after it takes the beat
    task automatic test_workload();
        int    latency;
        real   gsps;

        clear_latency();
        configure("workload");
        @(negedge clk);
        u_receiver.withhold      = 1;
        u_receiver.manual_grants = 0;
        start_picture();
        wait_quiet(150, "workload latency");
        time_one_credit(expect_index, "workload", latency);
        @(negedge clk);
        statistics_from     = expect_index;
        statistics_samples  = 0;
        u_receiver.withhold = 0;
        wait_picture("workload");
        if (latency != CREDIT_TO_LOAD + LATENCY_CYCLES)
            fail($sformatf("workload: credit to beat %0d cycles, specified %0d", latency, CREDIT_TO_LOAD + LATENCY_CYCLES));
        gsps = statistics_samples / (picture_cycles() * period_ns);
        $display("workload: %0d samples in %0d cycles from beat %0d to the last",
                 statistics_samples, picture_cycles(), statistics_from);
        $display("FIGURE throughput_gsps %.3f", gsps);

        // Port figure as in test_latency, or the latency proof's measurement
        if (!WINDOW_TAP) begin
            $display("FIGURE latency_cycles %0d", latency - CREDIT_TO_LOAD);
        end else begin
            latency = measured_latency();
            if (latency >= 0)
                $display("FIGURE latency_cycles %0d", latency);
            else
                fail("workload: the latency differs between beats");
        end
        statistics_from = 0;
    endtask

    // Compute reset alone, first with credits exhausted mid-band and a full
    // receiver, then at full rate and while idle. AHB accesses are made
    // during the reset and as it ends.
    task automatic test_resets_compute();
        longint       reference;
        logic [31:0]  status;
        logic [31:0]  control;
        int           response;

        play("alf_sao", 1, "alf_sao reference");
        reference = picture_cycles();
        control   = 32'h0;
        foreach (case_regs[i])
            if (case_regs[i][43:32] == REG_CONTROL)
                control = case_regs[i][31:0];

        // credits exhausted mid-band, receiver full across the reset
        set_drain(DRAIN_HOLD);
        start_picture();
        wait_quiet(150, "alf_sao until credits run out");
        if (u_receiver.occupancy != u_receiver.entries)
            fail($sformatf("receiver holds %0d of %0d entries before the reset", u_receiver.occupancy, u_receiver.entries));
        assert_compute_reset(0.3);
        clk_cycles(40);
        read_status(status);
        if (!status[STATUS_RESET])
            fail($sformatf("STATUS %08h in the compute reset", status));
        write_expect(REG_CONTROL, control ^ 32'h1, ERROR, "CONTROL in the compute reset");
        write_expect(REG_WIDTH, 32'd64, ERROR, "WIDTH in the compute reset");
        commit_coefficient(8'd0, '0, ERROR, "coefficient commit in the compute reset");
        read_expect(REG_CONTROL, control, "CONTROL after a write in the compute reset");
        release_compute_reset(0.7);
        u_ahb.read(REG_STATUS, status, response);
        if (response != OKAY)
            fail($sformatf("STATUS read as the compute reset ends gave %s", response_name(response)));
        $display("STATUS %08h as the compute reset ends", status);
        wait_configured("after the compute reset");
        wait_link_up("after the compute reset");
        wait_quiet(150, "alf_sao after the reset, receiver full");
        if (counted_beats != 0)
            fail($sformatf("%0d beats sent into a full receiver", counted_beats));
        credit_audit("alf_sao after the compute reset");
        set_drain(DRAIN_AT_ONCE);
        wait_picture("alf_sao after a compute reset, registers not rewritten");

        play("alf_sao", 0, "alf_sao at full rate after the reset");
        if (picture_cycles() > reference + reference / 50 + 8)
            fail($sformatf("alf_sao took %0d cycles after the reset against %0d before", picture_cycles(), reference));
        else
            $display("alf_sao: %0d cycles after the reset, %0d before", picture_cycles(), reference);

        // full rate, mid-picture
        start_picture();
        wait_beats(expect_count / 2, "alf_sao before a reset at full rate");
        assert_compute_reset(0.6);
        clk_cycles(12);
        release_compute_reset(0.2);
        u_ahb.read(REG_STATUS, status, response);
        if (response != OKAY)
            fail($sformatf("STATUS read as the compute reset ends gave %s", response_name(response)));
        wait_picture("alf_sao after a reset at full rate");

        // while idle, when both west ports are ready
        wait_idle("alf_sao before a reset while idle");
        if (!(pix_in_ready && ctu_in_ready))
            fail("west ports not ready while idle");
        assert_compute_reset(0.4);
        clk_cycles(12);
        release_compute_reset(0.4);
        play("alf_sao", 0, "alf_sao after a reset while idle");
    endtask

    // AHB reset alone, mid-transfer while a picture runs and in the middle
    // of coefficient commits, each followed by transfers in its first cycle
    task automatic ahb_reset_pulse(input real delay_ns, input int hold_cycles);
        #(delay_ns);
        ahb_hresetn = 1'b0;
        hclk_cycles(hold_cycles);
        wait (!u_ahb.busy);
        @(posedge hclk);
        ahb_hresetn <= #(u_ahb.DRIVE_DELAY) 1'b1;
    endtask

    task automatic expect_first_cycle(input string label);
        if (!u_ahb.first_cycle_address)
            fail($sformatf("%s: no address phase at the first edge after the AHB reset", label));
    endtask

    task automatic test_resets_ahb();
        logic [31:0]   control;
        logic [31:0]   width;

        play("alf_small", 1, "alf_small reference");
        control = 32'h0;
        width   = WIDTH_RESET;
        foreach (case_regs[i]) begin
            if (case_regs[i][43:32] == REG_CONTROL)
                control = case_regs[i][31:0];
            if (case_regs[i][43:32] == REG_WIDTH)
                width = case_regs[i][31:0];
        end

        // mid-picture, with the receiver stopped so that the picture stays busy
        set_drain(DRAIN_HOLD);
        start_picture();
        wait_quiet(150, "alf_small until credits run out");
        fork
            begin
                int cut;
                u_ahb.write(REG_WIDTH, 32'd640, cut);
            end
        join_none
        hclk_cycles(2);
        ahb_reset_pulse(0.9, 6);
        u_ahb.set_transfer(0, REG_COEF_DATA1, 1'b1, 32'hA5A5_1234);
        u_ahb.set_transfer(1, REG_COEF_DATA1, 1'b0, 32'h0);
        u_ahb.set_transfer(2, REG_CONTROL,    1'b0, 32'h0);
        u_ahb.set_transfer(3, REG_WIDTH,      1'b0, 32'h0);
        u_ahb.set_transfer(4, REG_ID,         1'b0, 32'h0);
        u_ahb.set_transfer(5, REG_COEF_ADDR,  1'b0, 32'h0);
        u_ahb.start(6);
        expect_first_cycle("transfers after an AHB reset mid-picture");
        check_sequence("first cycle after the AHB reset", 6,
                       '{OKAY, OKAY, OKAY, OKAY, OKAY, OKAY},
                       '{32'h0, 32'hA5A5_1234, 32'h0, WIDTH_RESET, ID_VALUE, 32'h0},
                       '{0, 1, 1, 1, 1, 1});

        fork
            begin
                logic [31:0] ignored;
                int          cut;
                u_ahb.read(REG_STATUS, ignored, cut);
            end
        join_none
        hclk_cycles(1);
        ahb_reset_pulse(1.7, 5);
        u_ahb.set_transfer(0, REG_CONTROL, 1'b1, control);
        u_ahb.set_transfer(1, REG_CONTROL, 1'b0, 32'h0);
        u_ahb.start(2);
        expect_first_cycle("CONTROL after an AHB reset mid-picture");
        check_sequence("CONTROL while busy, first cycle after the AHB reset", 2,
                       '{ERROR, OKAY, 0, 0, 0, 0}, '{32'h0, 32'h0, 0, 0, 0, 0}, '{0, 1, 0, 0, 0, 0});
        set_drain(DRAIN_AT_ONCE);
        wait_picture("alf_small through two AHB resets");

        // Every word of the store is committed again with its own data and
        // cut at six points, from the address phase of COEF_ADDR to the end
        // of the commit. A commit that lands whole or not at all leaves the
        // picture unchanged.
        write_registers();
        foreach (case_coef[i]) begin
            for (int cut = 0; cut < 6; cut++) begin
                logic [135:0] word;
                word = case_coef[i];
                u_ahb.set_transfer(0, REG_COEF_DATA0, 1'b1, word[31:0]);
                u_ahb.set_transfer(1, REG_COEF_DATA1, 1'b1, word[63:32]);
                u_ahb.set_transfer(2, REG_COEF_DATA2, 1'b1, word[95:64]);
                u_ahb.set_transfer(3, REG_COEF_DATA3, 1'b1, word[127:96]);
                u_ahb.set_transfer(4, REG_COEF_ADDR,  1'b1, {24'd0, word[135:128]});
                @(posedge hclk);
                fork
                    u_ahb.start(5);
                join_none
                hclk_cycles(3);
                ahb_reset_pulse(4.3 + cut * 1.0, 4);
                if (cut == 0 && i % 16 == 0) begin
                    u_ahb.set_transfer(0, REG_CONTROL, 1'b1, control);
                    u_ahb.set_transfer(1, REG_CONTROL, 1'b0, 32'h0);
                    u_ahb.set_transfer(2, REG_WIDTH,   1'b1, width);
                    u_ahb.set_transfer(3, REG_WIDTH,   1'b0, 32'h0);
                    u_ahb.start(4);
                    expect_first_cycle("registers after an AHB reset");
                    check_sequence($sformatf("registers in the first cycle after an AHB reset (word %0d)", i), 4,
                                   '{OKAY, OKAY, OKAY, OKAY, 0, 0}, '{32'h0, control, 32'h0, width, 0, 0},
                                   '{0, 1, 0, 1, 0, 0});
                end
            end
        end
        $display("%0d coefficient commits cut by AHB resets", case_coef.size() * 6);
        stop_on_error();

        write_registers();
        play("alf_small", 0, "alf_small after every commit was cut by an AHB reset");
    endtask

    // An AHB reset falls in the data phase of a COEF_ADDR write, and the
    // manager's write-data register resets with it to a store word that the
    // picture uses (228, chroma of the second CTU column) or to zero (luma
    // class 0 of APS 0). The commit of word 217 may land or not, and no
    // other word may change.
    task automatic test_resets_ahb_data();
        logic [135:0]  changed [$];
        logic [135:0]  original [$];
        logic [31:0]   control;
        logic [31:0]   width;
        logic [31:0]   reset_values [2];

        reset_values = '{32'd228, 32'd0};
        play("alf_reset_word", 1, "alf_reset_word reference");
        coefficient_changes("alf_reset_word_new", changed, original);
        if (changed.size() != 1) begin
            fail($sformatf("alf_reset_word_new changes %0d coefficient words, and this test needs exactly one",
                           changed.size()));
            finish_run();
        end

        foreach (reset_values[v]) begin
            for (int hold = 3; hold <= 4; hold++) begin
                string label;

                label = $sformatf("alf_reset_word after an AHB reset in the data phase of the commit of word %0d (HWDATA %0d, held %0d edges)",
                                  changed[0][135:128], reset_values[v], hold);
                configure("alf_reset_word");
                control = 32'h0;
                width   = WIDTH_RESET;
                foreach (case_regs[i]) begin
                    if (case_regs[i][43:32] == REG_CONTROL)
                        control = case_regs[i][31:0];
                    if (case_regs[i][43:32] == REG_WIDTH)
                        width = case_regs[i][31:0];
                end

                write_expect(REG_COEF_DATA0, changed[0][31:0],   OKAY, "staging");
                write_expect(REG_COEF_DATA1, changed[0][63:32],  OKAY, "staging");
                write_expect(REG_COEF_DATA2, changed[0][95:64],  OKAY, "staging");
                write_expect(REG_COEF_DATA3, changed[0][127:96], OKAY, "staging");
                cut_commit(changed[0][135:128], reset_values[v], hold, control, width, label);
                wait_configured(label);
                stop_on_error();

                load_alternative("alf_reset_word_new");
                alternative_on = 1;
                start_picture();
                wait_picture(label);
            end
        end
    endtask

    // Edge n takes the address phase of the commit. Between edges n and n+1
    // ahb_hresetn falls, HTRANS goes IDLE and HWDATA shows reset_value. The
    // reset is held for hold edges and released in step with hclk, and the
    // registers are read and written again from the first cycle after it.
    task automatic cut_commit(input logic [7:0] address, input logic [31:0] reset_value, input int hold,
                              input logic [31:0] control, input logic [31:0] width, input string label);
        u_ahb.set_transfer(0, REG_COEF_ADDR, 1'b1, {24'd0, address});
        @(posedge hclk);
        fork
            u_ahb.start(1);
        join_none
        @(posedge hclk);
        #(hclk_period_ns * 0.4);
        ahb_hresetn        = 1'b0;
        hwdata_reset_value = reset_value;
        hwdata_reset_on    = 1;
        hclk_cycles(hold);

        // The AHB monitor does not follow a data phase that begins at the
        // first edge after a reset of 3 edges, so that transfer is a read,
        // which has no wait states.
        u_ahb.set_transfer(0, REG_CONTROL, 1'b0, 32'h0);
        u_ahb.set_transfer(1, REG_WIDTH,   1'b0, 32'h0);
        u_ahb.set_transfer(2, REG_CONTROL, 1'b1, control);
        u_ahb.set_transfer(3, REG_WIDTH,   1'b1, width);
        u_ahb.set_transfer(4, REG_CONTROL, 1'b0, 32'h0);
        u_ahb.set_transfer(5, REG_WIDTH,   1'b0, 32'h0);
        ahb_hresetn <= #(u_ahb.DRIVE_DELAY) 1'b1;
        fork
            begin
                @(posedge hclk);
                #(u_ahb.DRIVE_DELAY);
                hwdata_reset_on = 0;
            end
        join_none
        u_ahb.start(6);
        check_sequence({label, ", registers from the first cycle after it"}, 6,
                       '{OKAY, OKAY, OKAY, OKAY, OKAY, OKAY}, '{32'h0, WIDTH_RESET, 32'h0, 32'h0, control, width},
                       '{1, 1, 0, 0, 1, 1});
    endtask

    // Beats of a CDEF stream at full rate, window by window. A window is a
    // run of luma or of chroma beats less RATE_MARGIN beats at each end, so
    // that the turns between bands stay outside it. Inside it the block must
    // send a beat in every cycle.
    localparam int RATE_MARGIN = 64;

    task automatic test_cdef_rate();
        int      first;
        int      low;
        int      high;
        int      windows;
        string   component;
        longint  cycles;
        longint  total_beats;
        longint  total_cycles;
        longint  total_samples;

        west_gap_percent = 0;
        ctu_gap_percent  = 0;
        set_drain(DRAIN_AT_ONCE);
        if (u_receiver.entries != 16) begin
            fail($sformatf("cdef_rate: the receiver has %0d entries, and the rate is specified with 16",
                           u_receiver.entries));
            finish_run();
        end
        configure("cdef_rate");
        if (expect_words[0][99:96] != 4'((1 << LANES) - 1)) begin
            fail($sformatf("cdef_rate: the case fills lanes %b, and the bench has %0d lanes",
                           expect_words[0][99:96], LANES));
            finish_run();
        end
        start_picture();
        wait_picture("cdef_rate");

        windows       = 0;
        total_beats   = 0;
        total_cycles  = 0;
        total_samples = 0;
        first         = 0;
        for (int i = 1; i <= expect_count; i++) begin
            if (i < expect_count && (expect_words[i][101:100] == 2'd0) == (expect_words[first][101:100] == 2'd0))
                continue;
            if (expect_words[first][101:100] == 2'd0)
                component = "luma";
            else
                component = "chroma";
            low   = first + RATE_MARGIN;
            high  = i - 1 - RATE_MARGIN;
            first = i;
            if (high <= low)
                continue;

            cycles = received_cycles[high] - received_cycles[low] + 1;
            windows++;
            total_beats  += high - low + 1;
            total_cycles += cycles;
            for (int b = low; b <= high; b++)
                total_samples += $countones(received_words[b][99:96]);
            $display("cdef_rate: %s beats %0d to %0d in %0d cycles, %.3f beats a cycle",
                     component, low, high, cycles, real'(high - low + 1) / real'(cycles));
            if (cycles > high - low + 1)
                fail($sformatf("cdef_rate: %s beats %0d to %0d took %0d cycles, %0d more than one beat a cycle",
                               component, low, high, cycles, cycles - (high - low + 1)));
        end
        if (windows == 0)
            fail("cdef_rate: the case has no band long enough for a window");
        else
            $display("cdef_rate: %0d lanes, %0d beats in %0d cycles over %0d windows, %.3f Gsample/s",
                     LANES, total_beats, total_cycles, windows, total_samples / (total_cycles * period_ns));
    endtask

    task automatic check_sequence(input string label, input int count, input int responses [6],
                                  input logic [31:0] values [6], input bit compare [6]);
        for (int i = 0; i < count; i++) begin
            if (u_ahb.sequence_resp[i] != responses[i])
                fail($sformatf("%s: transfer %0d to %03h gave %s, expected %s", label, i, u_ahb.sequence_address[i],
                               response_name(u_ahb.sequence_resp[i]), response_name(responses[i])));
            else if (compare[i] && u_ahb.sequence_rdata[i] != values[i])
                fail($sformatf("%s: read %0d of %03h gave %08h, expected %08h", label, i, u_ahb.sequence_address[i],
                               u_ahb.sequence_rdata[i], values[i]));
        end
    endtask

    // A step whose outcome may be either expectation needs a single
    // changed word, since a partly loaded set has no expected output
    task automatic need_single_change(input int count, input string label);
        if (count != 1) begin
            fail($sformatf("%s: alf_small_word changes %0d coefficient words, and this step needs exactly one that the picture uses",
                           label, count));
            finish_run();
        end
    endtask

    // Coefficient words of another case that differ from the loaded case's
    task automatic coefficient_changes(input string name, ref logic [135:0] changed [$], ref logic [135:0] original [$]);
        logic [135:0] words [$];

        read_words({cases_folder, "/", name, "/coef.hex"}, words);
        changed.delete();
        original.delete();
        foreach (words[i]) begin
            int match;
            match = -1;
            foreach (case_coef[j])
                if (case_coef[j][135:128] == words[i][135:128])
                    match = j;
            if (match < 0 || case_coef[match] != words[i]) begin
                changed.push_back(words[i]);
                original.push_back(match < 0 ? {words[i][135:128], 128'd0} : case_coef[match]);
            end
        end
        if (changed.size() == 0) begin
            fail($sformatf("case %s changes no coefficient word of %s", name, case_name));
            finish_run();
        end
        $display("case %s changes %0d coefficient words, first word %0d", name, changed.size(), changed[0][135:128]);
    endtask

    // Receiver reset alone mid-picture with entries occupied, then both
    // sides together, each followed by a credit audit and a full-rate picture
    task automatic test_receiver();
        longint reference;

        reset_receiver(8, 32);
        wait_link_up("32-entry receiver");
        play("cdef_small", 1, "cdef_small reference");
        reference = picture_cycles();

        set_drain(DRAIN_TO_LEVEL, 20);
        start_picture();
        wait_beats(40, "cdef_small before the receiver reset");
        check_mode = CHECK_COUNT;
        reset_receiver(24, 32);
        wait_link_up("after the receiver reset");
        wait_unchecked_end("cdef_small across a receiver reset");

        set_drain(DRAIN_HOLD);
        start_picture();
        wait_quiet(150, "cdef_small after the receiver reset");
        if (u_receiver.occupancy != u_receiver.entries || u_receiver.granted != 0)
            fail($sformatf("after the receiver reset the block filled %0d of %0d entries with %0d credits unused",
                           u_receiver.occupancy, u_receiver.entries, u_receiver.granted));
        else
            $display("after the receiver reset the block filled exactly %0d entries", u_receiver.entries);
        set_drain(DRAIN_AT_ONCE);
        wait_picture("cdef_small after the receiver reset");
        play("cdef_small", 0, "cdef_small at full rate after the receiver reset");
        if (picture_cycles() > reference + reference / 50 + 8)
            fail($sformatf("cdef_small took %0d cycles after the receiver reset against %0d", picture_cycles(), reference));

        // both sides at once
        set_drain(DRAIN_TO_LEVEL, 20);
        start_picture();
        wait_beats(40, "cdef_small before both resets");
        fork
            reset_receiver(30, 32);
            assert_compute_reset(0.5);
        join
        set_drain(DRAIN_HOLD);
        release_compute_reset(0.5);
        wait_configured("after both resets");
        wait_link_up("after both resets");
        wait_quiet(150, "cdef_small after both resets");
        if (u_receiver.occupancy != u_receiver.entries || u_receiver.granted != 0)
            fail($sformatf("after both resets the block filled %0d of %0d entries with %0d credits unused",
                           u_receiver.occupancy, u_receiver.entries, u_receiver.granted));
        else
            $display("after both resets the block filled exactly %0d entries", u_receiver.entries);
        set_drain(DRAIN_AT_ONCE);
        wait_picture("cdef_small after both resets");
        play("cdef_small", 0, "cdef_small at full rate after both resets");
        if (picture_cycles() > reference + reference / 50 + 8)
            fail($sformatf("cdef_small took %0d cycles after both resets against %0d", picture_cycles(), reference));
    endtask

    // Loads and configuration writes while filtering, while idle, and with
    // values that the register map refuses
    task automatic test_coef_load();
        logic [135:0]  changed [$];
        logic [135:0]  original [$];
        logic [31:0]   control;
        logic [31:0]   width;

        play("alf_small", 1, "alf_small reference");
        control = 32'h0;
        width   = WIDTH_RESET;
        foreach (case_regs[i]) begin
            if (case_regs[i][43:32] == REG_CONTROL)
                control = case_regs[i][31:0];
            if (case_regs[i][43:32] == REG_WIDTH)
                width = case_regs[i][31:0];
        end
        coefficient_changes("alf_small_reload", changed, original);

        // while filtering: the receiver is stopped so that the picture stays busy
        set_drain(DRAIN_HOLD);
        start_picture();
        wait_quiet(150, "alf_small until credits run out");
        foreach (changed[i])
            commit_coefficient(changed[i][135:128], changed[i][127:0], ERROR, "commit while filtering");
        write_expect(REG_CONTROL, control ^ 32'h4, ERROR, "CONTROL while filtering");
        write_expect(REG_CONTROL, other_control(control), ERROR, "CONTROL while filtering");
        write_expect(REG_WIDTH, width - 8, ERROR, "WIDTH while filtering");
        read_expect(REG_CONTROL, control, "CONTROL after a refused write");
        read_expect(REG_WIDTH, width, "WIDTH after a refused write");
        set_drain(DRAIN_AT_ONCE);
        wait_picture("alf_small with commits refused while filtering");

        // refused values while idle
        wait_idle("before refused values");
        write_expect(REG_CONTROL, {control[31:2], 2'd3}, ERROR, "CONTROL format 3");
        write_expect(REG_CONTROL, {control[31:6], 3'd5, control[2:0]}, ERROR, "CONTROL bit depth 13");
        write_expect(REG_CONTROL, {control[31:6], 3'd7, control[2:0]}, ERROR, "CONTROL bit depth 15");
        write_expect(REG_WIDTH, 32'd0, ERROR, "WIDTH 0");
        write_expect(REG_WIDTH, 32'd2048, ERROR, "WIDTH 2048");
        write_expect(REG_WIDTH, 32'd1001, ERROR, "WIDTH 1001");
        write_expect(REG_WIDTH, 32'd44, ERROR, "WIDTH 44");
        write_expect(REG_CONTROL, control, ERROR, "CONTROL as a byte", 3'd0);
        write_expect(REG_WIDTH, width, ERROR, "WIDTH as a halfword", 3'd1);
        write_expect(REG_COEF_ADDR, {24'd0, changed[0][135:128]}, ERROR, "COEF_ADDR as a byte", 3'd0);
        read_expect(REG_CONTROL, control, "CONTROL after refused values");
        read_expect(REG_WIDTH, width, "WIDTH after refused values");
        read_expect(REG_ID, ID_VALUE, "ID");
        read_expect(REG_COEF_ADDR, 32'h0, "COEF_ADDR");
        write_expect(12'h024, 32'hFFFF_FFFF, OKAY, "unmapped offset");
        read_expect(12'h024, 32'h0, "unmapped offset");
        write_expect(REG_ID, 32'h0, OKAY, "ID");
        read_expect(REG_ID, ID_VALUE, "ID after a write");

        // Staging read back: every bit of COEF_DATA0 to 3 is written high and
        // then low, and the four registers hold different words at each read.
        // Bits 127:124 reach no filter, so only this read shows them.
        for (int round = 0; round < 2; round++) begin
            logic [31:0] staged [4];
            staged = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
            foreach (staged[i]) begin
                if (round == 1)
                    staged[i] = ~staged[i];
                write_expect(REG_COEF_DATA0 + 12'(4 * i), staged[i], OKAY, "staging");
            end
            foreach (staged[i])
                read_expect(REG_COEF_DATA0 + 12'(4 * i), staged[i],
                            $sformatf("COEF_DATA%0d read back, round %0d", i, round));
        end
        stop_on_error();
        play("alf_small", 0, "alf_small after refused writes");

        // taken while idle
        foreach (changed[i])
            commit_coefficient(changed[i][135:128], changed[i][127:0], OKAY, "commit while idle");
        load_case("alf_small_reload");
        start_picture();
        wait_picture("alf_small with the reloaded coefficients");

        load_case("alf_small");
        commit_twice(original);
        play("alf_small", 0, "alf_small with its own coefficients again");

        // A commit that meets the first beat of a picture. If it completes
        // OKAY it precedes the picture, and if it gets ERROR it changes nothing.
        coefficient_changes("alf_small_word", changed, original);
        need_single_change(changed.size(), "commit against the first beat");
        load_alternative("alf_small_word");
        for (int offset = 0; offset <= 16; offset++) begin
            int  response;
            bit  done;

            write_expect(REG_COEF_DATA0, changed[0][31:0],   OKAY, "staging");
            write_expect(REG_COEF_DATA1, changed[0][63:32],  OKAY, "staging");
            write_expect(REG_COEF_DATA2, changed[0][95:64],  OKAY, "staging");
            write_expect(REG_COEF_DATA3, changed[0][127:96], OKAY, "staging");
            done = 0;
            fork
                begin
                    u_ahb.write(REG_COEF_ADDR, {24'd0, changed[0][135:128]}, response);
                    done = 1;
                end
            join_none
            clk_cycles(offset);
            alternative_on = 1;
            start_picture();
            wait (done);
            wait_picture($sformatf("alf_small started %0d cycles into a commit", offset));
            $display("commit %0d cycles ahead of the picture gave %s", offset, response_name(response));
            if (response == OKAY && alternative_mismatches != 0)
                fail($sformatf("a commit taken %0d cycles ahead of the picture did not precede it", offset));
            if (response != OKAY && mismatches != 0)
                fail($sformatf("a commit refused %0d cycles ahead of the picture changed the picture", offset));
            if (response == OKAY)
                commit_coefficient(original[0][135:128], original[0][127:0], OKAY, "commit while idle");
            stop_on_error();
        end

        test_commits_at_end(changed[0], original[0]);
        test_back_to_back(control);

        // The crossings must not depend on the ratio of the clocks, so the
        // store words of alf_aps are committed twice each with clk slowed
        // below hclk, and most of them are used by its picture
        load_case("alf_aps");
        write_registers();
        original.delete();
        foreach (case_coef[i])
            original.push_back(case_coef[i]);
        @(negedge clk);
        clk_stretch = 5.7;
        commit_twice(original);
        @(negedge clk);
        clk_stretch = 1.0;
        play("alf_aps", 0, "alf_aps after commits with clk slower than hclk");
    endtask

    // Commits words two to a sequence, so that each staging write follows
    // the commit before it at once. Every word is staged once and committed
    // twice in a row, first to an unused word and then to its own, so that
    // the second commit meets the first.
    task automatic commit_twice(ref logic [135:0] words [$]);
        for (int i = 0; i < words.size(); i += 2) begin
            int count;
            count = 0;
            for (int j = i; j < i + 2 && j < words.size(); j++) begin
                u_ahb.set_transfer(count,     REG_COEF_DATA0, 1'b1, words[j][31:0]);
                u_ahb.set_transfer(count + 1, REG_COEF_DATA1, 1'b1, words[j][63:32]);
                u_ahb.set_transfer(count + 2, REG_COEF_DATA2, 1'b1, words[j][95:64]);
                u_ahb.set_transfer(count + 3, REG_COEF_DATA3, 1'b1, words[j][127:96]);
                u_ahb.set_transfer(count + 4, REG_COEF_ADDR,  1'b1, 32'd240 + j % 16);
                u_ahb.set_transfer(count + 5, REG_COEF_ADDR,  1'b1, {24'd0, words[j][135:128]});
                count += 6;
            end
            @(posedge hclk);
            u_ahb.start(count);
            for (int k = 0; k < count; k++)
                if (u_ahb.sequence_resp[k] != OKAY)
                    fail($sformatf("commits twice in a row: transfer %0d to %03h gave %s", k, u_ahb.sequence_address[k],
                                   response_name(u_ahb.sequence_resp[k])));
        end
    endtask

    // Responses of a transfer sequence that runs beside the test
    bit  sequence_done     = 0;
    int  sequence_resp [2] = '{0, 0};

    // Two commits of one staged word, back to back, meet the end of a
    // picture whose last beat waits for its credit. A commit that completes
    // OKAY must apply to the next picture, and one that gets ERROR must
    // change nothing.
    task automatic test_commits_at_end(input logic [135:0] word, input logic [135:0] original);
        int  seen [2];

        seen = '{0, 0};
        for (int offset = 0; offset <= 60; offset += 3) begin
            bit taken;

            write_expect(REG_COEF_DATA0, word[31:0],   OKAY, "staging");
            write_expect(REG_COEF_DATA1, word[63:32],  OKAY, "staging");
            write_expect(REG_COEF_DATA2, word[95:64],  OKAY, "staging");
            write_expect(REG_COEF_DATA3, word[127:96], OKAY, "staging");
            @(negedge clk);
            u_receiver.withhold      = 1;
            u_receiver.manual_grants = 0;
            start_picture();
            release_beats(expect_count - 1, "alf_small held at its end beat");

            sequence_done = 0;
            fork
                begin
                    u_ahb.set_transfer(0, REG_COEF_ADDR, 1'b1, {24'd0, word[135:128]});
                    u_ahb.set_transfer(1, REG_COEF_ADDR, 1'b1, {24'd0, word[135:128]});
                    @(posedge hclk);
                    u_ahb.start(2);
                    sequence_resp[0] = u_ahb.sequence_resp[0];
                    sequence_resp[1] = u_ahb.sequence_resp[1];
                    sequence_done    = 1;
                end
            join_none
            clk_cycles(offset);
            u_receiver.manual_grants = 1;
            wait (sequence_done);
            @(negedge clk);
            u_receiver.withhold = 0;
            wait_picture($sformatf("alf_small ending %0d cycles into two commits", offset));

            taken = sequence_resp[0] == OKAY || sequence_resp[1] == OKAY;
            seen[taken]++;
            alternative_on = 1;
            start_picture();
            wait_picture($sformatf("alf_small after two commits that met the end %0d cycles in", offset));
            $display("two commits meeting the end of a picture %0d cycles in gave %s and %s", offset,
                     response_name(sequence_resp[0]), response_name(sequence_resp[1]));
            if (taken && alternative_mismatches != 0)
                fail($sformatf("commits that met the end of a picture %0d cycles in gave %s and %s, and the next picture does not use the word",
                               offset, response_name(sequence_resp[0]), response_name(sequence_resp[1])));
            if (!taken && mismatches != 0)
                fail($sformatf("commits that met the end of a picture %0d cycles in gave ERROR twice, and the next picture uses the word",
                               offset));
            if (taken)
                commit_coefficient(original[135:128], original[127:0], OKAY, "commit while idle");
            stop_on_error();
        end
        if (seen[0] == 0 || seen[1] == 0)
            fail($sformatf("commits at the end of a picture: %0d sequences refused and %0d taken, expected both kinds",
                           seen[0], seen[1]));
    endtask

    // With credits withheld, the receiver lets the stream run up to beat
    // target and no further
    task automatic release_beats(input int target, input string label);
        int need;

        need = target - expect_index - u_receiver.granted;
        @(negedge clk);
        if (need > 0)
            u_receiver.manual_grants = need;
        wait_quiet(150, label);
        if (expect_index != target) begin
            fail($sformatf("%s: %0d beats arrived, expected %0d", label, expect_index, target));
            finish_run();
        end
    endtask

    // A valid CONTROL value that differs from control in every field. A
    // refused write must leave no trace in the compute domain, whatever
    // value the crossing carried.
    function automatic logic [31:0] other_control(input logic [31:0] control);
        logic [1:0] format;
        logic [2:0] depth;

        format = control[1:0] == 2'd2 ? 2'd0 : control[1:0] + 2'd1;
        depth  = control[5:3] >= 3'd4 ? 3'd0 : control[5:3] + 3'd1;
        return {24'd0, control[7:6] ^ 2'b01, depth, ~control[2], format};
    endfunction

    // Writes that must be refused while a picture is in flight
    task automatic refused_while_busy(input logic [135:0] word, input logic [31:0] control, input string label);
        logic [31:0] status;

        read_status(status);
        if (status[STATUS_IDLE])
            fail($sformatf("%s: STATUS %08h shows idle", label, status));
        commit_coefficient(word[135:128], word[127:0], ERROR, {"commit ", label});
        write_expect(REG_CONTROL, other_control(control), ERROR, {"CONTROL ", label});
        read_expect(REG_CONTROL, control, {"CONTROL after a refused write ", label});
    endtask

    // STATUS polling beside a picture, shared with its forked reader
    bit  polling        = 0;
    int  early_idle     = 0;
    bit  idle_again     = 0;

    // Picture B (alf_small_next) follows picture A (alf_small) on both west
    // ports without a gap. Credits are withheld so that A's last beats wait
    // while B's first beats are taken. The senders then pause, so that no
    // beat is taken as A ends, and B is held again once it runs. Commits and
    // CONTROL writes in each window must be refused, both pictures must stay
    // bit-exact, and STATUS.idle must not return before B's end beat.
    task automatic test_back_to_back(input logic [31:0] control);
        logic [135:0]  changed [$];
        logic [135:0]  original [$];
        int            target;

        coefficient_changes("alf_small_reload", changed, original);
        load_case("alf_small");
        append_case("alf_small_next");
        wait_idle("before pictures back to back");

        @(negedge clk);
        u_receiver.withhold      = 1;
        u_receiver.manual_grants = 0;
        start_picture();

        // A held short of its end until B's first beats are in
        target = last_expect_first - 8;
        release_beats(target, "alf_small held short of its end");
        while (west_index <= last_west_first + 1 && target < last_expect_first - 1) begin
            target++;
            release_beats(target, "alf_small held short of its end");
        end
        if (west_index <= last_west_first + 1) begin
            fail($sformatf("pictures back to back: %0d beats of alf_small_next taken with the end beat of alf_small held back",
                           west_index - last_west_first));
            finish_run();
        end
        $display("pictures back to back: %0d beats of alf_small_next taken, alf_small held %0d beats short of its end",
                 west_index - last_west_first, last_expect_first - expect_index);
        refused_while_busy(changed[0], control, "while alf_small ends and alf_small_next begins");

        // A ended while the senders pause, then B running and held
        @(negedge clk);
        west_run = 0;
        ctu_run  = 0;
        release_beats(last_expect_first, "alf_small ended with the senders paused");
        if (end_beats != 1)
            fail($sformatf("pictures back to back: %0d end beats after alf_small", end_beats));
        refused_while_busy(changed[0], control, "after the end of alf_small with the senders paused");
        @(negedge clk);
        west_run = 1;
        ctu_run  = 1;
        release_beats(last_expect_first + 24, "alf_small_next held after the end of alf_small");
        refused_while_busy(changed[0], control, "with alf_small_next in flight");

        // STATUS.idle is polled until it returns, which must follow B's end beat
        early_idle = 0;
        idle_again = 0;
        polling    = 1;
        fork
            begin
                logic [31:0] status;
                int          response;
                for (int attempt = 0; polling && attempt < 2000; attempt++) begin
                    u_ahb.read(REG_STATUS, status, response);
                    if (response == OKAY && status[STATUS_IDLE]) begin
                        if (end_beats < 2) begin
                            early_idle++;
                        end else begin
                            idle_again = 1;
                            break;
                        end
                    end
                end
                polling = 0;
            end
        join_none
        @(negedge clk);
        u_receiver.withhold = 0;
        wait_picture("alf_small and alf_small_next back to back");
        wait (!polling);
        if (early_idle != 0)
            fail($sformatf("pictures back to back: STATUS.idle read high %0d times before the end beat of alf_small_next",
                           early_idle));
        if (!idle_again)
            fail("pictures back to back: STATUS.idle never returned after the end beat of alf_small_next");
        else
            $display("pictures back to back: STATUS.idle returned after the end beat of alf_small_next");
    endtask

    // ========================================================================
    // Text functions
    // ========================================================================

    function automatic int find_text(string line, string text);
        for (int i = 0; i + text.len() <= line.len(); i++)
            if (line.substr(i, i + text.len() - 1) == text)
                return i;
        return -1;
    endfunction

    // The decimal number that follows a word, or -1
    function automatic int number_after(string line, string word);
        int  position;
        int  value;
        bit  digits;

        position = find_text(line, word);
        if (position < 0)
            return -1;
        position += word.len();
        while (position < line.len() && (line[position] == " " || line[position] == "=" || line[position] == ":"))
            position++;
        value  = 0;
        digits = 0;
        while (position < line.len() && line[position] >= "0" && line[position] <= "9") begin
            value  = value * 10 + (line[position] - "0");
            digits = 1;
            position++;
        end
        return digits ? value : -1;
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        longint limit_ns;

        if (!$value$plusargs("watchdog_ns=%d", limit_ns))
            limit_ns = 100_000;
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
        finish_run();
    end

    initial begin
        int first;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", cases_folder));
        void'($urandom(seed));

        // power-on reset of both domains, checked once it has acted
        rst_n       = 1'b0;
        ahb_hresetn = 1'b0;
        repeat (12) @(negedge clk);
        u_receiver.enabled = 1;
        reset_checks_on    = 1;
        repeat (4) @(negedge hclk);
        u_ahb.enabled = 1;
        @(posedge hclk);
        ahb_hresetn <= #(u_ahb.DRIVE_DELAY) 1'b1;
        release_compute_reset(0.4);
        wait_idle("power-on");
        wait_link_up("power-on");
        read_expect(REG_ID, ID_VALUE, "ID after power-on");
        read_expect(REG_CONTROL, 32'h0, "CONTROL after power-on");
        read_expect(REG_WIDTH, WIDTH_RESET, "WIDTH after power-on");
        read_expect(REG_COEF_ADDR, 32'h0, "COEF_ADDR after power-on");

        // A run may list several tests, separated by commas, which follow one
        // another after the one power-on reset. The sign-off command takes at
        // most twelve runs of the bench.
        first = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i == test_name.len() || test_name[i] == ",") begin
                run_test(test_name.substr(first, i - 1));
                first = i + 1;
            end
        end

        clk_cycles(20);
        finish_run();
    end

    task automatic run_test(input string name);
        case (name)
            "sao":             test_sao();
            "cdef":            test_data("cdef", "cdef10", "cdef12", "cdef_strong");
            "alf":             test_alf();
            "alf_sao":         test_alf_sao();
            "sao_split":       test_data("sao_split");
            "wide":            test_data("wide");
            "latency":         test_latency();
            "workload":        test_workload();
            "resets_compute":  test_resets_compute();
            "resets_ahb":      test_resets_ahb();
            "receiver":        test_receiver();
            "coef_load":       test_coef_load();
            "sao_ahead":       test_data("sao_ahead");
            "cdef_rate":       test_cdef_rate();
            "resets_ahb_data": test_resets_ahb_data();
            default:           fail($sformatf("no test named %s", name));
        endcase
    endtask

endmodule
