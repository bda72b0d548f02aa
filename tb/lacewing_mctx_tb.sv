// Lacewing-MCTX top-level testbench

`timescale 1ns / 1ps

module lacewing_mctx_tb;

    // Frame timing
    localparam int FIRST_FRAME   = 264;
    localparam int SAMPLE_CYCLES = 11;

    // Registers
    localparam logic [11:0] ADDR_ID       = 12'h000;
    localparam logic [11:0] ADDR_CARRIER  = 12'h008;
    localparam logic [11:0] ADDR_OUT_GAIN = 12'h00c;
    localparam logic [31:0] ID_VALUE      = 32'h4d435458;

    // Stimulus kinds
    localparam logic [7:0] KIND_WRITE      = 8'h01;
    localparam logic [7:0] KIND_READ       = 8'h02;
    localparam logic [7:0] KIND_STROBE     = 8'h03;
    localparam logic [7:0] KIND_BURST      = 8'h04;
    localparam logic [7:0] KIND_CORE_RESET = 8'h05;
    localparam logic [7:0] KIND_APB_RESET  = 8'h06;
    localparam logic [7:0] KIND_END        = 8'hff;

    localparam int STIM_DEPTH   = 8192;
    localparam int EXPECT_DEPTH = 65536;

    // Edge number while the core is held in reset
    localparam int IN_RESET = -1_000_000_000;

    // Drive and sample points after a rising edge, in ns
    // The core drive point is not a whole tenth of a ns after the edge, so a
    // reset length in tenths of a ns never ends exactly on a clock edge.
    localparam real CORE_SAMPLE_EARLY = 0.45;
    localparam real CORE_DRIVE        = 1.05;
    localparam real CORE_SAMPLE_LEAD  = 0.55;
    localparam real PCLK_PERIOD       = 20.0;
    localparam real PCLK_PHASE        = 6.13;
    localparam real APB_DRIVE         = 2.05;
    localparam real APB_SAMPLE        = 18.45;
    localparam real POWER_UP_NS       = 100.0;

    localparam int APB_TIMEOUT_CYCLES = 2000;
    localparam int PROBE_MARGIN       = 64;
    localparam int PROGRESS_EDGES     = 20000;
    localparam int MESSAGE_LIMIT      = 20;

    // Check groups for the summary
    typedef enum int {
        CHECK_CASE,
        CHECK_SAMPLE,
        CHECK_IDLE,
        CHECK_SPACING,
        CHECK_HOLD,
        CHECK_READY_WORD,
        CHECK_READY_RESET,
        CHECK_ACCEPT,
        CHECK_PREADY_RESET,
        CHECK_PREADY_IDLE,
        CHECK_ERROR_RESET,
        CHECK_APB,
        CHECK_PRDATA,
        CHECK_PROBE,
        CHECK_RUN,
        CHECK_GROUPS
    } check_group_t;

    typedef struct {
        int          entry;
        logic [7:0]  kind;
        int          epoch;
        int          at_edge;
        logic [15:0] addr;
        logic [31:0] data;
        logic [7:0]  flags;
        logic [31:0] extra;
    } stim_event_t;

    // Design ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        bst_valid = 1'b0;
    logic        bst_ready;
    logic [3:0]  bst_carrier = 4'd0;
    logic [31:0] bst_data = 32'd0;
    logic        bst_strobe = 1'b0;
    logic        iq_valid;
    logic [15:0] iq_i;
    logic [15:0] iq_q;
    logic        pclk = 1'b0;
    logic        presetn = 1'b1;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [8:0]  scan_in = 9'd0;
    logic [8:0]  scan_out;

    lacewing_mctx dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .bst_valid   (bst_valid),
        .bst_ready   (bst_ready),
        .bst_carrier (bst_carrier),
        .bst_data    (bst_data),
        .bst_strobe  (bst_strobe),
        .iq_valid    (iq_valid),
        .iq_i        (iq_i),
        .iq_q        (iq_q),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run settings
    string test_name = "workload";
    real   period_ns = 7.1;
    bit    case_loaded = 1'b0;

    // Case files
    logic [127:0] stim_mem [STIM_DEPTH];
    logic [63:0]  expect_mem [EXPECT_DEPTH];
    int           stim_count = 0;
    int           expect_count = 0;

    stim_event_t apb_events[$];
    stim_event_t strobe_events[$];
    stim_event_t burst_events[$];
    stim_event_t core_resets[$];
    stim_event_t apb_resets[$];
    int          end_epoch = -1;
    int          end_edge = 0;
    int          active_carriers = 0;
    longint      watchdog_edges = 0;

    // Results
    longint passed = 0;
    longint failed = 0;
    longint group_passed [CHECK_GROUPS];
    longint group_failed [CHECK_GROUPS];
    int     messages = 0;
    int     samples_missing = 0;

    // Core position
    int     epoch = 0;
    int     edge_num = IN_RESET;
    longint total_edges = 0;
    real    last_rst_fall_ns = -1.0e9;
    real    run_start_ns = 1.0e18;
    int     rst_hold_ns = 0;
    bit     power_up = 1'b1;
    real    power_rst_fall_ns = 1.0e18;
    real    power_presetn_fall_ns = 1.0e18;
    bit     core_judging = 1'b0;

    // Core-side stimulus progress
    int strobe_index = 0;
    int burst_index = 0;
    int core_reset_index = 0;
    bit offering_probe = 1'b0;
    bit ready_seen = 1'b0;
    int probe_words = 0;

    // Output progress
    int expect_index = 0;
    int last_valid_edge = IN_RESET;
    int interval_min = 0;
    int interval_max = 0;
    int intervals = 0;
    bit sample_held = 1'b0;
    logic [15:0] held_i = 16'd0;
    logic [15:0] held_q = 16'd0;

    // APB progress
    typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
    apb_state_t  apb_state = APB_IDLE;
    int          apb_index = 0;
    int          apb_done = 0;
    int          apb_reset_index = 0;
    int          apb_reset_cycles = 0;
    bit          apb_reset_active = 1'b0;
    bit          apb_probe_due = 1'b0;
    int          apb_probes = 0;
    bit          apb_is_probe = 1'b0;
    stim_event_t apb_current;
    real         apb_start_ns = 0.0;
    bit          apb_start_running = 1'b0;
    int          apb_wait = 0;
    int          core_resets_in_transfer = 0;
    int          apb_resets_in_transfer = 0;
    int          apb_resets_at_response = 0;
    longint      pclk_edges = 0;
    bit          pready_seen = 1'b0;
    bit          pslverr_seen = 1'b0;
    logic [31:0] prdata_seen = 32'd0;

    function automatic void pass(check_group_t group);
        passed++;
        group_passed[group]++;
    endfunction

    // Count a failed check and print the first ones
    function automatic void fail(check_group_t group, string what, bit always_print = 1'b0);
        failed++;
        group_failed[group]++;
        if (always_print || messages < MESSAGE_LIMIT)
            $display("[tb] MISMATCH %s", what);
        else if (messages == MESSAGE_LIMIT)
            $display("[tb] further mismatches are counted but not printed");
        if (!always_print)
            messages++;
    endfunction

    function automatic string group_name(check_group_t group);
        case (group)
            CHECK_CASE:         return "case files";
            CHECK_SAMPLE:       return "listed samples";
            CHECK_IDLE:         return "iq_valid low elsewhere";
            CHECK_SPACING:      return "11-cycle spacing";
            CHECK_HOLD:         return "iq_i and iq_q held";
            CHECK_READY_WORD:   return "bst_ready low after a word";
            CHECK_READY_RESET:  return "bst_ready low to F(0)";
            CHECK_ACCEPT:       return "burst words accepted on time";
            CHECK_PREADY_RESET: return "PREADY low in APB reset";
            CHECK_PREADY_IDLE:  return "PREADY and PSLVERR low outside access";
            CHECK_ERROR_RESET:  return "PSLVERR in core reset";
            CHECK_APB:          return "APB outcomes";
            CHECK_PRDATA:       return "PRDATA 0 outside reads";
            CHECK_PROBE:        return "probes after a reset";
            CHECK_RUN:          return "end of run";
            default:            return "other";
        endcase
    endfunction

    // Order two positions by epoch, then edge
    function automatic bit position_before(int epoch_a, int edge_a, int epoch_b, int edge_b);
        return (epoch_a < epoch_b) || (epoch_a == epoch_b && edge_a < edge_b);
    endfunction

    function automatic string position(int at_epoch, int at_edge);
        if (at_edge == IN_RESET)
            return $sformatf("epoch %0d in reset", at_epoch);
        return $sformatf("epoch %0d edge %0d", at_epoch, at_edge);
    endfunction

    function automatic string event_name(stim_event_t item);
        return $sformatf("stim.hex entry %0d (%s)", item.entry, position(item.epoch, item.at_edge));
    endfunction

    function automatic string bus_state();
        if (apb_state == APB_IDLE)
            return "APB idle";
        return "APB transfer in flight";
    endfunction

    function automatic stim_event_t decode(int index);
        stim_event_t  item;
        logic [127:0] word;

        word = stim_mem[index];
        item.entry   = index + 1;
        item.kind    = word[127:120];
        item.epoch   = int'(word[119:116]);
        item.at_edge = int'(word[115:88]);
        item.addr    = word[87:72];
        item.data    = word[71:40];
        item.flags   = word[39:32];
        item.extra   = word[31:0];
        return item;
    endfunction

    // Load the case files
    task automatic load_case();
        string       folder;
        stim_event_t item;
        int          last_epoch;
        int          last_edge;
        logic [63:0] entry;

        // Mark unread entries so that the files need no length
        folder = {"tests/cases/", test_name, "/"};
        for (int i = 0; i < STIM_DEPTH; i++)
            stim_mem[i] = '0;
        for (int i = 0; i < EXPECT_DEPTH; i++)
            expect_mem[i] = '1;
        $readmemh({folder, "stim.hex"}, stim_mem);
        $readmemh({folder, "expect.hex"}, expect_mem);

        // Sort stimulus by kind
        last_epoch = 0;
        last_edge = 0;
        for (int i = 0; i < STIM_DEPTH; i++) begin
            item = decode(i);
            if (item.kind == 8'h00)
                break;
            stim_count++;
            if (position_before(item.epoch, item.at_edge, last_epoch, last_edge))
                fail(CHECK_CASE, $sformatf("stim.hex entry %0d is out of order", item.entry));
            last_epoch = item.epoch;
            last_edge = item.at_edge;
            case (item.kind)
                KIND_WRITE, KIND_READ: apb_events.push_back(item);
                KIND_STROBE:           strobe_events.push_back(item);
                KIND_BURST:            burst_events.push_back(item);
                KIND_CORE_RESET:       core_resets.push_back(item);
                KIND_APB_RESET:        apb_resets.push_back(item);
                KIND_END: begin
                    end_epoch = item.epoch;
                    end_edge = item.at_edge;
                end
                default: fail(CHECK_CASE, $sformatf("stim.hex entry %0d has unknown kind 0x%02x",
                                                    item.entry, item.kind));
            endcase
            if (item.kind == KIND_END)
                break;
        end
        if (stim_count == 0)
            fail(CHECK_CASE, {folder, "stim.hex is missing or empty"}, 1'b1);
        if (end_epoch < 0)
            fail(CHECK_CASE, {folder, "stim.hex has no end event"}, 1'b1);

        // Check the order of the expected samples
        last_epoch = -1;
        last_edge = 0;
        for (int i = 0; i < EXPECT_DEPTH; i++) begin
            entry = expect_mem[i];
            if (entry == '1)
                break;
            expect_count++;
            if (!position_before(last_epoch, last_edge, int'(entry[63:60]), int'(entry[59:32])))
                fail(CHECK_CASE, $sformatf("expect.hex entry %0d is out of order", i + 1));
            last_epoch = int'(entry[63:60]);
            last_edge = int'(entry[59:32]);
        end
        if (expect_count == 0)
            fail(CHECK_CASE, {folder, "expect.hex is missing or empty"}, 1'b1);

        // Count the carriers of the last CARRIER_EN write that takes effect
        foreach (apb_events[i]) begin
            if (apb_events[i].kind == KIND_WRITE && apb_events[i].addr[11:0] == ADDR_CARRIER
                && !apb_events[i].flags[0])
                active_carriers = $countones(apb_events[i].data[15:0]);
        end

        // Bound the run length in core edges
        watchdog_edges = longint'(end_edge) + 4000;
        foreach (core_resets[i])
            watchdog_edges += longint'(core_resets[i].at_edge) + 2000
                              + longint'($ceil(real'(core_resets[i].data) / period_ns));

        $display("[tb] %s: %0d events (%0d APB, %0d strobes, %0d burst words, %0d core resets, %0d APB resets), %0d expected samples, end at %s",
                 test_name, stim_count, apb_events.size(), strobe_events.size(), burst_events.size(),
                 core_resets.size(), apb_resets.size(), expect_count, position(end_epoch, end_edge));
    endtask

    // Compare the outputs registered at this edge
    task automatic check_outputs();
        logic [63:0] entry;
        bit          listed;
        int          interval;

        // Skip samples at edges that never came
        while (expect_index < expect_count) begin
            entry = expect_mem[expect_index];
            if (!position_before(int'(entry[63:60]), int'(entry[59:32]), epoch, edge_num))
                break;
            samples_missing++;
            fail(CHECK_SAMPLE, $sformatf("sample %0d at %s never came (now %s)", expect_index,
                                         position(int'(entry[63:60]), int'(entry[59:32])),
                                         position(epoch, edge_num)));
            expect_index++;
        end

        listed = 1'b0;
        if (expect_index < expect_count) begin
            entry = expect_mem[expect_index];
            listed = int'(entry[63:60]) == epoch && int'(entry[59:32]) == edge_num;
        end
        if (listed)
            expect_index++;
        if (!core_judging)
            return;

        // Compare a listed sample
        if (listed) begin
            if (iq_valid === 1'b1 && iq_i === entry[31:16] && iq_q === entry[15:0])
                pass(CHECK_SAMPLE);
            else
                fail(CHECK_SAMPLE, $sformatf("%s: iq_valid %b iq_i 0x%04x iq_q 0x%04x, expected 1 0x%04x 0x%04x",
                                             position(epoch, edge_num), iq_valid, iq_i, iq_q,
                                             entry[31:16], entry[15:0]));
        end else if (iq_valid === 1'b0) begin
            pass(CHECK_IDLE);
        end else begin
            fail(CHECK_IDLE, $sformatf("%s: iq_valid %b where no sample is expected",
                                       position(epoch, edge_num), iq_valid));
        end

        // Check that iq_i and iq_q hold between samples
        if (iq_valid === 1'b1) begin
            sample_held = 1'b1;
            held_i = iq_i;
            held_q = iq_q;
        end else if (sample_held) begin
            if (iq_i === held_i && iq_q === held_q)
                pass(CHECK_HOLD);
            else
                fail(CHECK_HOLD, $sformatf("%s: iq_i 0x%04x iq_q 0x%04x moved from 0x%04x 0x%04x between samples",
                                           position(epoch, edge_num), iq_i, iq_q, held_i, held_q));
        end

        // Check the sample spacing
        if (edge_num < 0 || last_valid_edge == IN_RESET) begin
            if (edge_num >= 0 && iq_valid === 1'b1)
                last_valid_edge = edge_num;
            return;
        end
        interval = edge_num - last_valid_edge;
        if (iq_valid === 1'b1) begin
            if (intervals == 0 || interval < interval_min)
                interval_min = interval;
            if (intervals == 0 || interval > interval_max)
                interval_max = interval;
            intervals++;
            last_valid_edge = edge_num;
            if (interval == SAMPLE_CYCLES)
                pass(CHECK_SPACING);
            else
                fail(CHECK_SPACING, $sformatf("%s: iq_valid %0d cycles after the one before",
                                              position(epoch, edge_num), interval));
        end else if (interval == SAMPLE_CYCLES) begin
            fail(CHECK_SPACING, $sformatf("%s: no iq_valid %0d cycles after the one before",
                                          position(epoch, edge_num), SAMPLE_CYCLES));
        end
    endtask

    // Assert and release the core reset
    task automatic step_core_reset(real edge_ns);
        stim_event_t item;

        // Pull rst_n low again after the second edge, then release both resets
        if (power_up) begin
            if (total_edges == 2) begin
                rst_n = 1'b0;
                power_rst_fall_ns = $realtime;
            end else if (edge_ns >= power_rst_fall_ns + POWER_UP_NS
                         && edge_ns >= power_presetn_fall_ns + POWER_UP_NS) begin
                rst_n = 1'b1;
                presetn = 1'b1;
                power_up = 1'b0;
                apb_probe_due = 1'b1;
                $display("[tb] power-up reset released at %0.2f ns", $realtime);
            end
            return;
        end

        // Release after the stated length, right after a clock edge
        if (!rst_n) begin
            if (edge_ns >= last_rst_fall_ns + real'(rst_hold_ns)) begin
                rst_n = 1'b1;
                apb_probe_due = 1'b1;
                $display("[tb] core reset released at %0.2f ns", $realtime);
            end
            return;
        end

        if (core_reset_index >= core_resets.size())
            return;
        item = core_resets[core_reset_index];
        if (position_before(epoch, edge_num, item.epoch, item.at_edge))
            return;

        rst_n = 1'b0;
        last_rst_fall_ns = $realtime;
        run_start_ns = 1.0e18;
        rst_hold_ns = int'(item.data);
        core_reset_index++;
        if (apb_state != APB_IDLE)
            core_resets_in_transfer++;
        $display("[tb] core reset of %s for %0d ns, %s", event_name(item), rst_hold_ns, bus_state());
        epoch++;
        edge_num = IN_RESET;
        last_valid_edge = IN_RESET;
        sample_held = 1'b0;
    endtask

    // Edge number that the next rising edge will get
    function automatic int next_edge();
        if (!rst_n)
            return IN_RESET;
        if (edge_num == IN_RESET)
            return -2;
        return edge_num + 1;
    endfunction

    // Drive the strobe for the next edge
    task automatic step_strobe();
        int upcoming;

        upcoming = next_edge();
        bst_strobe = 1'b0;
        while (strobe_index < strobe_events.size()) begin
            if (!position_before(strobe_events[strobe_index].epoch,
                                 strobe_events[strobe_index].at_edge, epoch, upcoming))
                break;
            fail(CHECK_RUN, $sformatf("strobe of %s skipped by a reset",
                                      event_name(strobe_events[strobe_index])), 1'b1);
            strobe_index++;
        end
        if (strobe_index < strobe_events.size()
            && strobe_events[strobe_index].epoch == epoch
            && strobe_events[strobe_index].at_edge == upcoming) begin
            bst_strobe = 1'b1;
            strobe_index++;
        end
    endtask

    // Retire an accepted word and offer the next one
    task automatic step_burst(bit released, int seen_epoch, int seen_edge, output bit accepted);
        int upcoming;

        accepted = bst_valid && ready_seen;
        if (accepted) begin
            if (offering_probe) begin
                fail(CHECK_READY_RESET, $sformatf("%s: probe word accepted right after reset",
                                                  position(seen_epoch, seen_edge)));
            end else begin
                check_acceptance(burst_events[burst_index], seen_epoch, seen_edge);
                burst_index++;
            end
        end
        offering_probe = 1'b0;

        // Offer the next word once its edge has come
        upcoming = next_edge();
        bst_valid = 1'b0;
        if (burst_index < burst_events.size()
            && !position_before(epoch, upcoming, burst_events[burst_index].epoch,
                                burst_events[burst_index].at_edge)) begin
            bst_valid = 1'b1;
            bst_carrier = burst_events[burst_index].addr[3:0];
            bst_data = burst_events[burst_index].data;
        end else if (released) begin
            bst_valid = 1'b1;
            bst_carrier = 4'hf;
            bst_data = 32'h5aa5_c33c;
            offering_probe = 1'b1;
            probe_words++;
        end
    endtask

    // Compare the edge that took a word with the edge the model gives
    // Bit 31 of the extra field is set when the model takes the word within
    // the run, and bits 27:0 then hold that edge of the event's epoch.
    function automatic void check_acceptance(stim_event_t word, int seen_epoch, int seen_edge);
        if (word.extra[31] && seen_epoch == word.epoch && seen_edge == int'(word.extra[27:0]))
            pass(CHECK_ACCEPT);
        else if (word.extra[31])
            fail(CHECK_ACCEPT, $sformatf("%s: word accepted at %s, expected at edge %0d",
                                         event_name(word), position(seen_epoch, seen_edge),
                                         word.extra[27:0]));
        else
            fail(CHECK_ACCEPT, $sformatf("%s: word accepted at %s, expected to wait to the end",
                                         event_name(word), position(seen_epoch, seen_edge)));
    endfunction

    // Check bst_ready as the next edge will see it
    task automatic check_ready(bit accepted);
        ready_seen = bst_ready === 1'b1;
        if (!core_judging)
            return;

        if (accepted) begin
            if (bst_ready === 1'b0)
                pass(CHECK_READY_WORD);
            else
                fail(CHECK_READY_WORD, $sformatf("%s: bst_ready %b in the cycle after an accepted word",
                                                 position(epoch, edge_num), bst_ready));
        end

        if (!rst_n || next_edge() <= FIRST_FRAME) begin
            if (bst_ready === 1'b0)
                pass(CHECK_READY_RESET);
            else
                fail(CHECK_READY_RESET, $sformatf("%s: bst_ready %b in reset or before F(0)",
                                                  position(epoch, edge_num), bst_ready));
        end
    endtask

    // Core clock loop
    task automatic run_core();
        real edge_ns;
        bit  released;
        bit  accepted;
        int  seen_epoch;
        int  seen_edge;

        forever begin
            @(posedge clk);
            edge_ns = $realtime;
            total_edges++;
            if (!rst_n || power_up)
                edge_num = IN_RESET;
            else if (edge_num == IN_RESET)
                edge_num = -2;
            else
                edge_num++;
            if (rst_n && edge_num == FIRST_FRAME)
                run_start_ns = edge_ns;
            if (total_edges == 3)
                core_judging = 1'b1;

            #(CORE_SAMPLE_EARLY);
            check_outputs();

            #(CORE_DRIVE - CORE_SAMPLE_EARLY);
            seen_epoch = epoch;
            seen_edge = edge_num;
            released = !rst_n;
            step_core_reset(edge_ns);
            released = released && rst_n;
            step_strobe();
            step_burst(released, seen_epoch, seen_edge, accepted);

            #(period_ns - CORE_SAMPLE_LEAD - CORE_DRIVE);
            check_ready(accepted);

            if (total_edges % longint'(PROGRESS_EDGES) == 0)
                $display("[tb] %0d edges, %s: %0d samples compared, %0d failed checks, APB %0d of %0d, burst words %0d of %0d, strobes %0d of %0d",
                         total_edges, position(epoch, edge_num), group_passed[CHECK_SAMPLE]
                         + group_failed[CHECK_SAMPLE], failed, apb_done, apb_events.size(),
                         burst_index, burst_events.size(), strobe_index, strobe_events.size());

            if (epoch > end_epoch || (epoch == end_epoch && edge_num >= end_edge))
                break;
            if (total_edges > watchdog_edges) begin
                fail(CHECK_RUN, $sformatf("watchdog: %0d edges without reaching the end event",
                                          total_edges), 1'b1);
                break;
            end
        end
    endtask

    function automatic string transfer_name();
        string what;

        if (apb_is_probe)
            what = "probe";
        else
            what = event_name(apb_current);
        if (apb_current.kind == KIND_WRITE)
            return $sformatf("%s, write 0x%03x", what, apb_current.addr[11:0]);
        return $sformatf("%s, read 0x%03x", what, apb_current.addr[11:0]);
    endfunction

    // Start an APB transfer with its setup phase
    task automatic start_transfer(stim_event_t item, bit probe);
        apb_current = item;
        apb_is_probe = probe;
        apb_start_ns = $realtime;
        apb_start_running = rst_n && edge_num >= FIRST_FRAME;
        apb_wait = 0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = item.kind == KIND_WRITE;
        apb_paddr = item.addr[11:0];
        apb_pwdata = item.kind == KIND_WRITE ? item.data : 32'd0;
        apb_state = APB_SETUP;
    endtask

    // Judge a completed APB transfer
    task automatic finish_transfer(int core_epoch, int core_edge, real edge_ns);
        bit    must_fail;
        string what;

        what = $sformatf("%s, ended at %s", transfer_name(), position(core_epoch, core_edge));

        // Refuse transfers that met a core reset or found the core stopped
        // A reset in the last three APB cycles may come after the slave has
        // seen the acknowledge, so either outcome is legal there. A success
        // needs the core running two APB cycles before the end, for the
        // acknowledge to cross.
        if (last_rst_fall_ns >= apb_start_ns)
            must_fail = last_rst_fall_ns < edge_ns - 3.0 * PCLK_PERIOD;
        else
            must_fail = run_start_ns > edge_ns - 2.0 * PCLK_PERIOD;
        if (must_fail) begin
            if (pslverr_seen)
                pass(CHECK_ERROR_RESET);
            else
                fail(CHECK_ERROR_RESET, $sformatf("%s: PSLVERR 0 although the core was in reset", what));
        end

        if (apb_is_probe) begin
            apb_probes++;
            if (!must_fail && apb_start_running && last_rst_fall_ns < apb_start_ns) begin
                if (!pslverr_seen && prdata_seen == ID_VALUE)
                    pass(CHECK_PROBE);
                else
                    fail(CHECK_PROBE, $sformatf("%s: PSLVERR %b PRDATA 0x%08x, expected 0 0x%08x",
                                                what, pslverr_seen, prdata_seen, ID_VALUE));
            end
        end else begin
            apb_done++;
            if (pslverr_seen == apb_current.flags[0])
                pass(CHECK_APB);
            else
                fail(CHECK_APB, $sformatf("%s: PSLVERR %b, expected %b", what, pslverr_seen,
                                          apb_current.flags[0]));
            if (apb_current.kind == KIND_READ && apb_current.flags[1]) begin
                if (prdata_seen == apb_current.data)
                    pass(CHECK_APB);
                else
                    fail(CHECK_APB, $sformatf("%s: PRDATA 0x%08x, expected 0x%08x", what,
                                              prdata_seen, apb_current.data));
            end
        end

        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_state = APB_IDLE;
    endtask

    // Pick the probe for the first APB cycle after a reset
    // A write of zero gain while the core is down must end with PSLVERR and
    // leave OUT_GAIN alone, which the expected samples then show. Within
    // PROBE_MARGIN edges of F(0) the write could legally land, so an ID read
    // is used there instead.
    function automatic stim_event_t probe_transfer(int core_epoch, int core_edge);
        stim_event_t probe;

        probe.entry = 0;
        probe.epoch = core_epoch;
        probe.at_edge = core_edge;
        probe.flags = 8'd0;
        if (!rst_n || core_edge < FIRST_FRAME - PROBE_MARGIN) begin
            probe.kind = KIND_WRITE;
            probe.addr = {4'd0, ADDR_OUT_GAIN};
            probe.data = 32'd0;
        end else begin
            probe.kind = KIND_READ;
            probe.addr = {4'd0, ADDR_ID};
            probe.data = ID_VALUE;
        end
        return probe;
    endfunction

    // APB clock loop
    task automatic run_apb();
        int  core_epoch;
        int  core_edge;
        real edge_ns;

        forever begin
            @(posedge pclk);
            edge_ns = $realtime;
            pclk_edges++;
            core_epoch = epoch;
            core_edge = edge_num;

            #(APB_DRIVE);

            // Advance the transfer in flight
            case (apb_state)
                APB_SETUP: begin
                    apb_penable = 1'b1;
                    apb_state = APB_ACCESS;
                end
                APB_ACCESS: begin
                    if (pready_seen) begin
                        finish_transfer(core_epoch, core_edge, edge_ns);
                    end else begin
                        apb_wait++;
                        if (apb_wait > APB_TIMEOUT_CYCLES) begin
                            fail(CHECK_APB, $sformatf("%s: no PREADY in %0d cycles", transfer_name(),
                                                      APB_TIMEOUT_CYCLES), 1'b1);
                            apb_psel = 1'b0;
                            apb_penable = 1'b0;
                            apb_state = APB_IDLE;
                        end
                    end
                end
                default: ;
            endcase

            // Pull presetn low again after the second edge of power-up
            if (power_up && pclk_edges == 2) begin
                presetn = 1'b0;
                power_presetn_fall_ns = $realtime;
            end

            // Assert and release presetn
            // A reset with flag bit 0 waits for the edge that raises PREADY
            // of the transfer on the bus and falls in that same cycle, before
            // the master has seen the response.
            if (apb_reset_active) begin
                apb_reset_cycles--;
                if (apb_reset_cycles == 0) begin
                    presetn = 1'b1;
                    apb_reset_active = 1'b0;
                    apb_probe_due = 1'b1;
                    $display("[tb] APB reset released at %0.2f ns", $realtime);
                end
            end else if (apb_reset_index < apb_resets.size()
                         && !position_before(core_epoch, core_edge, apb_resets[apb_reset_index].epoch,
                                             apb_resets[apb_reset_index].at_edge)
                         && (!apb_resets[apb_reset_index].flags[0]
                             || (apb_state == APB_ACCESS && apb_pready === 1'b1))) begin
                presetn = 1'b0;
                apb_reset_active = 1'b1;
                apb_reset_cycles = int'(apb_resets[apb_reset_index].data);
                if (apb_resets[apb_reset_index].flags[0])
                    apb_resets_at_response++;
                if (apb_state != APB_IDLE)
                    apb_resets_in_transfer++;
                else
                    apb_probe_due = 1'b1;
                $display("[tb] APB reset of %s for %0d cycles, %s", event_name(apb_resets[apb_reset_index]),
                         apb_reset_cycles, bus_state());
                apb_reset_index++;
            end

            // Start a probe or the next transfer
            // A transfer in flight across a reset stays on the bus and is
            // the access of the first cycle after it, so no probe is added.
            // An idle bus gets its probe as presetn falls, so that the slave
            // sees a pending transfer all through its reset.
            if (apb_state == APB_IDLE && !power_up) begin
                if (apb_probe_due) begin
                    start_transfer(probe_transfer(core_epoch, core_edge), 1'b1);
                end else if (apb_index < apb_events.size()
                             && !position_before(core_epoch, core_edge, apb_events[apb_index].epoch,
                                                 apb_events[apb_index].at_edge)) begin
                    start_transfer(apb_events[apb_index], 1'b0);
                    apb_index++;
                end
            end
            apb_probe_due = 1'b0;

            #(APB_SAMPLE - APB_DRIVE);
            pready_seen = apb_pready === 1'b1;
            pslverr_seen = apb_pslverr === 1'b1;
            prdata_seen = apb_prdata;
            if (pclk_edges >= 3 && !(pready_seen && !pslverr_seen && apb_psel && apb_penable && !apb_pwrite)) begin
                if (apb_prdata === 32'd0)
                    pass(CHECK_PRDATA);
                else
                    fail(CHECK_PRDATA, $sformatf("%s: PRDATA 0x%08x PREADY %b PSLVERR %b outside a completing read",
                                                 position(epoch, edge_num), apb_prdata, apb_pready,
                                                 apb_pslverr));
            end
            // Check that only an access phase sees PREADY or PSLVERR
            if (pclk_edges >= 3 && apb_state != APB_ACCESS) begin
                if (apb_pready === 1'b0 && apb_pslverr === 1'b0)
                    pass(CHECK_PREADY_IDLE);
                else
                    fail(CHECK_PREADY_IDLE, $sformatf("%s: PREADY %b PSLVERR %b outside an access phase, %s",
                                                      position(epoch, edge_num), apb_pready, apb_pslverr,
                                                      bus_state()));
            end
            if (pclk_edges >= 3 && !presetn) begin
                if (apb_pready === 1'b0)
                    pass(CHECK_PREADY_RESET);
                else
                    fail(CHECK_PREADY_RESET, $sformatf("%s: PREADY %b while presetn is low",
                                                       position(epoch, edge_num), apb_pready));
            end
        end
    endtask

    // Report and end the run
    task automatic finish_run();
        check_group_t group;

        while (expect_index < expect_count) begin
            samples_missing++;
            fail(CHECK_RUN, $sformatf("sample %0d at %s lies past the end of the run", expect_index,
                                      position(int'(expect_mem[expect_index][63:60]),
                                               int'(expect_mem[expect_index][59:32]))));
            expect_index++;
        end
        if (apb_index < apb_events.size() || apb_state != APB_IDLE)
            fail(CHECK_RUN, $sformatf("%0d of %0d APB transfers done at the end of the run", apb_done,
                                      apb_events.size()), 1'b1);
        if (strobe_index < strobe_events.size())
            fail(CHECK_RUN, $sformatf("%0d of %0d strobes driven at the end of the run", strobe_index,
                                      strobe_events.size()), 1'b1);
        if (burst_index < burst_events.size()) begin
            $display("[tb] note: %0d burst words still wait at the end of the run",
                     burst_events.size() - burst_index);
            if (burst_events[burst_index].extra[31])
                fail(CHECK_ACCEPT, $sformatf("%s: word never accepted, expected at edge %0d",
                                             event_name(burst_events[burst_index]),
                                             burst_events[burst_index].extra[27:0]), 1'b1);
        end
        if (apb_reset_index < apb_resets.size())
            fail(CHECK_RUN, $sformatf("%0d of %0d APB resets applied at the end of the run", apb_reset_index,
                                      apb_resets.size()), 1'b1);

        // Print the checks by group
        $display("[tb] %0d APB transfers and %0d probes, %0d burst words and %0d probe words, %0d strobes",
                 apb_done, apb_probes, burst_index, probe_words, strobe_index);
        $display("[tb] %0d core resets (%0d with a transfer in flight), %0d APB resets (%0d with a transfer in flight, %0d on its response)",
                 core_reset_index, core_resets_in_transfer, apb_reset_index, apb_resets_in_transfer,
                 apb_resets_at_response);
        for (int i = 0; i < int'(CHECK_GROUPS); i++) begin
            group = check_group_t'(i);
            if (group_passed[group] + group_failed[group] > 0)
                $display("[tb] %s: %0d passed, %0d failed", group_name(group), group_passed[group],
                         group_failed[group]);
        end
        if (samples_missing > 0)
            $display("[tb] %0d listed samples never came", samples_missing);
        if (intervals > 0)
            $display("[tb] sample interval %0d to %0d cycles over %0d intervals", interval_min,
                     interval_max, intervals);

        // Throughput figures
        if (test_name == "workload") begin
            if (intervals == 0)
                fail(CHECK_RUN, "no sample interval to measure", 1'b1);
            $display("FIGURE sample_interval_max_cycles %0d", interval_max);
            $display("FIGURE sample_interval_min_cycles %0d", interval_min);
            $display("FIGURE active_carriers %0d", active_carriers);
        end
        $display("FIGURE cycles %0d", total_edges);

        $display("[tb] %0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        for (int i = 0; i < int'(CHECK_GROUPS); i++) begin
            group_passed[i] = 0;
            group_failed[i] = 0;
        end
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        $display("[tb] test %s, clk %0.3f ns, pclk %0.1f ns", test_name, period_ns, PCLK_PERIOD);
        load_case();

        case_loaded = 1'b1;

        if (end_epoch >= 0)
            run_core();
        finish_run();
    end

    // Pulse both resets at power-up
    // A flop behind a clock gate takes its asynchronous reset only from a
    // falling edge, which a reset held low from time 0 never gives after a
    // random start. Both resets fall at time 0 to clear the synchronizers,
    // rise so that the synchronizers fill over two edges, and fall again
    // right after the second edge, before any logic has run out of reset.
    initial begin
        #(0.5);
        rst_n = 1'b1;
        presetn = 1'b1;
    end

    // Core clock
    initial begin
        wait (case_loaded);
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // APB clock
    initial begin
        wait (case_loaded);
        #(PCLK_PHASE);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    // APB master
    initial begin
        wait (case_loaded);
        run_apb();
    end

endmodule
