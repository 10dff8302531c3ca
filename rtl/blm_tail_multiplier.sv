// Tail coefficient multiplier

module blm_tail_multiplier
    import blm_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic signed [INTEGRAL_BITS-1:0]  integral,
    input  logic [15:0]                      coefficient,
    output logic signed [INTEGRAL_BITS-1:0]  product
);

    localparam int WIDTH = INTEGRAL_BITS + 16;
    localparam int ROWS = 17;
    localparam int LEVELS = 6;

    logic [WIDTH-1:0] row [ROWS];
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic [WIDTH-1:0] total;

    // Count the rows left after a number of carry-save levels
    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    // Form one row for each coefficient bit from the magnitude bits of x,
    // and a negative row for the sign bit of x, whose weight is -2^19. The
    // +1 that completes the negation goes into the free bit 0 of row 1.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            row[i] = WIDTH'({(INTEGRAL_BITS-1){coefficient[i]}} & integral[INTEGRAL_BITS-2:0]) << i;
        end
        row[16] = integral[INTEGRAL_BITS-1] ? ~(WIDTH'(coefficient) << (INTEGRAL_BITS-1)) : '0;
        row[1][0] = integral[INTEGRAL_BITS-1];
    end

    // Reduce the rows to a sum and a carry row with full adders, three
    // rows into two at every level
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        logic [WIDTH-1:0] source [COUNT];
        logic [WIDTH-1:0] result [rows_after(level + 1)];

        if (level == 0) begin : g_first
            assign source = row;
        end else begin : g_next
            assign source = g_level[level-1].result;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            assign result[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
            assign result[2*group+1] = ((source[3*group] & source[3*group+1]) | (source[3*group+2] & (source[3*group] | source[3*group+1]))) << 1;
        end

        for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
            assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
        end
    end

    // Register the carry-save pair
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
            carry_q <= '0;
        end else begin
            sum_q <= g_level[LEVELS-1].result[0];
            carry_q <= g_level[LEVELS-1].result[1];
        end
    end

    // Add the pair and drop 16 fraction bits, rounding down
    assign total = sum_q + carry_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= INTEGRAL_BITS'(total >> 16);
        end
    end

endmodule
