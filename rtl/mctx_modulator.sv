// GMSK modulator

module mctx_modulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        running,
    input  logic        clear_active,
    input  logic [7:0]  clear_addr,
    input  logic [8:0]  frame_cycle,
    input  logic        frame_odd,
    input  logic        sweep_start,
    input  logic        sweep_boundary,
    input  logic [15:0] start_frac,
    input  logic        ts_bank,
    output logic        sym_rd_req,
    output logic [7:0]  sym_rd_addr,
    input  logic [31:0] sym_rd_data,
    input  logic        ctx_apb_req,
    input  logic        ctx_apb_write,
    input  logic [5:0]  ctx_apb_addr,
    input  logic [63:0] ctx_apb_mask,
    input  logic [63:0] ctx_apb_wdata,
    output logic        ctx_apb_gnt,
    output logic        ctx_apb_rvalid,
    output logic [63:0] ctx_apb_rdata,
    output logic        sample_wr_en,
    output logic        sample_wr_bank,
    output logic [3:0]  sample_wr_carrier,
    output logic [31:0] sample_wr_data
);

    // Pass cycles
    localparam logic [4:0] LAST_PASS_CYCLE = 5'd21;
    localparam logic [4:0] STATE_READ = 5'd1;
    localparam logic [4:0] CONFIG_READ = 5'd2;
    localparam logic [4:0] STATE_CAPTURE = 5'd4;
    localparam logic [4:0] CONFIG_CAPTURE = 5'd5;
    localparam logic [4:0] SYMBOL_READ = 5'd5;
    localparam logic [4:0] BIT_CAPTURE = 5'd8;
    localparam logic [4:0] STATE_WRITE = 5'd9;
    localparam logic [4:0] PHASE_SUM = 5'd10;
    localparam logic [4:0] COSINE_LOAD = 5'd11;
    localparam logic [4:0] FIRST_PRODUCT = 5'd12;
    localparam logic [4:0] I_FIRST_STEP = 5'd13;
    localparam logic [4:0] SINE_LOAD = 5'd15;
    localparam logic [4:0] Q_FIRST_STEP = 5'd17;
    localparam logic [4:0] LAST_PRODUCT = 5'd19;
    localparam logic [4:0] SAMPLE_WRITE = 5'd21;

    // Resampler constants in units of 1/33792 symbol
    localparam logic [16:0] FRAC_STEP = 17'd22880;
    localparam logic [16:0] FRAC_WRAP = 17'd33792;
    localparam logic [7:0]  FIRST_EMPTY_SYMBOL = 8'd160;

    logic [4:0]  pass_cycle;
    logic [3:0]  pass_carrier;
    logic        engine_active;
    logic        engine_on;
    logic        sweep_bank;
    logic        sweep_is_boundary;

    // Carrier state of the pass
    logic [7:0]  symbol_index;
    logic [15:0] frac;
    logic [1:0]  base;
    logic        d1;
    logic        d2;
    logic        bprev;
    logic [15:0] phase_off;
    logic [15:0] gain;
    logic [15:0] offset;

    // Arithmetic pipeline
    logic [5:0]         column;
    logic               burst_bit;
    logic               symbol_change;
    logic [2:0]         gauss_row;
    logic signed [16:0] gauss_entry;
    logic [15:0]        gauss;
    logic               gauss_negate;
    logic [9:0]         phase_index;
    logic [14:0]        magnitude;
    logic               negate;
    logic signed [16:0] accumulator;
    logic [15:0]        sample_i;

    // Context memory port
    logic        context_req;
    logic        context_write;
    logic [5:0]  context_addr;
    logic [63:0] context_mask;
    logic [63:0] context_wdata;
    logic [63:0] context_rdata;
    logic        datapath_req;
    logic        clear_write;
    logic        sample_clear;
    logic        state_write;
    logic [1:0]  apb_read_stage;

    logic        past_end;
    logic [63:0] next_state;
    logic [15:0] phase_sum;
    logic [22:0] column_product;
    logic [1:0]  table_quadrant;
    logic [7:0]  table_index;
    logic [19:0] product;
    logic        cosine_turn;
    logic        multiplying;
    logic        accumulating;
    logic [19:0] nibble_product;
    logic        product_negate;
    logic        first_step;
    logic signed [16:0] accumulator_in;
    logic signed [19:0] step_sum;

    // Count pass cycles and carriers
    // The counters wait at zero until the first sweep and then run on, so
    // every later sweep_start meets carrier 0, cycle 0 again. Nothing is
    // issued in cycle 0, so the later decodes need no engine_active term.
    assign engine_on = engine_active | sweep_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_cycle        <= '0;
            pass_carrier      <= '0;
            engine_active     <= 1'b0;
            sweep_bank        <= 1'b0;
            sweep_is_boundary <= 1'b0;
        end else begin
            if (engine_on) begin
                engine_active <= 1'b1;
                if (pass_cycle == LAST_PASS_CYCLE) begin
                    pass_cycle   <= '0;
                    pass_carrier <= pass_carrier + 4'd1;
                end else begin
                    pass_cycle <= pass_cycle + 5'd1;
                end
            end
            if (sweep_start) begin
                sweep_bank        <= frame_odd;
                sweep_is_boundary <= sweep_boundary;
            end

            // Check the pass schedule
            assert (!(sweep_start && (pass_cycle != '0 || pass_carrier != '0)));
            assert (!(engine_on && pass_cycle == '0 && frame_cycle % 9'd11 != 9'd2));
            assert (!(sweep_start && !running));
            assert (!(clear_write && engine_active));
            assert (!(sample_clear && sample_wr_data != '0));
        end
    end

    // Load state, resetting it on the boundary sweep
    // The state word holds phase_off in bits 15:0, frac in 31:16, k in 39:32,
    // base in 41:40, d1 in 42, d2 in 43 and bprev inverted in 44, so an
    // all-zero word is the cleared state.
    always_ff @(posedge clk) begin
        if (pass_cycle == STATE_CAPTURE) begin
            phase_off <= context_rdata[15:0];
            if (sweep_is_boundary) begin
                frac         <= start_frac;
                symbol_index <= '0;
                base         <= '0;
                d1           <= 1'b0;
                d2           <= 1'b0;
                bprev        <= 1'b1;
            end else begin
                frac         <= context_rdata[31:16];
                symbol_index <= context_rdata[39:32];
                base         <= context_rdata[41:40];
                d1           <= context_rdata[42];
                d2           <= context_rdata[43];
                bprev        <= ~context_rdata[44];
            end
        end
    end

    // Load configuration and table column
    // floor(frac / 528) is floor((frac >> 4) * 993 >> 15), exact below 33792.
    assign column_product = {1'b0, frac[15:4], 10'd0} - {6'd0, frac[15:4], 5'd0}
                          + {11'd0, frac[15:4]};

    always_ff @(posedge clk) begin
        if (pass_cycle == CONFIG_CAPTURE) begin
            offset <= context_rdata[15:0];
            column <= column_product[20:15];
        end
    end

    // Read the burst word
    assign past_end    = symbol_index >= FIRST_EMPTY_SYMBOL;
    assign sym_rd_req  = (pass_cycle == SYMBOL_READ) & ~past_end;
    assign sym_rd_addr = {ts_bank, pass_carrier, symbol_index[7:5]};

    always_ff @(posedge clk) begin
        if (pass_cycle == BIT_CAPTURE) begin
            burst_bit <= ~past_end & sym_rd_data[symbol_index[4:0]];
        end
    end

    // Advance the carrier state
    always_comb begin
        logic [16:0] frac_sum;
        logic [15:0] frac_next;
        logic [7:0]  index_next;
        logic [1:0]  base_next;
        logic        d1_next;
        logic        d2_next;
        logic        bprev_next;

        frac_sum   = {1'b0, frac} + FRAC_STEP;
        frac_next  = frac_sum[15:0];
        index_next = symbol_index;
        base_next  = base;
        d1_next    = d1;
        d2_next    = d2;
        bprev_next = bprev;
        if (frac_sum >= FRAC_WRAP) begin
            frac_next  = frac_sum[15:0] - FRAC_WRAP[15:0];
            base_next  = base + (d2 ? 2'd3 : 2'd1);
            d2_next    = d1;
            d1_next    = symbol_change;
            bprev_next = burst_bit;
            if (symbol_index != 8'd255) begin
                index_next = symbol_index + 8'd1;
            end
        end
        next_state = {19'd0, ~bprev_next, d2_next, d1_next, base_next, index_next, frac_next,
                      phase_off + offset};
    end

    // Look up the Gaussian phase
    // Rows 4 to 7 are the negated rows 3 to 0, so only the first half of the
    // table is built and the sign is applied in the phase sum. Only the low
    // 16 bits of the entry matter modulo a full turn.
    assign symbol_change = burst_bit ^ bprev;
    assign gauss_row     = {1'b0, d1 ^ symbol_change, d2 ^ symbol_change};
    assign gauss_entry   = mctx_tables_pkg::gauss_phase(gauss_row, column);

    always_ff @(posedge clk) begin
        if (pass_cycle == STATE_WRITE) begin
            gauss        <= gauss_entry[15:0];
            gauss_negate <= symbol_change;

            // Check the symmetry that the half table relies on
            assert (mctx_tables_pkg::gauss_phase({1'b1, d1, d2}, column)
                    == -mctx_tables_pkg::gauss_phase({1'b0, ~d1, ~d2}, column));
        end
    end

    // Form the phase
    assign phase_sum = {base, 14'd0} + phase_off + (gauss ^ {16{gauss_negate}})
                     + {15'd0, gauss_negate};

    always_ff @(posedge clk) begin
        if (pass_cycle == PHASE_SUM) begin
            phase_index <= phase_sum[15:6];
        end
    end

    // Look up the folded sine
    // The cosine is the sine a quarter turn on, one quadrant higher. The
    // table feeds the magnitude register directly and the sign goes to the
    // multiplier, so synthesis can fold the register into the table.
    assign table_quadrant = phase_index[9:8] + {1'b0, cosine_turn};
    assign table_index    = table_quadrant[0] ? ~phase_index[7:0] : phase_index[7:0];

    always_ff @(posedge clk) begin
        if (pass_cycle == COSINE_LOAD || pass_cycle == SINE_LOAD) begin
            magnitude <= mctx_tables_pkg::sine_quarter(table_index);
            negate    <= table_quadrant[1];
        end
    end

    // Multiply by the gain, four bits a cycle
    // Each nibble product is registered, and its sign is applied in the add.
    // The accumulator shifts right after every step. Starting it at 32768
    // gives the rounding of (x * gain + 32768) >> 16 exactly. The gain
    // rotates by a nibble a step and is back in place after the sine.
    assign product        = {1'b0, magnitude} * {15'd0, gain[3:0]};
    assign accumulator_in = first_step ? 17'sd32768 : accumulator;
    assign step_sum       = 20'(accumulator_in) + $signed(nibble_product ^ {20{product_negate}})
                          + $signed({19'd0, product_negate});

    // Step the multiplier
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_turn  <= 1'b0;
            multiplying  <= 1'b0;
            accumulating <= 1'b0;
            first_step   <= 1'b0;
        end else begin
            cosine_turn  <= pass_cycle == COSINE_LOAD - 5'd1;
            multiplying  <= pass_cycle >= FIRST_PRODUCT - 5'd1 && pass_cycle < LAST_PRODUCT;
            accumulating <= multiplying;
            first_step   <= pass_cycle == I_FIRST_STEP - 5'd1 || pass_cycle == Q_FIRST_STEP - 5'd1;
        end
    end

    // Rotate the gain and register the product
    always_ff @(posedge clk) begin
        if (pass_cycle == CONFIG_CAPTURE) begin
            gain <= context_rdata[31:16];
        end else if (multiplying) begin
            gain <= {gain[3:0], gain[15:4]};
        end
        if (multiplying) begin
            nibble_product <= product;
            product_negate <= negate;
        end
    end

    // Accumulate I, then Q
    // These registers are reset because the clear pass writes their zero
    // value into the sample file.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            sample_i    <= '0;
        end else begin
            if (accumulating) begin
                accumulator <= 17'(step_sum >>> 4);
            end
            if (pass_cycle == Q_FIRST_STEP) begin
                sample_i <= accumulator[15:0];
            end
        end
    end

    // Write the sample, or zero on the clear pass
    // The sample file has no reset of its own, so the clear pass writes all
    // 32 entries here.
    assign sample_clear      = clear_active & (clear_addr[7:5] == 3'd0);
    assign sample_wr_en      = sample_clear | (pass_cycle == SAMPLE_WRITE);
    assign sample_wr_bank    = sample_clear ? clear_addr[4] : sweep_bank;
    assign sample_wr_carrier = sample_clear ? clear_addr[3:0] : pass_carrier;
    assign sample_wr_data    = {accumulator[15:0], sample_i};

    // Arbitrate the context memory
    assign clear_write  = clear_active & (clear_addr[7:6] == 2'd0) & (clear_addr[1:0] == 2'd0);
    assign state_write  = pass_cycle == STATE_WRITE;
    assign datapath_req = clear_write | state_write
                        | (pass_cycle == STATE_READ) | (pass_cycle == CONFIG_READ);
    assign ctx_apb_gnt  = ctx_apb_req & ~datapath_req;

    always_comb begin
        context_req   = datapath_req | ctx_apb_req;
        context_write = ctx_apb_write;
        context_addr  = ctx_apb_addr;
        context_mask  = ctx_apb_mask;
        if (clear_write) begin
            context_write = 1'b1;
            context_addr  = clear_addr[5:0];
            context_mask  = '1;
        end else if (datapath_req) begin
            context_write = state_write;
            context_addr  = {pass_carrier, 2'b00};
            context_mask  = '1;
            if (pass_cycle == CONFIG_READ) begin
                context_addr = {pass_carrier, ts_bank, ~ts_bank};
            end
        end
    end

    // Register write data for the cycle after the request
    always_ff @(posedge clk) begin
        if (clear_write) begin
            context_wdata <= '0;
        end else if (state_write) begin
            context_wdata <= next_state;
        end else begin
            context_wdata <= ctx_apb_wdata;
        end
    end

    mctx_sram_64x64 u_context (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .req       (context_req),
        .write     (context_write),
        .addr      (context_addr),
        .mask      (context_mask),
        .wdata     (context_wdata),
        .rdata     (context_rdata)
    );

    // Return APB read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_read_stage <= '0;
            ctx_apb_rvalid <= 1'b0;
        end else begin
            apb_read_stage <= {apb_read_stage[0], ctx_apb_gnt & ~ctx_apb_write};
            ctx_apb_rvalid <= apb_read_stage[1];
        end
    end

    assign ctx_apb_rdata = context_rdata;

endmodule
