// APB slave and request crossing

module mctx_apb (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        test_mode,
    input  logic        core_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        xfer_req,
    output logic        xfer_write,
    output logic [11:0] xfer_addr,
    output logic [31:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [31:0] xfer_rdata,
    input  logic        xfer_err
);

    // Resets in the pclk domain
    logic apb_rst_n;
    logic core_alive;

    mctx_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    mctx_reset_sync u_core_reset (
        .clk       (pclk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_alive)
    );

    // Acknowledge synchronizer
    // It is cleared by the core reset and not by presetn, so that after an
    // APB reset it still shows an acknowledge that the core has not dropped.
    logic ack_seen;

    mctx_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (core_alive),
        .d     (xfer_ack),
        .q     (ack_seen)
    );

    // Transfer control
    // core_alive falls asynchronously and is sampled here as data. A transfer
    // caught at that edge ends normally or with PSLVERR, in this cycle or the
    // next, and each of these outcomes is legal.
    logic pending;
    logic start;
    logic finish;
    logic abort;
    logic refuse;

    assign pending = apb_psel & ~apb_pready;
    assign start   = pending & ~xfer_req & core_alive & ~ack_seen;
    assign finish  = xfer_req & core_alive & ack_seen;
    assign abort   = xfer_req & ~core_alive;
    assign refuse  = pending & ~xfer_req & ~core_alive;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            xfer_req    <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            assert (!(xfer_req && apb_pready));
            xfer_req    <= start | (xfer_req & ~finish & ~abort);
            apb_pready  <= finish | abort | refuse;
            apb_pslverr <= (finish & xfer_err) | abort | refuse;
            apb_prdata  <= finish ? xfer_rdata : 32'd0;
        end
    end

    // Request payload
    // These registers take no reset, so a request that the core has already
    // seen keeps its address and data through an APB reset.
    always_ff @(posedge pclk) begin
        if (start) begin
            xfer_write <= apb_pwrite;
            xfer_addr  <= apb_paddr;
            xfer_wdata <= apb_pwdata;
        end
    end

endmodule
