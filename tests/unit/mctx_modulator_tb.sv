// Modulator unit testbench

module mctx_modulator_tb;

    localparam int F0 = 264;
    localparam int FRAME = 352;
    localparam int SWEEP_CYCLE = 288;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        running;
    logic        clear_active;
    logic [7:0]  clear_addr;
    logic [8:0]  frame_cycle;
    logic        frame_odd;
    logic        sweep_start;
    logic        sweep_boundary;
    logic [15:0] start_frac;
    logic        ts_bank;
    logic        sym_rd_req;
    logic [7:0]  sym_rd_addr;
    logic [31:0] sym_rd_data;
    logic        ctx_apb_req;
    logic        ctx_apb_write;
    logic [5:0]  ctx_apb_addr;
    logic [63:0] ctx_apb_mask;
    logic [63:0] ctx_apb_wdata;
    logic        ctx_apb_gnt;
    logic        ctx_apb_rvalid;
    logic [63:0] ctx_apb_rdata;
    logic        sample_wr_en;
    logic        sample_wr_bank;
    logic [3:0]  sample_wr_carrier;
    logic [31:0] sample_wr_data;

    // Symbol buffer port
    logic        buffer_req;
    logic        buffer_write;
    logic [7:0]  buffer_addr;
    logic [31:0] buffer_wdata;

    // Vectors
    logic [63:0] config_words [64];
    logic [31:0] symbol_words [256];
    logic [31:0] boundaries [64];
    logic [31:0] expected [16384];
    int          sample_frames;

    // Shadow of the APB words
    logic [63:0] shadow [64];
    int          passed = 0;
    int          failed = 0;
    int          edge_next = 0;

    mctx_modulator dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .running           (running),
        .clear_active      (clear_active),
        .clear_addr        (clear_addr),
        .frame_cycle       (frame_cycle),
        .frame_odd         (frame_odd),
        .sweep_start       (sweep_start),
        .sweep_boundary    (sweep_boundary),
        .start_frac        (start_frac),
        .ts_bank           (ts_bank),
        .sym_rd_req        (sym_rd_req),
        .sym_rd_addr       (sym_rd_addr),
        .sym_rd_data       (sym_rd_data),
        .ctx_apb_req       (ctx_apb_req),
        .ctx_apb_write     (ctx_apb_write),
        .ctx_apb_addr      (ctx_apb_addr),
        .ctx_apb_mask      (ctx_apb_mask),
        .ctx_apb_wdata     (ctx_apb_wdata),
        .ctx_apb_gnt       (ctx_apb_gnt),
        .ctx_apb_rvalid    (ctx_apb_rvalid),
        .ctx_apb_rdata     (ctx_apb_rdata),
        .sample_wr_en      (sample_wr_en),
        .sample_wr_bank    (sample_wr_bank),
        .sample_wr_carrier (sample_wr_carrier),
        .sample_wr_data    (sample_wr_data)
    );

    // Fill the buffer before the first sweep
    logic preload;
    logic [7:0] preload_addr;

    assign buffer_req   = preload ? 1'b1 : sym_rd_req;
    assign buffer_write = preload;
    assign buffer_addr  = preload ? preload_addr : sym_rd_addr;

    mctx_sram_256x32 u_symbol_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .req       (buffer_req),
        .write     (buffer_write),
        .addr      (buffer_addr),
        .mask      ({32{1'b1}}),
        .wdata     (buffer_wdata),
        .rdata     (sym_rd_data)
    );

    always #5 clk = ~clk;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL edge %0d: %s", edge_next, what);
            end
        end
    endtask

    // Find the boundary sweep of a sample frame
    function automatic logic [16:0] boundary_of(input int frame);
        for (int index = 0; index < 64; index++) begin
            if (boundaries[index] == 32'd0) begin
                break;
            end
            if (int'(boundaries[index][31:16]) == frame) begin
                return {1'b1, boundaries[index][15:0]};
            end
        end
        return '0;
    endfunction

    // Drive frame timing for the next edge
    int          cycle;
    int          frame;
    logic [16:0] boundary;

    always @(negedge clk) begin
        if (rst_n) begin
            clear_active = edge_next <= 255;
            clear_addr   = 8'(edge_next);
            running      = edge_next >= F0;
            cycle        = edge_next >= F0 ? (edge_next - F0) % FRAME : 0;
            frame        = edge_next >= F0 ? (edge_next - F0) / FRAME : 0;
            frame_cycle  = 9'(cycle);
            frame_odd    = frame[0];
            sweep_start  = running && cycle == SWEEP_CYCLE;
            boundary     = boundary_of(frame + 2);
            sweep_boundary = sweep_start && boundary[16];
            if (sweep_boundary) begin
                start_frac = boundary[15:0];
                ts_bank    = ~ts_bank;
            end

            preload      = edge_next < 256;
            preload_addr = 8'(edge_next);
            if (edge_next >= 1 && edge_next <= 256) begin
                buffer_wdata = symbol_words[edge_next - 1];
            end
        end
    end

    // Issue APB requests in order
    typedef struct {
        bit          write;
        logic [5:0]  addr;
        logic [63:0] mask;
        logic [63:0] data;
    } apb_op_t;

    apb_op_t     apb_queue [$];
    int          read_due = -1;
    logic [63:0] read_expect;
    int          reads_checked = 0;

    task automatic drive_apb();
        if (apb_queue.size() > 0) begin
            ctx_apb_req   = 1'b1;
            ctx_apb_write = apb_queue[0].write;
            ctx_apb_addr  = apb_queue[0].addr;
            ctx_apb_mask  = apb_queue[0].mask;
            ctx_apb_wdata = apb_queue[0].data;
        end else begin
            ctx_apb_req   = 1'b0;
            ctx_apb_write = 1'b0;
            ctx_apb_addr  = '0;
            ctx_apb_mask  = '0;
            ctx_apb_wdata = '0;
        end
    endtask

    // Observe every edge
    int sample_count = 0;
    logic [31:0] cleared_entries = '0;
    int pass_expected;
    int carrier_expected;
    int sweep_frame;

    always @(posedge clk) begin
        if (rst_n) begin
            // Symbol reads avoid the burst write edges
            if (sym_rd_req) begin
                check(frame_cycle % 11 != 5, "symbol read on a burst write edge");
            end

            // Check APB grant, read latency and data
            if (ctx_apb_rvalid) begin
                check(read_due == edge_next, "rvalid at the wrong edge");
                check(ctx_apb_rdata == read_expect, $sformatf("APB read data %h, expected %h", ctx_apb_rdata, read_expect));
                reads_checked++;
                read_due = -1;
            end else begin
                check(read_due != edge_next, "rvalid missing");
            end
            if (ctx_apb_gnt) begin
                apb_op_t op;
                op = apb_queue.pop_front();
                if (op.write) begin
                    shadow[op.addr] = (shadow[op.addr] & ~op.mask) | (op.data & op.mask);
                end else begin
                    read_due    = edge_next + 3;
                    read_expect = shadow[op.addr];
                end
            end

            // Expect zeros in every entry on the clear pass
            if (sample_wr_en && clear_active) begin
                check(sample_wr_data == '0, "nonzero sample on the clear pass");
                cleared_entries[{sample_wr_bank, sample_wr_carrier}] = 1'b1;
            end
            if (edge_next == 256) begin
                check(cleared_entries == '1, $sformatf("clear pass wrote entries %h", cleared_entries));
            end

            // Check samples in pass order, bank k mod 2
            if (sample_wr_en && !clear_active) begin
                sweep_frame      = 2 + sample_count / 16;
                carrier_expected = sample_count % 16;
                pass_expected    = F0 + FRAME * (sweep_frame - 2) + SWEEP_CYCLE + 22 * carrier_expected;
                check(edge_next < F0 + FRAME * sweep_frame, "sample written after F(k)");
                check(edge_next >= pass_expected && edge_next < pass_expected + 22, "sample outside its pass");
                check(sample_wr_carrier == 4'(carrier_expected), "sample carrier out of order");
                check(sample_wr_bank == sweep_frame[0], "sample bank is not k mod 2");
                check(sample_wr_data == expected[sample_count],
                      $sformatf("frame %0d carrier %0d sample %h, expected %h", sweep_frame, carrier_expected,
                                sample_wr_data, expected[sample_count]));
                sample_count++;
                if (sample_count % 1600 == 0) begin
                    $display("sample frame %0d done, %0d passed, %0d failed", sweep_frame, passed, failed);
                end
            end
            edge_next++;
        end
    end

    always @(negedge clk) begin
        drive_apb();
    end

    initial begin
        string path;
        apb_op_t op;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("no +vectors= given");
            $finish;
        end
        $readmemh({path, "/config.hex"}, config_words);
        $readmemh({path, "/symbols.hex"}, symbol_words);
        $readmemh({path, "/boundaries.hex"}, boundaries);
        $readmemh({path, "/expect.hex"}, expected);
        if (!$value$plusargs("frames=%d", sample_frames)) begin
            sample_frames = 40;
        end
        $display("modulator test: %0d sample frames from %s", sample_frames, path);

        // Load configuration and spare words before the first sweep
        for (int carrier = 0; carrier < 16; carrier++) begin
            for (int word = 1; word < 4; word++) begin
                op.write = 1'b1;
                op.addr  = 6'(4 * carrier + word);
                op.mask  = '1;
                op.data  = config_words[4 * carrier + word];
                apb_queue.push_back(op);
            end
        end

        ts_bank        = 1'b0;
        start_frac     = '0;
        preload        = 1'b0;
        sweep_start    = 1'b0;
        sweep_boundary = 1'b0;
        running        = 1'b0;
        clear_active   = 1'b1;
        clear_addr     = '0;
        frame_cycle    = '0;
        frame_odd      = 1'b0;
        buffer_wdata   = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Mix reads and masked writes into the passes
        wait (edge_next == F0 + SWEEP_CYCLE + 100);
        $display("configuration loaded, queue %0d", apb_queue.size());
        for (int index = 0; index < 200; index++) begin
            repeat (37 + index % 13) @(negedge clk);
            op.addr  = 6'(4 * (index % 16) + 1 + index % 3);
            op.write = index % 3 == 2 && index % 2 == 0;
            op.mask  = {{32{index[2]}}, {32{~index[2]}}};
            op.data  = {$urandom(), $urandom()};
            if (op.addr[1:0] != 2'd3) begin
                op.write = 1'b0;
            end
            apb_queue.push_back(op);
        end

        wait (sample_count == 16 * (sample_frames - 1));
        repeat (10) @(posedge clk);
        check(reads_checked > 100, "too few APB reads checked");
        check(apb_queue.size() == 0, "APB requests left waiting");
        $display("%0d APB reads checked, %0d samples checked", reads_checked, sample_count);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
