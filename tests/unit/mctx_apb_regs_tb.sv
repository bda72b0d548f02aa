// APB slave and register block testbench

`timescale 1ns/1ps

module mctx_apb_regs_tb;

    localparam realtime CORE_HALF     = 3.55;
    localparam realtime APB_PERIOD    = 20.0;
    localparam realtime CORE_RESET_NS = 80.0;
    localparam realtime APB_RESET_NS  = 3 * APB_PERIOD;
    localparam logic [31:0] ID_VALUE  = 32'h4d435458;

    // Clocks
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    initial begin
        forever #(CORE_HALF) clk = ~clk;
    end

    initial begin
        #(0.1 * ($urandom % 200));
        forever #(APB_PERIOD / 2) pclk = ~pclk;
    end

    // Ports
    logic        rst_n       = 1'b1;
    logic        presetn     = 1'b1;
    logic        test_mode   = 1'b0;
    logic        scan_en     = 1'b0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = 12'd0;
    logic [31:0] apb_pwdata  = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic        xfer_req;
    logic        xfer_write;
    logic [11:0] xfer_addr;
    logic [31:0] xfer_wdata;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;
    logic        xfer_err;

    logic        ts_bank        = 1'b0;
    logic        window_closed  = 1'b0;
    logic        strobe_dropped = 1'b0;
    logic [15:0] carrier_en;
    logic [15:0] out_gain;

    logic        ctx_apb_req;
    logic        ctx_apb_write;
    logic [5:0]  ctx_apb_addr;
    logic [63:0] ctx_apb_mask;
    logic [63:0] ctx_apb_wdata;
    logic        ctx_apb_gnt;
    logic        ctx_apb_rvalid;
    logic [63:0] ctx_apb_rdata;
    logic        coef_apb_req;
    logic        coef_apb_write;
    logic [7:0]  coef_apb_addr;
    logic [31:0] coef_apb_wdata;
    logic        coef_apb_gnt;
    logic        coef_apb_rvalid;
    logic [31:0] coef_apb_rdata;
    logic        bin_wr_en;
    logic [3:0]  bin_wr_carrier;
    logic        bin_wr_bank;
    logic [5:0]  bin_wr_value;

    // Core reset and clear pass
    logic       core_rst_n;
    logic [8:0] edge_count;
    logic       running;

    mctx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            edge_count <= 9'd0;
            running    <= 1'b0;
        end else begin
            if (!running) begin
                edge_count <= edge_count + 9'd1;
            end
            running <= running | (edge_count == 9'd263);
        end
    end

    // Units under test
    mctx_apb u_apb (
        .pclk        (pclk),
        .presetn     (presetn),
        .test_mode   (test_mode),
        .core_rst_n  (rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .xfer_req    (xfer_req),
        .xfer_write  (xfer_write),
        .xfer_addr   (xfer_addr),
        .xfer_wdata  (xfer_wdata),
        .xfer_ack    (xfer_ack),
        .xfer_rdata  (xfer_rdata),
        .xfer_err    (xfer_err)
    );

    mctx_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .xfer_req        (xfer_req),
        .xfer_write      (xfer_write),
        .xfer_addr       (xfer_addr),
        .xfer_wdata      (xfer_wdata),
        .xfer_ack        (xfer_ack),
        .xfer_rdata      (xfer_rdata),
        .xfer_err        (xfer_err),
        .running         (running),
        .ts_bank         (ts_bank),
        .window_closed   (window_closed),
        .strobe_dropped  (strobe_dropped),
        .carrier_en      (carrier_en),
        .out_gain        (out_gain),
        .ctx_apb_req     (ctx_apb_req),
        .ctx_apb_write   (ctx_apb_write),
        .ctx_apb_addr    (ctx_apb_addr),
        .ctx_apb_mask    (ctx_apb_mask),
        .ctx_apb_wdata   (ctx_apb_wdata),
        .ctx_apb_gnt     (ctx_apb_gnt),
        .ctx_apb_rvalid  (ctx_apb_rvalid),
        .ctx_apb_rdata   (ctx_apb_rdata),
        .coef_apb_req    (coef_apb_req),
        .coef_apb_write  (coef_apb_write),
        .coef_apb_addr   (coef_apb_addr),
        .coef_apb_wdata  (coef_apb_wdata),
        .coef_apb_gnt    (coef_apb_gnt),
        .coef_apb_rvalid (coef_apb_rvalid),
        .coef_apb_rdata  (coef_apb_rdata),
        .bin_wr_en       (bin_wr_en),
        .bin_wr_carrier  (bin_wr_carrier),
        .bin_wr_bank     (bin_wr_bank),
        .bin_wr_value    (bin_wr_value)
    );

    // Memory port model
    // Each request is held off for a random number of cycles to stand in for
    // the datapath, or indefinitely while the freeze flag is set.
    int   ctx_hold_max  = 3;
    int   coef_hold_max = 3;
    int   ctx_hold      = 0;
    int   coef_hold     = 0;
    int   ctx_waited    = 0;
    int   coef_waited   = 0;
    logic ctx_freeze    = 1'b0;
    logic coef_freeze   = 1'b0;
    int   ctx_grants    = 0;
    int   coef_grants   = 0;

    assign ctx_apb_gnt  = ctx_apb_req & ~ctx_freeze & (ctx_waited >= ctx_hold);
    assign coef_apb_gnt = coef_apb_req & ~coef_freeze & (coef_waited >= coef_hold);

    always @(posedge clk) begin
        ctx_waited  <= (ctx_apb_req & ~ctx_apb_gnt) ? ctx_waited + 1 : 0;
        coef_waited <= (coef_apb_req & ~coef_apb_gnt) ? coef_waited + 1 : 0;
        if (ctx_apb_gnt) begin
            ctx_hold   <= $urandom_range(ctx_hold_max, 0);
            ctx_grants <= ctx_grants + 1;
        end
        if (coef_apb_gnt) begin
            coef_hold   <= $urandom_range(coef_hold_max, 0);
            coef_grants <= coef_grants + 1;
        end
    end

    mctx_sram_64x64 u_context (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .req       (ctx_apb_gnt),
        .write     (ctx_apb_write),
        .addr      (ctx_apb_addr),
        .mask      (ctx_apb_mask),
        .wdata     (ctx_apb_wdata),
        .rdata     (ctx_apb_rdata)
    );

    mctx_sram_256x32 u_coef (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .req       (coef_apb_gnt),
        .write     (coef_apb_write),
        .addr      (coef_apb_addr),
        .mask      (32'hffffffff),
        .wdata     (coef_apb_wdata),
        .rdata     (coef_apb_rdata)
    );

    logic [2:0] ctx_read_pipe;
    logic [2:0] coef_read_pipe;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctx_read_pipe  <= 3'd0;
            coef_read_pipe <= 3'd0;
        end else begin
            ctx_read_pipe  <= {ctx_read_pipe[1:0], ctx_apb_gnt & ~ctx_apb_write};
            coef_read_pipe <= {coef_read_pipe[1:0], coef_apb_gnt & ~coef_apb_write};
        end
    end

    assign ctx_apb_rvalid  = ctx_read_pipe[2];
    assign coef_apb_rvalid = coef_read_pipe[2];

    // Results
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40) begin
                $display("[tb] FAIL at %0.2f ns: %s", $realtime, what);
            end
        end
    endfunction

    function automatic void violation(input string what);
        failed++;
        if (failed <= 40) begin
            $display("[tb] FAIL at %0.2f ns: %s", $realtime, what);
        end
    endfunction

    // Expected state
    logic [15:0] exp_carrier_en = 16'd0;
    logic [15:0] exp_out_gain   = 16'h1000;
    logic        exp_sticky     = 1'b0;
    logic [31:0] exp_lo   [16][2];
    logic [5:0]  exp_hi   [16][2];
    logic [31:0] exp_coef [160];
    logic [5:0]  bin_map  [16][2];

    // Protocol monitors
    int   presetn_falls = 0;
    logic monitors_on   = 1'b0;

    always @(negedge presetn) begin
        presetn_falls++;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        #0.01;
        if (monitors_on && apb_pready) begin
            violation("apb_pready high while presetn is low");
        end
    end

    logic [31:0] last_rdata;
    logic        last_err;
    logic        last_ack;
    logic        last_req;
    logic        last_write;
    logic [11:0] last_addr;
    logic [31:0] last_wdata;

    always @(posedge pclk) begin
        if (monitors_on) begin
            if (!presetn && apb_pready) begin
                violation("apb_pready high while presetn is low");
            end
            if (apb_prdata != 32'd0 && !(apb_pready && apb_psel && apb_penable && !apb_pwrite && !apb_pslverr)) begin
                violation("apb_prdata not 0 outside a completing read");
            end
            if (xfer_req && last_req && {xfer_write, xfer_addr, xfer_wdata} != {last_write, last_addr, last_wdata}) begin
                violation("request payload changed while xfer_req is high");
            end
        end
        last_req   <= xfer_req & monitors_on;
        last_write <= xfer_write;
        last_addr  <= xfer_addr;
        last_wdata <= xfer_wdata;
    end

    always @(posedge xfer_req) begin
        if (monitors_on && xfer_ack) begin
            violation("xfer_req raised while xfer_ack is high");
        end
    end

    always @(posedge clk) begin
        if (monitors_on && xfer_ack && last_ack && {xfer_rdata, xfer_err} != {last_rdata, last_err}) begin
            violation("response changed while xfer_ack is high");
        end
        last_ack   <= xfer_ack;
        last_rdata <= xfer_rdata;
        last_err   <= xfer_err;
    end

    logic        ctx_write_granted  = 1'b0;
    logic        coef_write_granted = 1'b0;
    logic [63:0] ctx_granted_data;
    logic [31:0] coef_granted_data;

    always @(posedge clk) begin
        if (monitors_on) begin
            if (ctx_write_granted && ctx_apb_wdata != ctx_granted_data) begin
                violation("context write data changed in the cycle after the grant");
            end
            if (coef_write_granted && coef_apb_wdata != coef_granted_data) begin
                violation("coefficient write data changed in the cycle after the grant");
            end
            if (ctx_apb_gnt && ctx_apb_addr[1:0] != 2'b01 && ctx_apb_addr[1:0] != 2'b10) begin
                violation("context access outside the configuration words");
            end
            if (coef_apb_gnt && coef_apb_addr >= 8'd160) begin
                violation("coefficient access past word 159");
            end
            if (ctx_apb_gnt && ctx_apb_write && ctx_apb_mask != 64'd0) begin
                if (window_closed || ctx_apb_addr[1] == ts_bank) begin
                    violation("configuration write took effect while refused");
                end
                if (ctx_apb_mask != 64'h00000000ffffffff && ctx_apb_mask != 64'h0000003f00000000) begin
                    violation("configuration write mask is not one field");
                end
            end
            if (bin_wr_en != (ctx_apb_gnt & ctx_apb_write & ctx_apb_mask[32])) begin
                violation("bin_wr_en does not match the granted bin write");
            end
            if (bin_wr_en) begin
                if (bin_wr_carrier != ctx_apb_addr[5:2] || bin_wr_bank != ctx_apb_addr[1] || bin_wr_value != ctx_apb_wdata[37:32]) begin
                    violation("bin_wr fields do not match the memory write");
                end
                bin_map[bin_wr_carrier][bin_wr_bank] <= bin_wr_value;
            end
        end
        ctx_write_granted  <= ctx_apb_gnt & ctx_apb_write & monitors_on;
        coef_write_granted <= coef_apb_gnt & coef_apb_write & monitors_on;
        ctx_granted_data   <= ctx_apb_wdata;
        coef_granted_data  <= coef_apb_wdata;
    end

    // APB master
    // A falling presetn resets the master too, which ends the transfer
    // without completion.
    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err, output logic aborted,
                              output realtime ready_edge);
        int resets_at_start;
        int cycles;

        resets_at_start = presetn_falls;
        rdata      = 32'd0;
        err        = 1'b0;
        aborted    = 1'b0;
        ready_edge = 0.0;

        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = wdata;
        @(posedge pclk);
        #1;
        if (presetn_falls != resets_at_start) begin
            aborted = 1'b1;
            return;
        end
        apb_penable = 1'b1;

        cycles = 0;
        forever begin
            @(posedge pclk);
            if (presetn_falls != resets_at_start) begin
                aborted = 1'b1;
                break;
            end
            if (apb_pready) begin
                rdata      = apb_prdata;
                err        = apb_pslverr;
                ready_edge = $realtime - APB_PERIOD;
                break;
            end
            cycles++;
            if (cycles > 500) begin
                violation($sformatf("transfer to 0x%03x never completed", addr));
                aborted = 1'b1;
                break;
            end
        end
        #1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic next_apb_cycle();
        @(posedge pclk);
        #1;
    endtask

    // Expected outcome of one access
    // The frame signals are held still for the whole transfer, so the result
    // follows from the address and the state at the start.
    task automatic checked_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic use_model = 1'b0, input logic model_err = 1'b0,
                                  input logic [31:0] model_rdata = 32'd0);
        logic [31:0] rdata;
        logic        err;
        logic        aborted;
        realtime     ready_edge;
        logic        aligned;
        logic        exp_err;
        logic [31:0] exp_rdata;
        int          carrier;
        int          bank;
        int          word;
        string       direction;

        aligned   = addr[1:0] == 2'd0;
        exp_err   = 1'b1;
        exp_rdata = 32'd0;
        carrier   = int'(addr[7:4]);
        bank      = int'(addr[3]);
        word      = int'(addr[9:2]);

        if (running && aligned && addr[11:4] == 8'h00) begin
            exp_err = 1'b0;
            case (addr[3:2])
                2'd0: exp_rdata = ID_VALUE;
                2'd1: exp_rdata = {28'd0, 1'b1, exp_sticky, window_closed, ts_bank};
                2'd2: exp_rdata = {16'd0, exp_carrier_en};
                default: exp_rdata = {16'd0, exp_out_gain};
            endcase
        end else if (running && aligned && addr[11:8] == 4'h1) begin
            exp_err   = write && (window_closed || bank == int'(ts_bank));
            exp_rdata = addr[2] ? {26'd0, exp_hi[carrier][bank]} : exp_lo[carrier][bank];
        end else if (running && aligned && addr[11:10] == 2'b01 && word < 160) begin
            exp_err   = 1'b0;
            exp_rdata = exp_coef[word];
        end
        if (write || exp_err) begin
            exp_rdata = 32'd0;
        end
        if (use_model) begin
            check(model_err == exp_err && model_rdata == exp_rdata,
                  $sformatf("model gives 0x%03x PSLVERR %0d data 0x%08x", addr, model_err, model_rdata));
            exp_err   = model_err;
            exp_rdata = model_rdata;
        end

        apb_access(write, addr, wdata, rdata, err, aborted, ready_edge);
        check(!aborted, $sformatf("access to 0x%03x completes", addr));
        direction = write ? "write" : "read";
        check(err == exp_err, $sformatf("%s 0x%03x PSLVERR %0d, expected %0d", direction, addr, err, exp_err));
        check(rdata == exp_rdata, $sformatf("%s 0x%03x data 0x%08x, expected 0x%08x", direction, addr, rdata, exp_rdata));

        if (write && !exp_err) begin
            if (addr[11:8] == 4'h1) begin
                if (addr[2]) begin
                    exp_hi[carrier][bank] = wdata[5:0];
                end else begin
                    exp_lo[carrier][bank] = wdata;
                end
            end else if (addr[11:10] == 2'b01) begin
                exp_coef[word] = wdata;
            end else if (addr[3:2] == 2'd1 && wdata[2]) begin
                exp_sticky = 1'b0;
            end else if (addr[3:2] == 2'd2) begin
                exp_carrier_en = wdata[15:0];
            end else if (addr[3:2] == 2'd3) begin
                exp_out_gain = wdata[15:0];
            end
        end
        check(carrier_en == exp_carrier_en, $sformatf("carrier_en 0x%04x, expected 0x%04x", carrier_en, exp_carrier_en));
        check(out_gain == exp_out_gain, $sformatf("out_gain 0x%04x, expected 0x%04x", out_gain, exp_out_gain));
    endtask

    task automatic expect_refused(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input string what);
        logic [31:0] rdata;
        logic        err;
        logic        aborted;
        realtime     ready_edge;

        apb_access(write, addr, wdata, rdata, err, aborted, ready_edge);
        check(!aborted && err && rdata == 32'd0, $sformatf("%s: 0x%03x ends with PSLVERR (err %0d, data 0x%08x)", what, addr, err, rdata));
    endtask

    task automatic pulse_strobe_dropped();
        @(negedge clk);
        strobe_dropped = 1'b1;
        @(negedge clk);
        strobe_dropped = 1'b0;
        exp_sticky = 1'b1;
    endtask

    function automatic logic [11:0] cfg_addr(input int carrier, input int bank, input int high);
        return 12'h100 + 12'(16 * carrier + 8 * bank + 4 * high);
    endfunction

    // Reset sweep
    // One transfer is started on a pclk edge and a reset of the given kind is
    // asserted at the offset, at its minimum length. The first access starts in
    // the cycle in which the reset ends.
    localparam int KIND_CORE = 0;
    localparam int KIND_APB  = 1;
    localparam int KIND_BOTH = 2;

    localparam int OP_GAIN_WRITE = 0;
    localparam int OP_BIN_WRITE  = 1;
    localparam int OP_COEF_READ  = 2;
    localparam int OP_SLOW_WRITE = 3;

    string kind_name [3] = '{"core", "APB", "core and APB"};
    string op_name   [4] = '{"an OUT_GAIN write", "a CFG_HI write", "a COEF read", "a CFG_LO write with a slow grant"};
    int    outcome_count [3];
    int    abandoned;

    always @(posedge clk) begin
        if (u_regs.respond && !(u_regs.req_seen && !u_regs.dropped)) begin
            abandoned++;
        end
    end

    task automatic reset_pulse(input int kind, input realtime offset, output realtime fall, output realtime reset_end);
        #(offset);
        fall = $realtime;
        if (kind != KIND_APB) begin
            rst_n = 1'b0;
        end
        if (kind != KIND_CORE) begin
            presetn = 1'b0;
        end
        if (kind == KIND_BOTH) begin
            #(APB_RESET_NS);
            presetn = 1'b1;
            #(CORE_RESET_NS - APB_RESET_NS);
            rst_n = 1'b1;
        end else if (kind == KIND_CORE) begin
            #(CORE_RESET_NS);
            rst_n = 1'b1;
        end else begin
            #(APB_RESET_NS);
            presetn = 1'b1;
        end
        reset_end = $realtime;
    endtask

    task automatic reset_case(input int kind, input int op, input realtime offset);
        logic [11:0] addr;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic        err;
        logic        aborted;
        realtime     ready_edge;
        realtime     fall;
        realtime     reset_end;
        logic [31:0] after_rdata;
        logic        after_err;
        logic        after_aborted;
        realtime     after_edge;
        logic        completed;
        logic        write;
        int          carrier;
        int          word;
        string       name;

        name      = $sformatf("kind %0d op %0d offset %0.1f", kind, op, offset);
        carrier   = $urandom_range(15, 0);
        word      = $urandom_range(159, 0);
        new_value = $urandom;
        write     = op != OP_COEF_READ;
        ctx_hold_max = (op == OP_SLOW_WRITE) ? 0 : 3;
        ctx_hold     = (op == OP_SLOW_WRITE) ? 30 : 0;

        case (op)
            OP_GAIN_WRITE: begin
                addr      = 12'h00c;
                old_value = {16'd0, exp_out_gain};
                new_value = {16'd0, new_value[15:0]};
            end
            OP_BIN_WRITE: begin
                addr      = cfg_addr(carrier, 1, 1);
                old_value = {26'd0, exp_hi[carrier][1]};
                new_value = {26'd0, new_value[5:0]};
            end
            OP_COEF_READ: begin
                addr      = 12'h400 + 12'(4 * word);
                old_value = exp_coef[word];
            end
            default: begin
                addr      = cfg_addr(carrier, 1, 0);
                old_value = exp_lo[carrier][1];
            end
        endcase

        next_apb_cycle();
        fork
            apb_access(write, addr, new_value, rdata, err, aborted, ready_edge);
            reset_pulse(kind, offset, fall, reset_end);
        join
        check($realtime - reset_end < 0.5, {name, ": master idle when the reset ends"});

        // Judge the transfer in flight
        if (aborted) begin
            outcome_count[2]++;
        end else if (err) begin
            outcome_count[1]++;
        end else begin
            outcome_count[0]++;
        end
        completed = !aborted && (kind == KIND_APB ? 1'b1 : ready_edge < fall);
        if (kind != KIND_APB && !aborted && ready_edge > fall) begin
            check(err && rdata == 32'd0, {name, ": transfer in flight ends with PSLVERR"});
        end
        if (kind == KIND_APB && !aborted) begin
            check(ready_edge + APB_PERIOD < fall, {name, ": transfer completed only before presetn"});
        end
        if (completed) begin
            check(!err, {name, ": completed transfer has no error"});
            if (!write) begin
                check(rdata == old_value, $sformatf("%s: read 0x%08x, expected 0x%08x", name, rdata, old_value));
            end
        end

        // Access in the first cycle after the reset
        apb_access(1'b0, addr, 32'd0, after_rdata, after_err, after_aborted, after_edge);
        check(!after_aborted, {name, ": first access after the reset completes"});
        if (kind == KIND_APB) begin
            check(!after_err, {name, ": first access after presetn is served"});
        end else begin
            check(after_err && after_rdata == 32'd0, {name, ": first access after rst_n ends with PSLVERR"});
            expect_refused(1'b1, 12'h008, 32'hffff, {name, ": write during the clear pass"});
            wait (running);
            #0.01;
            apb_access(1'b0, addr, 32'd0, after_rdata, after_err, after_aborted, after_edge);
            check(!after_aborted && !after_err, {name, ": first access after running is served"});
            exp_carrier_en = 16'd0;
            exp_out_gain   = 16'h1000;
            exp_sticky     = 1'b0;
        end

        // Judge the effect
        if (op == OP_GAIN_WRITE && kind != KIND_APB) begin
            check(after_rdata == 32'h1000, $sformatf("%s: OUT_GAIN 0x%08x after core reset", name, after_rdata));
        end else if (write && completed) begin
            check(after_rdata == new_value, $sformatf("%s: 0x%08x after a completed write, expected 0x%08x", name, after_rdata, new_value));
        end else if (write) begin
            check(after_rdata == old_value || after_rdata == new_value,
                  $sformatf("%s: 0x%08x is neither old 0x%08x nor new 0x%08x", name, after_rdata, old_value, new_value));
        end else begin
            check(after_rdata == old_value, $sformatf("%s: 0x%08x read back, expected 0x%08x", name, after_rdata, old_value));
        end

        case (op)
            OP_GAIN_WRITE: exp_out_gain = after_rdata[15:0];
            OP_BIN_WRITE:  exp_hi[carrier][1] = after_rdata[5:0];
            OP_SLOW_WRITE: exp_lo[carrier][1] = after_rdata;
            default: ;
        endcase

        // Confirm that the next ordinary access is served
        ctx_hold_max = 3;
        ctx_hold     = 0;
        checked_access(1'b0, 12'h000, 32'd0);
        check(carrier_en == exp_carrier_en && out_gain == exp_out_gain, {name, ": register outputs after the reset"});
    endtask

    // Test sequence
    logic [11:0] unmapped_list [14] = '{12'h001, 12'h002, 12'h003, 12'h010, 12'h0fc, 12'h102, 12'h1fd, 12'h200,
                                        12'h3fc, 12'h401, 12'h680, 12'h7fc, 12'h800, 12'hffc};
    logic [31:0] rdata;
    logic        err;
    logic        aborted;
    realtime     ready_edge;
    int          grants_before;
    string       vector_path;
    int          vector_file;
    int          vector_count;
    logic        vector_write;
    logic [11:0] vector_addr;
    logic [31:0] vector_wdata;
    logic        vector_bank;
    logic        vector_closed;
    logic        vector_pulse;
    logic        vector_err;
    logic [31:0] vector_rdata;

    // Start from the random state with both resets high for a few edges, so
    // that the reset synchronizers are released and every asynchronous reset
    // then sees a real falling edge. Checks start with the reset.
    initial begin
        $assertoff;
        #(4 * APB_PERIOD);
        rst_n       = 1'b0;
        presetn     = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        #0.5;
        monitors_on = 1'b1;
        $asserton;
        for (int carrier = 0; carrier < 16; carrier++) begin
            for (int bank = 0; bank < 2; bank++) begin
                exp_lo[carrier][bank]  = 32'd0;
                exp_hi[carrier][bank]  = 6'd0;
                bin_map[carrier][bank] = 6'd0;
            end
        end
        for (int word = 0; word < 160; word++) begin
            exp_coef[word] = 32'd0;
        end

        // Power-up with both resets low
        $display("[tb] power-up reset");
        #(200.0);
        check(!apb_pready, "apb_pready low while presetn is low");
        next_apb_cycle();
        presetn = 1'b1;
        #0.5;
        apb_access(1'b0, 12'h000, 32'd0, rdata, err, aborted, ready_edge);
        check(!aborted && err && rdata == 32'd0, "first access after presetn with the core in reset ends with PSLVERR");
        expect_refused(1'b1, 12'h00c, 32'h1234, "write with the core in reset");
        next_apb_cycle();
        rst_n = 1'b1;
        #0.5;
        apb_access(1'b0, 12'h000, 32'd0, rdata, err, aborted, ready_edge);
        check(!aborted && err && rdata == 32'd0, "first access after rst_n ends with PSLVERR");
        expect_refused(1'b0, 12'h00c, 32'd0, "read during the clear pass");
        wait (running);
        #0.01;
        checked_access(1'b0, 12'h000, 32'd0);
        checked_access(1'b0, 12'h00c, 32'd0);
        checked_access(1'b0, 12'h008, 32'd0);
        checked_access(1'b0, 12'h004, 32'd0);

        // Fixed registers
        $display("[tb] ID and STATUS");
        checked_access(1'b1, 12'h000, 32'hffffffff);
        checked_access(1'b0, 12'h000, 32'd0);
        for (int state = 0; state < 4; state++) begin
            @(negedge clk);
            ts_bank       = state[0];
            window_closed = state[1];
            checked_access(1'b0, 12'h004, 32'd0);
        end
        @(negedge clk);
        ts_bank       = 1'b0;
        window_closed = 1'b0;
        pulse_strobe_dropped();
        checked_access(1'b0, 12'h004, 32'd0);
        checked_access(1'b1, 12'h004, 32'hfffffffb);
        checked_access(1'b0, 12'h004, 32'd0);
        checked_access(1'b1, 12'h004, 32'h00000004);
        checked_access(1'b0, 12'h004, 32'd0);

        $display("[tb] CARRIER_EN and OUT_GAIN");
        checked_access(1'b1, 12'h008, 32'hffffffff);
        checked_access(1'b0, 12'h008, 32'd0);
        checked_access(1'b1, 12'h00c, 32'hffffffff);
        checked_access(1'b0, 12'h00c, 32'd0);
        for (int index = 0; index < 8; index++) begin
            checked_access(1'b1, 12'h008, $urandom);
            checked_access(1'b1, 12'h00c, $urandom);
            checked_access(1'b0, 12'h008, 32'd0);
            checked_access(1'b0, 12'h00c, 32'd0);
        end

        // Configuration words of both banks
        $display("[tb] CFG_LO and CFG_HI");
        for (int bank = 0; bank < 2; bank++) begin
            @(negedge clk);
            ts_bank = !bank[0];
            for (int carrier = 0; carrier < 16; carrier++) begin
                checked_access(1'b1, cfg_addr(carrier, bank, 0), $urandom);
                checked_access(1'b1, cfg_addr(carrier, bank, 1), $urandom | 32'hffffffc0);
            end
        end
        for (int bank = 0; bank < 2; bank++) begin
            for (int carrier = 0; carrier < 16; carrier++) begin
                checked_access(1'b0, cfg_addr(carrier, bank, 0), 32'd0);
                checked_access(1'b0, cfg_addr(carrier, bank, 1), 32'd0);
            end
        end

        $display("[tb] configuration write rules");
        for (int state = 0; state < 4; state++) begin
            @(negedge clk);
            ts_bank       = state[0];
            window_closed = state[1];
            for (int bank = 0; bank < 2; bank++) begin
                checked_access(1'b1, cfg_addr(5, bank, 0), $urandom);
                checked_access(1'b1, cfg_addr(5, bank, 1), $urandom);
                checked_access(1'b0, cfg_addr(5, bank, 0), 32'd0);
                checked_access(1'b0, cfg_addr(5, bank, 1), 32'd0);
            end
        end

        // Window and bank judged at the grant edge
        $display("[tb] window change while a write waits for its grant");
        for (int change = 0; change < 3; change++) begin
            logic [31:0] value;
            logic        expect_error;

            value = $urandom;
            @(negedge clk);
            ts_bank       = 1'b0;
            window_closed = change == 2;
            ctx_freeze    = 1'b1;
            expect_error  = change != 2;
            next_apb_cycle();
            fork
                apb_access(1'b1, cfg_addr(9, 1, 0), value, rdata, err, aborted, ready_edge);
                begin
                    wait (ctx_apb_req);
                    repeat (3) @(negedge clk);
                    if (change == 0) begin
                        window_closed = 1'b1;
                    end else if (change == 1) begin
                        ts_bank = 1'b1;
                    end else begin
                        window_closed = 1'b0;
                    end
                    @(negedge clk);
                    ctx_freeze = 1'b0;
                end
            join
            check(!aborted && err == expect_error, $sformatf("change %0d: PSLVERR %0d, expected %0d", change, err, expect_error));
            if (!expect_error) begin
                exp_lo[9][1] = value;
            end
            @(negedge clk);
            ts_bank       = 1'b0;
            window_closed = 1'b0;
            checked_access(1'b0, cfg_addr(9, 1, 0), 32'd0);
        end

        // Coefficients
        $display("[tb] COEF words");
        for (int word = 0; word < 160; word++) begin
            checked_access(1'b1, 12'h400 + 12'(4 * word), $urandom);
        end
        for (int word = 0; word < 160; word++) begin
            checked_access(1'b0, 12'h400 + 12'(4 * word), 32'd0);
        end

        $display("[tb] unmapped addresses");
        grants_before = ctx_grants + coef_grants;
        foreach (unmapped_list[index]) begin
            checked_access(1'b0, unmapped_list[index], 32'd0);
            checked_access(1'b1, unmapped_list[index], 32'hffffffff);
        end
        check(ctx_grants + coef_grants == grants_before, "no memory access for an unmapped address");

        // Replay of the model vectors
        if ($value$plusargs("vectors=%s", vector_path)) begin
            $display("[tb] model vectors from %s", vector_path);
            checked_access(1'b1, 12'h004, 32'h00000004);
            checked_access(1'b1, 12'h008, 32'h00000000);
            checked_access(1'b1, 12'h00c, 32'h00001000);
            vector_file  = $fopen(vector_path, "r");
            vector_count = 0;
            check(vector_file != 0, "vector file opens");
            while (vector_file != 0 && $fscanf(vector_file, "%h %h %h %h %h %h %h %h\n", vector_write, vector_addr, vector_wdata,
                                               vector_bank, vector_closed, vector_pulse, vector_err, vector_rdata) == 8) begin
                if (vector_bank != ts_bank || vector_closed != window_closed) begin
                    @(negedge clk);
                    ts_bank       = vector_bank;
                    window_closed = vector_closed;
                end
                if (vector_pulse) begin
                    pulse_strobe_dropped();
                end
                ctx_hold_max  = $urandom_range(8, 0);
                coef_hold_max = $urandom_range(8, 0);
                checked_access(vector_write, vector_addr, vector_wdata, 1'b1, vector_err, vector_rdata);
                vector_count++;
            end
            check(vector_count > 0, "model vectors replayed");
            $display("[tb]   %0d accesses", vector_count);
        end else begin
            $display("[tb] no model vectors given");
        end

        // Random traffic
        $display("[tb] random traffic");
        for (int index = 0; index < 3000; index++) begin
            logic [11:0] addr;
            int          pick;

            pick = $urandom_range(9, 0);
            case (pick)
                0, 1:    addr = {8'h00, $urandom_range(3, 0) == 0 ? 2'd1 : 2'($urandom_range(3, 0)), 2'd0};
                2, 3, 4: addr = cfg_addr($urandom_range(15, 0), $urandom_range(1, 0), $urandom_range(1, 0));
                5, 6, 7: addr = 12'h400 + 12'(4 * $urandom_range(159, 0));
                8:       addr = 12'($urandom);
                default: addr = 12'h400 + 12'(4 * $urandom_range(255, 150));
            endcase
            if (pick == 0 && addr == 12'h004 && $urandom_range(1, 0) == 1) begin
                pulse_strobe_dropped();
            end
            if ($urandom_range(7, 0) == 0) begin
                @(negedge clk);
                ts_bank       = $urandom_range(1, 0) == 1;
                window_closed = $urandom_range(3, 0) == 0;
            end
            ctx_hold_max  = $urandom_range(8, 0);
            coef_hold_max = $urandom_range(8, 0);
            checked_access($urandom_range(1, 0) == 1, addr, $urandom);
            repeat ($urandom_range(2, 0)) next_apb_cycle();
            if (index % 1000 == 999) begin
                $display("[tb]   %0d transfers", index + 1);
            end
        end
        ctx_hold_max  = 3;
        coef_hold_max = 3;
        @(negedge clk);
        ts_bank       = 1'b0;
        window_closed = 1'b0;

        // Resets in every cycle of a transfer
        for (int kind = 0; kind < 3; kind++) begin
            for (int op = 0; op < 4; op++) begin
                realtime span;
                realtime step;
                int      cases;

                span  = (op == OP_SLOW_WRITE) ? 380.0 : 160.0;
                step  = (op == OP_SLOW_WRITE) ? 5.0 : 2.5;
                cases = 0;
                outcome_count = '{0, 0, 0};
                abandoned     = 0;
                for (int point = 0; 0.3 + point * step < span; point++) begin
                    reset_case(kind, op, 0.3 + point * step);
                    cases++;
                end
                $display("[tb] %s reset during %s: %0d cases, %0d completed, %0d PSLVERR, %0d cut off, %0d responses without acknowledge",
                         kind_name[kind], op_name[op], cases, outcome_count[0], outcome_count[1], outcome_count[2], abandoned);
            end
        end

        // Map registers against the written bins
        $display("[tb] bin map");
        for (int carrier = 0; carrier < 16; carrier++) begin
            for (int bank = 0; bank < 2; bank++) begin
                check(bin_map[carrier][bank] == exp_hi[carrier][bank],
                      $sformatf("bin map of carrier %0d bank %0d is %0d, expected %0d", carrier, bank, bin_map[carrier][bank], exp_hi[carrier][bank]));
            end
        end

        $display("[tb] %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(20_000_000.0);
        $display("[tb] FAIL: simulation timed out");
        $display("[tb] %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
