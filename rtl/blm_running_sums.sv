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
    input  logic                                                sure,
    input  logic                                                realign,
    input  logic [CHANNELS-1:0]                                 enable,
    input  logic [CHANNELS-1:0]                                 accumulate,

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
    input  logic                                                ahead_valid,
    input  logic [1:0]                                          ahead_channel,
    input  logic [2:0]                                          ahead_window,
    output logic [CHANNELS*WINDOWS-1:0][7:0]                    lengths,
    output logic [CHANNELS-1:0][SUM_BITS-1:0]                   turn_sums,

    // Permits and status
    output logic [CHANNELS-1:0]                                 prm_permit,
    output logic [CHANNELS-1:0]                                 permit_next,
    output logic [CHANNELS-1:0]                                 tripped,
    output logic [CHANNELS-1:0]                                 baseline_valid,
    output logic [CHANNELS-1:0]                                 slot_event
);

    localparam int LEVEL_BITS = SUM_BITS + 1;
    localparam int NEXT_BITS = SUM_BITS + 2;
    localparam int MARGIN_BITS = WINDOW_SUM_BITS + 2;
    localparam int OPERAND_BITS = WINDOW_SUM_BITS + 1;
    localparam int TABLE_SIZE = CHANNELS * WINDOWS;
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
    logic [CHANNELS-1:0]                                 dcv_valid_spine;
    logic [CHANNELS-1:0][DECONVOLVED_BITS-1:0]           dcv_value_spine;
    logic [CHANNELS-1:0]                                 dcv_bad_spine;
    logic [CHANNELS-1:0]                                 dcv_ready_spine;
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
    logic [CHANNELS-1:0]                                 summing;
    logic [CHANNELS-1:0]                                 summing_next;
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
    logic [TABLE_SIZE-1:0]                               table_select;
    logic [TABLE_SIZE-1:0]                               step_select;
    logic [CHANNELS-1:0]                                 step_channel_select;
    logic [WINDOW_SUM_BITS-1:0]                          table_threshold_n;
    logic [WINDOW_SUM_BITS-1:0]                          table_threshold;
    logic [7:0]                                          table_length;
    logic [8:0]                                          step_count;
    logic [WINDOW_SUM_BITS-1:0]                          step_held;
    logic                                                step_pending;
    logic [SUM_BITS-1:0]                                 step_turn;
    logic                                                step_fill;
    logic                                                step_update;
    logic                                                step_old;
    logic [SUM_BITS:0]                                   step_difference;
    logic [OPERAND_BITS-1:0]                             step_operand;
    logic                                                select_valid;
    logic [1:0]                                          select_channel;
    logic [2:0]                                          select_window;
    logic [1:0]                                          select_kind;
    logic                                                select_update;
    logic [8:0]                                          select_count;
    logic                                                select_minimum;
    logic [WINDOW_SUM_BITS-1:0]                          select_threshold;
    logic [WINDOW_SUM_BITS-1:0]                          select_held;
    logic [OPERAND_BITS-1:0]                             select_operand;
    logic                                                select_carry;
    logic                                                sum_valid;
    logic [1:0]                                          sum_channel;
    logic [2:0]                                          sum_window;
    logic [1:0]                                          sum_kind;
    logic                                                sum_update;
    logic [8:0]                                          sum_count;
    logic                                                sum_minimum;
    logic [WINDOW_SUM_BITS-1:0]                          sum_threshold;
    logic [OPERAND_BITS-1:0]                             sum_held;
    logic                                                level_valid;
    logic [1:0]                                          level_channel;
    logic [2:0]                                          level_window;
    logic [1:0]                                          level_kind;
    logic                                                level_update;
    logic                                                level_minimum_threshold;
    logic [8:0]                                          level_count;
    logic [MARGIN_BITS-1:0]                              level_margin;
    logic [WINDOW_SUM_BITS-1:0]                          level_held;
    logic [LEVEL_BITS-1:0]                               margin_level;
    logic [NEXT_BITS-1:0]                                level_value;
    logic [NEXT_BITS-1:0]                                level_minimum;
    logic [NEXT_BITS-1:0]                                lowest;
    logic [CHANNELS-1:0][NEXT_BITS:0]                    difference_next;
    logic [CHANNELS-1:0][NEXT_BITS:0]                    turn_difference;
    logic [CHANNELS-1:0][LEVEL_BITS-1:0]                 turn_level;
    logic                                                write_back;

    // Register access
    logic [WINDOWS-1:0]                                  window_select;
    logic [CHANNELS-1:0]                                 channel_select;

    // Register dcv_ twice in the spine. The first register may sit
    // anywhere on the way from its partition, and the second one sits at
    // the running sums, so that the turn-sum add does not stretch along
    // the spine.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dcv_valid_spine <= '0;
            dcv_value_spine <= '0;
            dcv_bad_spine <= '0;
            dcv_ready_spine <= '0;
            dcv_valid_q <= '0;
            dcv_value_q <= '0;
            dcv_bad_q <= '0;
            dcv_ready_q <= '0;
        end else begin
            dcv_valid_spine <= dcv_valid;
            dcv_value_spine <= dcv_value;
            dcv_bad_spine <= dcv_bad;
            dcv_ready_spine <= dcv_ready;
            dcv_valid_q <= dcv_valid_spine;
            dcv_value_q <= dcv_value_spine;
            dcv_bad_q <= dcv_bad_spine;
            dcv_ready_q <= dcv_ready_spine;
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

    // Sum the slots by the delayed timer state. A timing error sets unsure
    // about 12 cycles before its slot reaches this point, and the slots
    // ahead of it must still count in P and T(n). Trips and the permit
    // stop at once.
    assign summing_next = enable & dcv_ready_q & {CHANNELS{sure}} & (summing | {CHANNELS{turn_start}});

    // Add y to P from zero at slot 0. The loop closes in one cycle, so the
    // add starts straight from the registers: it is split at bits 11 and
    // 22, each upper block is formed for both carries in, and whether the
    // slot counts only selects the result.
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            logic                        take;
            logic [SUM_BITS-1:0]         current;
            logic [DECONVOLVED_BITS-1:0] value;
            logic [11:0]                 low;
            logic [11:0]                 middle_clear;
            logic [11:0]                 middle_set;
            logic [11:0]                 middle;
            logic [9:0]                  high_up;
            logic [9:0]                  high_down;
            logic [9:0]                  high;
            logic [SUM_BITS-1:0]         total;
            logic                        high_ones;
            logic                        high_zeros;
            logic                        overflow;

            take = dcv_valid_q[c] & accumulate[c];
            current = partial[c];
            value = dcv_value_q[c];

            // Form the three blocks
            low = {1'b0, current[10:0]} + {1'b0, value[10:0]};
            middle_clear = {1'b0, current[21:11]} + {1'b0, value[21:11]};
            middle_set = {1'b0, current[21:11]} + {1'b0, value[21:11]} + 12'd1;
            high_up = current[31:22] + 10'd1;
            high_down = current[31:22] - 10'd1;

            // Select by the carries; the sign of y adds all ones above bit 21
            middle = low[11] ? middle_set : middle_clear;
            if (value[21] == middle[11]) begin
                high = current[31:22];
            end else if (middle[11]) begin
                high = high_up;
            end else begin
                high = high_down;
            end
            total = {high, middle[10:0], low[10:0]};

            // Saturate when both operands have one sign and the sum the
            // other, which only the carry into bit 22 decides
            high_ones = &current[30:22];
            high_zeros = ~|current[30:22];
            if (middle[11]) begin
                overflow = ~current[31] & ~value[21] & high_ones;
            end else begin
                overflow = current[31] & value[21] & high_zeros;
            end
            if (!summing_next[c]) begin
                partial_next[c] = '0;
            end else if (turn_start) begin
                partial_next[c] = take ? SUM_BITS'($signed(value)) : '0;
            end else if (!take) begin
                partial_next[c] = current;
            end else if (overflow) begin
                partial_next[c] = {current[31], {(SUM_BITS-1){~current[31]}}};
            end else begin
                partial_next[c] = total;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= '0;
            summing <= '0;
            partial <= '0;
            bad_previous <= '0;
            signal_lost <= '0;
        end else begin
            armed <= armed_next;
            summing <= summing_next;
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

    assign permit_next = armed & ~tripped_next;

    // Permit registers at the east edge. The raw reset clears them at once;
    // their input is low throughout a reset, so its release is safe.
    always_ff @(posedge clk or negedge permit_clear_n) begin
        if (!permit_clear_n) begin
            prm_permit <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_enable[c]) begin
                    prm_permit[c] <= permit_next[c];
                end
            end
        end
    end

    // Register one-hot window selects from the step that the history
    // announces a cycle ahead. The table also serves register reads,
    // which take the cycles without a step.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_select <= '0;
            step_select <= '0;
            step_channel_select <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                step_channel_select[c] <= ahead_channel == 2'(c);
                for (int w = 0; w < WINDOWS; w++) begin
                    step_select[c*WINDOWS+w] <= (ahead_channel == 2'(c)) && (ahead_window == 3'(w));
                    if (ahead_valid) begin
                        table_select[c*WINDOWS+w] <= (ahead_channel == 2'(c)) && (ahead_window == 3'(w));
                    end else begin
                        table_select[c*WINDOWS+w] <= (config_channel == 2'(c)) && (config_window == 3'(w));
                    end
                end
            end
        end
    end

    // Read the window tables through the selects
    always_comb begin
        table_threshold_n = '0;
        table_length = '0;
        step_count = '0;
        step_held = '0;
        step_pending = 1'b0;
        step_turn = '0;
        for (int i = 0; i < TABLE_SIZE; i++) begin
            table_threshold_n = table_threshold_n | (thresholds_n[i] & {WINDOW_SUM_BITS{table_select[i]}});
            table_length = table_length | (lengths[i] & {8{table_select[i]}});
            step_count = step_count | (count[i] & {9{step_select[i]}});
            step_held = step_held | (held[i] & {WINDOW_SUM_BITS{step_select[i]}});
            step_pending = step_pending | (pending[i] & step_select[i]);
        end
        for (int c = 0; c < CHANNELS; c++) begin
            step_turn = step_turn | (turn_sums[c] & {SUM_BITS{step_channel_select[c]}});
        end
    end

    assign table_threshold = ~table_threshold_n;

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

    // The catch-up makes H := H + T(n) - T(n - L), or H + T(n) while the
    // window fills, and the trip level THRESHOLD - H. Later sweeps keep H and
    // form either THRESHOLD - H again or THRESHOLD - H + T(n + 1 - L), which
    // becomes the trip level once T(n + 1) is known. Each stage has one
    // carry chain: the step forms the operand that is added to H, the next
    // stage the sum X, and the one after THRESHOLD - X. H reads as zero
    // while C is zero.
    assign step_fill = step_count <= {1'b0, table_length};
    assign step_update = (step_kind == SWEEP_CATCH_UP) & step_pending;
    assign step_old = step_update ? ~step_fill : ((step_kind == SWEEP_NEXT) & ~step_fill);
    assign step_difference = {step_turn[SUM_BITS-1], step_turn} - {step_value[SUM_BITS-1], step_value};
    assign sweep_abort = turn_start | realign;

    // Choose the operand added to H; subtracting T uses its inverse and a
    // carry in
    always_comb begin
        if (step_update && step_old) begin
            step_operand = OPERAND_BITS'($signed(step_difference));
        end else if (step_update) begin
            step_operand = OPERAND_BITS'($signed(step_turn));
        end else if (step_old) begin
            step_operand = ~OPERAND_BITS'($signed(step_value));
        end else begin
            step_operand = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_channel <= '0;
            select_window <= '0;
            select_kind <= '0;
            select_update <= 1'b0;
            select_count <= '0;
            select_minimum <= 1'b0;
            select_threshold <= '0;
            select_held <= '0;
            select_operand <= '0;
            select_carry <= 1'b0;
        end else begin
            select_valid <= step_valid & ~sweep_abort;
            select_channel <= step_channel;
            select_window <= step_window;
            select_kind <= step_kind;
            select_update <= step_update;
            select_count <= step_count + 9'(step_fill);
            select_minimum <= table_threshold == THRESHOLD_MINIMUM;
            select_threshold <= table_threshold;
            select_held <= (step_count == '0) ? '0 : step_held;
            select_operand <= step_operand;
            select_carry <= ~step_update & step_old;
        end
    end

    // Add the operand to H
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_channel <= '0;
            sum_window <= '0;
            sum_kind <= '0;
            sum_update <= 1'b0;
            sum_count <= '0;
            sum_minimum <= 1'b0;
            sum_threshold <= '0;
            sum_held <= '0;
        end else begin
            sum_valid <= select_valid & ~sweep_abort;
            sum_channel <= select_channel;
            sum_window <= select_window;
            sum_kind <= select_kind;
            sum_update <= select_update;
            sum_count <= select_count;
            sum_minimum <= select_minimum;
            sum_threshold <= select_threshold;
            sum_held <= OPERAND_BITS'($signed(select_held)) + select_operand + OPERAND_BITS'(select_carry);
        end
    end

    // Form THRESHOLD - X, and saturate X as the new H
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
            level_held <= '0;
        end else begin
            level_valid <= sum_valid & ~sweep_abort;
            level_channel <= sum_channel;
            level_window <= sum_window;
            level_kind <= sum_kind;
            level_update <= sum_update;
            level_minimum_threshold <= sum_minimum;
            level_count <= sum_count;
            level_margin <= MARGIN_BITS'($signed(sum_threshold)) - MARGIN_BITS'($signed(sum_held));
            if (sum_held[WINDOW_SUM_BITS] != sum_held[WINDOW_SUM_BITS-1]) begin
                level_held <= sum_held[WINDOW_SUM_BITS] ? THRESHOLD_MINIMUM : THRESHOLD_RESET;
            end else begin
                level_held <= sum_held[WINDOW_SUM_BITS-1:0];
            end
        end
    end

    // Limit the level
    always_comb begin
        if (level_minimum_threshold) begin
            level_value = NEXT_ALWAYS;
        end else if (level_kind == SWEEP_NEXT) begin
            level_value = limit_next(level_margin);
        end else begin
            level_value = {margin_level[LEVEL_BITS-1], margin_level};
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

    // Subtract P in two blocks split at bit 18, the upper one formed for
    // both carries in, because P settles only two cycles before slot 0
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            logic [NEXT_BITS:0] minuend;
            logic [NEXT_BITS:0] subtrahend_n;
            logic [18:0]        low;
            logic [16:0]        high_clear;
            logic [16:0]        high_set;

            minuend = (NEXT_BITS+1)'($signed(next_level[c]));
            subtrahend_n = ~((NEXT_BITS+1)'($signed(partial[c])));
            low = {1'b0, minuend[17:0]} + {1'b0, subtrahend_n[17:0]} + 19'd1;
            high_clear = minuend[NEXT_BITS:18] + subtrahend_n[NEXT_BITS:18];
            high_set = minuend[NEXT_BITS:18] + subtrahend_n[NEXT_BITS:18] + 17'd1;
            difference_next[c] = {low[18] ? high_set : high_clear, low[17:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_difference <= '0;
            turn_level <= {CHANNELS{LEVEL_NEVER}};
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                turn_difference[c] <= difference_next[c];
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

    // Hold C and the catch-up flag at zero while a channel does not sum,
    // and clear them at a write of LENGTH
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                for (int w = 0; w < WINDOWS; w++) begin
                    if (!summing_next[c] || (channel_select[c] && window_select[w] && config_register == 2'd0)) begin
                        pending[c*WINDOWS+w] <= 1'b0;
                    end else if (turn_start) begin
                        pending[c*WINDOWS+w] <= summing[c];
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
            assign window_clear = !summing_next[c] || (channel_select[c] && window_select[w] && config_register == 2'd0);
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
