// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 7.10;
    localparam real APB_PERIOD = 20.0;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n;
    logic        presetn;
    logic        bst_ready;
    logic        iq_valid;
    logic [15:0] iq_i;
    logic [15:0] iq_q;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [8:0]  scan_out;

    int cycles;
    int checking;
    int misses;
    int outputs;

    lacewing_mctx dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .bst_valid   (1'b0),
        .bst_ready   (bst_ready),
        .bst_carrier (4'd0),
        .bst_data    (32'd0),
        .bst_strobe  (1'b0),
        .iq_valid    (iq_valid),
        .iq_i        (iq_i),
        .iq_q        (iq_q),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    // Load the coefficient memory
    // Software writes every coefficient before a carrier is enabled. Left
    // unknown, the coefficients reach the outputs as 0 x X in the multipliers.
    // The values are not zero, so that an unknown sample still shows.
    initial begin
        if ($test$plusargs("preset_coefficients")) begin
            for (int word = 0; word < 256; word++) begin
`ifdef NETLIST
                dut.\u_pfb.u_pfb_coef.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = 32'h00010001 * (word + 1);
`else
                dut.u_pfb.u_pfb_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 32'h00010001 * (word + 1);
`endif
            end
            $display("fourstate_tb: coefficient memory preset");
        end
    end

    // Assert both resets from power-up, then release them between clock edges
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 3000;
        checking = 0;
        misses = 0;
        outputs = 0;
        #1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #202;
        rst_n = 1'b1;
        presetn = 1'b1;
        checking = 1;
        $display("fourstate_tb: both resets released at %0t", $time);
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(posedge clk);
            if (cycle % 500 == 0)
                $display("fourstate_tb: %0d of %0d core cycles", cycle, cycles);
        end
        $display("fourstate_tb: %0d core cycles after reset, %0d output samples, %0d misses", cycles, outputs, misses);
        if (misses == 0 && outputs > 0)
            $display("fourstate_tb: PASS");
        else
            $display("fourstate_tb: FAIL");
        $finish;
    end

    task automatic miss(input string what);
        misses++;
        if (misses <= 20)
            $display("fourstate_tb: miss at %0t, %s", $time, what);
    endtask

    // Check the core outputs before each core edge
    always @(negedge clk) begin
        if (checking) begin
            if ($isunknown(bst_ready))
                miss($sformatf("bst_ready is %b", bst_ready));
            if ($isunknown(iq_valid))
                miss($sformatf("iq_valid is %b", iq_valid));
            else if (iq_valid) begin
                outputs++;
                if ($isunknown({iq_i, iq_q}))
                    miss($sformatf("iq_i %h iq_q %h with iq_valid", iq_i, iq_q));
            end
        end
    end

    // Check the APB outputs before each APB edge
    always @(negedge pclk) begin
        if (checking) begin
            if ($isunknown(apb_pready))
                miss($sformatf("apb_pready is %b", apb_pready));
            else if (apb_pready && $isunknown(apb_prdata))
                miss($sformatf("apb_prdata %h with apb_pready", apb_prdata));
            if ($isunknown(apb_pslverr))
                miss($sformatf("apb_pslverr is %b", apb_pslverr));
        end
    end

endmodule
