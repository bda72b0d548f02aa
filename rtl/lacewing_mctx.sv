// Lacewing-MCTX transmit channelizer

module lacewing_mctx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bst_valid,
    output logic        bst_ready,
    input  logic [3:0]  bst_carrier,
    input  logic [31:0] bst_data,
    input  logic        bst_strobe,
    output logic        iq_valid,
    output logic [15:0] iq_i,
    output logic [15:0] iq_q,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // Core reset
    logic core_rst_n;

    mctx_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Frame timing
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

    mctx_frame_seq u_frame_seq (
        .clk               (clk),
        .rst_n             (core_rst_n),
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

    // APB slave and crossing
    logic        xfer_req;
    logic        xfer_write;
    logic [11:0] xfer_addr;
    logic [31:0] xfer_wdata;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;
    logic        xfer_err;

    mctx_apb u_apb (
        .pclk        (pclk),
        .presetn     (presetn),
        .test_mode   (test_mode),
        .core_rst_n  (rst_n),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .xfer_req    (xfer_req),
        .xfer_write  (xfer_write),
        .xfer_addr   (xfer_addr),
        .xfer_wdata  (xfer_wdata),
        .xfer_ack    (xfer_ack),
        .xfer_rdata  (xfer_rdata),
        .xfer_err    (xfer_err)
    );

    // Core-side registers
    logic [15:0] carrier_en;
    logic [15:0] out_gain;
    logic        ctx_apb_req;
    logic        ctx_apb_write;
    logic [5:0]  ctx_apb_addr;
    logic [63:0] ctx_apb_mask;
    logic [63:0] ctx_apb_wdata;
    logic        ctx_apb_gnt;
    logic        ctx_apb_rvalid;
    logic [63:0] ctx_apb_rdata;
    logic        coef_apb_req;
    logic        coef_apb_write;
    logic [7:0]  coef_apb_addr;
    logic [31:0] coef_apb_wdata;
    logic        coef_apb_gnt;
    logic        coef_apb_rvalid;
    logic [31:0] coef_apb_rdata;
    logic        bin_wr_en;
    logic [3:0]  bin_wr_carrier;
    logic        bin_wr_bank;
    logic [5:0]  bin_wr_value;

    mctx_regs u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .xfer_req        (xfer_req),
        .xfer_write      (xfer_write),
        .xfer_addr       (xfer_addr),
        .xfer_wdata      (xfer_wdata),
        .xfer_ack        (xfer_ack),
        .xfer_rdata      (xfer_rdata),
        .xfer_err        (xfer_err),
        .running         (running),
        .ts_bank         (ts_bank),
        .window_closed   (window_closed),
        .strobe_dropped  (strobe_dropped),
        .carrier_en      (carrier_en),
        .out_gain        (out_gain),
        .ctx_apb_req     (ctx_apb_req),
        .ctx_apb_write   (ctx_apb_write),
        .ctx_apb_addr    (ctx_apb_addr),
        .ctx_apb_mask    (ctx_apb_mask),
        .ctx_apb_wdata   (ctx_apb_wdata),
        .ctx_apb_gnt     (ctx_apb_gnt),
        .ctx_apb_rvalid  (ctx_apb_rvalid),
        .ctx_apb_rdata   (ctx_apb_rdata),
        .coef_apb_req    (coef_apb_req),
        .coef_apb_write  (coef_apb_write),
        .coef_apb_addr   (coef_apb_addr),
        .coef_apb_wdata  (coef_apb_wdata),
        .coef_apb_gnt    (coef_apb_gnt),
        .coef_apb_rvalid (coef_apb_rvalid),
        .coef_apb_rdata  (coef_apb_rdata),
        .bin_wr_en       (bin_wr_en),
        .bin_wr_carrier  (bin_wr_carrier),
        .bin_wr_bank     (bin_wr_bank),
        .bin_wr_value    (bin_wr_value)
    );

    // Burst input and symbol buffer
    logic        sym_rd_req;
    logic [7:0]  sym_rd_addr;
    logic [31:0] sym_rd_data;

    mctx_burst_in u_burst_in (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .running           (running),
        .frame_cycle       (frame_cycle),
        .window_closed     (window_closed),
        .window_open_pulse (window_open_pulse),
        .ts_bank           (ts_bank),
        .bst_valid         (bst_valid),
        .bst_ready         (bst_ready),
        .bst_carrier       (bst_carrier),
        .bst_data          (bst_data),
        .sym_rd_req        (sym_rd_req),
        .sym_rd_addr       (sym_rd_addr),
        .sym_rd_data       (sym_rd_data)
    );

    // GMSK modulator and context memory
    logic        sample_wr_en;
    logic        sample_wr_bank;
    logic [3:0]  sample_wr_carrier;
    logic [31:0] sample_wr_data;

    mctx_modulator u_modulator (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .running           (running),
        .clear_active      (clear_active),
        .clear_addr        (clear_addr),
        .frame_cycle       (frame_cycle),
        .frame_odd         (frame_odd),
        .sweep_start       (sweep_start),
        .sweep_boundary    (sweep_boundary),
        .start_frac        (start_frac),
        .ts_bank           (ts_bank),
        .sym_rd_req        (sym_rd_req),
        .sym_rd_addr       (sym_rd_addr),
        .sym_rd_data       (sym_rd_data),
        .ctx_apb_req       (ctx_apb_req),
        .ctx_apb_write     (ctx_apb_write),
        .ctx_apb_addr      (ctx_apb_addr),
        .ctx_apb_mask      (ctx_apb_mask),
        .ctx_apb_wdata     (ctx_apb_wdata),
        .ctx_apb_gnt       (ctx_apb_gnt),
        .ctx_apb_rvalid    (ctx_apb_rvalid),
        .ctx_apb_rdata     (ctx_apb_rdata),
        .sample_wr_en      (sample_wr_en),
        .sample_wr_bank    (sample_wr_bank),
        .sample_wr_carrier (sample_wr_carrier),
        .sample_wr_data    (sample_wr_data)
    );

    // Carrier sample file
    logic         sample_rd_bank;
    logic [511:0] sample_rd_data;

    mctx_sample_file u_sample_file (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .sample_wr_en      (sample_wr_en),
        .sample_wr_bank    (sample_wr_bank),
        .sample_wr_carrier (sample_wr_carrier),
        .sample_wr_data    (sample_wr_data),
        .sample_rd_bank    (sample_rd_bank),
        .sample_rd_data    (sample_rd_data)
    );

    // Hop remapper
    logic        load_bin_valid;
    logic [5:0]  load_bin;
    logic [15:0] load_match;

    mctx_remap u_remap (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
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

    // IFFT
    logic        pfb_rd_req;
    logic [4:0]  pfb_rd_word;
    logic [63:0] pfb_rd_data;

    mctx_ifft u_ifft (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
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

    // Polyphase filter bank
    logic        sum_valid;
    logic [4:0]  sum_index;
    logic [15:0] sum_i;
    logic [15:0] sum_q;

    mctx_pfb u_pfb (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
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

    // Output stage
    mctx_output u_output (
        .clk         (clk),
        .rst_n       (core_rst_n),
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

    // Scan outputs are rewired by the flow
    assign scan_out = 9'd0;

endmodule
