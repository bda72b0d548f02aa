// Burst input and symbol buffer

module mctx_burst_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        running,
    input  logic [8:0]  frame_cycle,
    input  logic        window_closed,
    input  logic        window_open_pulse,
    input  logic        ts_bank,
    input  logic        bst_valid,
    output logic        bst_ready,
    input  logic [3:0]  bst_carrier,
    input  logic [31:0] bst_data,
    input  logic        sym_rd_req,
    input  logic [7:0]  sym_rd_addr,
    output logic [31:0] sym_rd_data
);

    localparam logic [3:0] LAST_SLOT_CYCLE = 4'd10;
    localparam logic [3:0] WRITE_SLOT_CYCLE = 4'd5;
    localparam logic [2:0] WORDS_PER_SLOT = 3'd5;

    logic [3:0]  slot_cycle;
    logic        hold_valid;
    logic [3:0]  hold_carrier;
    logic [31:0] hold_data;
    logic [2:0]  word_count [16];
    logic [2:0]  hold_word;
    logic        accept;
    logic        write;
    logic        hold_next;
    logic        buffer_req;
    logic [7:0]  buffer_addr;

    // Track frame cycle mod 11
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= '0;
        end else if (!running || slot_cycle == LAST_SLOT_CYCLE) begin
            slot_cycle <= '0;
        end else begin
            slot_cycle <= slot_cycle + 4'd1;
        end
    end

    // Decide the write
    assign hold_word = word_count[hold_carrier];
    assign accept    = bst_valid & bst_ready;
    assign write     = hold_valid & (slot_cycle == WRITE_SLOT_CYCLE) & ~window_closed
                     & (hold_word < WORDS_PER_SLOT);
    assign hold_next = accept | (hold_valid & ~write);

    // Update ready and the holding flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            bst_ready  <= 1'b0;
        end else begin
            hold_valid <= hold_next;
            bst_ready  <= running & ~hold_next;

            // Check port sharing
            assert (!(write && sym_rd_req));
            assert (!(sym_rd_req && slot_cycle == WRITE_SLOT_CYCLE));
            assert (!(running && frame_cycle == '0 && slot_cycle != '0));
        end
    end

    // Hold the accepted word
    // These flops drive the buffer's write data, so they take no reset.
    always_ff @(posedge clk) begin
        if (accept) begin
            hold_carrier <= bst_carrier;
            hold_data    <= bst_data;
        end
    end

    // Count words for each carrier
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int carrier = 0; carrier < 16; carrier++) begin
                word_count[carrier] <= '0;
            end
        end else if (window_open_pulse) begin
            for (int carrier = 0; carrier < 16; carrier++) begin
                word_count[carrier] <= '0;
            end
        end else if (write) begin
            word_count[hold_carrier] <= hold_word + 3'd1;
        end
    end

    // Share the port with the modulator
    assign buffer_req  = write | sym_rd_req;
    assign buffer_addr = write ? {~ts_bank, hold_carrier, hold_word} : sym_rd_addr;

    mctx_sram_256x32 u_symbol_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (buffer_req),
        .write     (write),
        .addr      (buffer_addr),
        .mask      ({32{1'b1}}),
        .wdata     (hold_data),
        .rdata     (sym_rd_data)
    );

endmodule
