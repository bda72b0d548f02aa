// Filter bank MAC lane

module mctx_mac_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_active,
    input  logic        x_load,
    input  logic [31:0] x_word,
    input  logic        mac_valid,
    input  logic        mac_low,
    input  logic [3:0]  mac_tap,
    input  logic [4:0]  mac_slot,
    input  logic [3:0]  mac_base,
    input  logic [15:0] coef,
    output logic        rd_req,
    output logic        rd_bank,
    output logic [7:0]  rd_addr,
    output logic        wr_req,
    output logic        wr_bank,
    output logic [7:0]  wr_addr,
    input  logic [31:0] bank0_rdata,
    input  logic [31:0] bank1_rdata,
    output logic        sum_valid,
    output logic [31:0] sum_word
);

    function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
        if (value[16] != value[15]) begin
            return {value[16], {15{~value[16]}}};
        end
        return value[15:0];
    endfunction

    // Locate the touched sum
    logic [3:0] lane_tap;
    logic [4:0] location_sum;
    logic [3:0] location;
    logic       fresh;
    logic       complete;

    always_comb begin
        lane_tap     = mac_low ? mac_tap : 4'd9 - mac_tap;
        location_sum = {1'b0, mac_base} + {1'b0, lane_tap};
        if (location_sum >= 5'd10) begin
            location = 4'(location_sum - 5'd10);
        end else begin
            location = location_sum[3:0];
        end
        fresh    = ~mac_low & (mac_tap == 4'd0);
        complete = mac_low & (mac_tap == 4'd0);
    end

    assign rd_req  = mac_valid & ~fresh;
    assign rd_bank = location[0];
    assign rd_addr = {location[3:1], mac_low ? mac_slot : ~mac_slot};

    // Carry the touch to its write-back
    logic       issue_write;
    logic       issue_complete;
    logic       issue_fresh;
    logic       issue_bank;
    logic [7:0] issue_addr;
    logic       mult_write;
    logic       mult_complete;
    logic       mult_fresh;
    logic       mult_bank;
    logic [7:0] mult_addr;
    logic       add_complete;
    logic       add_fresh;
    logic       add_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_write    <= 1'b0;
            issue_complete <= 1'b0;
            mult_write     <= 1'b0;
            mult_complete  <= 1'b0;
            add_complete   <= 1'b0;
        end else begin
            issue_write    <= mac_valid & ~complete;
            issue_complete <= mac_valid & complete;
            mult_write     <= issue_write;
            mult_complete  <= issue_complete;
            add_complete   <= mult_complete;
        end
    end

    always_ff @(posedge clk) begin
        issue_fresh <= fresh;
        issue_bank  <= rd_bank;
        issue_addr  <= rd_addr;
        mult_fresh  <= issue_fresh;
        mult_bank   <= issue_bank;
        mult_addr   <= issue_addr;
        add_bank    <= mult_bank;
        add_fresh   <= mult_fresh | clear_active;
    end

    assign wr_req  = mult_write;
    assign wr_bank = mult_bank;
    assign wr_addr = mult_addr;

    // Hold the point and the coefficient as Booth digits
    // Each radix-4 digit is kept as {negative, two, one}, so the multiplier
    // rows start from register outputs.
    function automatic logic [23:0] booth_digits(input logic [15:0] factor);
        logic [2:0] window;
        for (int k = 0; k < 8; k++) begin
            window = {factor[2 * k + 1], factor[2 * k], (k == 0) ? 1'b0 : factor[2 * k - 1]};
            booth_digits[3 * k]     = (window == 3'b001) | (window == 3'b010) | (window == 3'b101) | (window == 3'b110);
            booth_digits[3 * k + 1] = (window == 3'b011) | (window == 3'b100);
            booth_digits[3 * k + 2] = window[2] & ~(window[1] & window[0]);
        end
    endfunction

    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic [23:0]        coef_digits;

    always_ff @(posedge clk) begin
        if (x_load) begin
            sample_i <= x_word[15:0];
            sample_q <= x_word[31:16];
        end
        coef_digits <= booth_digits(coef);
    end

    // Multiply to carry-save form
    // Rows 0 to 7 hold the digits times the sample with the sign bits
    // inverted instead of extended, row 8 the +1 of every negative digit and
    // row 9 the constant that takes back the sign offsets. The carry-save tree
    // takes three rows at a time from the list and appends sum and carry.
    function automatic logic [63:0] multiply(input logic signed [15:0] value, input logic [23:0] digits);
        logic [31:0] tree [26];
        logic [31:0] offset;
        logic [16:0] multiple;
        logic [16:0] row;
        offset  = '0;
        tree[8] = '0;
        for (int k = 0; k < 8; k++) begin
            multiple       = (digits[3 * k] ? 17'(value) : 17'd0) | (digits[3 * k + 1] ? 17'(value) << 1 : 17'd0);
            row            = digits[3 * k + 2] ? ~multiple : multiple;
            tree[k]        = 32'({~row[16], row[15:0]}) << (2 * k);
            tree[8][2 * k] = digits[3 * k + 2];
            offset         = offset - (32'd1 << (16 + 2 * k));
        end
        tree[9] = offset;
        for (int k = 0; k < 8; k++) begin
            tree[10 + 2 * k] = tree[3 * k] ^ tree[3 * k + 1] ^ tree[3 * k + 2];
            tree[11 + 2 * k] = ((tree[3 * k] & tree[3 * k + 1]) | (tree[3 * k] & tree[3 * k + 2])
                               | (tree[3 * k + 1] & tree[3 * k + 2])) << 1;
        end
        return {tree[25], tree[24]};
    endfunction

    logic [31:0]        part_i_sum;
    logic [31:0]        part_i_carry;
    logic [31:0]        part_q_sum;
    logic [31:0]        part_q_carry;
    logic [31:0]        full_i;
    logic [31:0]        full_q;
    logic signed [16:0] prod_i;
    logic signed [16:0] prod_q;

    always_ff @(posedge clk) begin
        {part_i_carry, part_i_sum} <= multiply(sample_i, coef_digits);
        {part_q_carry, part_q_sum} <= multiply(sample_q, coef_digits);
    end

    assign full_i = part_i_sum + part_i_carry + 32'd16384;
    assign full_q = part_q_sum + part_q_carry + 32'd16384;

    // Zero the product during the clear pass, so the banks are written with 0
    always_ff @(posedge clk) begin
        if (clear_active) begin
            prod_i <= '0;
            prod_q <= '0;
        end else begin
            prod_i <= full_i[31:15];
            prod_q <= full_q[31:15];
        end
    end

    // Add to the stored sum
    // This path runs from the bank read register to the bank data pins in one
    // cycle, because the write-back follows the read by two macro edges.
    logic [31:0]        stored;
    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;

    assign stored     = add_bank ? bank1_rdata : bank0_rdata;
    assign previous_i = add_fresh ? 16'sd0 : stored[15:0];
    assign previous_q = add_fresh ? 16'sd0 : stored[31:16];

    assign sum_word  = {saturate(17'(previous_q) + prod_q), saturate(17'(previous_i) + prod_i)};
    assign sum_valid = add_complete;

endmodule
