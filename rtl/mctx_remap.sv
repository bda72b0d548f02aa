// Hop remapper

module mctx_remap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        strobe_take,
    input  logic [15:0] carrier_en,
    input  logic        bin_wr_en,
    input  logic [3:0]  bin_wr_carrier,
    input  logic        bin_wr_bank,
    input  logic [5:0]  bin_wr_value,
    input  logic        load_bin_valid,
    input  logic [5:0]  load_bin,
    output logic [15:0] load_match
);

    localparam int LEVEL1_COPIES = 2;
    localparam int LEVEL2_COPIES = 14;
    localparam int LOADS_PER_COPY = 8;
    localparam int BITS_PER_CARRIER = 7;

    logic [15:0] enable_bank [2];
    logic        swap;
    logic [LEVEL1_COPIES-1:0] select_level1;
    logic [LEVEL2_COPIES-1:0] select_level2;

    (* keep *)
    logic [5:0]  bin_in_force [16];

    (* keep *)
    logic [15:0] enable_in_force;

    // Store the map, one gated clock for each word
    // The map has no reset because it survives a core reset.
    for (genvar word = 0; word < 32; word++) begin : g_map
        logic       word_clk;
        logic       word_write;
        logic [5:0] bin;

        assign word_write = bin_wr_en & ({bin_wr_bank, bin_wr_carrier} == word[4:0]);

        mctx_clock_gate u_gate (
            .clk     (clk),
            .enable  (word_write),
            .scan_en (scan_en),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk) begin
            bin <= bin_wr_value;
        end
    end

    // Toggle the swap and load the new enables at t_s + 1
    // The enables are kept per bank so that they change over with the map
    // select at t_s + 4, not when CARRIER_EN is sampled.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap           <= 1'b0;
            enable_bank[0] <= '0;
            enable_bank[1] <= '0;
        end else if (strobe_take) begin
            swap               <= ~swap;
            enable_bank[~swap] <= carrier_en;
        end
    end

    // Copy the select, first level at t_s + 2
    for (genvar copy = 0; copy < LEVEL1_COPIES; copy++) begin : g_level1
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select_level1[copy] <= 1'b0;
            end else begin
                select_level1[copy] <= swap;
            end
        end
    end

    // Copy the select, second level at t_s + 3
    for (genvar copy = 0; copy < LEVEL2_COPIES; copy++) begin : g_level2
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select_level2[copy] <= 1'b0;
            end else begin
                select_level2[copy] <= select_level1[copy / (LEVEL2_COPIES / LEVEL1_COPIES)];
            end
        end
    end

    // Select map and enables in force
    // Each carrier takes seven select loads (six bin bits and the enable),
    // which are dealt out to the copies eight at a time. The selected values
    // are kept as nets so that synthesis builds one mux per bit and does not
    // spread a select over several gates.
    for (genvar carrier = 0; carrier < 16; carrier++) begin : g_in_force
        for (genvar bit_index = 0; bit_index < BITS_PER_CARRIER - 1; bit_index++) begin : g_bit
            localparam int LOAD = BITS_PER_CARRIER * carrier + bit_index;

            assign bin_in_force[carrier][bit_index] = select_level2[LOAD / LOADS_PER_COPY]
                ? g_map[16 + carrier].bin[bit_index]
                : g_map[carrier].bin[bit_index];
        end

        localparam int ENABLE_LOAD = BITS_PER_CARRIER * carrier + BITS_PER_CARRIER - 1;

        assign enable_in_force[carrier] = select_level2[ENABLE_LOAD / LOADS_PER_COPY]
            ? enable_bank[1][carrier]
            : enable_bank[0][carrier];
    end

    // Match the load step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_match <= '0;
        end else begin
            for (int carrier = 0; carrier < 16; carrier++) begin
                load_match[carrier] <= load_bin_valid & enable_in_force[carrier]
                                     & (bin_in_force[carrier] == load_bin);
            end
        end
    end

endmodule
