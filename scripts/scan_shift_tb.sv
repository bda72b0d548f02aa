// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int MAX_CYCLES = 16384;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;
    logic        bst_ready;
    logic        iq_valid;
    logic [15:0] iq_i;
    logic [15:0] iq_q;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;

    logic [8:0]  stimulus [0:MAX_CYCLES-1];
    string       stimulus_file;
    string       response_file;
    int          cycles;
    int          response;

    lacewing_mctx dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .bst_valid   (1'b0),
        .bst_ready   (bst_ready),
        .bst_carrier (4'd0),
        .bst_data    (32'd0),
        .bst_strobe  (1'b0),
        .iq_valid    (iq_valid),
        .iq_i        (iq_i),
        .iq_q        (iq_q),
        .pclk        (pclk),
        .presetn     (1'b1),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
            !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $display("scan_shift_tb: give +stimulus=, +response= and +cycles= (at most %0d)", MAX_CYCLES);
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");

        // Shift at 40 ns on both clocks
        // scan_out is sampled 5 ns before each rising edge, so that sample t
        // shows what t edges have shifted.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = stimulus[cycle];
            #15;
            $fdisplay(response, "%03x", scan_out);
            #5;
            clk = 1'b1;
            pclk = 1'b1;
            #20;
            clk = 1'b0;
            pclk = 1'b0;
            if (cycle % 256 == 255)
                $display("scan_shift_tb: %0d of %0d shift cycles", cycle + 1, cycles);
        end

        $fclose(response);
        $display("scan_shift_tb: done");
        $finish;
    end

endmodule
