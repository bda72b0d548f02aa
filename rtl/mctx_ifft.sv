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

    localparam logic [8:0] START_CYCLE = 9'd74;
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

    // Sum the matching carriers
    // Each carrier adds a row with its sign bit inverted, or 0x8000 when it
    // does not match, and one constant row takes back the 16 offsets of
    // 0x8000. A carry-save tree takes three rows at a time from the list and
    // appends sum and carry, and the carry-propagate add follows one edge
    // later.
    function automatic logic [41:0] matched_sum(input logic [511:0] data, input logic [15:0] match,
                                                input int part);
        logic [20:0] tree [47];
        logic [15:0] value;
        for (int carrier = 0; carrier < 16; carrier++) begin
            value = data[32 * carrier + 16 * part +: 16];
            tree[carrier] = match[carrier] ? 21'({~value[15], value[14:0]}) : 21'h8000;
        end
        tree[16] = 21'h180000;
        for (int k = 0; k < 15; k++) begin
            tree[17 + 2 * k] = tree[3 * k] ^ tree[3 * k + 1] ^ tree[3 * k + 2];
            tree[18 + 2 * k] = ((tree[3 * k] & tree[3 * k + 1]) | (tree[3 * k] & tree[3 * k + 2])
                               | (tree[3 * k + 1] & tree[3 * k + 2])) << 1;
        end
        return {tree[46], tree[45]};
    endfunction

    logic               sum_clk;
    logic               sum_valid;
    logic               total_valid;
    logic               load_write;
    logic [5:0]         sum_step;
    logic [5:0]         total_step;
    logic [4:0]         write_word_index;
    logic [20:0]        partial_i_sum;
    logic [20:0]        partial_i_carry;
    logic [20:0]        partial_q_sum;
    logic [20:0]        partial_q_carry;
    logic signed [20:0] total_i;
    logic signed [20:0] total_q;

    mctx_clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (step_valid | sum_valid),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        {partial_i_carry, partial_i_sum} <= matched_sum(sample_rd_data, load_match, 0);
        {partial_q_carry, partial_q_sum} <= matched_sum(sample_rd_data, load_match, 1);
        sum_step   <= step_index;
        total_i    <= partial_i_sum + partial_i_carry;
        total_q    <= partial_q_sum + partial_q_carry;
        total_step <= sum_step;
    end

    // Write each word one edge after it is formed
    // The load write of an odd step is requested at L(i) + 4, because
    // L(i) + 3 can fall on slot cycle 0 and L(i) + 4 never does.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid   <= 1'b0;
            total_valid <= 1'b0;
            load_write  <= 1'b0;
        end else begin
            sum_valid   <= step_valid;
            total_valid <= sum_valid;
            load_write  <= total_valid & total_step[0];
        end
    end

    always_ff @(posedge clk) begin
        write_word_index <= total_step[5:1];
    end

    // Negate odd bins of odd frames and saturate
    logic        negate;
    logic [31:0] bin_value;
    logic        word_ready;

    assign negate     = total_step[1] & frame_odd;
    assign bin_value  = {saturate(negate ? -total_q : total_q), saturate(negate ? -total_i : total_i)};
    assign word_ready = total_valid & total_step[0];

    // Keep bin j until bin j + 32 completes the word
    logic        first_clk;
    logic [31:0] first_bin;

    mctx_clock_gate u_first_gate (
        .clk     (clk),
        .enable  (total_valid & ~total_step[0]),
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

    // The last load write is requested at frame cycle 74, so the first
    // butterfly read follows at 75
    assign start = running & (frame_cycle == START_CYCLE);

    mctx_clock_gate u_engine_gate (
        .clk     (clk),
        .enable  (~stall & (busy | start)),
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
            buffer0_addr = {frame_odd, write_word_index};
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
    logic        use_skid;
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_skid <= 1'b0;
        end else begin
            use_skid <= running & (slot_cycle <= 4'd2);
        end
    end

    assign operand = use_skid ? skid : read_data;

    // Butterfly, step 1: sum, difference and twiddle
    logic [4:0]         issue_index;
    logic [4:0]         issue_butterfly;
    logic [4:0]         twiddle_index;
    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [16:0] diff_i;
    logic signed [16:0] diff_q;
    logic [31:0]        half_1;
    logic [31:0]        half_2;
    logic [31:0]        half_3;
    logic [23:0]        w_re_digits;
    logic [23:0]        w_im_digits;

    // Keep each twiddle as radix-4 Booth digits {negative, two, one}
    function automatic logic [23:0] booth_digits(input logic [15:0] factor);
        logic [2:0] window;
        for (int k = 0; k < 8; k++) begin
            window = {factor[2 * k + 1], factor[2 * k], (k == 0) ? 1'b0 : factor[2 * k - 1]};
            booth_digits[3 * k]     = (window == 3'b001) | (window == 3'b010) | (window == 3'b101) | (window == 3'b110);
            booth_digits[3 * k + 1] = (window == 3'b011) | (window == 3'b100);
            booth_digits[3 * k + 2] = window[2] & ~(window[1] & window[0]);
        end
    endfunction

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
        diff_i      <= 17'(a_i) - 17'(b_i);
        diff_q      <= 17'(a_q) - 17'(b_q);
        half_1      <= {sum_q[16:1], sum_i[16:1]};
        w_re_digits <= booth_digits(twiddle_re(twiddle_index));
        w_im_digits <= booth_digits(twiddle_im(twiddle_index));
    end

    // Butterfly, step 2: complex product in carry-save form
    // Each part sums two products as 16 rows of digit times difference, with
    // the sign bits inverted instead of extended, two rows with the +1 of the
    // negative digits and one constant row for the sign offsets. The
    // carry-save tree takes three rows at a time from the list and appends
    // sum and carry. flip_1 negates every digit of the second product.
    function automatic logic [67:0] product_pair(input logic signed [16:0] value_0,
                                                 input logic [23:0] digits_0,
                                                 input logic signed [16:0] value_1,
                                                 input logic [23:0] digits_1,
                                                 input logic flip_1);
        logic [33:0]        tree [53];
        logic [33:0]        offset;
        logic [23:0]        digits;
        logic               negative;
        logic [17:0]        multiple;
        logic [17:0]        row;
        logic signed [16:0] value;
        offset = '0;
        for (int part = 0; part < 2; part++) begin
            value  = (part == 0) ? value_0 : value_1;
            digits = (part == 0) ? digits_0 : digits_1;
            tree[16 + part] = '0;
            for (int k = 0; k < 8; k++) begin
                multiple = (digits[3 * k] ? 18'(value) : 18'd0) | (digits[3 * k + 1] ? 18'(value) << 1 : 18'd0);
                if ((part == 1) && flip_1) begin
                    negative = (digits[3 * k] | digits[3 * k + 1]) & ~digits[3 * k + 2];
                end else begin
                    negative = digits[3 * k + 2];
                end
                row                    = negative ? ~multiple : multiple;
                tree[8 * part + k]     = 34'({~row[17], row[16:0]}) << (2 * k);
                tree[16 + part][2 * k] = negative;
                offset                 = offset - (34'd1 << (17 + 2 * k));
            end
        end
        tree[18] = offset;
        for (int k = 0; k < 17; k++) begin
            tree[19 + 2 * k] = tree[3 * k] ^ tree[3 * k + 1] ^ tree[3 * k + 2];
            tree[20 + 2 * k] = ((tree[3 * k] & tree[3 * k + 1]) | (tree[3 * k] & tree[3 * k + 2])
                               | (tree[3 * k + 1] & tree[3 * k + 2])) << 1;
        end
        return {tree[52], tree[51]};
    endfunction

    logic [33:0] re_sum;
    logic [33:0] re_carry;
    logic [33:0] im_sum;
    logic [33:0] im_carry;

    always_ff @(posedge engine_clk) begin
        {re_carry, re_sum} <= product_pair(diff_i, w_re_digits, diff_q, w_im_digits, 1'b1);
        {im_carry, im_sum} <= product_pair(diff_i, w_im_digits, diff_q, w_re_digits, 1'b0);
        half_2             <= half_1;
    end

    // Butterfly, step 3: add and round
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;
    logic [31:0]        twiddled;
    logic [31:0]        hold;

    always_ff @(posedge engine_clk) begin
        product_re <= re_sum + re_carry + 34'd16384;
        product_im <= im_sum + im_carry + 34'd16384;
        half_3     <= half_2;
    end

    assign twiddled = {saturate(21'($signed(product_im[33:15]))), saturate(21'($signed(product_re[33:15])))};

    // Pack the result words
    // hold keeps the first butterfly's value for the second write of a pair.
    logic [63:0] engine_word;
    logic        wdata_clk;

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
    end

    mctx_clock_gate u_wdata_gate (
        .clk     (clk),
        .enable  (clear_active | word_ready | writing),
        .scan_en (scan_en),
        .gclk    (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        if (clear_active) begin
            wdata <= '0;
        end else if (word_ready) begin
            wdata <= {bin_value, first_bin};
        end else begin
            wdata <= engine_word;
        end
    end

    // Check the buffer schedule
    // Check mid-cycle, so that the first edge after power-up, which can see
    // any register state before the reset has taken hold, is left out.
    always_ff @(negedge clk) begin
        if (rst_n) begin
            assert (!pfb_rd_req || stall);
            assert (!(load_write && busy));
            assert (!(start && busy));
            assert (!(pfb_rd_req && (clear_write || load_write)));
        end
    end

endmodule
