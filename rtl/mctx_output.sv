// Output gain and re-timing

module mctx_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        running,
    input  logic [8:0]  frame_cycle,
    input  logic [15:0] out_gain,
    input  logic        sum_valid,
    input  logic [4:0]  sum_index,
    input  logic [15:0] sum_i,
    input  logic [15:0] sum_q,
    output logic        iq_valid,
    output logic [15:0] iq_i,
    output logic [15:0] iq_q
);

    // Sample q of filter frame m leaves at edge F(m) + 11 q + K_OUT. The filter
    // bank completes it 6 to 8 edges after the start of slot q, the gain
    // multiply runs from edge 9 to 17 and the result register holds it from
    // edge 18 to 29, so K_OUT can be set from 19 to 29.
    localparam int K_OUT = 24;
    localparam logic [3:0] RELEASE_PHASE = 4'(K_OUT % 11);
    localparam logic [3:0] LOAD_PHASE    = 4'd9;
    localparam logic [3:0] FIRST_PHASE   = 4'd10;
    localparam logic [3:0] LAST_PHASE    = 4'd6;
    localparam logic [3:0] RESULT_PHASE  = 4'd7;

    function automatic logic [15:0] saturate(input logic signed [21:0] value);
        if (value > 22'sd32767) begin
            return 16'h7fff;
        end
        if (value < -22'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // Slot position
    logic [3:0] slot_cycle;
    logic [4:0] slot_index;
    logic [3:0] next_cycle;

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

    assign next_cycle = (slot_cycle == 4'd10) ? 4'd0 : slot_cycle + 4'd1;

    // Hold the completed sum
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            held_i <= sum_i;
            held_q <= sum_q;
        end
    end

    // Take the gain and three times the sample
    logic [15:0]        gain_digits;
    logic signed [17:0] triple_i;
    logic signed [17:0] triple_q;

    always_ff @(posedge clk) begin
        if (slot_cycle == LOAD_PHASE) begin
            gain_digits <= out_gain;
            triple_i    <= 18'(held_i) + (18'(held_i) <<< 1);
            triple_q    <= 18'(held_q) + (18'(held_q) <<< 1);
        end else begin
            gain_digits <= gain_digits >> 2;
        end
    end

    // Decode the multiply steps one edge ahead
    // pick selects 1, 2 or 3 times the sample, or 4, 8 or 12 times it in the
    // last step, which adds the top digit without a shift.
    logic [1:0] next_digit;
    logic       next_last;
    logic [5:0] pick;
    logic       step_on;
    logic       step_shift;

    assign next_digit = (slot_cycle == LOAD_PHASE) ? out_gain[1:0] : gain_digits[3:2];
    assign next_last  = next_cycle == LAST_PHASE;

    always_ff @(posedge clk) begin
        for (int multiple = 1; multiple <= 3; multiple++) begin
            pick[multiple - 1] <= (next_digit == 2'(multiple)) & ~next_last;
            pick[multiple + 2] <= (next_digit == 2'(multiple)) & next_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_on    <= 1'b0;
            step_shift <= 1'b0;
        end else begin
            step_on    <= running & ((next_cycle >= FIRST_PHASE) | (next_cycle <= LAST_PHASE));
            step_shift <= (next_cycle >= FIRST_PHASE) | (next_cycle <= LAST_PHASE - 4'd2);
        end
    end

    // Multiply by the gain two bits an edge, low bits first
    // The accumulator starts from the rounding constant. The first six steps
    // shift out the twelve fraction bits, which leaves the rounded quotient
    // (y * gain + 2048) >> 12 after the eighth.
    logic signed [21:0] acc_i;
    logic signed [21:0] acc_q;

    function automatic logic signed [21:0] accumulate(input logic signed [21:0] acc,
                                                      input logic signed [15:0] value,
                                                      input logic signed [17:0] triple,
                                                      input logic [5:0] choice,
                                                      input logic shift);
        logic signed [21:0] addend;
        logic [11:0]        low;
        logic [10:0]        high_plain;
        logic [10:0]        high_carried;
        logic signed [21:0] total;
        addend = (choice[0] ? 22'(value) : 22'sd0)
                 | (choice[1] ? 22'(value) <<< 1 : 22'sd0)
                 | (choice[2] ? 22'(triple) : 22'sd0)
                 | (choice[3] ? 22'(value) <<< 2 : 22'sd0)
                 | (choice[4] ? 22'(value) <<< 3 : 22'sd0)
                 | (choice[5] ? 22'(triple) <<< 2 : 22'sd0);

        // Add with carry select at bit 11 to halve the carry chain
        low          = {1'b0, acc[10:0]} + {1'b0, addend[10:0]};
        high_plain   = acc[21:11] + addend[21:11];
        high_carried = acc[21:11] + addend[21:11] + 11'd1;
        total        = {low[11] ? high_carried : high_plain, low[10:0]};
        return shift ? total >>> 2 : total;
    endfunction

    always_ff @(posedge clk) begin
        if (step_on) begin
            acc_i <= accumulate(acc_i, held_i, triple_i, pick, step_shift);
            acc_q <= accumulate(acc_q, held_q, triple_q, pick, step_shift);
        end else if (slot_cycle == RESULT_PHASE) begin
            acc_i <= 22'sd2048;
            acc_q <= 22'sd2048;
        end
    end

    // Saturate and wait for the release edge
    logic        held_valid;
    logic        multiply_valid;
    logic        result_valid;
    logic [15:0] result_i;
    logic [15:0] result_q;

    always_ff @(posedge clk) begin
        if (slot_cycle == RESULT_PHASE) begin
            result_i <= saturate(acc_i);
            result_q <= saturate(acc_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid     <= 1'b0;
            multiply_valid <= 1'b0;
            result_valid   <= 1'b0;
            iq_valid       <= 1'b0;
            iq_i           <= '0;
            iq_q           <= '0;
        end else begin
            if (sum_valid) begin
                held_valid <= 1'b1;
            end
            if (running && slot_cycle == LOAD_PHASE) begin
                multiply_valid <= held_valid;
            end
            if (running && slot_cycle == RESULT_PHASE) begin
                result_valid <= multiply_valid;
            end
            iq_valid <= 1'b0;
            if (running && slot_cycle == RELEASE_PHASE && result_valid) begin
                iq_valid <= 1'b1;
                iq_i     <= result_i;
                iq_q     <= result_q;
            end
        end
    end

    // Check that sum q arrives in slot q
    // Check mid-cycle, so that the first edge after power-up, which can see
    // any register state before the reset has taken hold, is left out.
    always_ff @(negedge clk) begin
        if (rst_n) begin
            assert (!(sum_valid && sum_index != slot_index));
            assert (!(sum_valid && (slot_cycle < 4'd6 || slot_cycle > 4'd8)));
            assert (!running || frame_cycle == 9'(slot_index) * 9'd11 + 9'(slot_cycle));
        end
    end

endmodule
