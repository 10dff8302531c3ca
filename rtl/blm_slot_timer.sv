// Slot timer

module blm_slot_timer
    import blm_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    // Timing inputs from the west-edge registers
    input  logic                  tim_turn,
    input  logic                  tim_inject,

    // Settings
    input  logic [11:0]           window_turns,
    input  logic [7:0]            inject_turns,
    input  logic [CHANNELS-1:0]   chan_enable,

    // Pattern table access from the registers
    input  logic                  table_request,
    input  logic                  table_write,
    input  logic [8:0]            table_address,
    input  logic [15:0]           table_write_data,
    output logic                  table_grant,
    output logic                  table_read_valid,
    output logic [15:0]           table_read_data,

    // Slot signals to the partitions
    output logic [SLOT_BITS-1:0]  slot_index,
    output logic [1:0]            slot_phase,
    output logic                  slot_gap,
    output logic                  slot_clear,

    // Flags matched to dcv_ at its second spine register
    output logic                  dcv_slot_start,
    output logic                  dcv_turn_start,
    output logic                  dcv_sure,
    output logic                  dcv_realign,
    output logic [CHANNELS-1:0]   dcv_enable,
    output logic [CHANNELS-1:0]   dcv_accumulate,

    // Flags matched to rd_ at the spine register
    output logic                  rd_send,
    output logic                  rd_first,
    output logic                  rd_last,
    output logic                  rd_turn_start,
    output logic                  rd_window_start,
    output logic                  rd_realign,
    output logic                  rd_timing_error,
    output logic [CHANNELS-1:0]   rd_enable,

    // Window being read out, window accumulating and timer state
    output logic [15:0]           readout_sequence,
    output logic [11:0]           readout_turns,
    output logic [15:0]           window_sequence,
    output logic                  sure,
    output logic                  unsure,
    output logic                  timing_error
);

    localparam int MARKER_SPACING = SLOTS * WORDS_PER_SLOT;
    localparam int DCV_FLAGS = 5 + CHANNELS;
    localparam int RD_FLAGS = 7;

    // Timer state of the word on the partition inputs
    logic                    aligned;
    logic                    prologue;
    logic                    window_open;
    logic                    previous_window;
    logic [11:0]             turn_in_window;
    logic [11:0]             window_length;
    logic                    inject_pending;
    logic [7:0]              inject_remaining;
    logic [12:0]             marker_spacing;
    logic                    marker_due;
    logic [4:0]              slot_end;
    logic                    window_ending;
    logic                    first_turn;
    logic [15:0]             pattern_current;
    logic [15:0]             pattern_next;
    logic                    inject_bit;
    logic                    turn_start;
    logic                    window_start;
    logic                    send;
    logic                    first;
    logic                    last;

    // Next word
    logic [12:0]             marker_spacing_next;
    logic                    marker_expected;
    logic                    marker_error;
    logic                    realign_now;
    logic                    align_now;
    logic                    aligned_next;
    logic                    unsure_next;
    logic                    turn_start_next;
    logic [SLOT_BITS-1:0]    slot_index_next;
    logic [1:0]              slot_phase_next;
    logic [4:1]              slot_end_next;
    logic                    prologue_next;
    logic                    window_open_next;
    logic                    previous_window_next;
    logic [11:0]             turn_in_window_next;
    logic [11:0]             window_length_next;
    logic [15:0]             window_sequence_next;
    logic                    window_start_next;
    logic                    entry_crossing;
    logic [1:0]              pattern_bits_next;
    logic                    slot_tail_next;
    logic                    first_turn_next;
    logic                    clear_next;
    logic                    send_next;
    logic                    first_next;
    logic                    last_next;
    logic [7:0]              inject_decrement;
    logic                    inject_pending_next;
    logic [7:0]              inject_remaining_next;

    // Pattern table port
    logic                    timer_read;
    logic                    memory_enable;
    logic                    memory_write;
    logic [8:0]              memory_address;
    logic [15:0]             memory_write_data;
    logic [15:0]             memory_read_data;
    logic [15:0]             memory_read_q;
    logic [2:0]              timer_read_stage;
    logic [2:0]              table_read_stage;

    // Delay lines
    logic [DCV_FLAGS-1:0]              dcv_line_in;
    logic [DCV_LATENCY:0][DCV_FLAGS-1:0] dcv_line;
    logic                              line_slot_start;
    logic                              line_turn_start;
    logic                              line_inject;
    logic                              line_sure;
    logic                              line_realign;
    logic [CHANNELS-1:0]               line_enable;
    logic [RD_FLAGS-1:0]               rd_line_in;
    logic [RD_LATENCY:0][RD_FLAGS-1:0] rd_line;
    logic [RD_LATENCY:0][CHANNELS-1:0] rd_enable_line;

    // Check the marker against the count
    assign marker_expected = (slot_index == '0) && (slot_phase == 2'd0);
    assign marker_error = aligned & ~unsure & (tim_turn ^ marker_expected);

    // Realign on the second of two markers one turn apart
    assign realign_now = unsure & tim_turn & marker_due;
    assign align_now = (~aligned & tim_turn) | realign_now;
    assign aligned_next = aligned | tim_turn;
    assign unsure_next = (unsure & ~realign_now) | marker_error;

    // Advance the slot count; an alignment makes the marker word phase 0
    assign turn_start_next = aligned & ~align_now & slot_end[4] & (slot_phase == 2'd2);

    always_comb begin
        slot_index_next = slot_index;
        slot_phase_next = slot_phase + 2'd1;
        if (align_now) begin
            slot_index_next = '0;
            slot_phase_next = 2'd1;
        end else if (slot_phase == 2'd2) begin
            slot_index_next = slot_index + 1'b1;
            slot_phase_next = 2'd0;
        end
    end

    // Start windows at turn starts; a realignment drops the open window
    always_comb begin
        prologue_next = prologue;
        window_open_next = window_open;
        previous_window_next = previous_window;
        turn_in_window_next = turn_in_window;
        window_length_next = window_length;
        window_sequence_next = window_sequence;
        window_start_next = 1'b0;
        if (align_now) begin
            prologue_next = 1'b1;
            window_open_next = 1'b0;
            previous_window_next = 1'b0;
            if (window_open) begin
                window_sequence_next = window_sequence + 1'b1;
            end
        end else if (turn_start_next) begin
            prologue_next = 1'b0;
            if (prologue) begin
                window_open_next = 1'b1;
                previous_window_next = 1'b0;
                turn_in_window_next = '0;
                window_length_next = window_turns;
                window_start_next = 1'b1;
            end else if (window_ending) begin
                previous_window_next = 1'b1;
                turn_in_window_next = '0;
                window_length_next = window_turns;
                window_sequence_next = window_sequence + 1'b1;
                window_start_next = 1'b1;
            end else if (window_open) begin
                turn_in_window_next = turn_in_window + 1'b1;
            end
        end
    end

    // Open the injection window at the turn start after a pulse
    assign inject_decrement = (inject_remaining == '0) ? '0 : inject_remaining - 1'b1;

    always_comb begin
        inject_pending_next = inject_pending | (aligned & tim_inject);
        inject_remaining_next = inject_remaining;
        if (turn_start_next) begin
            inject_pending_next = 1'b0;
            inject_remaining_next = (inject_pending | tim_inject) ? inject_turns : inject_decrement;
        end else if (align_now) begin
            inject_pending_next = tim_inject;
            inject_remaining_next = inject_pending ? inject_turns : inject_decrement;
        end
    end

    // Take the next slot's gap and inject bits, moving to the prefetched entry
    assign entry_crossing = ~align_now & (slot_phase == 2'd2) & (slot_index[1:0] == 2'd3);
    assign pattern_bits_next = entry_crossing ? pattern_next[1:0] : pattern_current[4*slot_index_next[1:0] +: 2];

    // Decode the marker spacing, the last slots of the turn and the window
    // state into flags a cycle ahead, so that the next-word logic starts
    // from registers. slot_end[k] is high at slot 2043 + k.
    assign marker_spacing_next = tim_turn ? '0 : ((marker_spacing != '1) ? marker_spacing + 1'b1 : marker_spacing);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_due <= 1'b0;
            slot_end <= '0;
            window_ending <= 1'b0;
            first_turn <= 1'b0;
        end else begin
            marker_due <= marker_spacing_next == 13'(MARKER_SPACING - 1);
            for (int k = 0; k < 5; k++) begin
                slot_end[k] <= slot_index_next == SLOT_BITS'(SLOTS - 5 + k);
            end
            window_ending <= prologue_next | (window_open_next & (turn_in_window_next == window_length_next));
            first_turn <= window_open_next & (turn_in_window_next == '0);
        end
    end

    // Find the next word's place among the last slots
    always_comb begin
        if (align_now) begin
            slot_end_next = '0;
        end else if (slot_phase == 2'd2) begin
            slot_end_next = slot_end[3:0];
        end else begin
            slot_end_next = slot_end[4:1];
        end
    end

    // Clear when slot s + 3 lies in the first turn of a window. In the last
    // three slots the window state cannot change, so the current flags hold.
    assign slot_tail_next = |slot_end_next[4:2];
    assign first_turn_next = ~align_now & (turn_start_next ? window_ending : first_turn);
    assign clear_next = aligned_next & (slot_tail_next ? window_ending : first_turn_next);

    // Read out entry s + 3 when its window exists; entry 0 starts the
    // window's read-out and entry 2047 ends it
    assign send_next = clear_next & (slot_phase_next == 2'd0) & (slot_tail_next ? ~prologue_next : previous_window_next);
    assign first_next = send_next & slot_end_next[2];
    assign last_next = send_next & slot_end_next[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            unsure <= 1'b0;
            prologue <= 1'b0;
            slot_index <= '0;
            slot_phase <= '0;
            window_open <= 1'b0;
            previous_window <= 1'b0;
            turn_in_window <= '0;
            window_length <= '0;
            window_sequence <= '0;
            inject_pending <= 1'b0;
            inject_remaining <= '0;
            marker_spacing <= '1;
            pattern_current <= '0;
            slot_gap <= 1'b0;
            slot_clear <= 1'b0;
            inject_bit <= 1'b0;
            turn_start <= 1'b0;
            window_start <= 1'b0;
            send <= 1'b0;
            first <= 1'b0;
            last <= 1'b0;
            timing_error <= 1'b0;
        end else begin
            aligned <= aligned_next;
            unsure <= unsure_next;
            prologue <= prologue_next;
            slot_index <= slot_index_next;
            slot_phase <= slot_phase_next;
            window_open <= window_open_next;
            previous_window <= previous_window_next;
            turn_in_window <= turn_in_window_next;
            window_length <= window_length_next;
            window_sequence <= window_sequence_next;
            inject_pending <= inject_pending_next;
            inject_remaining <= inject_remaining_next;
            marker_spacing <= marker_spacing_next;
            if (entry_crossing) begin
                pattern_current <= pattern_next;
            end
            slot_gap <= pattern_bits_next[0] & aligned_next & ~prologue_next & ~unsure_next;
            slot_clear <= clear_next;
            inject_bit <= pattern_bits_next[1];
            turn_start <= turn_start_next;
            window_start <= window_start_next;
            send <= send_next;
            first <= first_next;
            last <= last_next;
            timing_error <= marker_error;
        end
    end

    // Take the window's number and length a cycle after its first entry,
    // from the registers that hold them by then. The header that reads
    // them leaves the delay line many cycles later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_sequence <= '0;
            readout_turns <= '0;
        end else if (first) begin
            readout_sequence <= window_sequence;
            readout_turns <= window_length;
        end
    end

    assign sure = aligned & ~prologue & ~unsure;

    // Prefetch the next entry in the second word of each entry; the
    // registers take the other cycles
    assign timer_read = (slot_index[1:0] == 2'd0) & (slot_phase == 2'd1);
    assign table_grant = table_request & ~timer_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= '0;
            memory_write_data <= '0;
            timer_read_stage <= '0;
            table_read_stage <= '0;
        end else begin
            memory_enable <= timer_read | table_grant;
            memory_write <= table_grant & table_write;
            memory_address <= timer_read ? slot_index[SLOT_BITS-1:2] + 1'b1 : table_address;
            memory_write_data <= table_write_data;
            timer_read_stage <= {timer_read_stage[1:0], timer_read};
            table_read_stage <= {table_read_stage[1:0], table_grant & ~table_write};
        end
    end

    blm_sram_512x16 u_pattern (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_read_data)
    );

    // Register the read data next to the macro pins, with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_read_q <= '0;
        end else begin
            memory_read_q <= memory_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_next <= '0;
        end else if (timer_read_stage[2]) begin
            pattern_next <= memory_read_q;
        end
    end

    assign table_read_valid = table_read_stage[2];
    assign table_read_data = memory_read_q;

    // Delay the word's flags to the spine registers of dcv_. A turn start
    // that coincides with a realignment is kept, because it ends a whole
    // turn whose sums the history must still write.
    assign dcv_line_in = {
        aligned & (slot_phase == 2'd0),
        turn_start,
        inject_bit & (inject_remaining != '0),
        sure,
        realign_now,
        chan_enable
    };

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dcv_line <= '0;
        end else begin
            dcv_line <= {dcv_line[DCV_LATENCY-1:0], dcv_line_in};
        end
    end

    // Decide in the last stage whether each channel's slot adds to its
    // turn sum, so that the running sums' add starts from a register
    assign {line_slot_start, line_turn_start, line_inject, line_sure, line_realign, line_enable} = dcv_line[DCV_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dcv_slot_start <= 1'b0;
            dcv_turn_start <= 1'b0;
            dcv_sure <= 1'b0;
            dcv_realign <= 1'b0;
            dcv_enable <= '0;
            dcv_accumulate <= '0;
        end else begin
            dcv_slot_start <= line_slot_start;
            dcv_turn_start <= line_turn_start;
            dcv_sure <= line_sure;
            dcv_realign <= line_realign;
            dcv_enable <= line_enable;
            dcv_accumulate <= line_enable & {CHANNELS{line_slot_start & ~line_inject}};
        end
    end

    // Delay the read-out flags to the spine registers of rd_. The
    // realignment travels with them, so that it ends the read-out after the
    // entries of the slots before it. A timing error travels with them too,
    // and its damage falls in the turn in which the marker was checked.
    assign rd_line_in = {send, first, last, turn_start, window_start, realign_now, marker_error};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_line <= '0;
            rd_enable_line <= '0;
        end else begin
            rd_line <= {rd_line[RD_LATENCY-1:0], rd_line_in};
            rd_enable_line <= {rd_enable_line[RD_LATENCY-1:0], chan_enable};
        end
    end

    assign {rd_send, rd_first, rd_last, rd_turn_start, rd_window_start, rd_realign, rd_timing_error} = rd_line[RD_LATENCY];
    assign rd_enable = rd_enable_line[RD_LATENCY];

endmodule
