// Burst input unit testbench

module mctx_burst_in_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bst_strobe = 1'b0;
    logic        bst_valid = 1'b0;
    logic        bst_ready;
    logic [3:0]  bst_carrier = '0;
    logic [31:0] bst_data = '0;
    logic        sym_rd_req = 1'b0;
    logic [7:0]  sym_rd_addr = '0;
    logic [31:0] sym_rd_data;

    logic        running;
    logic        clear_active;
    logic [7:0]  clear_addr;
    logic [8:0]  frame_cycle;
    logic        frame_odd;
    logic        strobe_take;
    logic        window_closed;
    logic        window_open_pulse;
    logic        sweep_start;
    logic        sweep_boundary;
    logic [15:0] start_frac;
    logic        ts_bank;
    logic        strobe_dropped;

    // Vectors
    logic [31:0] strobes [1024];
    logic [95:0] bursts [8192];
    logic [3:0]  ready [65536];
    logic [95:0] writes [8192];
    logic [35:0] final_words [256];
    int          edges;
    int          burst_count;
    int          write_count;
    int          passed = 0;
    int          failed = 0;
    int          edge_next = 0;

    mctx_frame_seq u_frame_seq (
        .clk               (clk),
        .rst_n             (rst_n),
        .bst_strobe        (bst_strobe),
        .running           (running),
        .clear_active      (clear_active),
        .clear_addr        (clear_addr),
        .frame_cycle       (frame_cycle),
        .frame_odd         (frame_odd),
        .strobe_take       (strobe_take),
        .window_closed     (window_closed),
        .window_open_pulse (window_open_pulse),
        .sweep_start       (sweep_start),
        .sweep_boundary    (sweep_boundary),
        .start_frac        (start_frac),
        .ts_bank           (ts_bank),
        .strobe_dropped    (strobe_dropped)
    );

    mctx_burst_in dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .running           (running),
        .frame_cycle       (frame_cycle),
        .window_closed     (window_closed),
        .window_open_pulse (window_open_pulse),
        .ts_bank           (ts_bank),
        .bst_valid         (bst_valid),
        .bst_ready         (bst_ready),
        .bst_carrier       (bst_carrier),
        .bst_data          (bst_data),
        .sym_rd_req        (sym_rd_req),
        .sym_rd_addr       (sym_rd_addr),
        .sym_rd_data       (sym_rd_data)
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

    // Drive the next edge
    int  strobe_index = 0;
    int  burst_index = 0;
    int  last_accept = -1;
    int  offered_from;
    bit  readback = 1'b0;
    int  readback_addr = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            bst_strobe = strobes[strobe_index] == 32'(edge_next);

            bst_valid = 1'b0;
            if (burst_index < burst_count && edge_next < edges) begin
                offered_from = int'(bursts[burst_index][95:64]);
                if (last_accept + 1 > offered_from) begin
                    offered_from = last_accept + 1;
                end
                bst_valid   = edge_next >= offered_from;
                bst_carrier = bursts[burst_index][35:32];
                bst_data    = bursts[burst_index][31:0];
            end

            // Reads share the port on the edges left free of writes
            sym_rd_req = running && frame_cycle % 11 != 5;
            if (readback) begin
                sym_rd_req  = sym_rd_req && readback_addr < 256;
                sym_rd_addr = 8'(readback_addr);
            end else begin
                sym_rd_req  = sym_rd_req && edge_next % 7 == 0;
                sym_rd_addr = 8'($urandom());
            end
        end
    end

    // Check every edge
    int write_index = 0;
    int data_due = -1;
    logic [31:0] data_expect;
    int read_due [$];
    int read_addr [$];
    int readback_checked = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (edge_next < edges) begin
                check(bst_ready == ready[edge_next][0], $sformatf("bst_ready %0d", bst_ready));
            end
            if (bst_valid && bst_ready) begin
                burst_index++;
                last_accept = edge_next;
            end
            if (bst_strobe) begin
                strobe_index++;
            end

            // Check each write against the model
            if (data_due == edge_next) begin
                check(dut.u_symbol_buffer.wdata == data_expect, "write data not presented after the request");
            end
            if (dut.buffer_req && dut.write) begin
                check(write_index < write_count && int'(writes[write_index][95:64]) == edge_next && dut.buffer_addr == writes[write_index][39:32],
                      $sformatf("write of address %h, expected %h at edge %0d", dut.buffer_addr,
                                writes[write_index][39:32], writes[write_index][95:64]));
                data_due    = edge_next + 1;
                data_expect = writes[write_index][31:0];
                write_index++;
            end

            // Read back the buffer at the end
            if (read_due.size() > 0 && read_due[0] == edge_next) begin
                void'(read_due.pop_front());
                if (final_words[read_addr[0]][32]) begin
                    check(sym_rd_data == final_words[read_addr[0]][31:0],
                          $sformatf("word %h reads %h, expected %h", read_addr[0], sym_rd_data,
                                    final_words[read_addr[0]][31:0]));
                    readback_checked++;
                end
                void'(read_addr.pop_front());
            end
            if (sym_rd_req && readback) begin
                read_due.push_back(edge_next + 3);
                read_addr.push_back(int'(sym_rd_addr));
                readback_addr++;
            end
            edge_next++;
        end
    end

    initial begin
        string path;

        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("edges=%d", edges)
            || !$value$plusargs("bursts=%d", burst_count) || !$value$plusargs("writes=%d", write_count)) begin
            $display("missing plusargs");
            $finish;
        end
        $readmemh({path, "/strobes.hex"}, strobes);
        $readmemh({path, "/bursts.hex"}, bursts);
        $readmemh({path, "/ready.hex"}, ready);
        $readmemh({path, "/writes.hex"}, writes);
        $readmemh({path, "/final.hex"}, final_words);
        $display("burst input test: %0d edges", edges);

        repeat (3) @(negedge clk);
        #1;
        rst_n = 1'b1;
        for (int step = 1; step <= 4; step++) begin
            wait (edge_next == step * edges / 4);
            $display("edge %0d: %0d words accepted, %0d written, %0d passed, %0d failed",
                     edge_next, burst_index, write_index, passed, failed);
        end
        check(burst_index == burst_count, "burst words not accepted by the end of the run");
        check(write_index == write_count, "writes missing at the end of the run");
        readback = 1'b1;
        wait (readback_addr == 256 && read_due.size() == 0);
        $display("%0d buffer words read back", readback_checked);
        check(readback_checked > 100, "too few words read back");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
