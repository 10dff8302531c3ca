// Slot integrator

module blm_slot_integrator
    import blm_pkg::*;
(
    input  logic                                        clk,
    input  logic                                        rst_n,
    input  logic                                        restart,
    input  logic [4:0]                                  phase,
    input  logic [SAMPLES_PER_WORD-1:0][SAMPLE_BITS:0]  difference,
    input  logic                                        difference_valid,
    input  logic                                        difference_ready,
    input  logic [SLOT_BITS-1:0]                        word_slot,
    input  logic [1:0]                                  word_phase,
    input  logic                                        word_clear,
    output logic signed [INTEGRAL_BITS-1:0]             integral,
    output logic [SLOT_BITS-1:0]                        integral_slot,
    output logic                                        integral_clear,
    output logic                                        integral_bad,
    output logic                                        integral_ready,
    output logic [1:0]                                  grid_phase
);

    logic [2:0]                       offset;
    logic [1:0]                       first_word;
    logic                             late;
    logic [SLOT_BITS-1:0]             difference_slot;
    logic [1:0]                       difference_phase;
    logic                             difference_clear;
    logic signed [17:0]               total;
    logic signed [17:0]               head;
    logic signed [17:0]               total_q;
    logic signed [17:0]               head_q;
    logic [SLOT_BITS-1:0]             part_slot;
    logic [1:0]                       part_phase;
    logic                             part_clear;
    logic                             part_invalid;
    logic                             part_ready;
    logic                             start;
    logic signed [INTEGRAL_BITS-1:0]  accumulator;
    logic [SLOT_BITS-1:0]             accumulator_slot;
    logic                             accumulator_clear;
    logic                             accumulator_bad;
    logic                             accumulator_ready;
    logic signed [INTEGRAL_BITS-1:0]  complete;
    logic                             complete_bad;
    logic                             complete_ready;
    logic signed [INTEGRAL_BITS-1:0]  held;
    logic [SLOT_BITS-1:0]             held_slot;
    logic                             held_clear;
    logic                             held_bad;
    logic                             held_ready;

    // Split the phase into the first word of a slot and the sample offset
    assign offset = phase[2:0];
    assign first_word = phase[4:3];
    assign late = first_word == 2'd2;

    // Delay the slot signals to the difference stage and keep the clear
    // flag of the slot's phase 0 word for its other words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_slot <= '0;
            difference_phase <= '0;
            difference_clear <= 1'b0;
        end else begin
            difference_slot <= word_slot;
            difference_phase <= word_phase;
            if (word_phase == 2'd0) begin
                difference_clear <= word_clear;
            end
        end
    end

    // Sum the whole word and the samples ahead of the offset
    always_comb begin
        total = '0;
        head = '0;
        for (int i = 0; i < SAMPLES_PER_WORD; i++) begin
            total = total + 18'($signed(difference[i]));
            head = head + ((3'(i) < offset) ? 18'($signed(difference[i])) : 18'sd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_q <= '0;
            head_q <= '0;
            part_slot <= '0;
            part_phase <= '0;
            part_clear <= 1'b0;
            part_invalid <= 1'b0;
            part_ready <= 1'b0;
        end else begin
            total_q <= total;
            head_q <= head;
            part_slot <= difference_slot;
            part_phase <= difference_phase;
            part_clear <= difference_clear;
            part_invalid <= ~difference_valid;
            part_ready <= difference_ready & ~restart;
        end
    end

    // Close the slot with the head of the word that starts the next one.
    // With a zero offset that word holds no sample of the slot, so its
    // flags are left out.
    assign start = part_phase == first_word;
    assign complete = accumulator + INTEGRAL_BITS'(head_q);
    assign complete_bad = accumulator_bad | ((offset != 3'd0) & part_invalid);
    assign complete_ready = accumulator_ready & ((offset == 3'd0) | part_ready);

    // Accumulate the words of a slot from the offset on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            accumulator_slot <= '0;
            accumulator_clear <= 1'b0;
            accumulator_bad <= 1'b0;
            held <= '0;
            held_slot <= '0;
            held_clear <= 1'b0;
            held_bad <= 1'b0;
        end else if (start) begin
            accumulator <= INTEGRAL_BITS'(total_q) - INTEGRAL_BITS'(head_q);
            accumulator_slot <= part_slot;
            accumulator_clear <= part_clear;
            accumulator_bad <= part_invalid;
            held <= complete;
            held_slot <= accumulator_slot;
            held_clear <= accumulator_clear;
            held_bad <= complete_bad;
        end else begin
            accumulator <= accumulator + INTEGRAL_BITS'(total_q);
            accumulator_bad <= accumulator_bad | part_invalid;
        end
    end

    // Clear the ready flags at a restart. They were frozen with the clock
    // and would still call the slots ready until the restart's invalid
    // baseline had come through.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_ready <= 1'b0;
            held_ready <= 1'b0;
            integral_ready <= 1'b0;
        end else if (restart) begin
            accumulator_ready <= 1'b0;
            held_ready <= 1'b0;
            integral_ready <= 1'b0;
        end else begin
            if (start) begin
                accumulator_ready <= part_ready;
                held_ready <= complete_ready;
            end else begin
                accumulator_ready <= accumulator_ready & part_ready;
            end
            if (part_phase == 2'd2) begin
                integral_ready <= late ? complete_ready : held_ready;
            end
        end
    end

    // Place every slot on one grid, set by phases 16 to 23, whose slots
    // close at phase 2 of the next slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= '0;
            integral_slot <= '0;
            integral_clear <= 1'b0;
            integral_bad <= 1'b0;
            grid_phase <= '0;
        end else begin
            grid_phase <= part_phase;
            if (part_phase == 2'd2) begin
                integral <= late ? complete : held;
                integral_slot <= late ? accumulator_slot : held_slot;
                integral_clear <= late ? accumulator_clear : held_clear;
                integral_bad <= late ? complete_bad : held_bad;
            end
        end
    end

endmodule
