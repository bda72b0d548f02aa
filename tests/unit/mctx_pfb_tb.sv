// Filter bank and output stage unit testbench

module mctx_pfb_tb;

    localparam int FIRST_FRAME_EDGE = 264;
    localparam int FRAME_CYCLES = 352;
    localparam int K_OUT = 24;
    localparam int MAX_FRAMES = 64;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        running;
    logic        clear_active;
    logic [7:0]  clear_addr;
    logic [8:0]  frame_cycle;
    logic        frame_odd;
    logic        pfb_rd_req;
    logic [4:0]  pfb_rd_word;
    logic [63:0] pfb_rd_data;
    logic        coef_apb_req = 1'b0;
    logic        coef_apb_write = 1'b0;
    logic [7:0]  coef_apb_addr = '0;
    logic [31:0] coef_apb_wdata = '0;
    logic        coef_apb_gnt;
    logic        coef_apb_rvalid;
    logic [31:0] coef_apb_rdata;
    logic        sum_valid;
    logic [4:0]  sum_index;
    logic [15:0] sum_i;
    logic [15:0] sum_q;
    logic [15:0] out_gain;
    logic        iq_valid;
    logic [15:0] iq_i;
    logic [15:0] iq_q;

    logic [31:0] coef [160];
    logic [63:0] words [32 * MAX_FRAMES];
    logic [31:0] sums [32 * (MAX_FRAMES + 1)];
    logic [31:0] outputs [32 * (MAX_FRAMES + 1)];

    int passed = 0;
    int failed = 0;
    int frames = 0;
    int next_edge = 0;
    int sums_seen = 0;
    int samples_seen = 0;
    int read_returns = 0;
    int grant_edges [$];
    int gain = 0;

    mctx_pfb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .running         (running),
        .clear_active    (clear_active),
        .clear_addr      (clear_addr),
        .frame_cycle     (frame_cycle),
        .frame_odd       (frame_odd),
        .pfb_rd_req      (pfb_rd_req),
        .pfb_rd_word     (pfb_rd_word),
        .pfb_rd_data     (pfb_rd_data),
        .coef_apb_req    (coef_apb_req),
        .coef_apb_write  (coef_apb_write),
        .coef_apb_addr   (coef_apb_addr),
        .coef_apb_wdata  (coef_apb_wdata),
        .coef_apb_gnt    (coef_apb_gnt),
        .coef_apb_rvalid (coef_apb_rvalid),
        .coef_apb_rdata  (coef_apb_rdata),
        .sum_valid       (sum_valid),
        .sum_index       (sum_index),
        .sum_i           (sum_i),
        .sum_q           (sum_q)
    );

    mctx_output u_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .running     (running),
        .frame_cycle (frame_cycle),
        .out_gain    (out_gain),
        .sum_valid   (sum_valid),
        .sum_index   (sum_index),
        .sum_i       (sum_i),
        .sum_q       (sum_q),
        .iq_valid    (iq_valid),
        .iq_i        (iq_i),
        .iq_q        (iq_q)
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
    assign out_gain     = 16'(gain);

    // IFFT buffer read port: data after edge e + 2 for a request before e
    logic        read_1;
    logic        read_2;
    logic [63:0] word_1;
    logic [63:0] word_2;

    always @(posedge clk) begin
        automatic int frame = frame_of(next_edge);
        read_1 <= 1'b0;
        if (rst_n && pfb_rd_req) begin
            check(running && cycle_of(next_edge) % 11 == 0 && pfb_rd_word == 5'(cycle_of(next_edge) / 11),
                  $sformatf("IFFT read of word %0d", pfb_rd_word));
            read_1 <= 1'b1;
            word_1 <= (frame >= 1 && frame <= frames) ? words[32 * (frame - 1) + pfb_rd_word] : 64'd0;
        end
        read_2 <= read_1;
        word_2 <= word_1;
        if (read_2) begin
            pfb_rd_data <= word_2;
        end else begin
            pfb_rd_data <= {$urandom, $urandom};
        end
    end

    // Completed sums of filter frame n, slot q, in order
    always @(posedge clk) begin
        if (rst_n && sum_valid && frame_of(next_edge) <= frames) begin
            automatic int frame = frame_of(next_edge);
            automatic int slot = cycle_of(next_edge) / 11;
            automatic logic [31:0] want = sums[32 * frame + slot];
            check(running && sums_seen == 32 * frame + slot, $sformatf("sum %0d out of order", sums_seen));
            check(sum_index == 5'(slot), $sformatf("sum index %0d in slot %0d", sum_index, slot));
            check({sum_q, sum_i} === want,
                  $sformatf("frame %0d sum %0d got %08h want %08h", frame, slot, {sum_q, sum_i}, want));
            sums_seen++;
            if (slot == 31) begin
                $display("filter frame %0d summed, %0d passed, %0d failed so far", frame, passed, failed);
            end
        end
    end

    // Output samples at F(m) + 11 q + K_OUT
    always @(posedge clk) begin
        if (rst_n) begin
            automatic int position = next_edge - 1 - FIRST_FRAME_EDGE - K_OUT;
            automatic bit due = position >= 0 && position % 11 == 0;
            check(iq_valid == due, $sformatf("iq_valid %0d at position %0d", iq_valid, position));
            if (iq_valid && due) begin
                automatic int index = position / FRAME_CYCLES * 32 + position % FRAME_CYCLES / 11;
                if (index < 32 * (frames + 1)) begin
                    check({iq_q, iq_i} === outputs[index],
                          $sformatf("sample %0d got %08h want %08h", index, {iq_q, iq_i}, outputs[index]));
                    samples_seen++;
                end
            end
        end
    end

    // Coefficient port: read data before the third edge after the grant edge
    always @(posedge clk) begin
        if (rst_n) begin
            if (coef_apb_rvalid) begin
                automatic int granted = grant_edges.pop_front();
                check(next_edge == granted + 3, $sformatf("read granted at %0d returned at %0d", granted, next_edge));
                check(coef_apb_rdata === coef[read_returns % 160],
                      $sformatf("coefficient %0d read %08h", read_returns % 160, coef_apb_rdata));
                read_returns++;
            end
        end
    end

    task automatic coef_access(input bit write, input int word);
        @(negedge clk);
        coef_apb_req   = 1'b1;
        coef_apb_write = write;
        coef_apb_addr  = 8'(word);
        coef_apb_wdata = write ? coef[word] : $urandom;
        #1;
        while (!coef_apb_gnt) begin
            @(negedge clk);
            #1;
        end
        if (!write) begin
            grant_edges.push_back(next_edge);
        end
        @(posedge clk);
        #1;
        coef_apb_req   = 1'b0;
        coef_apb_wdata = $urandom;
    endtask

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("no +vectors given");
            $finish;
        end
        if (!$value$plusargs("frames=%d", frames)) begin
            frames = 1;
        end
        if (!$value$plusargs("gain=%d", gain)) begin
            gain = 4096;
        end
        $readmemh({path, "/coef.hex"}, coef);
        $readmemh({path, "/words.hex"}, words);
        $readmemh({path, "/sums.hex"}, sums);
        $readmemh({path, "/outputs.hex"}, outputs);
        $display("running %0d frames", frames);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Load the coefficients during the clear pass, then read them back
        // while the filter bank runs, so the grants must find free cycles
        for (int word = 0; word < 160; word++) begin
            coef_access(1'b1, word);
        end
        $display("coefficients written by edge %0d", next_edge);
        wait (next_edge == FIRST_FRAME_EDGE + 40);
        for (int word = 0; word < 160; word++) begin
            coef_access(1'b0, word);
        end
        $display("coefficients read back by edge %0d", next_edge);

        wait (next_edge == FIRST_FRAME_EDGE + FRAME_CYCLES * (frames + 1) + K_OUT + 4);
        @(negedge clk);
        check(read_returns == 160, $sformatf("%0d coefficient reads returned", read_returns));
        check(sums_seen == 32 * (frames + 1), $sformatf("%0d sums seen", sums_seen));
        check(samples_seen == 32 * (frames + 1), $sformatf("%0d samples seen", samples_seen));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
