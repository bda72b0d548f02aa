// Single-port 64x64 SRAM wrapper

module mctx_sram_64x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        req,
    input  logic        write,
    input  logic [5:0]  addr,
    input  logic [63:0] mask,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [5:0]  addr_q;
    logic [63:0] mask_q;
    logic [63:0] dout;

    // Register the request at the macro pins
    // These flops take no asynchronous reset, so the macro pins only move at
    // clock edges even when rst_n falls in the middle of a cycle.
    always_ff @(posedge clk) begin
        men_q  <= req & rst_n & ~test_mode;
        wen_q  <= req & write & rst_n;
        ren_q  <= req & ~write & rst_n;
        addr_q <= addr;
        mask_q <= mask;
    end

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_q),
        .A_WEN       (wen_q),
        .A_REN       (ren_q),
        .A_ADDR      (addr_q),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (mask_q),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Capture read data next to the macro
    always_ff @(posedge clk) begin
        rdata <= dout;
    end

endmodule
