// Polyphase synthesis filter bank

module mctx_pfb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        running,
    input  logic        clear_active,
    input  logic [7:0]  clear_addr,
    input  logic [8:0]  frame_cycle,
    input  logic        frame_odd,
    output logic        pfb_rd_req,
    output logic [4:0]  pfb_rd_word,
    input  logic [63:0] pfb_rd_data,
    input  logic        coef_apb_req,
    input  logic        coef_apb_write,
    input  logic [7:0]  coef_apb_addr,
    input  logic [31:0] coef_apb_wdata,
    output logic        coef_apb_gnt,
    output logic        coef_apb_rvalid,
    output logic [31:0] coef_apb_rdata,
    output logic        sum_valid,
    output logic [4:0]  sum_index,
    output logic [15:0] sum_i,
    output logic [15:0] sum_q
);

    localparam logic [7:0] LAST_COEF_WORD = 8'd159;

    // Slot position in the frame
    logic [3:0] slot_cycle;
    logic [4:0] slot_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= '0;
            slot_index <= '0;
        end else if (!running) begin
            slot_cycle <= '0;
            slot_index <= '0;
        end else if (slot_cycle == 4'd10) begin
            slot_cycle <= '0;
            slot_index <= slot_index + 5'd1;
        end else begin
            slot_cycle <= slot_cycle + 4'd1;
        end
    end

    // Read IFFT word g at slot cycle 0
    assign pfb_rd_req  = running & (slot_cycle == 4'd0);
    assign pfb_rd_word = slot_index;

    // Track the IFFT frame of the MACs
    // The MAC slots run three cycles behind the frame slots, so these switch
    // at frame cycle 2, after the last MAC of slot 31 and before slot 0. The
    // reset values belong to IFFT frame -2, so the first switch at F(0) + 2
    // gives those of frame -1, whose points are the zeros of the clear pass.
    logic       live;
    logic       m_even;
    logic       a_phase;
    logic [3:0] base_north;
    logic [3:0] base_south;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live       <= 1'b0;
            m_even     <= 1'b0;
            a_phase    <= 1'b1;
            base_north <= 4'd9;
            base_south <= 4'd9;
        end else if (running && slot_index == 5'd0 && slot_cycle == 4'd2) begin
            live   <= 1'b1;
            m_even <= frame_odd;
            if (frame_odd) begin
                base_south <= (base_south == 4'd9) ? 4'd0 : base_south + 4'd1;
                a_phase    <= ~a_phase;
            end else begin
                base_north <= (base_north == 4'd9) ? 4'd0 : base_north + 4'd1;
            end
        end
    end

    // Sequence the MACs one cycle ahead
    logic       next_late;
    logic [4:0] next_slot;
    logic [3:0] next_cycle;
    logic [3:0] next_position;
    logic       next_valid;
    logic       next_order_b;
    logic       mac_valid;
    logic [4:0] mac_slot;
    logic [3:0] mac_tap;

    always_comb begin
        next_late = slot_cycle < 4'd2;
        next_slot = slot_index - {4'd0, next_late};
        if (next_late) begin
            next_cycle = slot_cycle + 4'd9;
        end else begin
            next_cycle = slot_cycle - 4'd2;
        end

        // Idle cycle first in even slots, last in odd slots
        if (next_slot[0]) begin
            next_position = next_cycle;
            next_valid    = live & (next_cycle != 4'd10);
        end else begin
            next_position = next_cycle - 4'd1;
            next_valid    = live & (next_cycle != 4'd0);
        end

        // Low point tap order 0,1,3,2,... or 1,0,2,3,...
        next_order_b = a_phase ^ next_slot[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid <= 1'b0;
            mac_slot  <= '0;
            mac_tap   <= '0;
        end else begin
            mac_valid <= next_valid;
            mac_slot  <= next_slot;
            mac_tap   <= {next_position[3:1], next_position[0] ^ next_position[1] ^ next_order_b};
        end
    end

    // Read word 5 g + j at cycles 0, 2, ..., 18 of each pair of slots
    logic        coef_read;
    logic [7:0]  coef_addr;
    logic [2:0]  coef_pending;
    logic [31:0] coef_word;
    logic [31:0] coef_rdata;

    assign coef_read = running & (slot_cycle[0] == slot_index[0]) & ~(slot_index[0] & (slot_cycle == 4'd9));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_addr    <= '0;
            coef_pending <= '0;
        end else begin
            if (!running) begin
                coef_addr <= '0;
            end else if (coef_read) begin
                coef_addr <= (coef_addr == LAST_COEF_WORD) ? 8'd0 : coef_addr + 8'd1;
            end
            coef_pending <= {coef_pending[1:0], coef_read};
        end
    end

    always_ff @(posedge clk) begin
        if (coef_pending[2]) begin
            coef_word <= coef_rdata;
        end
    end

    // Grant APB the free coefficient cycles
    logic [1:0]  apb_pending;
    logic [31:0] apb_wdata_q;

    assign coef_apb_gnt = coef_apb_req & ~coef_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_pending     <= '0;
            coef_apb_rvalid <= 1'b0;
        end else begin
            apb_pending     <= {apb_pending[0], coef_apb_gnt & ~coef_apb_write};
            coef_apb_rvalid <= apb_pending[1];
        end
    end

    always_ff @(posedge clk) begin
        apb_wdata_q <= coef_apb_wdata;
    end

    assign coef_apb_rdata = coef_rdata;

    mctx_sram_256x32 u_pfb_coef (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (coef_read | coef_apb_gnt),
        .write     (~coef_read & coef_apb_write),
        .addr      (coef_read ? coef_addr : coef_apb_addr),
        .mask      ({32{1'b1}}),
        .wdata     (apb_wdata_q),
        .rdata     (coef_rdata)
    );

    // Lanes
    logic        x_load;
    logic [15:0] coef;
    logic        north_rd_req;
    logic        north_rd_bank;
    logic [7:0]  north_rd_addr;
    logic        north_wr_req;
    logic        north_wr_bank;
    logic [7:0]  north_wr_addr;
    logic        north_sum_valid;
    logic [31:0] north_sum;
    logic        south_rd_req;
    logic        south_rd_bank;
    logic [7:0]  south_rd_addr;
    logic        south_wr_req;
    logic        south_wr_bank;
    logic [7:0]  south_wr_addr;
    logic        south_sum_valid;
    logic [31:0] south_sum;
    logic [31:0] bank_rdata [4];

    assign x_load = slot_cycle == 4'd3;
    assign coef   = mac_tap[0] ? coef_word[31:16] : coef_word[15:0];

    // North takes the low point when m is even, that is in odd filter frames
    mctx_mac_lane u_north (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear_active (clear_active),
        .x_load       (x_load),
        .x_word       (frame_odd ? pfb_rd_data[31:0] : pfb_rd_data[63:32]),
        .mac_valid    (mac_valid),
        .mac_low      (m_even),
        .mac_tap      (mac_tap),
        .mac_slot     (mac_slot),
        .mac_base     (base_north),
        .coef         (coef),
        .rd_req       (north_rd_req),
        .rd_bank      (north_rd_bank),
        .rd_addr      (north_rd_addr),
        .wr_req       (north_wr_req),
        .wr_bank      (north_wr_bank),
        .wr_addr      (north_wr_addr),
        .bank0_rdata  (bank_rdata[0]),
        .bank1_rdata  (bank_rdata[1]),
        .sum_valid    (north_sum_valid),
        .sum_word     (north_sum)
    );

    mctx_mac_lane u_south (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear_active (clear_active),
        .x_load       (x_load),
        .x_word       (frame_odd ? pfb_rd_data[63:32] : pfb_rd_data[31:0]),
        .mac_valid    (mac_valid),
        .mac_low      (~m_even),
        .mac_tap      (mac_tap),
        .mac_slot     (mac_slot),
        .mac_base     (base_south),
        .coef         (coef),
        .rd_req       (south_rd_req),
        .rd_bank      (south_rd_bank),
        .rd_addr      (south_rd_addr),
        .wr_req       (south_wr_req),
        .wr_bank      (south_wr_bank),
        .wr_addr      (south_wr_addr),
        .bank0_rdata  (bank_rdata[2]),
        .bank1_rdata  (bank_rdata[3]),
        .sum_valid    (south_sum_valid),
        .sum_word     (south_sum)
    );

    // Route lane requests to the banks
    logic       bank_read [4];
    logic       bank_write [4];
    logic       bank_req [4];
    logic [7:0] bank_addr [4];

    always_comb begin
        bank_read[0]  = north_rd_req & ~north_rd_bank;
        bank_read[1]  = north_rd_req & north_rd_bank;
        bank_read[2]  = south_rd_req & ~south_rd_bank;
        bank_read[3]  = south_rd_req & south_rd_bank;
        bank_write[0] = north_wr_req & ~north_wr_bank;
        bank_write[1] = north_wr_req & north_wr_bank;
        bank_write[2] = south_wr_req & ~south_wr_bank;
        bank_write[3] = south_wr_req & south_wr_bank;
        for (int bank = 0; bank < 4; bank++) begin
            bank_req[bank] = clear_active | bank_read[bank] | bank_write[bank];
            if (clear_active) begin
                bank_addr[bank] = clear_addr;
            end else if (bank_write[bank]) begin
                bank_addr[bank] = (bank < 2) ? north_wr_addr : south_wr_addr;
            end else begin
                bank_addr[bank] = (bank < 2) ? north_rd_addr : south_rd_addr;
            end
        end
    end

    mctx_sram_256x32 u_pfb_bank0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (bank_req[0]),
        .write     (clear_active | bank_write[0]),
        .addr      (bank_addr[0]),
        .mask      ({32{1'b1}}),
        .wdata     (north_sum),
        .rdata     (bank_rdata[0])
    );

    mctx_sram_256x32 u_pfb_bank1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (bank_req[1]),
        .write     (clear_active | bank_write[1]),
        .addr      (bank_addr[1]),
        .mask      ({32{1'b1}}),
        .wdata     (north_sum),
        .rdata     (bank_rdata[1])
    );

    mctx_sram_256x32 u_pfb_bank2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (bank_req[2]),
        .write     (clear_active | bank_write[2]),
        .addr      (bank_addr[2]),
        .mask      ({32{1'b1}}),
        .wdata     (south_sum),
        .rdata     (bank_rdata[2])
    );

    mctx_sram_256x32 u_pfb_bank3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (bank_req[3]),
        .write     (clear_active | bank_write[3]),
        .addr      (bank_addr[3]),
        .mask      ({32{1'b1}}),
        .wdata     (south_sum),
        .rdata     (bank_rdata[3])
    );

    // Completed sums
    assign sum_valid    = north_sum_valid | south_sum_valid;
    assign sum_index    = slot_index;
    assign {sum_q, sum_i} = north_sum_valid ? north_sum : south_sum;

    // Check the bank schedule
    // Check mid-cycle, so that the first edge after power-up, which can see
    // any register state before the reset has taken hold, is left out.
    always_ff @(negedge clk) begin
        if (rst_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                assert (!(bank_read[bank] && bank_write[bank]));
                assert (!(clear_active && (bank_read[bank] || bank_write[bank])));
            end
            assert (!(north_sum_valid && south_sum_valid));
            assert (!running || frame_cycle == 9'(slot_index) * 9'd11 + 9'(slot_cycle));
        end
    end

endmodule
