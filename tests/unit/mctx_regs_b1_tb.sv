// Burst drop flag testbench of stepping B1

`timescale 1ns/1ps

module mctx_regs_b1_tb;

    localparam realtime CORE_HALF   = 3.55;
    localparam realtime DRIVE_DELAY = 1.0;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [31:0] RUNNING     = 32'h8;
    localparam logic [31:0] DROP_BIT    = 32'h10;
    localparam int ACK_TIMEOUT = 64;

    logic clk = 1'b0;

    initial begin
        forever #(CORE_HALF) clk = ~clk;
    end

    // Ports
    logic        rst_n      = 1'b0;
    logic        xfer_req   = 1'b0;
    logic        xfer_write = 1'b0;
    logic [11:0] xfer_addr  = 12'd0;
    logic [31:0] xfer_wdata = 32'd0;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;
    logic        xfer_err;
    logic        running    = 1'b0;
    logic        word_drop  = 1'b0;
    logic [15:0] carrier_en;
    logic [15:0] out_gain;
    logic        ctx_apb_req;
    logic        ctx_apb_write;
    logic [5:0]  ctx_apb_addr;
    logic [63:0] ctx_apb_mask;
    logic [63:0] ctx_apb_wdata;
    logic        coef_apb_req;
    logic        coef_apb_write;
    logic [7:0]  coef_apb_addr;
    logic [31:0] coef_apb_wdata;
    logic        bin_wr_en;
    logic [3:0]  bin_wr_carrier;
    logic        bin_wr_bank;
    logic [5:0]  bin_wr_value;

    // Register block under test
    // The request is driven from the core clock, so every access reaches
    // the block a fixed number of edges after it is raised.
    mctx_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .xfer_req        (xfer_req),
        .xfer_write      (xfer_write),
        .xfer_addr       (xfer_addr),
        .xfer_wdata      (xfer_wdata),
        .xfer_ack        (xfer_ack),
        .xfer_rdata      (xfer_rdata),
        .xfer_err        (xfer_err),
        .running         (running),
        .ts_bank         (1'b0),
        .window_closed   (1'b0),
        .strobe_dropped  (1'b0),
`ifndef NO_DROP_INPUT
        .word_drop       (word_drop),
