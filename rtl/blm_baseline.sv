// Baseline estimate and subtraction

module blm_baseline
    import blm_pkg::*;
(
    input  logic                                          clk,
    input  logic                                          rst_n,
    input  logic                                          restart,
    input  logic [3:0]                                    shift,
    input  logic [SAMPLES_PER_WORD-1:0][SAMPLE_BITS-1:0]  word,
    input  logic                                          word_valid,
    input  logic                                          word_gap,
    output logic [SAMPLES_PER_WORD-1:0][SAMPLE_BITS:0]    difference,
    output logic                                          difference_valid,
    output logic                                          difference_ready,
    output logic [19:0]                                   baseline,
    output logic                                          baseline_valid
);

    logic [16:0]        word_sum;
    logic [16:0]        word_sum_q;
    logic               learn_q;
    logic [19:0]        target;
    logic [19:0]        low_mask;
    logic               borrow;
    logic [19:0]        stepped;
    logic [19:0]        stepped_down;
    logic [19:0]        updated;
    logic [13:0]        level;

    // Sum the eight samples of the word
    always_comb begin
        word_sum = '0;
        for (int i = 0; i < SAMPLES_PER_WORD; i++) begin
            word_sum = word_sum + 17'(word[i]);
        end
    end

    // Register the word sum for the update. A restart drops the word that
    // was frozen in the input register while the clock was stopped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_sum_q <= '0;
            learn_q <= 1'b0;
        end else begin
            word_sum_q <= word_sum;
            learn_q <= word_valid & word_gap & ~restart;
        end
    end

    // Move the baseline towards the word mean. The step (v - b) >>> shift
    // is split into whole multiples of 2^shift and a borrow from the bits
    // below them. The borrow selects one of two sums at the end, which
    // keeps a single carry chain in this one-cycle loop.
    assign target = {word_sum_q, 3'b000};
    assign low_mask = ~(20'hfffff << shift);
    assign borrow = (target & low_mask) < (baseline & low_mask);
    assign stepped = baseline - (baseline >> shift) + (target >> shift);
    assign stepped_down = baseline + ~(baseline >> shift) + (target >> shift);
    assign updated = borrow ? stepped_down : stepped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            baseline <= '0;
            baseline_valid <= 1'b0;
        end else if (restart) begin
            baseline_valid <= 1'b0;
        end else if (learn_q) begin
            baseline <= baseline_valid ? updated : target;
            baseline_valid <= 1'b1;
        end
    end

    // Subtract the integer part of the baseline from every sample. The
    // update from the previous word is still in flight here, so the word
    // sees the baseline of the words up to two before it.
    assign level = baseline[19:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
            difference_valid <= 1'b0;
            difference_ready <= 1'b0;
        end else begin
            for (int i = 0; i < SAMPLES_PER_WORD; i++) begin
                difference[i] <= word_valid ? {1'b0, word[i]} - {1'b0, level} : '0;
            end
            difference_valid <= word_valid;
            difference_ready <= baseline_valid;
        end
    end

endmodule
