// IFFT load and transform

module mctx_ifft (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         running,
    input  logic         clear_active,
    input  logic [7:0]   clear_addr,
    input  logic [8:0]   frame_cycle,
    input  logic         frame_odd,
    output logic         load_bin_valid,
    output logic [5:0]   load_bin,
    input  logic [15:0]  load_match,
    output logic         sample_rd_bank,
    input  logic [511:0] sample_rd_data,
    input  logic         pfb_rd_req,
    input  logic [4:0]   pfb_rd_word,
    output logic [63:0]  pfb_rd_data
);

    import mctx_tables_pkg::*;

    localparam logic [8:0] START_CYCLE = 9'd72;
    localparam logic [5:0] LAST_TICK   = 6'd37;
    localparam logic [5:0] WRITE_TICK  = 6'd6;
    localparam logic [2:0] LAST_STAGE  = 3'd5;

    function automatic logic [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'h7fff;
        end
        if (value < -21'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // Slot position
    // Edges at slot cycle 0 belong to the filter bank read of buffer 0, so
    // every IFFT access and the whole butterfly pipeline stall there.
    logic [3:0] slot_cycle;
    logic       stall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= '0;
        end else if (!running || slot_cycle == 4'd10) begin
            slot_cycle <= '0;
        end else begin
            slot_cycle <= slot_cycle + 4'd1;
        end
    end

    assign stall = running & (slot_cycle == 4'd0);

    // Step through the 64 bins
    logic       load_on;
    logic [5:0] load_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_on   <= 1'b0;
            load_step <= '0;
        end else if (running && frame_cycle == 9'd0) begin
            load_on   <= 1'b1;
            load_step <= '0;
        end else if (load_bin_valid) begin
            load_step <= load_step + 6'd1;
            if (load_step == 6'd63) begin
                load_on <= 1'b0;
            end
        end
    end

    assign load_bin_valid = load_on & ~stall;
    assign load_bin       = {load_step[0], load_step[5:1]};
    assign sample_rd_bank = frame_odd;

    logic       step_valid;
    logic [5:0] step_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= load_bin_valid;
        end
    end

    always_ff @(posedge clk) begin
        step_index <= load_step;
    end

    // Sum the matching carriers in four groups
    logic               sum_clk;
    logic               sum_valid;
    logic [5:0]         sum_step;
    logic signed [17:0] group_i [4];
    logic signed [17:0] group_q [4];
    logic signed [17:0] next_group_i [4];
    logic signed [17:0] next_group_q [4];

    mctx_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (step_valid),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            next_group_i[group] = '0;
            next_group_q[group] = '0;
            for (int member = 0; member < 4; member++) begin
                if (load_match[4 * group + member]) begin
                    next_group_i[group] += 18'($signed(sample_rd_data[32 * (4 * group + member) +: 16]));
                    next_group_q[group] += 18'($signed(sample_rd_data[32 * (4 * group + member) + 16 +: 16]));
                end
            end
        end
    end

    always_ff @(posedge sum_clk) begin
        group_i  <= next_group_i;
        group_q  <= next_group_q;
        sum_step <= step_index;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= step_valid;
        end
    end

    // Negate odd bins of odd frames and saturate
    logic signed [20:0] total_i;
    logic signed [20:0] total_q;
    logic               negate;
    logic [31:0]        bin_value;
    logic               load_write;

    always_comb begin
        total_i = '0;
        total_q = '0;
        for (int group = 0; group < 4; group++) begin
            total_i += 21'(group_i[group]);
            total_q += 21'(group_q[group]);
        end
    end

    assign negate     = sum_step[1] & frame_odd;
    assign bin_value  = {saturate(negate ? -total_q : total_q), saturate(negate ? -total_i : total_i)};
    assign load_write = sum_valid & sum_step[0];

    // Keep bin j until bin j + 32 completes the word
    logic        first_clk;
    logic [31:0] first_bin;

    mctx_clock_gate u_first_gate (
        .clk     (clk),
        .enable  (sum_valid & ~sum_step[0]),
        .scan_en (scan_en),
        .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_bin <= bin_value;
    end

    // Transform control
    logic       engine_clk;
    logic       start;
    logic       busy;
    logic [2:0] stage;
    logic [5:0] tick;
    logic       last_stage;
    logic       reading;
    logic       writing;

    assign start = running & (frame_cycle == START_CYCLE);

    mctx_clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (~stall & (busy | start | clear_active | load_write)),
        .scan_en (scan_en),
        .gclk    (engine_clk)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            stage <= '0;
            tick  <= '0;
        end else if (start) begin
            busy  <= 1'b1;
            stage <= '0;
            tick  <= '0;
        end else if (busy) begin
            if (tick == LAST_TICK) begin
                tick <= '0;
                if (stage == LAST_STAGE) begin
                    busy <= 1'b0;
                end else begin
                    stage <= stage + 3'd1;
                end
            end else begin
                tick <= tick + 6'd1;
            end
        end
    end

    assign last_stage = stage == LAST_STAGE;
    assign reading    = busy & ~stall & (tick < 6'd32);
    assign writing    = busy & ~stall & (tick >= WRITE_TICK);

    // Read order 0, 16, 1, 17, ... and 0, 31, 1, 30, ... in the last stage
    logic [4:0] read_word;

    always_comb begin
        if (!last_stage) begin
            read_word = {tick[0], tick[4:1]};
        end else if (tick[0]) begin
            read_word = {1'b1, ~tick[4:1]};
        end else begin
            read_word = {1'b0, tick[4:1]};
        end
    end

    // Write two words after each butterfly pair
    logic [5:0] write_tick;
    logic [3:0] write_pair;
    logic       write_first;
    logic [4:0] pair_reversed;
    logic [4:0] write_word;

    always_comb begin
        write_tick    = tick - WRITE_TICK;
        write_pair    = write_tick[4:1];
        write_first   = ~write_tick[0];
        pair_reversed = {write_pair[0], write_pair[1], write_pair[2], write_pair[3], 1'b0};
        if (!last_stage) begin
            write_word = {write_pair, ~write_first};
        end else if (write_first) begin
            write_word = ~pair_reversed;
        end else begin
            write_word = pair_reversed;
        end
    end

    // Buffer ports
    logic        clear_write;
    logic        buffer0_req;
    logic        buffer0_write;
    logic [5:0]  buffer0_addr;
    logic        buffer1_req;
    logic        buffer1_write;
    logic [5:0]  buffer1_addr;
    logic [63:0] buffer0_rdata;
    logic [63:0] buffer1_rdata;
    logic [63:0] wdata;

    assign clear_write = clear_active & (clear_addr[7:6] == 2'd0);

    always_comb begin
        buffer0_req   = pfb_rd_req | clear_write | load_write | (reading & ~stage[0]) | (writing & stage[0]);
        buffer0_write = ~pfb_rd_req & (clear_write | load_write | (writing & stage[0]));
        if (pfb_rd_req) begin
            buffer0_addr = {~frame_odd, pfb_rd_word};
        end else if (clear_write) begin
            buffer0_addr = clear_addr[5:0];
        end else if (load_write) begin
            buffer0_addr = {frame_odd, sum_step[5:1]};
        end else begin
            buffer0_addr = {frame_odd, stage[0] ? write_word : read_word};
        end

        buffer1_req   = clear_write | (reading & stage[0]) | (writing & ~stage[0]);
        buffer1_write = clear_write | (writing & ~stage[0]);
        if (clear_write) begin
            buffer1_addr = clear_addr[5:0];
        end else begin
            buffer1_addr = {frame_odd, stage[0] ? read_word : write_word};
        end
    end

    mctx_sram_64x64 u_ifft_buf0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (buffer0_req),
        .write     (buffer0_write),
        .addr      (buffer0_addr),
        .mask      ({64{1'b1}}),
        .wdata     (wdata),
        .rdata     (buffer0_rdata)
    );

    mctx_sram_64x64 u_ifft_buf1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (buffer1_req),
        .write     (buffer1_write),
        .addr      (buffer1_addr),
        .mask      ({64{1'b1}}),
        .wdata     (wdata),
        .rdata     (buffer1_rdata)
    );

    assign pfb_rd_data = buffer0_rdata;

    // Realign read data around the stall
    // Read data comes three edges after the request whether or not a stall
    // edge lies between, so words requested at slot cycles 8 to 10 are held
    // one extra edge and taken from here at slot cycles 1 to 3.
    logic        skid_clk;
    logic [63:0] read_data;
    logic [63:0] skid;
    logic [63:0] operand;

    assign read_data = stage[0] ? buffer1_rdata : buffer0_rdata;

    mctx_clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (busy & (slot_cycle <= 4'd2)),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid <= read_data;
    end

    assign operand = (slot_cycle >= 4'd1 && slot_cycle <= 4'd3) ? skid : read_data;

    // Butterfly, step 1: sum, difference and twiddle
    logic [4:0]         issue_index;
    logic [4:0]         issue_butterfly;
    logic [4:0]         twiddle_index;
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [16:0] diff_i;
    logic signed [16:0] diff_q;
    logic [31:0]        half_1;
    logic [31:0]        half_2;
    logic [31:0]        half_3;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;

    always_comb begin
        issue_index     = 5'(tick - 6'd3);
        issue_butterfly = {issue_index[0], issue_index[4:1]};
        if (last_stage) begin
            twiddle_index = '0;
        end else begin
            twiddle_index = issue_butterfly & (5'h1f << stage);
        end
        {b_q, b_i, a_q, a_i} = operand;
        sum_i = 17'(a_i) + 17'(b_i);
        sum_q = 17'(a_q) + 17'(b_q);
    end

    always_ff @(posedge engine_clk) begin
        diff_i <= 17'(a_i) - 17'(b_i);
        diff_q <= 17'(a_q) - 17'(b_q);
        half_1 <= {sum_q[16:1], sum_i[16:1]};
        w_re   <= twiddle_re(twiddle_index);
        w_im   <= twiddle_im(twiddle_index);
    end

    // Butterfly, step 2: partial products
    logic signed [8:0]  w_re_low;
    logic signed [8:0]  w_im_low;
    logic signed [24:0] rr_low;
    logic signed [24:0] rr_high;
    logic signed [24:0] qq_low;
    logic signed [24:0] qq_high;
    logic signed [24:0] rq_low;
    logic signed [24:0] rq_high;
    logic signed [24:0] qr_low;
    logic signed [24:0] qr_high;

    assign w_re_low = {1'b0, w_re[7:0]};
    assign w_im_low = {1'b0, w_im[7:0]};

    always_ff @(posedge engine_clk) begin
        rr_low  <= 25'(diff_i) * 25'(w_re_low);
        rr_high <= 25'(diff_i) * 25'($signed(w_re[15:8]));
        qq_low  <= 25'(diff_q) * 25'(w_im_low);
        qq_high <= 25'(diff_q) * 25'($signed(w_im[15:8]));
        rq_low  <= 25'(diff_i) * 25'(w_im_low);
        rq_high <= 25'(diff_i) * 25'($signed(w_im[15:8]));
        qr_low  <= 25'(diff_q) * 25'(w_re_low);
        qr_high <= 25'(diff_q) * 25'($signed(w_re[15:8]));
        half_2  <= half_1;
    end

    // Butterfly, step 3: complex product with rounding
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;
    logic [31:0]        twiddled;
    logic [31:0]        hold;

    always_ff @(posedge engine_clk) begin
        product_re <= (34'(rr_high) <<< 8) + 34'(rr_low) - (34'(qq_high) <<< 8) - 34'(qq_low) + 34'sd16384;
        product_im <= (34'(rq_high) <<< 8) + 34'(rq_low) + (34'(qr_high) <<< 8) + 34'(qr_low) + 34'sd16384;
        half_3     <= half_2;
    end

    assign twiddled = {saturate(21'($signed(product_im[33:15]))), saturate(21'($signed(product_re[33:15])))};

    // Pack the result words
    // hold keeps the first butterfly's value for the second write of a pair.
    logic [63:0] engine_word;

    always_comb begin
        if (!write_first) begin
            engine_word = {twiddled, hold};
        end else if (last_stage) begin
            engine_word = {twiddled, half_2};
        end else begin
            engine_word = {half_2, half_3};
        end
    end

    always_ff @(posedge engine_clk) begin
        hold <= last_stage ? half_3 : twiddled;
        if (clear_active) begin
            wdata <= '0;
        end else if (load_write) begin
            wdata <= {bin_value, first_bin};
        end else begin
            wdata <= engine_word;
        end
    end

    // Check the buffer schedule
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!pfb_rd_req || stall);
            assert (!(load_write && busy));
            assert (!(start && busy));
            assert (!(pfb_rd_req && (clear_write || load_write)));
        end
    end

endmodule
