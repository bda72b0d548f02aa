// Frame sequencer

module mctx_frame_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bst_strobe,
    output logic        running,
    output logic        clear_active,
    output logic [7:0]  clear_addr,
    output logic [8:0]  frame_cycle,
    output logic        frame_odd,
    output logic        strobe_take,
    output logic        window_closed,
    output logic        window_open_pulse,
    output logic        sweep_start,
    output logic        sweep_boundary,
    output logic [15:0] start_frac,
    output logic        ts_bank,
    output logic        strobe_dropped
);

    localparam logic [8:0] LAST_CLEAR_EDGE = 9'd263;
    localparam logic [8:0] LAST_FRAME_CYCLE = 9'd351;
    localparam logic [8:0] SWEEP_CYCLE = 9'd288;
    localparam logic [8:0] LAST_SAME_FRAME_TAKE = 9'd257;
    localparam logic [9:0] NEAR_BOUNDARY = 10'd257;
    localparam logic [9:0] FAR_BOUNDARY = 10'd609;

    logic [8:0] boot_count;
    logic       started;
    logic       strobe_seen;
    logic       closed;
    logic       sweep_pending;
    logic       sweep_skip_frame;
    logic [8:0] delta;
    logic       sweep_edge_next;
    logic       take_allowed;
    logic [9:0] delta_wide;

    // Count the clear pass, then start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boot_count <= '0;
            running    <= 1'b0;
            started    <= 1'b0;
        end else begin
            if (!running) begin
                boot_count <= boot_count + 9'd1;
            end
            if (boot_count == LAST_CLEAR_EDGE) begin
                running <= 1'b1;
            end
            started <= running;
        end
    end

    assign clear_active = ~boot_count[8];
    assign clear_addr   = boot_count[7:0];

    // Count frame cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycle <= '0;
            frame_odd   <= 1'b0;
        end else if (running) begin
            if (frame_cycle == LAST_FRAME_CYCLE) begin
                frame_cycle <= '0;
                frame_odd   <= ~frame_odd;
            end else begin
                frame_cycle <= frame_cycle + 9'd1;
            end
        end
    end

    // Register the strobe at the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_seen <= 1'b0;
        end else begin
            strobe_seen <= bst_strobe;
        end
    end

    // Take or drop the strobe
    // started is running one edge late, so it is set exactly for strobes seen
    // at F(0) or later.
    assign take_allowed   = started & ~closed;
    assign strobe_take    = strobe_seen & take_allowed;
    assign strobe_dropped = strobe_seen & ~take_allowed;
    assign window_closed  = closed | strobe_take;

    // Find delta from the frame cycle of edge t_s + 1
    always_comb begin
        if (frame_cycle <= LAST_SAME_FRAME_TAKE) begin
            delta_wide = NEAR_BOUNDARY - {1'b0, frame_cycle};
        end else begin
            delta_wide = FAR_BOUNDARY - {1'b0, frame_cycle};
        end
    end

    assign sweep_edge_next = frame_cycle == SWEEP_CYCLE - 9'd1;

    // Close the window and mark the boundary sweep
    // A strobe taken late in a frame lets the next sweep run on the old
    // timeslot, so sweep_skip_frame holds the boundary back by one frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed            <= 1'b0;
            sweep_pending     <= 1'b0;
            sweep_skip_frame  <= 1'b0;
            delta             <= '0;
            sweep_start       <= 1'b0;
            sweep_boundary    <= 1'b0;
            window_open_pulse <= 1'b0;
            ts_bank           <= 1'b0;
        end else begin
            sweep_start       <= sweep_edge_next;
            sweep_boundary    <= 1'b0;
            window_open_pulse <= 1'b0;

            if (strobe_take) begin
                closed           <= 1'b1;
                sweep_pending    <= 1'b1;
                sweep_skip_frame <= frame_cycle > LAST_SAME_FRAME_TAKE;
                delta            <= delta_wide[8:0];
            end else if (frame_cycle == '0) begin
                sweep_skip_frame <= 1'b0;
            end

            if (sweep_edge_next && sweep_pending && !sweep_skip_frame) begin
                sweep_pending  <= 1'b0;
                sweep_boundary <= 1'b1;
                ts_bank        <= ~ts_bank;
            end

            if (sweep_edge_next && closed && !sweep_pending) begin
                closed            <= 1'b0;
                window_open_pulse <= 1'b1;
            end

            // Check schedule rules
            assert (delta <= 9'd351);
            assert (!(strobe_take && sweep_pending));
            assert (!(sweep_boundary && !sweep_start));
            assert (!(sweep_start && frame_cycle != SWEEP_CYCLE));
        end
    end

    // Scale delta to the resampler phase
    assign start_frac = {1'b0, delta, 6'd0} + {7'd0, delta};

endmodule
