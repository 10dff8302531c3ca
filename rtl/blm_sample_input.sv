// Sample input registers

module blm_sample_input
    import blm_pkg::*;
(
    input  logic                                          clk,
    input  logic                                          rst_n,
    input  logic [SAMPLES_PER_WORD*SAMPLE_BITS-1:0]       smp_data,
    input  logic                                          smp_valid,
    input  logic [SLOT_BITS-1:0]                          slot_index,
    input  logic [1:0]                                    slot_phase,
    input  logic                                          slot_gap,
    input  logic                                          slot_clear,
    output logic [SAMPLES_PER_WORD-1:0][SAMPLE_BITS-1:0]  word,
    output logic                                          word_valid,
    output logic [SLOT_BITS-1:0]                          word_slot,
    output logic [1:0]                                    word_phase,
    output logic                                          word_gap,
    output logic                                          word_clear
);

    // Register the word and its slot signals at the edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            word_valid <= 1'b0;
            word_slot <= '0;
            word_phase <= '0;
            word_gap <= 1'b0;
            word_clear <= 1'b0;
        end else begin
            word <= smp_data;
            word_valid <= smp_valid;
            word_slot <= slot_index;
            word_phase <= slot_phase;
            word_gap <= slot_gap;
            word_clear <= slot_clear;
        end
    end

endmodule