`endif
        .carrier_en      (carrier_en),
        .out_gain        (out_gain),
        .ctx_apb_req     (ctx_apb_req),
        .ctx_apb_write   (ctx_apb_write),
        .ctx_apb_addr    (ctx_apb_addr),
        .ctx_apb_mask    (ctx_apb_mask),
        .ctx_apb_wdata   (ctx_apb_wdata),
        .ctx_apb_gnt     (1'b0),
        .ctx_apb_rvalid  (1'b0),
        .ctx_apb_rdata   (64'd0),
        .coef_apb_req    (coef_apb_req),
        .coef_apb_write  (coef_apb_write),
        .coef_apb_addr   (coef_apb_addr),
        .coef_apb_wdata  (coef_apb_wdata),
        .coef_apb_gnt    (1'b0),
        .coef_apb_rvalid (1'b0),
        .coef_apb_rdata  (32'd0),
        .bin_wr_en       (bin_wr_en),
        .bin_wr_carrier  (bin_wr_carrier),
        .bin_wr_bank     (bin_wr_bank),
        .bin_wr_value    (bin_wr_value)
    );

    int edge_count = 0;
    int latency = -1;
    int passed = 0;
    int failed = 0;

    // Step to the drive point after the next rising edge
    task automatic next_edge();
        @(posedge clk);
        edge_count++;
        #(DRIVE_DELAY);
    endtask

    function automatic void check(bit good, string what);
        if (good) begin
            passed++;
        end else begin
            failed++;
            $display("[tb] MISMATCH %s", what);
        end
    endfunction

    // Run one STATUS access, with a word drop at drop_offset from its access edge
    // The access edge is the edge that raises xfer_ack, where the block
    // registers the read data and performs the write. The first access has
    // no drop and measures how many edges after the request it comes.
    task automatic status_access(input bit write, input logic [31:0] data, input bit with_drop,
                                 input int drop_offset, output logic [31:0] read_value);
        int start;
        int drop_edge;
        int ack_edge;

        xfer_req = 1'b1;
        xfer_write = write;
        xfer_addr = ADDR_STATUS;
        xfer_wdata = data;
        start = edge_count;
        drop_edge = with_drop && latency >= 0 ? start + latency + drop_offset : -1;
        ack_edge = -1;
        read_value = 32'd0;

        // Pulse word_drop in the cycle that ends at the drop edge
        for (int wait_edges = 0; wait_edges < ACK_TIMEOUT; wait_edges++) begin
            word_drop = edge_count + 1 == drop_edge;
            next_edge();
            word_drop = 1'b0;
            if (xfer_ack === 1'b1 && ack_edge < 0) begin
                ack_edge = edge_count;
                read_value = xfer_rdata;
            end
            if (ack_edge >= 0 && edge_count >= drop_edge)
                break;
        end
        check(ack_edge >= 0, $sformatf("no xfer_ack within %0d edges", ACK_TIMEOUT));
        check(xfer_err === 1'b0, "xfer_err set on a STATUS access");

        if (latency < 0) begin
            latency = ack_edge - start;
            $display("[tb] access edge comes %0d edges after the request", latency);
        end else begin
            check(ack_edge - start == latency,
                  $sformatf("access edge %0d edges after the request, expected %0d", ack_edge - start, latency));
        end

        // Close the handshake
        xfer_req = 1'b0;
        for (int wait_edges = 0; wait_edges < ACK_TIMEOUT && xfer_ack !== 1'b0; wait_edges++)
            next_edge();
        check(xfer_ack === 1'b0, "xfer_ack still high after the request fell");
        repeat (3) next_edge();
    endtask

    task automatic read_status(input logic [31:0] expected, input string what,
                               input bit with_drop = 1'b0, input int drop_offset = 0);
        logic [31:0] value;

        status_access(1'b0, 32'd0, with_drop, drop_offset, value);
        check(value === expected, $sformatf("%s: STATUS 0x%08x, expected 0x%08x", what, value, expected));
    endtask

    task automatic write_status(input logic [31:0] data, input bit with_drop = 1'b0, input int drop_offset = 0);
        logic [31:0] value;

        status_access(1'b1, data, with_drop, drop_offset, value);
    endtask

    // Set bit 4 with a drop between accesses
    task automatic drop_alone();
        word_drop = 1'b1;
        next_edge();
        word_drop = 1'b0;
        repeat (2) next_edge();
    endtask

    initial begin
        // Reset, then run
        repeat (4) next_edge();
        rst_n = 1'b1;
        repeat (4) next_edge();
        running = 1'b1;
        repeat (2) next_edge();

        $display("[tb] reads and clears without a drop");
        read_status(RUNNING, "after reset");
        drop_alone();
        read_status(RUNNING | DROP_BIT, "after a drop");
        write_status(32'h4);
        read_status(RUNNING | DROP_BIT, "after a write of 0x4");
        write_status(DROP_BIT);
        read_status(RUNNING, "after a write of 0x10");

        // Reads around a drop
        for (int offset = -1; offset <= 1; offset++) begin
            $display("[tb] STATUS read with a drop at access edge %0d", offset);
            read_status(offset < 0 ? RUNNING | DROP_BIT : RUNNING,
                        $sformatf("read, drop at %0d", offset), 1'b1, offset);
            read_status(RUNNING | DROP_BIT, $sformatf("next read, drop at %0d", offset));
            write_status(DROP_BIT);
            read_status(RUNNING, $sformatf("cleared after the drop at %0d", offset));
        end

        // Clears around a drop
        // A drop before the clear is cleared with it, and one at or after the
        // clear leaves the bit set.
        for (int offset = -1; offset <= 1; offset++) begin
            $display("[tb] STATUS write of 0x10 with a drop at access edge %0d", offset);
            drop_alone();
            read_status(RUNNING | DROP_BIT, $sformatf("set before the write, drop at %0d", offset));
            write_status(DROP_BIT, 1'b1, offset);
            read_status(offset < 0 ? RUNNING : RUNNING | DROP_BIT, $sformatf("after the write, drop at %0d", offset));
            write_status(DROP_BIT);
            read_status(RUNNING, $sformatf("cleared again, drop at %0d", offset));
        end

        $display("[tb] %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watchdog
    initial begin
        #(100_000);
        $display("[tb] watchdog: the test did not finish");
        $display("[tb] %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
