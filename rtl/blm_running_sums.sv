// Running sums and permits

module blm_running_sums
    import blm_pkg::*;
(
    input  logic                                                clk,
    input  logic                                                rst_n,
    input  logic                                                permit_clear_n,
    input  logic                                                scan_en,

    // Partition outputs
    input  logic [CHANNELS-1:0]                                 dcv_valid,
    input  logic [CHANNELS-1:0][DECONVOLVED_BITS-1:0]           dcv_value,
    input  logic [CHANNELS-1:0]                                 dcv_bad,
    input  logic [CHANNELS-1:0]                                 dcv_ready,

    // Timer flags matched to the spine registers
    input  logic                                                slot_start,
    input  logic                                                turn_start,
    input  logic                                                inject,
    input  logic                                                sure,
    input  logic                                                realign,
    input  logic [CHANNELS-1:0]                                 enable,

    // Timer state and channel enables, not delayed
    input  logic                                                unsure,
    input  logic [CHANNELS-1:0]                                 chan_enable,

    // Register access
    input  logic [CHANNELS-1:0]                                 rearm,
    input  logic                                                config_write,
    input  logic                                                config_read,
    input  logic [1:0]                                          config_channel,
    input  logic [2:0]                                          config_window,
    input  logic [1:0]                                          config_register,
    input  logic [31:0]                                         config_write_data,
    output logic                                                config_read_done,
    output logic [31:0]                                         config_read_data,

    // Sweep steps from the history
    input  logic                                                step_valid,
    input  logic [1:0]                                          step_channel,
    input  logic [2:0]                                          step_window,
    input  logic [1:0]                                          step_kind,
    input  logic [SUM_BITS-1:0]                                 step_value,
    output logic [CHANNELS*WINDOWS-1:0][7:0]                    lengths,
    output logic [CHANNELS-1:0][SUM_BITS-1:0]                   turn_sums,

    // Permits and status
    output logic [CHANNELS-1:0]                                 prm_permit,
    output logic [CHANNELS-1:0]                                 tripped,
    output logic [CHANNELS-1:0]                                 baseline_valid,
    output logic [CHANNELS-1:0]                                 slot_event
);

    localparam int LEVEL_BITS = SUM_BITS + 1;
    localparam int NEXT_BITS = SUM_BITS + 2;
    localparam int MARGIN_BITS = WINDOW_SUM_BITS + 2;
    localparam logic [WINDOW_SUM_BITS-1:0] THRESHOLD_MINIMUM = {1'b1, {(WINDOW_SUM_BITS-1){1'b0}}};
    localparam logic [WINDOW_SUM_BITS-1:0] THRESHOLD_RESET = {1'b0, {(WINDOW_SUM_BITS-1){1'b1}}};
    localparam logic [LEVEL_BITS-1:0] LEVEL_NEVER = {2'b01, {(SUM_BITS-1){1'b0}}};
    localparam logic [LEVEL_BITS-1:0] LEVEL_ALWAYS = {2'b11, {(SUM_BITS-1){1'b0}}};
    localparam logic [NEXT_BITS-1:0] NEXT_NEVER = {2'b01, {SUM_BITS{1'b0}}};
    localparam logic [NEXT_BITS-1:0] NEXT_ALWAYS = {2'b11, {SUM_BITS{1'b0}}};
    localparam logic [1:0] SWEEP_CATCH_UP = 2'b10;
    localparam logic [1:0] SWEEP_NEXT = 2'b01;

    // Limit a trip level to the range that a turn sum can reach. A channel
    // trips when P >= level, so any level above 2^31 - 1 never trips and any
    // level at or below -2^31 always does.
    function automatic logic [LEVEL_BITS-1:0] limit_level(input logic [MARGIN_BITS-1:0] value);
        if (value[MARGIN_BITS-1] && (value[MARGIN_BITS-2:SUM_BITS-1] != '1)) begin
            return LEVEL_ALWAYS;
        end else if (!value[MARGIN_BITS-1] && (value[MARGIN_BITS-2:SUM_BITS-1] != '0)) begin
            return LEVEL_NEVER;
        end
        return value[LEVEL_BITS-1:0];
    endfunction

    // Limit a level that still has the turn sum T(n) to subtract
    function automatic logic [NEXT_BITS-1:0] limit_next(input logic [MARGIN_BITS-1:0] value);
        if (value[MARGIN_BITS-1] && (value[MARGIN_BITS-2:SUM_BITS] != '1)) begin
            return NEXT_ALWAYS;
        end else if (!value[MARGIN_BITS-1] && (value[MARGIN_BITS-2:SUM_BITS] != '0)) begin
            return NEXT_NEVER;
        end
        return value[NEXT_BITS-1:0];
    endfunction

    // Spine registers of dcv_
    logic [CHANNELS-1:0]                                 dcv_valid_q;
    logic [CHANNELS-1:0][DECONVOLVED_BITS-1:0]           dcv_value_q;
    logic [CHANNELS-1:0]                                 dcv_bad_q;
    logic [CHANNELS-1:0]                                 dcv_ready_q;

    // Channel state
    logic [CHANNELS-1:0]                                 slot_valid;
    logic [CHANNELS-1:0]                                 slot_bad;
    logic [CHANNELS-1:0]                                 armable;
    logic [CHANNELS-1:0]                                 armed;
    logic [CHANNELS-1:0]                                 armed_next;
    logic [CHANNELS-1:0][SUM_BITS-1:0]                   partial;
    logic [CHANNELS-1:0][SUM_BITS-1:0]                   partial_next;
    logic [CHANNELS-1:0][LEVEL_BITS-1:0]                 trip_level;
    logic [CHANNELS-1:0][NEXT_BITS-1:0]                  next_level;
    logic [CHANNELS-1:0]                                 bad_previous;
    logic [CHANNELS-1:0]                                 signal_lost;
    logic [CHANNELS-1:0]                                 trip_detect;
    logic [CHANNELS-1:0]                                 tripped_next;
    logic                                                turn_clock;
    logic [CHANNELS-1:0]                                 next_clock;

    // Window state; H is zero whenever C is
    logic [CHANNELS*WINDOWS-1:0][WINDOW_SUM_BITS-1:0]   thresholds_n;
    logic [CHANNELS*WINDOWS-1:0][WINDOW_SUM_BITS-1:0]   held;
    logic [CHANNELS*WINDOWS-1:0][8:0]                   count;
    logic [CHANNELS*WINDOWS-1:0]                        pending;

    // Sweep pipeline
    logic                                                sweep_abort;
    logic [1:0]                                          table_channel;
    logic [2:0]                                          table_window;
    logic [4:0]                                          table_index;
    logic [4:0]                                          step_index;
    logic [WINDOW_SUM_BITS-1:0]                          table_threshold;
    logic [7:0]                                          table_length;
    logic [8:0]                                          step_count;
    logic                                                step_fill;
    logic                                                step_update;
    logic                                                select_valid;
    logic [1:0]                                          select_channel;
    logic [2:0]                                          select_window;
    logic [1:0]                                          select_kind;
    logic                                                select_update;
    logic                                                select_fill;
    logic [8:0]                                          select_count;
    logic                                                select_minimum;
    logic [WINDOW_SUM_BITS-1:0]                          select_threshold;
    logic [WINDOW_SUM_BITS-1:0]                          select_held;
    logic [SUM_BITS-1:0]                                 select_turn;
    logic [SUM_BITS-1:0]                                 select_value;
    logic                                                select_old;
    logic [MARGIN_BITS-1:0]                              margin;
    logic [WINDOW_SUM_BITS:0]                            held_sum;
    logic                                                level_valid;
    logic [1:0]                                          level_channel;
    logic [2:0]                                          level_window;
    logic [1:0]                                          level_kind;
    logic                                                level_update;
    logic                                                level_minimum_threshold;
    logic [8:0]                                          level_count;
    logic [MARGIN_BITS-1:0]                              level_margin;
    logic [WINDOW_SUM_BITS:0]                            level_sum;
    logic [LEVEL_BITS-1:0]                               margin_level;
    logic [NEXT_BITS-1:0]                                level_value;
    logic [WINDOW_SUM_BITS-1:0]                          level_held;
    logic [NEXT_BITS-1:0]                                level_minimum;
    logic [NEXT_BITS-1:0]                                lowest;
    logic [CHANNELS-1:0][NEXT_BITS:0]                    turn_difference;
    logic [CHANNELS-1:0][LEVEL_BITS-1:0]                 turn_level;
    logic                                                write_back;

    // Register access
    logic [WINDOWS-1:0]                                  window_select;
    logic [CHANNELS-1:0]                                 channel_select;

    // Register dcv_ in the spine at the east end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dcv_valid_q <= '0;
            dcv_value_q <= '0;
            dcv_bad_q <= '0;
            dcv_ready_q <= '0;
        end else begin
            dcv_valid_q <= dcv_valid;
            dcv_value_q <= dcv_value;
            dcv_bad_q <= dcv_bad;
            dcv_ready_q <= dcv_ready;
        end
    end

    // Mask slots by the delayed enable
    assign slot_valid = dcv_valid_q & enable & {CHANNELS{slot_start}};
    assign slot_bad = slot_valid & dcv_bad_q;
    assign slot_event = slot_valid & (dcv_bad_q | ~dcv_ready_q);
    assign baseline_valid = dcv_ready_q;

    // Arm at a slot 0, disarm at once
    assign armable = enable & dcv_ready_q & {CHANNELS{sure & ~unsure}};
    assign armed_next = armable & (armed | {CHANNELS{turn_start}});

    // Add y to P from zero at slot 0
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            logic [SUM_BITS:0] total;
            logic [SUM_BITS-1:0] base;
            logic [SUM_BITS-1:0] addend;
            base = turn_start ? '0 : partial[c];
            addend = (slot_valid[c] && !inject) ? SUM_BITS'($signed(dcv_value_q[c])) : '0;
            total = {base[SUM_BITS-1], base} + {addend[SUM_BITS-1], addend};
            if (!armed_next[c]) begin
                partial_next[c] = '0;
            end else if (total[SUM_BITS] != total[SUM_BITS-1]) begin
                partial_next[c] = {total[SUM_BITS], {(SUM_BITS-1){~total[SUM_BITS]}}};
            end else begin
                partial_next[c] = total[SUM_BITS-1:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= '0;
            partial <= '0;
            bad_previous <= '0;
            signal_lost <= '0;
        end else begin
            armed <= armed_next;
            partial <= partial_next;
            if (slot_start) begin
                bad_previous <= slot_bad;
                signal_lost <= armed_next & slot_bad & bad_previous;
            end else begin
                signal_lost <= '0;
            end
        end
    end

    // Keep T(n) for the catch-up sweep and the history
    blm_clock_gate u_turn_gate (
        .clk         (clk),
        .enable      (turn_start),
        .test_enable (scan_en),
        .gated_clk   (turn_clock)
    );

    always_ff @(posedge turn_clock or negedge rst_n) begin
        if (!rst_n) begin
            turn_sums <= '0;
        end else begin
            turn_sums <= partial;
        end
    end

    // Compare P with the lowest trip level of the six windows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trip_detect <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                trip_detect[c] <= armed[c] & ((LEVEL_BITS'($signed(partial[c])) >= $signed(trip_level[c])) | signal_lost[c]);
            end
        end
    end

    // Latch trips; a rearm in the cycle of a trip leaves the latch set
    assign tripped_next = trip_detect | (tripped & ~rearm);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tripped <= '0;
        end else begin
            tripped <= tripped_next;
        end
    end

    // Permit registers at the east edge. The raw reset clears them at once;
    // their input is low throughout a reset, so its release is safe.
    always_ff @(posedge clk or negedge permit_clear_n) begin
        if (!permit_clear_n) begin
            prm_permit <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_enable[c]) begin
                    prm_permit[c] <= armed[c] & ~tripped_next[c];
                end
            end
        end
    end

    // Share the threshold and length multiplexer between the sweep and
    // register reads, which take the cycles without a step
    assign table_channel = step_valid ? step_channel : config_channel;
    assign table_window = step_valid ? step_window : config_window;
    assign table_index = 5'(table_channel) * 5'(WINDOWS) + 5'(table_window);
    assign table_threshold = ~thresholds_n[table_index];
    assign table_length = lengths[table_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_read_done <= 1'b0;
            config_read_data <= '0;
        end else begin
            config_read_done <= config_read & ~step_valid;
            case (config_register)
                2'd0: config_read_data <= {24'd0, table_length};
                2'd1: config_read_data <= table_threshold[31:0];
                default: config_read_data <= {24'd0, table_threshold[39:32]};
            endcase
        end
    end

    // Select the window of a sweep step; H reads as zero while C is zero
    assign step_index = 5'(step_channel) * 5'(WINDOWS) + 5'(step_window);
    assign step_count = count[step_index];
    assign step_fill = step_count <= {1'b0, table_length};
    assign step_update = (step_kind == SWEEP_CATCH_UP) & pending[step_index];
    assign sweep_abort = turn_start | realign;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_channel <= '0;
            select_window <= '0;
            select_kind <= '0;
            select_update <= 1'b0;
            select_fill <= 1'b0;
            select_count <= '0;
            select_minimum <= 1'b0;
            select_threshold <= '0;
            select_held <= '0;
            select_turn <= '0;
            select_value <= '0;
        end else begin
            select_valid <= step_valid & ~sweep_abort;
            select_channel <= step_channel;
            select_window <= step_window;
            select_kind <= step_kind;
            select_update <= step_update;
            select_fill <= step_fill;
            select_count <= step_count + 9'(step_fill);
            select_minimum <= table_threshold == THRESHOLD_MINIMUM;
            select_threshold <= table_threshold;
            select_held <= (step_count == '0) ? '0 : held[step_index];
            select_turn <= turn_sums[step_channel];
            select_value <= step_value;
        end
    end

    // The catch-up makes H := H + T(n) - T(n - L), or H + T(n) while the
    // window fills, and the trip level THRESHOLD - H. Later sweeps keep H and
    // form either THRESHOLD - H again or THRESHOLD - H + T(n + 1 - L), which
    // becomes the trip level once T(n + 1) is known. Each sum is one
    // carry-save tree and one carry chain, with subtractions written as
    // inverted operands plus a carry in.
    assign select_old = select_update ? ~select_fill : ((select_kind == SWEEP_NEXT) & ~select_fill);
    assign margin = {{2{select_threshold[WINDOW_SUM_BITS-1]}}, select_threshold}
                    + ~{{2{select_held[WINDOW_SUM_BITS-1]}}, select_held}
                    + (select_update ? ~{{(MARGIN_BITS-SUM_BITS){select_turn[SUM_BITS-1]}}, select_turn} : '0)
                    + (select_old ? {{(MARGIN_BITS-SUM_BITS){select_value[SUM_BITS-1]}}, select_value} : '0)
                    + (select_update ? MARGIN_BITS'(2) : MARGIN_BITS'(1));
    assign held_sum = {select_held[WINDOW_SUM_BITS-1], select_held}
                      + {{(WINDOW_SUM_BITS-SUM_BITS+1){select_turn[SUM_BITS-1]}}, select_turn}
                      + (select_fill ? '0 : ~{{(WINDOW_SUM_BITS-SUM_BITS+1){select_value[SUM_BITS-1]}}, select_value})
                      + (select_fill ? '0 : (WINDOW_SUM_BITS+1)'(1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid <= 1'b0;
            level_channel <= '0;
            level_window <= '0;
            level_kind <= '0;
            level_update <= 1'b0;
            level_minimum_threshold <= 1'b0;
            level_count <= '0;
            level_margin <= '0;
            level_sum <= '0;
        end else begin
            level_valid <= select_valid & ~sweep_abort;
            level_channel <= select_channel;
            level_window <= select_window;
            level_kind <= select_kind;
            level_update <= select_update;
            level_minimum_threshold <= select_minimum;
            level_count <= select_count;
            level_margin <= margin;
            level_sum <= held_sum;
        end
    end

    // Limit the level and saturate H
    always_comb begin
        if (level_minimum_threshold) begin
            level_value = NEXT_ALWAYS;
        end else if (level_kind == SWEEP_NEXT) begin
            level_value = limit_next(level_margin);
        end else begin
            level_value = {margin_level[LEVEL_BITS-1], margin_level};
        end
        if (level_sum[WINDOW_SUM_BITS] != level_sum[WINDOW_SUM_BITS-1]) begin
            level_held = level_sum[WINDOW_SUM_BITS] ? THRESHOLD_MINIMUM : THRESHOLD_RESET;
        end else begin
            level_held = level_sum[WINDOW_SUM_BITS-1:0];
        end
    end

    assign margin_level = limit_level(level_margin);

    // Keep the lowest level over the six windows of a channel, which the
    // sweep visits in a row. At a turn start the next-turn level less T(n)
    // is exact at once: P holds T(n) for the three cycles before slot 0, so
    // the difference and its limit are formed in two registered steps. The
    // catch-up sweep then sets the same trip levels from the updated H.
    assign lowest = ((level_window == '0) || ($signed(level_value) < $signed(level_minimum))) ? level_value : level_minimum;
    assign write_back = level_valid & level_update & ~sweep_abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_difference <= '0;
            turn_level <= {CHANNELS{LEVEL_NEVER}};
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                turn_difference[c] <= (NEXT_BITS+1)'($signed(next_level[c])) - (NEXT_BITS+1)'($signed(partial[c]));
                turn_level[c] <= limit_level(MARGIN_BITS'($signed(turn_difference[c])));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_minimum <= '0;
            trip_level <= {CHANNELS{LEVEL_NEVER}};
        end else if (turn_start) begin
            trip_level <= turn_level;
        end else if (level_valid && !realign) begin
            level_minimum <= lowest;
            if (level_window == 3'(WINDOWS - 1) && level_kind != SWEEP_NEXT) begin
                trip_level[level_channel] <= lowest[LEVEL_BITS-1:0];
            end
        end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_next
        logic [NEXT_BITS-1:0] level_for_next;

        blm_clock_gate u_next_gate (
            .clk         (clk),
            .enable      (level_valid & ~sweep_abort & (level_channel == 2'(c)) & (level_window == 3'(WINDOWS - 1)) & (level_kind == SWEEP_NEXT)),
            .test_enable (scan_en),
            .gated_clk   (next_clock[c])
        );

        always_ff @(posedge next_clock[c] or negedge rst_n) begin
            if (!rst_n) begin
                level_for_next <= NEXT_NEVER;
            end else begin
                level_for_next <= lowest;
            end
        end

        assign next_level[c] = level_for_next;
    end

    // Decode the register port
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            channel_select[c] = config_write && (config_channel == 2'(c));
        end
        for (int w = 0; w < WINDOWS; w++) begin
            window_select[w] = config_window == 3'(w);
        end
    end

    // Hold C and the catch-up flag at zero while a channel is disarmed,
    // and clear them at a write of LENGTH
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                for (int w = 0; w < WINDOWS; w++) begin
                    if (!armed_next[c] || (channel_select[c] && window_select[w] && config_register == 2'd0)) begin
                        pending[c*WINDOWS+w] <= 1'b0;
                    end else if (turn_start) begin
                        pending[c*WINDOWS+w] <= armed[c];
                    end else if (write_back && level_channel == 2'(c) && level_window == 3'(w)) begin
                        pending[c*WINDOWS+w] <= 1'b0;
                    end
                end
            end
        end
    end

    // Window registers, each group clocked only when it is written
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        for (genvar w = 0; w < WINDOWS; w++) begin : g_window
            logic                        window_clear;
            logic                        window_take;
            logic                        sum_clock;
            logic                        low_clock;
            logic                        high_clock;
            logic                        length_clock;
            logic [WINDOW_SUM_BITS-1:0]  held_value;
            logic [8:0]                  count_value;
            logic [31:0]                 threshold_low_n;
            logic [7:0]                  threshold_high_n;
            logic [7:0]                  length_value;

            // Take the catch-up result, or clear C; H then need not change
            assign window_clear = !armed_next[c] || (channel_select[c] && window_select[w] && config_register == 2'd0);
            assign window_take = write_back && (level_channel == 2'(c)) && (level_window == 3'(w)) && pending[c*WINDOWS+w];

            blm_clock_gate u_sum_gate (
                .clk         (clk),
                .enable      (window_clear | window_take),
                .test_enable (scan_en),
                .gated_clk   (sum_clock)
            );

            always_ff @(posedge sum_clock or negedge rst_n) begin
                if (!rst_n) begin
                    held_value <= '0;
                    count_value <= '0;
                end else begin
                    held_value <= level_held;
                    count_value <= window_clear ? '0 : level_count;
                end
            end

            // Write LENGTH and THRESHOLD whole; the registers merge the
            // strobes. THRESHOLD is kept inverted, so that its reset value
            // needs no set flops.
            blm_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (channel_select[c] & window_select[w] & (config_register == 2'd1)),
                .test_enable (scan_en),
                .gated_clk   (low_clock)
            );

            blm_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (channel_select[c] & window_select[w] & (config_register == 2'd2)),
                .test_enable (scan_en),
                .gated_clk   (high_clock)
            );

            blm_clock_gate u_length_gate (
                .clk         (clk),
                .enable      (channel_select[c] & window_select[w] & (config_register == 2'd0)),
                .test_enable (scan_en),
                .gated_clk   (length_clock)
            );

            always_ff @(posedge low_clock or negedge rst_n) begin
                if (!rst_n) begin
                    threshold_low_n <= ~THRESHOLD_RESET[31:0];
                end else begin
                    threshold_low_n <= ~config_write_data;
                end
            end

            always_ff @(posedge high_clock or negedge rst_n) begin
                if (!rst_n) begin
                    threshold_high_n <= ~THRESHOLD_RESET[WINDOW_SUM_BITS-1:32];
                end else begin
                    threshold_high_n <= ~config_write_data[7:0];
                end
            end

            always_ff @(posedge length_clock or negedge rst_n) begin
                if (!rst_n) begin
                    length_value <= '0;
                end else begin
                    length_value <= config_write_data[7:0];
                end
            end

            assign held[c*WINDOWS+w] = held_value;
            assign count[c*WINDOWS+w] = count_value;
            assign thresholds_n[c*WINDOWS+w] = {threshold_high_n, threshold_low_n};
            assign lengths[c*WINDOWS+w] = length_value;
        end
    end

endmodule
