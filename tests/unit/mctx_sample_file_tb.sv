// Carrier sample file unit testbench

module mctx_sample_file_tb;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         sample_wr_en = 1'b0;
    logic         sample_wr_bank = 1'b0;
    logic [3:0]   sample_wr_carrier = '0;
    logic [31:0]  sample_wr_data = '0;
    logic         sample_rd_bank = 1'b0;
    logic [511:0] sample_rd_data;

    logic [31:0]  reference [2][16];
    int           passed = 0;
    int           failed = 0;
    int           cycle = 0;

    mctx_sample_file dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .sample_wr_en      (sample_wr_en),
        .sample_wr_bank    (sample_wr_bank),
        .sample_wr_carrier (sample_wr_carrier),
        .sample_wr_data    (sample_wr_data),
        .sample_rd_bank    (sample_rd_bank),
        .sample_rd_data    (sample_rd_data)
    );

    always #5 clk = ~clk;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL cycle %0d: %s", cycle, what);
            end
        end
    endtask

    // Compare both banks with the reference
    task automatic compare_banks();
        for (int bank = 0; bank < 2; bank++) begin
            sample_rd_bank = bank[0];
            #1;
            for (int carrier = 0; carrier < 16; carrier++) begin
                check(sample_rd_data[32*carrier +: 32] == reference[bank][carrier],
                      $sformatf("bank %0d entry %0d reads %h, expected %h", bank, carrier,
                                sample_rd_data[32*carrier +: 32], reference[bank][carrier]));
            end
        end
    endtask

    task automatic clear_reference();
        for (int bank = 0; bank < 2; bank++) begin
            for (int carrier = 0; carrier < 16; carrier++) begin
                reference[bank][carrier] = '0;
            end
        end
    endtask

    // Write at random, then read both banks
    task automatic traffic(input int cycles);
        for (int index = 0; index < cycles; index++) begin
            @(negedge clk);
            sample_wr_en      = $urandom_range(0, 3) != 0;
            sample_wr_bank    = 1'($urandom());
            sample_wr_carrier = 4'($urandom());
            sample_wr_data    = $urandom();
            @(posedge clk);
            if (sample_wr_en) begin
                reference[sample_wr_bank][sample_wr_carrier] = sample_wr_data;
            end
            @(negedge clk);
            sample_wr_en = 1'b0;
            compare_banks();
            cycle++;
        end
    endtask

    // Write zeros into every entry, as the modulator does on the clear pass
    task automatic clear_pass();
        for (int index = 0; index < 32; index++) begin
            @(negedge clk);
            sample_wr_en      = 1'b1;
            sample_wr_bank    = index[4];
            sample_wr_carrier = index[3:0];
            sample_wr_data    = '0;
        end
        @(negedge clk);
        sample_wr_en = 1'b0;
        clear_reference();
    endtask

    initial begin
        $display("sample file test");

        // Zero after the clear pass from a random start
        @(negedge clk);
        rst_n = 1'b1;
        clear_pass();
        compare_banks();
        traffic(2000);
        $display("after 2000 writes: %0d passed, %0d failed", passed, failed);

        // Reset in mid-run, then the clear pass again
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        clear_pass();
        compare_banks();
        traffic(2000);
        $display("after the second clear pass and 2000 writes: %0d passed, %0d failed", passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
