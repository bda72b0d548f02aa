// Carrier sample file

module mctx_sample_file (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         sample_wr_en,
    input  logic         sample_wr_bank,
    input  logic [3:0]   sample_wr_carrier,
    input  logic [31:0]  sample_wr_data,
    input  logic         sample_rd_bank,
    output logic [511:0] sample_rd_data
);

    // Store the entries, one gated clock for each
    // The entries take no reset because the clear pass writes zeros into
    // all of them through the write port.
    for (genvar index = 0; index < 32; index++) begin : g_entry
        logic        entry_clk;
        logic        entry_write;
        logic [31:0] value;

        assign entry_write = sample_wr_en & ({sample_wr_bank, sample_wr_carrier} == index[4:0]);

        mctx_clock_gate u_gate (
            .clk     (clk),
            .enable  (entry_write),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= sample_wr_data;
        end
    end

    // Read the whole bank
    for (genvar carrier = 0; carrier < 16; carrier++) begin : g_read
        assign sample_rd_data[32*carrier +: 32] = sample_rd_bank
            ? g_entry[16 + carrier].value
            : g_entry[carrier].value;
    end

endmodule
