// Remapper unit testbench

module mctx_remap_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        strobe_take = 1'b0;
    logic [15:0] carrier_en = '0;
    logic        bin_wr_en = 1'b0;
    logic [3:0]  bin_wr_carrier = '0;
    logic        bin_wr_bank = 1'b0;
    logic [5:0]  bin_wr_value = '0;
    logic        load_bin_valid = 1'b0;
    logic [5:0]  load_bin = '0;
    logic [15:0] load_match;

    logic [43:0] stimulus [65536];
    logic [15:0] expected [65536];
    int          edges;
    int          epochs;
    int          edge_next;
    bit          checking = 1'b0;
    int          passed = 0;
    int          failed = 0;
    int          match_edges = 0;

    mctx_remap dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .strobe_take    (strobe_take),
        .carrier_en     (carrier_en),
        .bin_wr_en      (bin_wr_en),
        .bin_wr_carrier (bin_wr_carrier),
        .bin_wr_bank    (bin_wr_bank),
        .bin_wr_value   (bin_wr_value),
        .load_bin_valid (load_bin_valid),
        .load_bin       (load_bin),
        .load_match     (load_match)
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

    // Drive inputs for the next edge
    always @(negedge clk) begin
        if (checking) begin
            strobe_take    = stimulus[edge_next][40];
            carrier_en     = stimulus[edge_next][39:24];
            load_bin_valid = stimulus[edge_next][23];
            load_bin       = stimulus[edge_next][22:17];
            bin_wr_en      = stimulus[edge_next][16];
            bin_wr_bank    = stimulus[edge_next][15];
            bin_wr_carrier = stimulus[edge_next][14:11];
            bin_wr_value   = stimulus[edge_next][10:5];
        end
    end

    // Check the match before every edge
    always @(posedge clk) begin
        if (checking) begin
            check(load_match == expected[edge_next],
                  $sformatf("load_match %h, expected %h", load_match, expected[edge_next]));
            if (load_match != '0) begin
                match_edges++;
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

        // Each epoch starts from a core reset, and the map survives it
        for (int epoch = 0; epoch < epochs; epoch++) begin
            $readmemh($sformatf("%s/stim%0d.hex", path, epoch), stimulus);
            $readmemh($sformatf("%s/expect%0d.hex", path, epoch), expected);
            edge_next = 0;
            rst_n = 1'b0;
            repeat (2) @(negedge clk);
            #1;
            rst_n = 1'b1;
            checking = 1'b1;
            wait (edge_next == edges);
            @(negedge clk);
            checking = 1'b0;
            $display("epoch %0d: %0d edges, %0d with a match, %0d passed, %0d failed",
                     epoch, edges, match_edges, passed, failed);
        end
        check(match_edges > edges / 10, "too few matches to mean anything");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
