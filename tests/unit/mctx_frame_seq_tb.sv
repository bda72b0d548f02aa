// Frame sequencer unit testbench

module mctx_frame_seq_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bst_strobe = 1'b0;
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

    logic [31:0] strobes [4096];
    logic [63:0] expected [65536];
    int          strobe_index;
    int          edge_next;
    int          edges;
    int          epochs;
    int          passed = 0;
    int          failed = 0;
    bit          checking = 1'b0;

    mctx_frame_seq dut (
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

    // Drive the strobe seen at its edge
    always @(negedge clk) begin
        if (checking) begin
            bst_strobe = strobes[strobe_index] == 32'(edge_next);
        end
    end

    // Compare every output before every edge
    logic [63:0] want;
    logic [63:0] got;

    always @(posedge clk) begin
        if (checking) begin
            want = expected[edge_next];
            got  = '0;
            got[0]     = running;
            got[1]     = clear_active;
            got[9:2]   = clear_active ? clear_addr : 8'd0;
            got[18:10] = frame_cycle;
            got[19]    = frame_odd;
            got[20]    = strobe_take;
            got[21]    = strobe_dropped;
            got[22]    = window_closed;
            got[23]    = window_open_pulse;
            got[24]    = sweep_start;
            got[25]    = sweep_boundary;
            got[26]    = ts_bank;
            got[42:27] = sweep_boundary ? start_frac : want[42:27];
            check(got == want, $sformatf("outputs %h, expected %h (diff %h)", got, want, got ^ want));
            if (bst_strobe) begin
                strobe_index++;
            end
            edge_next++;
        end
    end

    initial begin
        string path;

        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("edges=%d", edges)
            || !$value$plusargs("epochs=%d", epochs)) begin
            $display("missing plusargs");
            $finish;
        end

        // Each epoch starts from a core reset in mid-run
        for (int epoch = 0; epoch < epochs; epoch++) begin
            $readmemh($sformatf("%s/strobes%0d.hex", path, epoch), strobes);
            $readmemh($sformatf("%s/expect%0d.hex", path, epoch), expected);
            strobe_index = 0;
            edge_next = 0;
            rst_n = 1'b0;
            repeat (2 + epoch) @(negedge clk);
            #1;
            rst_n = 1'b1;
            checking = 1'b1;
            $display("epoch %0d: %0d edges from reset", epoch, edges);
            wait (edge_next == edges);
            @(negedge clk);
            checking = 1'b0;
            bst_strobe = 1'b0;
            $display("epoch %0d done, %0d strobes, %0d passed, %0d failed", epoch, strobe_index, passed, failed);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
