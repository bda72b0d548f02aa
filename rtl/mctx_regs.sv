// Core-side register block

module mctx_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        xfer_req,
    input  logic        xfer_write,
    input  logic [11:0] xfer_addr,
    input  logic [31:0] xfer_wdata,
    output logic        xfer_ack,
    output logic [31:0] xfer_rdata,
    output logic        xfer_err,
    input  logic        running,
    input  logic        ts_bank,
    input  logic        window_closed,
    input  logic        strobe_dropped,
    output logic [15:0] carrier_en,
    output logic [15:0] out_gain,
    output logic        ctx_apb_req,
    output logic        ctx_apb_write,
    output logic [5:0]  ctx_apb_addr,
    output logic [63:0] ctx_apb_mask,
    output logic [63:0] ctx_apb_wdata,
    input  logic        ctx_apb_gnt,
    input  logic        ctx_apb_rvalid,
    input  logic [63:0] ctx_apb_rdata,
    output logic        coef_apb_req,
    output logic        coef_apb_write,
    output logic [7:0]  coef_apb_addr,
    output logic [31:0] coef_apb_wdata,
    input  logic        coef_apb_gnt,
    input  logic        coef_apb_rvalid,
    input  logic [31:0] coef_apb_rdata,
    output logic        bin_wr_en,
    output logic [3:0]  bin_wr_carrier,
    output logic        bin_wr_bank,
    output logic [5:0]  bin_wr_value
);

    localparam logic [31:0] ID_VALUE       = 32'h4d435458;
    localparam logic [15:0] OUT_GAIN_RESET = 16'h1000;
    localparam logic [7:0]  COEF_WORDS     = 8'd160;

    // Request synchronizer
    logic req_seen;

    mctx_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (req_seen)
    );

    // Access sequence
    logic busy;
    logic decode;
    logic ctx_pending;
    logic coef_pending;
    logic read_wait;
    logic dropped;
    logic start;
    logic respond;

    // Captured request
    // The payload is copied once the request is seen, while the APB side
    // holds it stable. The copy also feeds the memory write data, which the
    // wrappers need without reset.
    logic        access_write;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;

    assign start = req_seen & ~xfer_ack & ~busy;

    always_ff @(posedge clk) begin
        if (start) begin
            access_write <= xfer_write;
            access_addr  <= xfer_addr;
            access_wdata <= xfer_wdata;
        end
    end

    // Address decode
    logic       aligned;
    logic       reg_hit;
    logic       cfg_hit;
    logic       coef_hit;
    logic       fault;
    logic [1:0] reg_index;

    assign aligned   = access_addr[1:0] == 2'd0;
    assign reg_hit   = aligned & (access_addr[11:4] == 8'h00);
    assign cfg_hit   = aligned & (access_addr[11:8] == 4'h1);
    assign coef_hit  = aligned & (access_addr[11:10] == 2'b01) & (access_addr[9:2] < COEF_WORDS);
    assign fault     = ~running | ~(reg_hit | cfg_hit | coef_hit);
    assign reg_index = access_addr[3:2];

    // Register writes
    logic reg_write;
    logic carrier_en_load;
    logic out_gain_load;
    logic status_clear;

    assign reg_write       = decode & ~fault & reg_hit & access_write;
    assign carrier_en_load = reg_write & (reg_index == 2'd2);
    assign out_gain_load   = reg_write & (reg_index == 2'd3);
    assign status_clear    = reg_write & (reg_index == 2'd1) & access_wdata[2];

    // Configuration write check
    // The window and bank are judged at the grant edge. A refused write is
    // still issued with an empty bit mask, because a request may not be
    // withdrawn before its grant.
    logic cfg_allowed;
    logic ctx_granted;
    logic coef_granted;

    assign cfg_allowed  = ~window_closed & (access_addr[3] ^ ts_bank);
    assign ctx_granted  = ctx_pending & ctx_apb_gnt;
    assign coef_granted = coef_pending & coef_apb_gnt;

    // Context memory port
    assign ctx_apb_req   = ctx_pending;
    assign ctx_apb_write = access_write;
    assign ctx_apb_addr  = {access_addr[7:4], access_addr[3], ~access_addr[3]};
    assign ctx_apb_wdata = {access_wdata, access_wdata};
    assign ctx_apb_mask  = {26'd0, {6{access_addr[2] & cfg_allowed}}, {32{~access_addr[2] & cfg_allowed}}};

    // Coefficient memory port
    assign coef_apb_req   = coef_pending;
    assign coef_apb_write = access_write;
    assign coef_apb_addr  = access_addr[9:2];
    assign coef_apb_wdata = access_wdata;

    // Bin map update
    assign bin_wr_en      = ctx_granted & access_write & access_addr[2] & cfg_allowed;
    assign bin_wr_carrier = access_addr[7:4];
    assign bin_wr_bank    = access_addr[3];
    assign bin_wr_value   = access_wdata[5:0];

    // Read data and error
    logic        strobe_missed;
    logic [31:0] status_value;
    logic [31:0] reg_value;
    logic [31:0] mem_value;
    logic        reg_read;
    logic        mem_read_done;
    logic        mem_write_done;

    assign status_value = {28'd0, running, strobe_missed, window_closed, ts_bank};

    always_comb begin
        case (reg_index)
            2'd0:    reg_value = ID_VALUE;
            2'd1:    reg_value = status_value;
            2'd2:    reg_value = {16'd0, carrier_en};
            default: reg_value = {16'd0, out_gain};
        endcase
    end

    always_comb begin
        if (access_addr[10]) begin
            mem_value = coef_apb_rdata;
        end else if (access_addr[2]) begin
            mem_value = {26'd0, ctx_apb_rdata[37:32]};
        end else begin
            mem_value = ctx_apb_rdata[31:0];
        end
    end

    assign reg_read       = decode & ~fault & reg_hit & ~access_write;
    assign mem_read_done  = read_wait & (access_addr[10] ? coef_apb_rvalid : ctx_apb_rvalid);
    assign mem_write_done = (ctx_granted | coef_granted) & access_write;
    assign respond        = (decode & (fault | reg_hit)) | mem_read_done | mem_write_done;

    // Hold the response while the acknowledge is up
    always_ff @(posedge clk) begin
        if (respond) begin
            xfer_rdata <= ({32{reg_read}} & reg_value) | ({32{mem_read_done}} & mem_value);
            xfer_err   <= (decode & fault) | (ctx_granted & access_write & ~cfg_allowed);
        end
    end

    // Sequence and handshake
    // An access whose request falls before the response is finished without
    // an acknowledge. This happens only when presetn cuts a transfer short.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            decode       <= 1'b0;
            ctx_pending  <= 1'b0;
            coef_pending <= 1'b0;
            read_wait    <= 1'b0;
            dropped      <= 1'b0;
            xfer_ack     <= 1'b0;
        end else begin
            assert (!(ctx_pending && coef_pending));
            assert (!(busy && xfer_ack));
            busy         <= start | (busy & ~respond);
            decode       <= start;
            ctx_pending  <= (decode & ~fault & cfg_hit) | (ctx_pending & ~ctx_apb_gnt);
            coef_pending <= (decode & ~fault & coef_hit) | (coef_pending & ~coef_apb_gnt);
            read_wait    <= ((ctx_granted | coef_granted) & ~access_write) | (read_wait & ~mem_read_done);
            dropped      <= busy & (dropped | ~req_seen);
            xfer_ack     <= respond ? (req_seen & ~dropped) : (xfer_ack & req_seen);
        end
    end

    // Strobe loss flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_missed <= 1'b0;
        end else begin
            strobe_missed <= strobe_dropped | (strobe_missed & ~status_clear);
        end
    end

    // Gated register banks
    logic carrier_en_clk;
    logic out_gain_clk;

    mctx_clock_gate u_carrier_en_gate (
        .clk     (clk),
        .enable  (carrier_en_load),
        .scan_en (scan_en),
        .gclk    (carrier_en_clk)
    );

    mctx_clock_gate u_out_gain_gate (
        .clk     (clk),
        .enable  (out_gain_load),
        .scan_en (scan_en),
        .gclk    (out_gain_clk)
    );

    always_ff @(posedge carrier_en_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_en <= 16'd0;
        end else begin
            carrier_en <= access_wdata[15:0];
        end
    end

    always_ff @(posedge out_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_gain <= OUT_GAIN_RESET;
        end else begin
            out_gain <= access_wdata[15:0];
        end
    end

endmodule
