// Tail deconvolver and bank updates

module blm_deconvolver
    import blm_pkg::*;
(
    input  logic                                clk,
    input  logic                                clk_core,
    input  logic                                rst_n,
    input  logic                                enable,
    input  logic                                restart,
    input  logic [TAPS-1:0][15:0]               coefficient,
    input  logic signed [INTEGRAL_BITS-1:0]     integral,
    input  logic [SLOT_BITS-1:0]                integral_slot,
    input  logic                                integral_clear,
    input  logic                                integral_bad,
    input  logic                                integral_ready,
    input  logic [1:0]                          grid_phase,
    output logic                                dcv_valid,
    output logic signed [DECONVOLVED_BITS-1:0]  dcv_value,
    output logic                                dcv_bad,
    output logic                                dcv_ready,
    output logic [3:0][8:0]                     bank_address,
    output logic [3:0][20:0]                    bank_update,
    output logic [3:0]                          bank_clear,
    output logic [3:0]                          bank_forward
);

    logic signed [INTEGRAL_BITS-1:0]     product [1:3];
    logic signed [20:0]                  negated [1:3];
    logic signed [INTEGRAL_BITS-1:0]     product2_delayed;
    logic signed [INTEGRAL_BITS-1:0]     product3_delayed;
    logic signed [INTEGRAL_BITS-1:0]     product3_delayed2;
    logic signed [DECONVOLVED_BITS-1:0]  tail;
    logic [8:0]                          row;
    logic [8:0]                          next_row;
    logic [1:0]                          tap [4];
    logic [3:0]                          borrow;

    // Multiply by the tail coefficients, with zero for a tap above TAPS
    for (genvar k = 1; k <= 3; k++) begin : g_tap
        if (k <= TAPS) begin : g_multiplier
            blm_tail_multiplier u_multiplier (
                .clk         (clk),
                .rst_n       (rst_n),
                .integral    (integral),
                .coefficient (coefficient[k-1]),
                .product     (product[k])
            );
        end else begin : g_absent
            assign product[k] = '0;
        end
    end

    // Keep the products of the two slots before for y
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product2_delayed <= '0;
            product3_delayed <= '0;
            product3_delayed2 <= '0;
        end else if (grid_phase == 2'd2) begin
            product2_delayed <= product[2];
            product3_delayed <= product[3];
            product3_delayed2 <= product3_delayed;
        end
    end

    // Form y of the slot on the grid, one cycle after its integral. These
    // registers load every cycle and are only meaningful where dcv_valid
    // is high.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= '0;
            dcv_value <= '0;
            dcv_bad <= 1'b0;
        end else begin
            tail <= DECONVOLVED_BITS'(product[1]) + DECONVOLVED_BITS'(product2_delayed) + DECONVOLVED_BITS'(product3_delayed2);
            dcv_value <= DECONVOLVED_BITS'(integral) - tail;
            dcv_bad <= integral_bad;
        end
    end

    // Drive the valid and ready flags from the free-running clock, so that
    // they fall while the channel is disabled. The integrator's ready flag
    // is stale until the restart's first gated edge, so it is not taken
    // then.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            dcv_valid <= 1'b0;
            dcv_ready <= 1'b0;
        end else begin
            dcv_valid <= enable & (grid_phase == 2'd2);
            if (!enable || restart) begin
                dcv_ready <= 1'b0;
            end else if (grid_phase == 2'd2) begin
                dcv_ready <= integral_ready;
            end
        end
    end

    // Give bank b the tap k = (b - s) mod 4 that targets its entry. Banks
    // below the slot's own bank take the entry in the next row.
    assign row = integral_slot[SLOT_BITS-1:2];
    assign next_row = row + 9'd1;

    for (genvar b = 0; b < 4; b++) begin : g_bank_target
        assign {borrow[b], tap[b]} = 3'(b) - {1'b0, integral_slot[1:0]};
        assign bank_address[b] = borrow[b] ? next_row : row;
    end

    // Negate the products once for all banks
    for (genvar k = 1; k <= 3; k++) begin : g_negate
        assign negated[k] = -21'(product[k]);
    end

    // Register the updates for the bank sum cycle, the cycle with grid
    // phase 2, which alone reads them. The k = 3 update opens the entry,
    // and every later one forwards the pending write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_update <= '0;
            bank_clear <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                case (tap[b])
                    2'd0: bank_update[b] <= 21'(integral);
                    2'd1: bank_update[b] <= negated[1];
                    2'd2: bank_update[b] <= negated[2];
                    default: bank_update[b] <= negated[3];
                endcase
                bank_clear[b] <= (tap[b] == 2'd3) & integral_clear;
            end
        end
    end

    // Pass the forward select a cycle early. Each bank registers it next
    // to its 32-bit select, which a register here would reach only through
    // a long buffer tree.
    for (genvar b = 0; b < 4; b++) begin : g_forward
        assign bank_forward[b] = tap[b] != 2'd3;
    end

endmodule
