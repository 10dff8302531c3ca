// Readout stream

module blm_readout
    import blm_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    // Partition outputs
    input  logic [CHANNELS-1:0]                   rd_valid,
    input  logic [CHANNELS-1:0][SUM_BITS-1:0]     rd_value,

    // Timer flags matched to the spine registers
    input  logic                                  send,
    input  logic                                  first,
    input  logic                                  last,
    input  logic                                  turn_start,
    input  logic                                  window_start,
    input  logic [CHANNELS-1:0]                   enable,

    // Window being read out; a realignment ends its read-out
    input  logic [15:0]                           readout_sequence,
    input  logic [11:0]                           readout_turns,
    input  logic                                  realign,

    // Damaging events
    input  logic [CHANNELS-1:0]                   chan_enable,
    input  logic [CHANNELS-1:0]                   slot_event,
    input  logic [CHANNELS-1:0]                   setting_event,
    input  logic                                  timing_error,

    // Stream to the link framer
    output logic [63:0]                           ro_data,
    output logic                                  ro_valid,
    output logic                                  ro_last,
    input  logic                                  ro_ready,

    output logic [31:0]                           dropped
);

    localparam int DEPTH = 16;

    // A window has 4,097 header and data words, so its drop count never
    // reaches the saturation of the trailer's 32-bit field
    localparam int WINDOW_DROP_BITS = 13;

    // Spine registers of rd_
    logic [CHANNELS-1:0]                  rd_valid_q;
    logic [CHANNELS-1:0][SUM_BITS-1:0]    rd_value_q;
    logic                                 rd_clock;

    // Damage
    logic [CHANNELS-1:0]                  enable_q;
    logic [CHANNELS-1:0]                  event_now;
    logic [CHANNELS-1:0]                  event_turn;
    logic [CHANNELS-1:0]                  damage_accumulating;
    logic [CHANNELS-1:0]                  damage_readout;
    logic [CHANNELS-1:0]                  damage_finished;
    logic [CHANNELS-1:0]                  damage_trailer;
    logic [CHANNELS-1:0]                  damage_cut;
    logic                                 readout_early;
    logic                                 cut_pending;
    logic                                 first_turn;

    // Word sequence of one entry
    logic [1:0]                           word_step;
    logic                                 entry_first;
    logic                                 entry_last;
    logic [CHANNELS-1:0]                  present;
    logic [CHANNELS-1:0][SUM_BITS-1:0]    entry_sum;
    logic [63:0]                          low_word;
    logic [63:0]                          high_word;
    logic                                 reading;
    logic                                 window_dropping;
    logic [15:0]                          window_sequence;
    logic [WINDOW_DROP_BITS-1:0]          window_dropped;

    // Pushes into the FIFO
    logic                                 push_word;
    logic                                 push_header;
    logic                                 push_trailer;
    logic                                 end_by_realign;
    logic [63:0]                          word;
    logic [63:0]                          header;
    logic [63:0]                          trailer;
    logic                                 room;
    logic                                 trailer_room;
    logic                                 write_trailer;
    logic                                 accept;
    logic                                 drop;
    logic [64:0]                          fifo_input;

    // FIFO
    logic [DEPTH-1:0][64:0]               fifo;
    logic [4:0]                           write_pointer;
    logic [4:0]                           read_pointer;
    logic [4:0]                           fill;
    logic                                 advance;
    logic                                 pop;
    logic                                 output_clock;

    // Register rd_ in the spine; the sums are held until the next entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid_q <= '0;
        end else begin
            rd_valid_q <= rd_valid;
        end
    end

    // Take the sums on an enabled channel's valid only, since a channel
    // that was enabled again sends one valid out of step with the others
    blm_clock_gate u_rd_gate (
        .clk         (clk),
        .enable      (|(rd_valid & enable)),
        .test_enable (scan_en),
        .gated_clk   (rd_clock)
    );

    always_ff @(posedge rd_clock or negedge rst_n) begin
        if (!rst_n) begin
            rd_value_q <= '0;
        end else begin
            rd_value_q <= rd_value;
        end
    end

    // Collect damaging events of the turn. An event in turn n damages the
    // windows holding turn n or n + 1, and in the first turn of a window
    // also the window read out in it. The turns follow the read-out flags,
    // which lag the other events by less than the 32 cycles allowed. A
    // timing error comes with those flags.
    assign event_now = slot_event | setting_event | ~chan_enable | (chan_enable ^ enable_q) | {CHANNELS{timing_error}};
    assign damage_finished = damage_accumulating | event_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= '0;
            event_turn <= '0;
            damage_accumulating <= '0;
            damage_readout <= '0;
            first_turn <= 1'b0;
        end else begin
            enable_q <= chan_enable;
            if (realign) begin
                event_turn <= event_now;
                damage_accumulating <= event_now;
                first_turn <= 1'b0;
            end else if (window_start) begin
                event_turn <= event_now;
                damage_accumulating <= event_turn | event_now;
                damage_readout <= damage_finished;
                first_turn <= 1'b1;
            end else if (turn_start) begin
                event_turn <= event_now;
                damage_accumulating <= damage_accumulating | event_now;
                first_turn <= 1'b0;
            end else begin
                event_turn <= event_turn | event_now;
                damage_accumulating <= damage_accumulating | event_now;
                if (first_turn) begin
                    damage_readout <= damage_readout | event_now;
                end
            end
        end
    end

    // Step through the words of an entry: header or low word, low or high
    // word, then high word or trailer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_step <= '0;
            entry_first <= 1'b0;
            entry_last <= 1'b0;
            present <= '0;
        end else begin
            if (send) begin
                word_step <= 2'd1;
                entry_first <= first;
                entry_last <= last;
                present <= rd_valid_q & enable;
            end else if (word_step == 2'd1) begin
                word_step <= 2'd2;
            end else begin
                word_step <= 2'd0;
            end
        end
    end

    // A channel that did not deliver gives zero
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            entry_sum[c] = (send ? rd_valid_q[c] & enable[c] : present[c]) ? rd_value_q[c] : '0;
        end
    end

    assign low_word = {entry_sum[1], entry_sum[0]};
    assign high_word = {entry_sum[3], entry_sum[2]};

    always_comb begin
        push_header = 1'b0;
        push_word = 1'b0;
        push_trailer = 1'b0;
        word = low_word;
        if (send) begin
            push_header = first;
            push_word = ~first;
        end else if (word_step == 2'd1) begin
            push_word = 1'b1;
            word = entry_first ? low_word : high_word;
        end else if (word_step == 2'd2) begin
            push_word = entry_first;
            push_trailer = ~entry_first & entry_last;
            word = high_word;
        end
    end

    // A realignment in the cycle of a header leaves the trailer to the
    // next cycle, since the FIFO takes one word a cycle
    assign end_by_realign = (realign | cut_pending) & reading;

    // Track a read-out that began before its window ended, and keep the
    // damage of one that a realignment cuts at its header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_early <= 1'b0;
            cut_pending <= 1'b0;
            damage_cut <= '0;
        end else begin
            cut_pending <= push_header & realign;
            if (push_header && realign) begin
                damage_cut <= damage_finished;
            end
            if (window_start || end_by_realign) begin
                readout_early <= 1'b0;
            end else if (push_header) begin
                readout_early <= 1'b1;
            end
        end
    end

    // Flag a cut window by its own damage. Until its window ends, the
    // read-out's damage is still accumulating and damage_readout holds
    // the previous window's.
    always_comb begin
        if (cut_pending) begin
            damage_trailer = damage_cut;
        end else if (window_start || readout_early) begin
            damage_trailer = damage_finished;
        end else begin
            damage_trailer = damage_readout;
        end
    end

    assign header = {8'hA5, readout_sequence, 28'd0, readout_turns};
    assign trailer = {8'h5A, window_sequence, ~damage_trailer, 3'd0, window_dropping | end_by_realign, 32'(window_dropped)};

    // Keep one entry for the trailer; once a word of a window finds no room,
    // drop the rest of its header and data words
    assign fill = write_pointer - read_pointer;
    assign room = fill < 5'(DEPTH - 1);
    assign trailer_room = fill != 5'(DEPTH);
    assign write_trailer = trailer_room & (end_by_realign | (push_trailer & reading));
    assign accept = ~end_by_realign & ((push_header & room) | (push_word & reading & ~window_dropping & room));
    assign drop = ~end_by_realign & ((push_header & ~room) | (push_word & reading & (window_dropping | ~room)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            window_dropping <= 1'b0;
            window_sequence <= '0;
            window_dropped <= '0;
            dropped <= '0;
        end else begin
            if (end_by_realign) begin
                reading <= 1'b0;
            end else if (push_header) begin
                reading <= 1'b1;
                window_dropping <= ~room;
                window_sequence <= readout_sequence;
                window_dropped <= {{(WINDOW_DROP_BITS-1){1'b0}}, ~room};
            end else if (push_trailer && reading) begin
                reading <= 1'b0;
            end else if (drop) begin
                window_dropping <= 1'b1;
                window_dropped <= window_dropped + 1'b1;
            end
            if (drop && dropped != '1) begin
                dropped <= dropped + 1'b1;
            end
        end
    end

    // Write the FIFO. The trailer finds its entry unless the framer has
    // taken no word for a whole window.
    always_comb begin
        if (write_trailer) begin
            fifo_input = {1'b1, trailer};
        end else if (push_header) begin
            fifo_input = {1'b0, header};
        end else begin
            fifo_input = {1'b0, word};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (accept || write_trailer) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    // Clock each entry only when it is written
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic         entry_clock;
        logic [64:0]  entry_word;

        blm_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((accept | write_trailer) & (write_pointer[3:0] == 4'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                entry_word <= '0;
            end else begin
                entry_word <= fifo_input;
            end
        end

        assign fifo[e] = entry_word;
    end

    // Output registers at the east edge. ro_ready arrives late in the
    // cycle, so it opens the clock gate of the word register rather than
    // selecting at each of its 65 bits. The word must change in the cycle
    // after the framer takes it.
    assign advance = ro_ready | ~ro_valid;
    assign pop = advance & (fill != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            read_pointer <= '0;
        end else if (advance) begin
            ro_valid <= fill != '0;
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    blm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            ro_data <= '0;
            ro_last <= 1'b0;
        end else begin
            {ro_last, ro_data} <= fifo[read_pointer[3:0]];
        end
    end

endmodule
