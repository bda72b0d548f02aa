// IFFT unit testbench

module mctx_ifft_tb;

    localparam int FIRST_FRAME_EDGE = 264;
    localparam int FRAME_CYCLES = 352;
    localparam int MAX_FRAMES = 64;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         running;
    logic         clear_active;
    logic [7:0]   clear_addr;
    logic [8:0]   frame_cycle;
    logic         frame_odd;
    logic         load_bin_valid;
    logic [5:0]   load_bin;
    logic [15:0]  load_match;
    logic         sample_rd_bank;
    logic [511:0] sample_rd_data;
    logic         pfb_rd_req;
    logic [4:0]   pfb_rd_word;
    logic [63:0]  pfb_rd_data;

    logic [31:0] samples [16 * MAX_FRAMES];
    logic [15:0] masks [64 * MAX_FRAMES];
    logic [63:0] expected [32 * MAX_FRAMES];

    int passed = 0;
    int failed = 0;
    int frames = 0;
    int next_edge = 0;
    int step = 0;

    mctx_ifft dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .running        (running),
        .clear_active   (clear_active),
        .clear_addr     (clear_addr),
        .frame_cycle    (frame_cycle),
        .frame_odd      (frame_odd),
        .load_bin_valid (load_bin_valid),
        .load_bin       (load_bin),
        .load_match     (load_match),
        .sample_rd_bank (sample_rd_bank),
        .sample_rd_data (sample_rd_data),
        .pfb_rd_req     (pfb_rd_req),
        .pfb_rd_word    (pfb_rd_word),
        .pfb_rd_data    (pfb_rd_data)
    );

    always #5 clk = ~clk;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL edge %0d: %s", next_edge, what);
            end
        end
    endtask

    function automatic int frame_of(input int edge_index);
        return (edge_index - FIRST_FRAME_EDGE) / FRAME_CYCLES;
    endfunction

    function automatic int cycle_of(input int edge_index);
        return (edge_index - FIRST_FRAME_EDGE) % FRAME_CYCLES;
    endfunction

    // Frame timing as the sequencer gives it: values before edge next_edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_edge <= 0;
        end else begin
            next_edge <= next_edge + 1;
        end
    end

    assign clear_active = next_edge <= 255;
    assign clear_addr   = 8'(next_edge);
    assign running      = next_edge >= FIRST_FRAME_EDGE;
    assign frame_cycle  = running ? 9'(cycle_of(next_edge)) : 9'd0;
    assign frame_odd    = running ? frame_of(next_edge) % 2 == 1 : 1'b0;

    // Filter bank read port: word g at slot cycle 0
    assign pfb_rd_req  = running && frame_cycle % 11 == 0;
    assign pfb_rd_word = 5'(frame_cycle / 11);

    // Sample file of the frame being loaded
    always_comb begin
        for (int carrier = 0; carrier < 16; carrier++) begin
            sample_rd_data[32 * carrier +: 32] = (frame_of(next_edge) < frames)
                                                 ? samples[16 * frame_of(next_edge) + carrier] : 32'd0;
        end
    end

    // Remapper: register the match of each load step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_match <= '0;
            step       <= 0;
        end else begin
            load_match <= '0;
            if (load_bin_valid && frame_of(next_edge) < frames) begin
                check(running, "load before the first frame");
                check(cycle_of(next_edge) == 1 + step + step / 10,
                      $sformatf("step %0d at frame cycle %0d", step, cycle_of(next_edge)));
                check(load_bin == 6'(step / 2 + 32 * (step % 2)), $sformatf("step %0d bin %0d", step, load_bin));
                check(sample_rd_bank == frame_odd, "sample bank");
                load_match <= masks[64 * frame_of(next_edge) + step];
            end
            if (load_bin_valid) begin
                step <= (step + 1) % 64;
            end
        end
    end

    // Compare the words that the filter bank reads in the next frame
    always @(posedge clk) begin
        if (rst_n && running && cycle_of(next_edge) % 11 == 3 && next_edge >= FIRST_FRAME_EDGE + 3) begin
            automatic int frame = frame_of(next_edge - 3);
            automatic int word = cycle_of(next_edge - 3) / 11;
            automatic logic [63:0] want = (frame == 0) ? 64'd0 : expected[32 * (frame - 1) + word];
            if (frame <= frames) begin
                check(pfb_rd_data === want,
                      $sformatf("frame %0d word %0d got %016h want %016h", frame - 1, word, pfb_rd_data, want));
            end
            if (word == 31) begin
                $display("frame %0d read back, %0d passed, %0d failed so far", frame - 1, passed, failed);
            end
        end
    end

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("no +vectors given");
            $finish;
        end
        if (!$value$plusargs("frames=%d", frames)) begin
            frames = 1;
        end
        $readmemh({path, "/samples.hex"}, samples);
        $readmemh({path, "/masks.hex"}, masks);
        $readmemh({path, "/expect.hex"}, expected);
        $display("running %0d frames", frames);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait (next_edge == FIRST_FRAME_EDGE + FRAME_CYCLES * (frames + 1) + 4);
        @(negedge clk);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
