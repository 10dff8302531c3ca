// Top-level testbench

`timescale 1ns / 1ps

module blm_tb;

    // Grid, limits and tolerances
    localparam int TURN_CYCLES = 6144;
    localparam int SLOTS = 2048;
    localparam int TURN_SAMPLES = 49152;
    localparam int MAX_TURNS = 64;
    localparam int RECORDS = 8;
    localparam int TRIP_SETTLE = 25;
    localparam int OTHER_SETTLE = 40;
    // THRESHOLD and LENGTH writes reach the compares within 128 cycles of their response
    localparam int CONFIG_SETTLE = 128;
    // Start of the late THRESHOLD write before a turn start, which puts its response after the running
    // sums' last sweep of the next turn's levels for channel 3
    localparam int LATE_WRITE_LEAD = 92;
    localparam int PERMIT_LIMIT = 24;
    localparam int EDGE_MARGIN = 32;
    localparam int WRITE_MARGIN = 64;
    localparam int SHORT_STALL = 12;
    // The core follows rst_core_n four cycles late, so it misses a marker driven in the first two cycles after the release
    localparam int RELEASE_BLIND = 2;
    // Cycles from a disable to the enable that releases a frozen channel's read-out valid one cycle after the others'
    localparam int REENABLE_GAP = 22;
    // STATUS bits 15:12 follow each slot this many cycles after its word 0, and reads within the allowance
    // of the expected change, or within the slot after it, are not judged
    localparam int STATUS_BASELINE_LAG = 13;
    localparam int STATUS_ALLOWANCE = 2;
    localparam int STATUS_READ_SPAN = 300;
    // A HISTORY read presented this long after the marker that ends a turn returns the new turn sum
    localparam int HISTORY_SETTLE = 96;
    localparam int HISTORY_LEAD = 48;
    localparam int HISTORY_TRAIL = 160;
    localparam int IN_FLIGHT_MARGIN = 4;
    // Marker errors swept around a STATUS write
    localparam int SWEEP_MARGIN = 12;
    localparam int SWEEP_ALIGN = 16;
    localparam int SWEEP_WRITE = 64;
    localparam int RUN_LIMIT = 300000;

    // Register map
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_TIMING_ERRORS = 16'h000C;
    localparam logic [15:0] ADDR_WINDOW_TURNS = 16'h0010;
    localparam logic [15:0] ADDR_INJECT_TURNS = 16'h0014;
    localparam logic [15:0] ADDR_REARM = 16'h0018;
    localparam logic [15:0] ADDR_DROPPED = 16'h001C;
    localparam logic [15:0] ADDR_WINDOW_COUNT = 16'h0020;
    localparam logic [31:0] ID_VALUE = 32'h424C4D31;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Register kinds
    localparam int KIND_UNMAPPED = 0;
    localparam int KIND_CONSTANT = 1;
    localparam int KIND_READ_WRITE = 2;
    localparam int KIND_STATUS = 3;
    localparam int KIND_READ_ONLY = 4;
    localparam int KIND_WRITE_ONLY = 5;
    localparam int KIND_PATTERN = 6;
    localparam int KIND_HISTORY = 7;

    // Workload settings
    localparam int PHASE_SETTING [4] = '{0, 7, 13, 23};
    localparam int TAP_SETTING [3] = '{'h2000, 'h0800, 'h0200};
    localparam int LENGTH_SETTING [6] = '{1, 2, 4, 8, 16, 256};
    localparam int SHIFT_SETTING [4] = '{3, 2, 4, 5};

    // Loss by turn in the fill run, in eighths of the workload's, and its window lengths and
    // thresholds, in tenths of T(2)
    localparam int FILL_GAIN [10] = '{8, 8, 8, 10, 12, 0, 8, 12, 8, 8};
    localparam int FILL_LENGTH [6] = '{1, 2, 3, 4, 2, 1};
    localparam int FILL_TENTHS [4][6] = '{'{14, 23, 34, 42, 28, 20}, '{15, 24, 35, 43, 29, 21}, '{14, 24, 34, 42, 29, 20},
                                         '{15, 23, 35, 43, 28, 21}};

    // Clocks and resets
    real  period_ns;
    logic clk_core = 1'b0;
    logic clk_axi = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_axi_n = 1'b0;

    // Design ports
    logic [447:0] smp_data = '0;
    logic [3:0]   smp_valid = '0;
    logic         tim_turn = 1'b0;
    logic         tim_inject = 1'b0;
    logic [63:0]  ro_data;
    logic         ro_valid;
    logic         ro_last;
    logic         ro_ready = 1'b1;
    logic [3:0]   prm_permit;
    logic [15:0]  s_axi_awaddr = '0;
    logic [2:0]   s_axi_awprot = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b1;
    logic [15:0]  s_axi_araddr = '0;
    logic [2:0]   s_axi_arprot = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b1;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [20:0]  scan_in = '0;
    logic [20:0]  scan_out;

    blm_top dut (.*);

    // Generate both clocks; clk_axi rises on every other clk_core rising edge
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
            if (clk_core) clk_axi = ~clk_axi;
        end
    end

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    string  test_name;
    int     error_count = 0;
    int     note_count = 0;
    longint cycle = 0;
    bit     verbose = 1'b0;

    function automatic void fail(string text);
        error_count++;
        if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, text);
        if (error_count == 40) $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void note(string text);
        note_count++;
        if (note_count <= 20) $display("NOTE cycle %0d: %s", cycle, text);
    endfunction

    function automatic void progress(string text);
        $display("[%0s %0d] %s", test_name, cycle, text);
    endfunction

    function automatic void begin_case(string name);
        progress($sformatf("case %0s", name));
    endfunction

    // ------------------------------------------------------------------
    // Register addresses and kinds
    // ------------------------------------------------------------------

    function automatic logic [15:0] length_address(int channel, int window);
        return 16'(32'h0100 + 32'h80 * channel + 32'h10 * window);
    endfunction

    function automatic logic [15:0] channel_address(int channel, int index);
        return 16'(32'h0400 + 32'h20 * channel + 4 * index);
    endfunction

    function automatic logic [15:0] pattern_address(int entry);
        return 16'(32'h1000 + 4 * entry);
    endfunction

    function automatic logic [15:0] history_address(int entry, int half);
        return 16'(32'h2000 + 8 * entry + 4 * half);
    endfunction

    // Decode an address into its kind, reset value and implemented bits
    function automatic int register_kind(logic [15:0] address, output logic [31:0] reset_value, output logic [31:0] mask);
        int offset;
        reset_value = 0;
        mask = 0;
        if (address[1:0] != 2'b00) return KIND_UNMAPPED;
        case (address)
            ADDR_ID: begin reset_value = ID_VALUE; mask = 32'hFFFFFFFF; return KIND_CONSTANT; end
            ADDR_CONTROL: begin mask = 32'hF; return KIND_READ_WRITE; end
            ADDR_STATUS: begin mask = 32'hFFF3; return KIND_STATUS; end
            ADDR_TIMING_ERRORS: begin mask = 32'hFFFF; return KIND_READ_ONLY; end
            ADDR_WINDOW_TURNS: begin mask = 32'hFFF; return KIND_READ_WRITE; end
            ADDR_INJECT_TURNS: begin mask = 32'hFF; return KIND_READ_WRITE; end
            ADDR_REARM: begin mask = 32'h0; return KIND_WRITE_ONLY; end
            ADDR_DROPPED: begin mask = 32'hFFFFFFFF; return KIND_READ_ONLY; end
            ADDR_WINDOW_COUNT: begin mask = 32'hFFFF; return KIND_READ_ONLY; end
            default: ;
        endcase
        if (address >= 16'h0100 && address < 16'h0300) begin
            offset = (int'(address) - 'h100) % 'h80;
            if (offset >= 'h60) return KIND_UNMAPPED;
            case (offset % 'h10)
                0: begin mask = 32'hFF; return KIND_READ_WRITE; end
                4: begin reset_value = 32'hFFFFFFFF; mask = 32'hFFFFFFFF; return KIND_READ_WRITE; end
                8: begin reset_value = 32'h7F; mask = 32'hFF; return KIND_READ_WRITE; end
                default: return KIND_UNMAPPED;
            endcase
        end
        if (address >= 16'h0400 && address < 16'h0480) begin
            case ((int'(address) % 'h20) / 4)
                0: begin mask = 32'h1F; return KIND_READ_WRITE; end
                1, 2, 3: begin mask = 32'hFFFF; return KIND_READ_WRITE; end
                4: begin reset_value = 4; mask = 32'hF; return KIND_READ_WRITE; end
                5: begin mask = 32'hFFFFF; return KIND_READ_ONLY; end
                6: begin mask = 32'h1; return KIND_READ_ONLY; end
                default: return KIND_READ_ONLY;
            endcase
        end
        if (address >= 16'h1000 && address < 16'h1800) begin mask = 32'hFFFF; return KIND_PATTERN; end
        if (address >= 16'h2000 && address < 16'h3000) begin mask = 32'hFFFFFFFF; return KIND_HISTORY; end
        return KIND_UNMAPPED;
    endfunction

    // List every mapped register outside the tables
    logic [15:0] register_list [113];

    function automatic void build_register_list();
        int index = 0;
        for (int address = 0; address <= 'h20; address += 4) begin
            register_list[index] = 16'(address);
            index++;
        end
        for (int channel = 0; channel < 4; channel++)
            for (int window = 0; window < 6; window++)
                for (int field = 0; field < 3; field++) begin
                    register_list[index] = length_address(channel, window) + 16'(4 * field);
                    index++;
                end
        for (int channel = 0; channel < 4; channel++)
            for (int r = 0; r < 8; r++) begin
                register_list[index] = channel_address(channel, r);
                index++;
            end
    endfunction

    // Bunch pattern of the workload
    function automatic logic [15:0] pattern_entry(int entry);
        logic [15:0] value;
        int slot;
        for (int k = 0; k < 4; k++) begin
            slot = 4 * entry + k;
            if (slot >= 2000) value[4 * k +: 4] = 4'h1;
            else if (slot >= 100 && slot <= 109) value[4 * k +: 4] = 4'h6;
            else value[4 * k +: 4] = 4'h4;
        end
        return value;
    endfunction

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    bit     stim_started = 1'b0;
    longint stim_reference = 0;
    int     stim_gain [4][MAX_TURNS];
    int     bump_first_slot [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
    int     bump_last_slot [4][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}, '{-1, -1}};
    int     bump_value [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
    int     bump_spread [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
    longint override_first [4];
    longint override_last [4];
    int     override_value [4];
    longint invalid_first [4][4];
    longint invalid_last [4][4];
    int     invalid_sample = 16383;
    longint pulse_first [4][2];
    int     pulse_height [4][2];

    bit     marker_periodic = 1'b0;
    longint marker_reference = 0;
    longint marker_extra [8];
    longint marker_skip [8];
    longint inject_at [4];

    longint stall_first = -1;
    longint stall_last = -1;
    int     short_stall_length = 0;
    longint short_stall_until = -1;

    bit     drive_marker;
    bit     drive_inject;
    int     drive_sample [4][8];
    bit     drive_valid [4];

    function automatic void reset_stimulus();
        stim_started = 0;
        for (int c = 0; c < 4; c++) begin
            for (int n = 0; n < MAX_TURNS; n++) stim_gain[c][n] = 8;
            override_first[c] = -1;
            override_last[c] = -2;
            override_value[c] = 0;
            for (int k = 0; k < 4; k++) begin
                invalid_first[c][k] = -1;
                invalid_last[c][k] = -2;
            end
            inject_at[c] = -1;
            for (int k = 0; k < 2; k++) begin
                pulse_first[c][k] = -100;
                pulse_height[c][k] = 0;
            end
        end
        clear_markers();
    endfunction

    function automatic void clear_markers();
        for (int k = 0; k < 8; k++) begin
            marker_extra[k] = -1;
            marker_skip[k] = -1;
        end
    endfunction

    // Sample j of channel c in the word of a cycle, as the workload defines it
    function automatic int stimulus_sample(int channel, longint at, int index);
        longint k;
        longint unsigned mixed;
        int turn, word, position, slot, offset, noise, amplitude, pulse, value, gain;
        value = 2000 + 50 * channel;
        if (stim_started && at >= stim_reference) begin
            k = at - stim_reference;
            turn = int'(k / TURN_CYCLES);
            word = int'(k % TURN_CYCLES);
            position = 8 * word + index;
            slot = position / 24;
            offset = position % 24;
            mixed = ((64'(8 * k + index) * 64'd2654435761) + 64'(channel * 40503)) & 64'hFFFF_FFFF;
            noise = int'(mixed >> 29);
            gain = turn < MAX_TURNS ? stim_gain[channel][turn] : 8;
            pulse = 0;
            if (slot < 2000 && ((slot * 37 + turn * 11 + channel * 5) % 64) == 0) begin
                amplitude = 400 + 16 * ((slot + turn + channel) % 8);
                pulse = ((amplitude * gain) / 8) >> (offset >> 2);
            end
            value = value + noise + pulse;
            for (int k = 0; k < 2; k++)
                if (slot >= bump_first_slot[channel][k] && slot <= bump_last_slot[channel][k]) begin
                    value = value + bump_value[channel][k];
                    if (bump_spread[channel][k] > 0) value = value + ((slot * 7919 + turn * 104729) % bump_spread[channel][k]);
                end
        end
        for (int k = 0; k < 2; k++)
            if (8 * at + index >= pulse_first[channel][k] && 8 * at + index < pulse_first[channel][k] + 24) value = value + pulse_height[channel][k];
        if (8 * at + index >= override_first[channel] && 8 * at + index <= override_last[channel]) value = override_value[channel];
        if (value > 16383) value = 16383;
        if (value < 0) value = 0;
        return value;
    endfunction

    function automatic bit stimulus_valid(int channel, longint at);
        for (int k = 0; k < 4; k++)
            if (at >= invalid_first[channel][k] && at <= invalid_last[channel][k]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit stimulus_marker(longint at);
        bit marker;
        marker = marker_periodic && at >= marker_reference && ((at - marker_reference) % TURN_CYCLES) == 0;
        for (int k = 0; k < 8; k++) begin
            if (marker_skip[k] == at) marker = 1'b0;
            if (marker_extra[k] == at) marker = 1'b1;
        end
        return marker;
    endfunction

    function automatic bit stimulus_ready(longint at);
        if (at >= stall_first && at <= stall_last) return 1'b0;
        if (at <= short_stall_until && short_stall_length > 0 && (at % 53) < short_stall_length) return 1'b0;
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------
    // Bench model: configuration
    // ------------------------------------------------------------------

    logic [3:0]  reg_control;
    logic [11:0] reg_window_turns;
    logic [7:0]  reg_inject_turns;
    logic [7:0]  reg_length [4][6];
    logic [31:0] reg_threshold_low [4][6];
    logic [7:0]  reg_threshold_high [4][6];
    logic [4:0]  reg_phase [4];
    logic [15:0] reg_tap [4][3];
    logic [3:0]  reg_shift [4];
    logic [15:0] pattern_now [512];
    logic [15:0] pattern_next [512];
    bit          pattern_pending [512];
    int          taps_built = 3;

    // Writes waiting for the model's next step
    logic [15:0] pending_address [64];
    logic [31:0] pending_data [64];
    logic [3:0]  pending_strobe [64];
    int          pending_count = 0;

    // ------------------------------------------------------------------
    // Bench model: state
    // ------------------------------------------------------------------

    bit     timer_aligned, timer_prologue, timer_unsure;
    int     timer_position;
    int     timer_turn;
    int     prologue_turn;
    int     history_base;
    bit     marker_pending;
    longint marker_last;
    int     errors_least, errors_most;
    bit     error_sticky;
    longint turn_start [MAX_TURNS];
    bit     inject_pending;
    int     inject_left;
    bit     inject_open [MAX_TURNS];

    bit     channel_on [4];
    longint channel_change [4];
    int     base_value [4];
    bit     base_valid [4];
    int     base_old_value [4];
    bit     base_old_valid [4];
    int     slot_sum [4];
    bit     slot_bad [4];
    bit     slot_unready [4];
    bit     slot_open [4];
    longint slot_first [4];
    int     integral_history [4][3];
    bit     last_bad [4];
    int     bank [4][SLOTS];
    bit     armed [4];
    bit     tripped [4];
    longint partial [4];
    longint window_sum [4][6];
    int     fill [4][6];
    longint turn_total [4][MAX_TURNS];
    bit     turn_known [4][MAX_TURNS];
    bit     permit_model [4];
    bit     permit_held [4];
    longint permit_stamp [4];
    int     permit_settle [4];
    bit     permit_unchecked [4];
    bit     permit_reported [4];

    bit     event_certain [4][MAX_TURNS];
    bit     event_pair [4][MAX_TURNS];
    bit     event_maybe [4][MAX_TURNS];

    int     record_sequence [RECORDS];
    int     record_start [RECORDS];
    int     record_turns [RECORDS];
    bit     record_dropped [RECORDS];
    bit     record_cut [RECORDS];
    int     record_epoch [RECORDS];
    int     record_value [RECORDS][4][SLOTS];
    bit     record_set [RECORDS][4][SLOTS];
    int     record_count;
    int     window_current, window_previous;
    int     window_next_sequence;
    int     queue_record [32];
    int     queue_head, queue_tail;
    int     reset_epoch = 0;
    int     file_epoch = -1;
    longint dropped_total = 0;

    // Saturating arithmetic
    function automatic longint saturate(longint value, int bits);
        longint high, low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high) return high;
        if (value < low) return low;
        return value;
    endfunction

    function automatic longint threshold_of(int channel, int window);
        return {{24{reg_threshold_high[channel][window][7]}}, reg_threshold_high[channel][window], reg_threshold_low[channel][window]};
    endfunction

    function automatic longint window_total(int channel, int window);
        return saturate(window_sum[channel][window] + partial[channel], 40);
    endfunction

    // Tail product p_k of an integral
    function automatic int tail(int channel, int k, int integral);
        longint product;
        if (k > taps_built) return 0;
        product = longint'(reg_tap[channel][k - 1]) * longint'(integral);
        return int'(product >>> 16);
    endfunction

    function automatic void model_reset_registers();
        reg_control = 0;
        reg_window_turns = 0;
        reg_inject_turns = 0;
        for (int c = 0; c < 4; c++) begin
            for (int w = 0; w < 6; w++) begin
                reg_length[c][w] = 0;
                reg_threshold_low[c][w] = 32'hFFFFFFFF;
                reg_threshold_high[c][w] = 8'h7F;
            end
            reg_phase[c] = 0;
            for (int k = 0; k < 3; k++) reg_tap[c][k] = 0;
            reg_shift[c] = 4;
        end
    endfunction

    // Permit of a channel as the pins must show it
    function automatic void update_permit(int channel, longint stamp, int settle);
        bit value;
        value = channel_on[channel] ? (armed[channel] && !tripped[channel]) : permit_held[channel];
        if (value != permit_model[channel]) begin
            permit_model[channel] = value;
            permit_stamp[channel] = stamp > permit_stamp[channel] ? stamp : permit_stamp[channel];
            permit_settle[channel] = settle;
            permit_reported[channel] = 1'b0;
        end
    endfunction

    function automatic void clear_sums(int channel);
        partial[channel] = 0;
        for (int w = 0; w < 6; w++) begin
            window_sum[channel][w] = 0;
            fill[channel][w] = 0;
        end
    endfunction

    function automatic bit arm_ready(int channel);
        return channel_on[channel] && base_valid[channel] && timer_aligned && !timer_prologue && !timer_unsure;
    endfunction

    function automatic void disarm(int channel, longint at);
        armed[channel] = 1'b0;
        clear_sums(channel);
        update_permit(channel, at, OTHER_SETTLE);
    endfunction

    // Damage events, by turn
    function automatic void add_event(int channel, int margin, bit maybe);
        int turn;
        turn = timer_turn;
        if (!timer_aligned) begin
            if (turn + 1 < MAX_TURNS) event_maybe[channel][turn + 1] = 1'b1;
        end else if (maybe) begin
            event_maybe[channel][turn] = 1'b1;
        end else if (timer_position < margin) begin
            event_pair[channel][turn - 1] = 1'b1;
        end else if (timer_position >= TURN_CYCLES - margin) begin
            event_pair[channel][turn] = 1'b1;
        end else begin
            event_certain[channel][turn] = 1'b1;
        end
    endfunction

    function automatic void slot_event(int channel, int slot, int turn);
        if (3 * slot < EDGE_MARGIN) event_pair[channel][turn - 1] = 1'b1;
        else if (3 * slot + 6 >= TURN_CYCLES - EDGE_MARGIN) event_pair[channel][turn] = 1'b1;
        else event_certain[channel][turn] = 1'b1;
    endfunction

    // Damage of a record's window for one channel
    function automatic void window_damage(int record, int channel, output bit certain, output bit possible);
        int first, last;
        bit inside_low, inside_high;
        first = record_start[record] - 1;
        last = record_start[record] + record_turns[record];
        certain = 1'b0;
        possible = 1'b0;
        for (int n = first - 1; n <= last; n++) begin
            if (n < 0 || n >= MAX_TURNS) continue;
            if (n >= first) begin
                if (event_certain[channel][n]) begin
                    certain = 1'b1;
                    possible = 1'b1;
                end
                if (event_maybe[channel][n]) possible = 1'b1;
            end
            if (event_pair[channel][n]) begin
                inside_low = n >= first && n <= last;
                inside_high = n + 1 >= first && n + 1 <= last;
                if (inside_low && inside_high) certain = 1'b1;
                if (inside_low || inside_high) possible = 1'b1;
            end
        end
    endfunction

    // Windows and their read-out records
    function automatic void start_window();
        int record;
        record = record_count % RECORDS;
        record_count++;
        record_sequence[record] = window_next_sequence;
        window_next_sequence = (window_next_sequence + 1) & 'hFFFF;
        record_start[record] = timer_turn;
        record_turns[record] = int'(reg_window_turns) + 1;
        record_dropped[record] = 1'b0;
        record_cut[record] = 1'b0;
        record_epoch[record] = reset_epoch;
        for (int c = 0; c < 4; c++)
            for (int t = 0; t < SLOTS; t++) record_set[record][c][t] = 1'b0;
        window_previous = window_current;
        window_current = record;
        queue_record[queue_tail % 32] = record;
        queue_tail++;
    endfunction

    function automatic int record_last_turn(int record);
        return record_start[record] + record_turns[record] - 1;
    endfunction

    function automatic bit window_starts(int turn);
        if (window_current >= 0 && record_start[window_current] == turn) return 1'b1;
        if (window_current >= 0 && record_last_turn(window_current) + 1 == turn) return 1'b1;
        if (timer_prologue && prologue_turn + 1 == turn) return 1'b1;
        return 1'b0;
    endfunction

    function automatic int record_ending_before(int turn);
        if (window_current >= 0 && record_last_turn(window_current) == turn - 1) return window_current;
        if (window_previous >= 0 && record_last_turn(window_previous) == turn - 1) return window_previous;
        return -1;
    endfunction

    // One update of a per-bunch sum, with the clear of a window's first turn
    function automatic void bank_update(int channel, int entry, int turn, int k, int value);
        int record;
        if (k == 3 && window_starts(turn)) begin
            record = record_ending_before(turn);
            if (record >= 0) begin
                record_value[record][channel][entry] = bank[channel][entry];
                record_set[record][channel][entry] = 1'b1;
            end
            bank[channel][entry] = int'(saturate(longint'(value), 32));
        end else begin
            bank[channel][entry] = int'(saturate(longint'(bank[channel][entry]) + longint'(value), 32));
        end
    endfunction

    // End of a turn for one channel's running sums
    function automatic void end_turn(int channel, int turn);
        longint total;
        int span;
        total = armed[channel] ? partial[channel] : 0;
        turn_total[channel][turn] = total;
        turn_known[channel][turn] = 1'b1;
        if (armed[channel]) begin
            for (int w = 0; w < 6; w++) begin
                span = int'(reg_length[channel][w]) + 1;
                if (fill[channel][w] < span) begin
                    window_sum[channel][w] = saturate(window_sum[channel][w] + total, 40);
                    fill[channel][w]++;
                end else begin
                    window_sum[channel][w] = saturate(window_sum[channel][w] + total - turn_total[channel][turn - span], 40);
                end
            end
        end
        partial[channel] = 0;
    endfunction

    // A slot's integral is complete
    function automatic void finish_slot(int channel, int slot, int turn, longint at);
        int x, y, entry, target;
        bit trip;
        x = slot_sum[channel];
        y = x - tail(channel, 1, integral_history[channel][0]) - tail(channel, 2, integral_history[channel][1])
              - tail(channel, 3, integral_history[channel][2]);

        // Update the four banks
        bank_update(channel, slot, turn, 0, x);
        for (int k = 1; k <= 3; k++) begin
            entry = slot + k;
            target = turn;
            if (entry >= SLOTS) begin
                entry -= SLOTS;
                target++;
            end
            bank_update(channel, entry, target, k, -tail(channel, k, x));
        end
        integral_history[channel][2] = integral_history[channel][1];
        integral_history[channel][1] = integral_history[channel][0];
        integral_history[channel][0] = x;

        if (slot_bad[channel] || slot_unready[channel]) slot_event(channel, slot, turn);

        // Arm at slot 0, then add to P and compare
        if (slot == 0 && !armed[channel] && arm_ready(channel)) begin
            armed[channel] = 1'b1;
            clear_sums(channel);
            update_permit(channel, slot_first[channel], OTHER_SETTLE);
        end
        if (armed[channel]) begin
            if (!(inject_open[turn] && pattern_now[slot / 4][4 * (slot % 4) + 1]))
                partial[channel] = saturate(partial[channel] + y, 32);
            trip = 1'b0;
            for (int w = 0; w < 6; w++)
                if (window_total(channel, w) >= threshold_of(channel, w)) trip = 1'b1;
            if (slot_bad[channel] && last_bad[channel]) trip = 1'b1;
            if (trip && !tripped[channel]) begin
                tripped[channel] = 1'b1;
                update_permit(channel, slot_first[channel], TRIP_SETTLE);
                if (verbose) progress($sformatf("model: channel %0d trips at slot %0d", channel, slot));
            end
        end
        last_bad[channel] = slot_bad[channel];
        if (slot == SLOTS - 1) end_turn(channel, turn);
    endfunction

    // Channel processing of one word
    function automatic void channel_step(int channel, longint at);
        int used_value, saved_value, d, q, turn, slot, offset, total, difference, gap_slot;
        bit used_valid, saved_valid, word_valid;
        if (!channel_on[channel]) return;
        used_value = base_old_value[channel];
        used_valid = base_old_valid[channel];
        saved_value = base_value[channel];
        saved_valid = base_valid[channel];
        word_valid = drive_valid[channel];
        if (timer_aligned) begin
            for (int j = 0; j < 8; j++) begin
                d = word_valid ? drive_sample[channel][j] - (used_value >> 6) : 0;
                q = 8 * timer_position + j - int'(reg_phase[channel]);
                turn = timer_turn;
                if (q < 0) begin
                    q += TURN_SAMPLES;
                    turn--;
                end
                slot = q / 24;
                offset = q % 24;
                if (offset == 0) begin
                    slot_open[channel] = 1'b1;
                    slot_sum[channel] = 0;
                    slot_bad[channel] = 1'b0;
                    slot_unready[channel] = 1'b0;
                    slot_first[channel] = at;
                end
                slot_sum[channel] += d;
                slot_bad[channel] |= !word_valid;
                slot_unready[channel] |= !used_valid;
                if (offset == 23 && slot_open[channel]) begin
                    slot_open[channel] = 1'b0;
                    finish_slot(channel, slot, turn, at);
                end
            end

            // Learn from valid words of gap slots
            gap_slot = timer_position / 3;
            if (pattern_now[gap_slot / 4][4 * (gap_slot % 4)] && word_valid && !timer_prologue && !timer_unsure) begin
                total = 0;
                for (int j = 0; j < 8; j++) total += drive_sample[channel][j];
                if (!base_valid[channel]) begin
                    base_value[channel] = 8 * total;
                    base_valid[channel] = 1'b1;
                end else begin
                    difference = 8 * total - base_value[channel];
                    base_value[channel] = base_value[channel] + (difference >>> reg_shift[channel]);
                end
            end
        end
        base_old_value[channel] = saved_value;
        base_old_valid[channel] = saved_valid;
    endfunction

    // Timer events
    function automatic void apply_pattern();
        for (int e = 0; e < 512; e++)
            if (pattern_pending[e]) begin
                pattern_now[e] = pattern_next[e];
                pattern_pending[e] = 1'b0;
            end
    endfunction

    function automatic void begin_turn(longint at);
        timer_turn++;
        if (timer_turn >= MAX_TURNS - 2) begin
            fail("bench limit: too many turns in one run");
            timer_turn = MAX_TURNS - 2;
        end
        turn_start[timer_turn] = at;
        if (timer_prologue) begin
            timer_prologue = 1'b0;
            start_window();
        end else if (window_current >= 0 && timer_turn == record_last_turn(window_current) + 1) begin
            start_window();
        end
        for (int c = 0; c < 4; c++) begin
            if (timer_unsure) event_maybe[c][timer_turn] = 1'b1;
            if (!channel_on[c]) begin
                event_certain[c][timer_turn] = 1'b1;
                turn_total[c][timer_turn - 1] = 0;
                turn_known[c][timer_turn - 1] = 1'b1;
            end
        end
        if (inject_pending) begin
            inject_left = reg_inject_turns;
            inject_pending = 1'b0;
        end
        inject_open[timer_turn] = inject_left > 0;
        if (inject_left > 0) inject_left--;
        apply_pattern();
    endfunction

    function automatic void align(longint at, bit realign);
        if (realign) begin
            if (window_current >= 0 && record_last_turn(window_current) == timer_turn && timer_position >= TURN_CYCLES - 9) begin
                record_cut[window_current] = 1'b1;
            end else begin
                if (window_previous >= 0 && record_last_turn(window_previous) == timer_turn - 1 && timer_position < TURN_CYCLES - 12)
                    record_cut[window_previous] = 1'b1;
                if (window_current >= 0) record_dropped[window_current] = 1'b1;
            end
            history_base = -1;
            progress("model: timer realigned");
        end else begin
            history_base = timer_turn + 1;
        end
        window_current = -1;
        window_previous = -1;
        timer_aligned = 1'b1;
        timer_unsure = 1'b0;
        timer_prologue = 1'b1;
        timer_position = 0;
        timer_turn++;
        turn_start[timer_turn] = at;
        prologue_turn = timer_turn;
        marker_pending = 1'b0;
        inject_open[timer_turn] = 1'b0;
        for (int c = 0; c < 4; c++) begin
            slot_open[c] = 1'b0;
            if (armed[c]) disarm(c, at);
            clear_sums(c);
            if (!channel_on[c]) event_certain[c][timer_turn] = 1'b1;
        end
        apply_pattern();
    endfunction

    function automatic void timing_error(longint at, bit marker);
        error_sticky = 1'b1;
        errors_least++;
        errors_most++;
        timer_unsure = 1'b1;
        for (int c = 0; c < 4; c++) begin
            add_event(c, EDGE_MARGIN, 1'b0);
            if (armed[c]) disarm(c, at);
        end
        marker_pending = marker;
        marker_last = at;
        progress($sformatf("model: timing error at turn position %0d", timer_position));
    endfunction

    function automatic void timer_step(longint at, bit marker);
        if (!timer_aligned) begin
            if (marker) align(at, 1'b0);
            return;
        end
        timer_position++;
        if (timer_position == TURN_CYCLES) begin
            timer_position = 0;
            begin_turn(at);
        end
        if (!timer_unsure) begin
            if (marker && timer_position != 0) timing_error(at, 1'b1);
            else if (!marker && timer_position == 0) timing_error(at, 1'b0);
        end else begin
            if (marker != (timer_position == 0)) errors_most++;
            if (marker) begin
                if (marker_pending && at - marker_last == TURN_CYCLES) begin
                    align(at, 1'b1);
                end else begin
                    marker_pending = 1'b1;
                    marker_last = at;
                end
            end
        end
    endfunction

    // Channel enable and disable
    function automatic void set_channel(int channel, bit on, longint at);
        if (on == channel_on[channel]) return;
        if (!on) permit_held[channel] = permit_model[channel];
        channel_on[channel] = on;
        channel_change[channel] = at;
        add_event(channel, WRITE_MARGIN, 1'b0);
        if (on) begin
            base_valid[channel] = 1'b0;
            base_old_valid[channel] = 1'b0;
            slot_open[channel] = 1'b0;
        end
        disarm(channel, at);
    endfunction

    // A register write as the model sees it
    function automatic void model_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, longint at);
        logic [31:0] mask, merged;
        logic [31:0] reset_value, bits;
        int kind, channel, window, index, field, entry;
        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        kind = register_kind(address, reset_value, bits);
        if (address == ADDR_CONTROL) begin
            merged = (32'(reg_control) & ~mask) | (data & mask);
            reg_control = merged[3:0];
            for (int c = 0; c < 4; c++) set_channel(c, reg_control[c], at);
        end else if (address == ADDR_STATUS) begin
            if (strobe[0] && data[1]) error_sticky = 1'b0;
        end else if (address == ADDR_WINDOW_TURNS) begin
            merged = (32'(reg_window_turns) & ~mask) | (data & mask);
            reg_window_turns = merged[11:0];
        end else if (address == ADDR_INJECT_TURNS) begin
            merged = (32'(reg_inject_turns) & ~mask) | (data & mask);
            reg_inject_turns = merged[7:0];
        end else if (address == ADDR_REARM) begin
            if (strobe[0])
                for (int c = 0; c < 4; c++)
                    if (data[c] && tripped[c]) begin
                        tripped[c] = 1'b0;
                        update_permit(c, at, OTHER_SETTLE);
                    end
        end else if (kind == KIND_READ_WRITE && address >= 16'h0100 && address < 16'h0300) begin
            channel = (int'(address) - 'h100) / 'h80;
            window = ((int'(address) - 'h100) % 'h80) / 'h10;
            field = (int'(address) % 'h10) / 4;
            if (field == 0) begin
                merged = (32'(reg_length[channel][window]) & ~mask) | (data & mask);
                reg_length[channel][window] = merged[7:0];
                window_sum[channel][window] = 0;
                fill[channel][window] = 0;
            end else if (field == 1) begin
                reg_threshold_low[channel][window] = (reg_threshold_low[channel][window] & ~mask) | (data & mask);
            end else begin
                merged = (32'(reg_threshold_high[channel][window]) & ~mask) | (data & mask);
                reg_threshold_high[channel][window] = merged[7:0];
            end
        end else if (kind == KIND_READ_WRITE && address >= 16'h0400 && address < 16'h0480) begin
            channel = (int'(address) - 'h400) / 'h20;
            index = (int'(address) % 'h20) / 4;
            if (index == 0) begin
                merged = (32'(reg_phase[channel]) & ~mask) | (data & mask);
                if (merged[4:0] < 24) reg_phase[channel] = merged[4:0];
                add_event(channel, WRITE_MARGIN, 1'b0);
            end else if (index <= 3) begin
                if (index <= taps_built) begin
                    merged = (32'(reg_tap[channel][index - 1]) & ~mask) | (data & mask);
                    reg_tap[channel][index - 1] = merged[15:0];
                end
                add_event(channel, WRITE_MARGIN, 1'b0);
            end else if (index == 4) begin
                merged = (32'(reg_shift[channel]) & ~mask) | (data & mask);
                reg_shift[channel] = merged[3:0];
            end
        end else if (kind == KIND_PATTERN) begin
            entry = (int'(address) - 'h1000) / 4;
            merged = (32'(pattern_next[entry]) & ~mask) | (data & mask);
            pattern_next[entry] = merged[15:0];
            if (timer_aligned) pattern_pending[entry] = 1'b1;
            else pattern_now[entry] = merged[15:0];
        end
    endfunction

    // The value a register must read, where the model knows it
    function automatic bit model_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] care);
        logic [31:0] reset_value, bits;
        int kind, channel, window, field, index;
        kind = register_kind(address, reset_value, bits);
        value = 0;
        care = 32'hFFFFFFFF;
        case (kind)
            KIND_CONSTANT: value = reset_value;
            KIND_WRITE_ONLY: value = 0;
            KIND_UNMAPPED: value = 0;
            KIND_STATUS: begin
                value[0] = timer_aligned && !timer_prologue && !timer_unsure;
                value[1] = error_sticky;
                for (int c = 0; c < 4; c++) begin
                    value[4 + c] = permit_model[c];
                    value[8 + c] = tripped[c];
                    value[12 + c] = base_valid[c];
                    if (!channel_on[c]) care[12 + c] = 1'b0;
                end
            end
            KIND_PATTERN: value = {16'h0, pattern_next[(int'(address) - 'h1000) / 4]};
            KIND_HISTORY: return 1'b0;
            default: begin
                if (address == ADDR_CONTROL) value = {28'h0, reg_control};
                else if (address == ADDR_WINDOW_TURNS) value = {20'h0, reg_window_turns};
                else if (address == ADDR_INJECT_TURNS) value = {24'h0, reg_inject_turns};
                else if (address == ADDR_TIMING_ERRORS) return 1'b0;
                else if (address == ADDR_DROPPED) value = 32'(dropped_total);
                else if (address == ADDR_WINDOW_COUNT) value = window_current >= 0 ? 32'(record_sequence[window_current]) : 32'(window_next_sequence);
                else if (address >= 16'h0100 && address < 16'h0300) begin
                    channel = (int'(address) - 'h100) / 'h80;
                    window = ((int'(address) - 'h100) % 'h80) / 'h10;
                    field = (int'(address) % 'h10) / 4;
                    if (field == 0) value = {24'h0, reg_length[channel][window]};
                    else if (field == 1) value = reg_threshold_low[channel][window];
                    else value = {24'h0, reg_threshold_high[channel][window]};
                end else begin
                    channel = (int'(address) - 'h400) / 'h20;
                    index = (int'(address) % 'h20) / 4;
                    case (index)
                        0: value = {27'h0, reg_phase[channel]};
                        1, 2, 3: value = {16'h0, reg_tap[channel][index - 1]};
                        4: value = {28'h0, reg_shift[channel]};
                        5: value = 32'(base_value[channel]) & 32'hFFFFF;
                        6: begin
                            value = {31'h0, base_valid[channel]};
                            if (!channel_on[channel]) care[0] = 1'b0;
                        end
                        default: value = 0;
                    endcase
                end
            end
        endcase
        return 1'b1;
    endfunction

    // Whole-model reset, as a core reset does it
    function automatic void model_core_reset(longint at);
        model_reset_registers();
        apply_pattern();
        for (int e = 0; e < 512; e++) pattern_now[e] = pattern_next[e];
        timer_aligned = 1'b0;
        timer_prologue = 1'b0;
        timer_unsure = 1'b0;
        timer_position = 0;
        marker_pending = 1'b0;
        errors_least = 0;
        errors_most = 0;
        error_sticky = 1'b0;
        history_base = -1;
        inject_pending = 1'b0;
        inject_left = 0;
        for (int c = 0; c < 4; c++) begin
            channel_on[c] = 1'b0;
            channel_change[c] = at;
            base_valid[c] = 1'b0;
            base_old_valid[c] = 1'b0;
            base_value[c] = 0;
            base_old_value[c] = 0;
            slot_open[c] = 1'b0;
            last_bad[c] = 1'b0;
            armed[c] = 1'b0;
            tripped[c] = 1'b0;
            clear_sums(c);
            permit_held[c] = 1'b0;
            permit_model[c] = 1'b0;
            permit_stamp[c] = at;
            permit_settle[c] = 0;
        end
        window_current = -1;
        window_previous = -1;
        window_next_sequence = 0;
        queue_head = queue_tail;
        pending_count = 0;
        dropped_total = 0;
        reset_epoch++;
    endfunction

    function automatic void model_initialize();
        model_reset_registers();
        for (int e = 0; e < 512; e++) begin
            pattern_now[e] = 0;
            pattern_next[e] = 0;
            pattern_pending[e] = 1'b0;
        end
        timer_turn = 0;
        prologue_turn = 0;
        record_count = 0;
        queue_head = 0;
        queue_tail = 0;
        for (int n = 0; n < MAX_TURNS; n++) begin
            turn_start[n] = 0;
            inject_open[n] = 1'b0;
            for (int c = 0; c < 4; c++) begin
                event_certain[c][n] = 1'b0;
                event_pair[c][n] = 1'b0;
                event_maybe[c][n] = 1'b0;
                turn_total[c][n] = 0;
                turn_known[c][n] = 1'b0;
            end
        end
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 3; k++) integral_history[c][k] = 0;
            for (int t = 0; t < SLOTS; t++) bank[c][t] = 0;
            permit_unchecked[c] = 1'b0;
            permit_reported[c] = 1'b0;
            slot_sum[c] = 0;
        end
        model_core_reset(0);
        reset_epoch = 0;
    endfunction

    // One clk_core cycle of the model
    function automatic void model_step(longint at);
        for (int k = 0; k < pending_count; k++) model_write(pending_address[k], pending_data[k], pending_strobe[k], at);
        pending_count = 0;
        timer_step(at, drive_marker);
        if (drive_inject && timer_aligned) inject_pending = 1'b1;
        for (int c = 0; c < 4; c++) channel_step(c, at);
        for (int c = 0; c < 4; c++)
            if (armed[c] && !arm_ready(c)) disarm(c, at);
    endfunction

    function automatic void model_push_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
        if (pending_count >= 64) begin
            fail("bench limit: too many pending writes");
            return;
        end
        pending_address[pending_count] = address;
        pending_data[pending_count] = data;
        pending_strobe[pending_count] = strobe;
        pending_count++;
    endfunction

    // ------------------------------------------------------------------
    // Expected readout of the workload, written by the reference model
    // ------------------------------------------------------------------

    localparam int WORKLOAD_WORDS = 3 * 4098;
    logic [63:0]  expected_stream [WORKLOAD_WORDS];
    int           expected_lines = 0;
    logic [127:0] expected_turns [3];
    int           expected_turn_lines = 0;

    // Read hex words a line, skipping comment lines
    function automatic void load_expected();
        int file, found;
        string text;
        logic [127:0] word;
        file = $fopen("tests/cases/workload_readout.hex", "r");
        if (file != 0) begin
            while (!$feof(file) && expected_lines < WORKLOAD_WORDS) begin
                text = "";
                found = $fgets(text, file);
                if (found == 0) break;
                if (text.len() < 2 || text.substr(0, 1) == "//") continue;
                found = $sscanf(text, "%h", word);
                if (found != 1) continue;
                expected_stream[expected_lines] = word[63:0];
                expected_lines++;
            end
            $fclose(file);
        end
        file = $fopen("tests/cases/workload_turn_sums.hex", "r");
        if (file != 0) begin
            while (!$feof(file) && expected_turn_lines < 3) begin
                text = "";
                found = $fgets(text, file);
                if (found == 0) break;
                if (text.len() < 2 || text.substr(0, 1) == "//") continue;
                found = $sscanf(text, "%h", word);
                if (found != 1) continue;
                expected_turns[expected_turn_lines] = word;
                expected_turn_lines++;
            end
            $fclose(file);
        end
    endfunction

    // Bench self-check: the model's windows 1 to 3 against the reference model's file
    function automatic void model_against_file();
        int record, base, differences;
        bit certain, possible;
        logic [63:0] word;
        logic [3:0] flags;
        differences = 0;
        for (int window = 1; window <= 3; window++) begin
            record = window % RECORDS;
            base = (window - 1) * 4098;
            for (int t = 0; t < SLOTS; t++)
                for (int half = 0; half < 2; half++) begin
                    word = {32'(record_value[record][2 * half + 1][t]), 32'(record_value[record][2 * half][t])};
                    if (word != expected_stream[base + 1 + 2 * t + half]) begin
                        differences++;
                        if (differences <= 12)
                            $display("MODEL window %0d S[%0d] channels %0d,%0d: bench %016h, file %016h", window, t, 2 * half + 1, 2 * half, word,
                                     expected_stream[base + 1 + 2 * t + half]);
                    end
                end
            for (int c = 0; c < 4; c++) begin
                window_damage(record, c, certain, possible);
                flags[c] = !possible;
            end
            $display("MODEL window %0d: file trailer %016h, bench flags %h", window, expected_stream[base + 4097], flags);
        end
        $display("MODEL %0d data words differ", differences);
    endfunction

    // ------------------------------------------------------------------
    // Readout stream checker
    // ------------------------------------------------------------------

    bit          monitor_on = 1'b0;
    bit          data_strict = 1'b1;
    bit          flags_strict = 1'b1;
    bit          workload_checks = 1'b0;
    bit          in_window = 1'b0;
    int          rx_record;
    bit          rx_header_seen;
    logic [63:0] rx_header;
    logic [63:0] rx_words [4096];
    int          rx_count;
    longint      rx_first_cycle;
    int          stall_run = 0;
    int          stall_longest = 0;
    longint      long_stall_end = -1;
    bit          hold_pending = 1'b0;
    logic [63:0] hold_data;
    logic        hold_last;
    longint      discard_until = -1;
    int          windows_checked = 0;
    int          windows_truncated = 0;
    int          last_sequence = -1;
    logic [63:0] last_trailer;
    longint      header_cycle [4];
    longint      workload_dropped = 0;

    function automatic int next_record();
        int record;
        while (queue_head < queue_tail) begin
            record = queue_record[queue_head % 32];
            queue_head++;
            if (!record_dropped[record]) return record;
        end
        return -1;
    endfunction

    // Words of a window are judged when its trailer arrives
    function automatic void check_window(logic [63:0] trailer, longint at);
        int record, window_number, mismatches, words, dropped, channel, base;
        bit certain, possible, zero, stable, compare;
        logic [3:0] flags, must_clear, must_set;
        logic [31:0] value, expected;
        longint readout_start;

        record = rx_record;
        window_number = record_sequence[record];
        readout_start = turn_start[record_last_turn(record)] + TURN_CYCLES - 16;
        words = int'(rx_header_seen) + rx_count;

        // Header and trailer fields
        if (rx_header_seen && rx_header != {8'hA5, 16'(window_number), 28'h0, 12'(record_turns[record] - 1)})
            fail($sformatf("window %0d: header %016h, expected window_number %0d and N-1 = %0d", window_number, rx_header, window_number, record_turns[record] - 1));
        if (trailer[63:56] != 8'h5A || trailer[55:40] != 16'(window_number) || trailer[35:33] != 3'b000)
            fail($sformatf("window %0d: trailer %016h has a wrong tag, window_number or reserved bits", window_number, trailer));
        dropped = int'(trailer[31:0]);
        dropped_total = saturate(dropped_total + dropped, 33);
        if (dropped_total > 64'hFFFFFFFF) dropped_total = 64'hFFFFFFFF;
        if (record_cut[record]) begin
            if (!trailer[32]) fail($sformatf("window %0d: read-out ended by realignment without the truncated flag", window_number));
            if (rx_count >= 4096) fail($sformatf("window %0d: read-out was to end at the realignment but is complete", window_number));
        end else if (trailer[32]) begin
            windows_truncated++;
            if (long_stall_end < readout_start - 64)
                fail($sformatf("window %0d: truncated although ro_ready never stalled for %0d cycles", window_number, SHORT_STALL));
            if (dropped != 4097 - words)
                fail($sformatf("window %0d: trailer counts %0d dropped words, %0d are missing", window_number, dropped, 4097 - words));
        end else begin
            if (!rx_header_seen || rx_count != 4096 || dropped != 0)
                fail($sformatf("window %0d: %0d header and %0d data words, drop count %0d, not truncated", window_number,
                               rx_header_seen, rx_count, dropped));
            if (window_number < 32 && overflow_mask[window_number]) fail($sformatf("window %0d: a long stall of ro_ready lost no word", window_number));
        end

        // Valid flags against the damage rule
        flags = trailer[39:36];
        must_clear = 0;
        must_set = 0;
        for (int c = 0; c < 4; c++) begin
            window_damage(record, c, certain, possible);
            must_clear[c] = certain || record_cut[record];
            must_set[c] = !possible && !record_cut[record];
        end
        if (workload_checks && window_number == 0) begin
            if (flags != 0) fail($sformatf("window 0: valid flags %h, expected 0", flags));
        end else if ((flags & must_clear) != 0 || (~flags & must_set) != 0) begin
            if (flags_strict)
                fail($sformatf("window %0d: valid flags %h, rule needs clear %h and set %h", window_number, flags, must_clear, must_set));
            else
                note($sformatf("window %0d: valid flags %h, bench rule needs clear %h and set %h", window_number, flags, must_clear, must_set));
        end

        // Data against the model
        mismatches = 0;
        for (int i = 0; i < rx_count && i < 4096; i++) begin
            for (int half = 0; half < 2; half++) begin
                channel = 2 * (i % 2) + half;
                value = half ? rx_words[i][63:32] : rx_words[i][31:0];
                stable = channel_change[channel] < readout_start - 64;
                zero = stable && !channel_on[channel];
                compare = stable && channel_on[channel] && must_set[channel] && record_set[record][channel][i / 2];
                if (stable && channel_on[channel] && must_set[channel] && !record_set[record][channel][i / 2] && mismatches == 0) begin
                    mismatches++;
                    note($sformatf("window %0d: bench model holds no sum for S[%0d] of channel %0d", window_number, i / 2, channel));
                end
                expected = zero ? 0 : record_value[record][channel][i / 2];
                if ((zero || compare) && value != expected) begin
                    mismatches++;
                    if (mismatches <= 4) begin
                        if (data_strict || zero)
                            fail($sformatf("window %0d: S[%0d] of channel %0d is %0d, expected %0d", window_number, i / 2, channel,
                                           $signed(value), $signed(expected)));
                        else
                            note($sformatf("window %0d: S[%0d] of channel %0d is %0d, bench model has %0d", window_number, i / 2, channel,
                                           $signed(value), $signed(expected)));
                    end
                end
            end
        end

        // Words of the workload against the reference model's file
        if (expected_lines == WORKLOAD_WORDS && window_number >= 1 && window_number <= 3 && record_epoch[record] == file_epoch) begin
            base = (window_number - 1) * 4098;
            if (!rx_header_seen || rx_header != expected_stream[base])
                fail($sformatf("window %0d: header %016h, file has %016h", window_number, rx_header, expected_stream[base]));
            for (int i = 0; i < rx_count && i < 4096; i++)
                if (rx_words[i] != expected_stream[base + 1 + i]) begin
                    mismatches++;
                    if (mismatches <= 8)
                        fail($sformatf("window %0d: data word %0d is %016h, file has %016h", window_number, i, rx_words[i], expected_stream[base + 1 + i]));
                end
            if (rx_count != 4096) fail($sformatf("window %0d: %0d data words, file has 4096", window_number, rx_count));
            if (trailer != expected_stream[base + 4097])
                fail($sformatf("window %0d: trailer %016h, file has %016h", window_number, trailer, expected_stream[base + 4097]));
        end
        if (workload_checks && window_number <= 3) workload_dropped += dropped + (trailer[32] ? 0 : 4097 - words);

        // Read-out lies in the turn after the window
        if (stall_longest == 0 && stall_run == 0 && short_stall_length == 0 && !record_cut[record] && at > turn_start[record_last_turn(record)] + 2 * TURN_CYCLES + 64)
            fail($sformatf("window %0d: trailer at cycle %0d, after the end of its read-out turn", window_number, at));
        if (last_sequence >= 0 && window_number != ((last_sequence + 1) & 'hFFFF) && !record_cut[record])
            note($sformatf("window %0d follows window %0d", window_number, last_sequence));
        last_sequence = window_number;
        last_trailer = trailer;
        windows_checked++;
        progress($sformatf("window %0d: %0d data words, flags %h, truncated %0d, dropped %0d, %0d mismatches", window_number, rx_count,
                           flags, trailer[32], dropped, mismatches));
    endfunction

    function automatic void accept_word(logic [63:0] word, logic last, longint at);
        int record;
        if (!last && !in_window) begin
            record = next_record();
            if (record < 0) begin
                fail($sformatf("header %016h with no window ready to read out", word));
                return;
            end
            if (word[63:56] != 8'hA5) fail($sformatf("expected a header, got %016h", word));
            rx_record = record;
            rx_header_seen = 1'b1;
            rx_header = word;
            rx_count = 0;
            rx_first_cycle = at;
            in_window = 1'b1;
            if (record_sequence[record] < 4) header_cycle[record_sequence[record]] = at;
        end else if (!last) begin
            if (rx_count < 4096) rx_words[rx_count] = word;
            else if (rx_count == 4096) fail($sformatf("window %0d: more than 4096 data words", record_sequence[rx_record]));
            rx_count++;
        end else begin
            if (!in_window) begin
                record = next_record();
                if (record < 0) begin
                    fail($sformatf("trailer %016h with no window ready to read out", word));
                    return;
                end
                rx_record = record;
                rx_header_seen = 1'b0;
                rx_count = 0;
            end
            check_window(word, at);
            in_window = 1'b0;
            stall_longest = stall_run;
        end
    endfunction

    // ------------------------------------------------------------------
    // Main cycle: observe outputs of the last cycle, drive the next one
    // ------------------------------------------------------------------

    bit     core_in_reset = 1'b0;
    longint core_reset_cycle = -100;
    longint core_release_cycle = -100;
    int     core_resets = 0;
    real    core_fall_time = -1.0e9;
    real    core_rise_time = -1.0e9;
    real    axi_fall_time = -1.0e9;
    real    axi_rise_time = -1.0e9;
    longint latency_start = -1;
    int     latency_channel = 1;
    int     latency_result = -1;
    int     permit_high_run [4];
    bit     permit_write_open = 1'b0;
    bit     permit_config_write = 1'b0;
    int     config_write_cycle = -1000000;
    int     hold_channel = -1;
    logic   hold_value;
    logic [3:0] permit_seen = 4'b0000;
    longint permit_blank_until = -1;
    int     permit_high_longest [4];

    function automatic void observe(longint seen);
        if (!monitor_on) return;

        // Permits against the model, once settled
        if (verbose && prm_permit !== permit_seen) progress($sformatf("prm_permit %b, model %b", prm_permit, {permit_model[3], permit_model[2],
                                                                          permit_model[1], permit_model[0]}));
        permit_seen = prm_permit;
        if (hold_channel >= 0 && prm_permit[hold_channel] !== hold_value) begin
            fail($sformatf("prm_permit[%0d] changed to %b while the channel is disabled", hold_channel, prm_permit[hold_channel]));
            hold_channel = -1;
        end
        for (int c = 0; c < 4; c++) begin
            if (prm_permit[c] === 1'b1) permit_high_run[c]++;
            else permit_high_run[c] = 0;
            if (permit_high_run[c] > permit_high_longest[c]) permit_high_longest[c] = permit_high_run[c];
            if (permit_unchecked[c] || core_in_reset || !rst_core_n || seen < core_release_cycle + 4) continue;
            if (permit_write_open || seen < permit_blank_until) continue;
            if (seen - permit_stamp[c] >= permit_settle[c] && prm_permit[c] !== permit_model[c] && !permit_reported[c]) begin
                fail($sformatf("prm_permit[%0d] is %b, expected %b since cycle %0d", c, prm_permit[c], permit_model[c], permit_stamp[c]));
                permit_reported[c] = 1'b1;
            end
        end
        if (core_in_reset && prm_permit !== 4'b0000) fail($sformatf("prm_permit %b while rst_core_n is low", prm_permit));

        // Latency of the measured trip
        if (latency_start >= 0 && seen >= latency_start) begin
            if (prm_permit[latency_channel] === 1'b0) begin
                latency_result = int'(seen - latency_start);
                latency_start = -1;
            end else if (seen > latency_start + 200) begin
                latency_start = -1;
            end
        end
        if (latency_start >= 0 && seen == latency_start - 1 && prm_permit[latency_channel] !== 1'b1)
            fail("the measured channel's permit is low before its pulse arrives");

        // Readout stream
        if (core_in_reset && seen > core_reset_cycle + 3 && ro_valid !== 1'b0) fail("ro_valid high while the core is in reset");
        if (hold_pending && !core_in_reset && (ro_valid !== 1'b1 || ro_data !== hold_data || ro_last !== hold_last))
            fail("ro_data, ro_last or ro_valid changed while ro_ready was low");
        hold_pending = ro_valid === 1'b1 && !ro_ready && !core_in_reset;
        hold_data = ro_data;
        hold_last = ro_last;
        if (!ro_ready) begin
            stall_run++;
            if (stall_run >= SHORT_STALL) long_stall_end = seen;
        end else begin
            if (stall_run > stall_longest) stall_longest = stall_run;
            stall_run = 0;
        end
        if (ro_valid === 1'b1 && ro_ready && !core_in_reset && seen > discard_until) accept_word(ro_data, ro_last, seen);
    endfunction

    function automatic void drive(longint at);
        logic [447:0] data;
        logic [3:0] valid;
        drive_marker = stimulus_marker(at);
        drive_inject = 1'b0;
        for (int k = 0; k < 4; k++)
            if (inject_at[k] == at) drive_inject = 1'b1;
        for (int c = 0; c < 4; c++) begin
            drive_valid[c] = stimulus_valid(c, at);
            valid[c] = drive_valid[c];
            for (int j = 0; j < 8; j++) begin
                drive_sample[c][j] = drive_valid[c] ? stimulus_sample(c, at, j) : invalid_sample;
                data[112 * c + 14 * j +: 14] = 14'(drive_sample[c][j]);
            end
        end
        smp_data <= data;
        smp_valid <= valid;
        tim_turn <= drive_marker;
        tim_inject <= drive_inject;
        ro_ready <= stimulus_ready(at);
    endfunction

    always @(posedge clk_core) begin
        observe(cycle);
        cycle = cycle + 1;
        if (!rst_core_n && !core_in_reset) begin
            core_in_reset = 1'b1;
            core_reset_cycle = cycle;
            core_resets++;
            model_core_reset(cycle);
            in_window = 1'b0;
            hold_pending = 1'b0;
            discard_until = cycle + 3;
            if (!monitor_on) monitor_on = 1'b1;
        end else if (rst_core_n && core_in_reset) begin
            core_in_reset = 1'b0;
            core_release_cycle = cycle;
        end
        drive(cycle);
        if (cycle < core_release_cycle + RELEASE_BLIND) drive_marker = 1'b0;
        if (!core_in_reset) model_step(cycle);
    end

    // Permits fall as soon as the core reset pin falls
    always @(negedge rst_core_n) begin
        core_fall_time = $realtime;
        #0.5;
        if (prm_permit !== 4'b0000) fail($sformatf("prm_permit %b 0.5 ns after rst_core_n fell", prm_permit));
    end

    always @(posedge rst_core_n) core_rise_time = $realtime;
    always @(negedge rst_axi_n) axi_fall_time = $realtime;
    always @(posedge rst_axi_n) axi_rise_time = $realtime;

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------

    // The master drives 0.5 ns after a clk_axi edge and reads what the monitor saw at that edge,
    // because a task resumed by a clock edge commits its writes before some processes of that edge run
    bit          axi_on = 1'b0;
    real         write_accepted, write_responded, read_accepted, read_responded;
    real         axi_edge_time = -1.0;
    int          axi_aw_count = 0;
    int          axi_w_count = 0;
    int          axi_b_count = 0;
    int          axi_ar_count = 0;
    int          axi_r_count = 0;
    real         axi_aw_time, axi_b_time, axi_ar_time, axi_r_time;
    logic [1:0]  axi_last_bresp, axi_last_rresp;
    logic [31:0] axi_last_rdata;
    bit          axi_backpressure = 1'b0;
    bit          axi_b_held = 1'b0;
    bit          axi_r_held = 1'b0;
    logic [1:0]  axi_b_hold_value;
    logic [1:0]  axi_r_hold_value;
    logic [31:0] axi_r_hold_data;
    bit          edge_aw, edge_w, edge_b, edge_ar, edge_r;
    logic [1:0]  edge_bresp, edge_rresp;
    logic [31:0] edge_rdata;

    always @(posedge clk_axi) begin
        axi_edge_time = $realtime;
        edge_aw = s_axi_awvalid && s_axi_awready === 1'b1;
        edge_w = s_axi_wvalid && s_axi_wready === 1'b1;
        edge_ar = s_axi_arvalid && s_axi_arready === 1'b1;
        edge_b = s_axi_bvalid === 1'b1 && s_axi_bready;
        edge_r = s_axi_rvalid === 1'b1 && s_axi_rready;
        edge_bresp = s_axi_bresp;
        edge_rresp = s_axi_rresp;
        edge_rdata = s_axi_rdata;
        if (!rst_axi_n) begin
            axi_on = 1'b1;
            axi_aw_count = 0;
            axi_w_count = 0;
            axi_b_count = 0;
            axi_ar_count = 0;
            axi_r_count = 0;
            axi_b_held = 1'b0;
            axi_r_held = 1'b0;
        end
        if (axi_on) begin
            if (edge_aw) begin
                axi_aw_count++;
                axi_aw_time = $realtime;
            end
            if (edge_w) axi_w_count++;
            if (edge_ar) begin
                axi_ar_count++;
                axi_ar_time = $realtime;
            end
            if (edge_b) begin
                axi_b_count++;
                axi_b_time = $realtime;
                axi_last_bresp = s_axi_bresp;
            end
            if (edge_r) begin
                axi_r_count++;
                axi_r_time = $realtime;
                axi_last_rresp = s_axi_rresp;
                axi_last_rdata = s_axi_rdata;
            end

            // Responses answer transfers and hold until taken
            if (rst_axi_n && $realtime > axi_rise_time + 8.0 * period_ns) begin
                if (axi_b_count > axi_aw_count || axi_b_count > axi_w_count) begin
                    fail($sformatf("write response without a write (%0d responses, %0d addresses, %0d data)", axi_b_count, axi_aw_count,
                                   axi_w_count));
                    axi_b_count = axi_aw_count;
                end
                if (axi_r_count > axi_ar_count) begin
                    fail("read response without a read");
                    axi_r_count = axi_ar_count;
                end
                if (axi_b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_b_hold_value)) fail("bvalid or bresp changed before bready");
                if (axi_r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== axi_r_hold_value || s_axi_rdata !== axi_r_hold_data))
                    fail("rvalid, rresp or rdata changed before rready");
            end
            axi_b_held = s_axi_bvalid === 1'b1 && !s_axi_bready && rst_axi_n;
            axi_b_hold_value = s_axi_bresp;
            axi_r_held = s_axi_rvalid === 1'b1 && !s_axi_rready && rst_axi_n;
            axi_r_hold_value = s_axi_rresp;
            axi_r_hold_data = s_axi_rdata;
        end
        s_axi_bready <= axi_backpressure ? ($urandom_range(0, 2) != 0) : 1'b1;
        s_axi_rready <= axi_backpressure ? ($urandom_range(0, 2) != 0) : 1'b1;
    end

    // Move to 0.5 ns after the next clk_axi edge
    task automatic axi_step();
        @(posedge clk_axi);
        #0.5;
    endtask

    task automatic axi_align();
        if ($realtime != axi_edge_time + 0.5) axi_step();
    endtask

    function automatic void close_permit_write();
        if (permit_write_open) begin
            permit_write_open = 1'b0;
            permit_blank_until = cycle + (permit_config_write ? CONFIG_SETTLE : OTHER_SETTLE);
            if (permit_config_write) config_write_cycle = cycle;
            permit_config_write = 1'b0;
        end
    endfunction

    // One write, presented now; returns 0.5 ns after the edge that takes its response
    task automatic axi_write_now(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response, output bit answered, output real accepted);
        bit address_done, data_done;
        int guard, resets;
        resets = core_resets;
        address_done = 1'b0;
        data_done = 1'b0;
        answered = 1'b0;
        response = 2'b11;
        accepted = -1.0;
        write_accepted = -1.0;
        write_responded = -1.0;
        guard = 0;

        // A write that can move a permit may act before its response, so the permits are not judged meanwhile
        if (address == ADDR_CONTROL || address == ADDR_REARM || (address >= 16'h0100 && address < 16'h0300)) permit_write_open = 1'b1;
        if (address >= 16'h0100 && address < 16'h0300) permit_config_write = 1'b1;
        s_axi_awaddr = address;
        s_axi_awprot = 3'($urandom);
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        while (!answered) begin
            axi_step();
            if (!address_done && edge_aw) begin
                address_done = 1'b1;
                s_axi_awvalid = 1'b0;
                if (data_done) accepted = axi_edge_time;
            end
            if (!data_done && edge_w) begin
                data_done = 1'b1;
                s_axi_wvalid = 1'b0;
                if (address_done) accepted = axi_edge_time;
            end
            if (edge_b && address_done && data_done) begin
                answered = 1'b1;
                response = edge_bresp;
                write_responded = axi_edge_time;
            end
            write_accepted = accepted;
            if (!rst_axi_n && !answered) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                close_permit_write();
                return;
            end
            guard++;
            if (guard > 3000) begin
                fail($sformatf("no response to a write of %04h", address));
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                close_permit_write();
                return;
            end
        end
        close_permit_write();

        // Hand an accepted write to the model unless a core reset caught it
        if (response == OKAY && (core_resets == resets || accepted > core_rise_time)) model_push_write(address, data, strobe);
    endtask

    task automatic axi_read_now(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                                output bit answered, output real accepted);
        bit address_done;
        int guard;
        address_done = 1'b0;
        answered = 1'b0;
        response = 2'b11;
        data = 0;
        accepted = -1.0;
        read_accepted = -1.0;
        read_responded = -1.0;
        guard = 0;
        s_axi_araddr = address;
        s_axi_arprot = 3'($urandom);
        s_axi_arvalid = 1'b1;
        while (!answered) begin
            axi_step();
            if (!address_done && edge_ar) begin
                address_done = 1'b1;
                accepted = axi_edge_time;
                s_axi_arvalid = 1'b0;
            end
            if (edge_r && address_done) begin
                answered = 1'b1;
                response = edge_rresp;
                data = edge_rdata;
                read_responded = axi_edge_time;
            end
            read_accepted = accepted;
            if (!rst_axi_n && !answered) begin
                s_axi_arvalid = 1'b0;
                return;
            end
            guard++;
            if (guard > 3000) begin
                fail($sformatf("no response to a read of %04h", address));
                s_axi_arvalid = 1'b0;
                return;
            end
        end
    endtask

    task automatic reg_write_response(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input logic [1:0] expected);
        logic [1:0] response;
        bit answered;
        real accepted;
        axi_align();
        axi_write_now(address, data, strobe, response, answered, accepted);
        if (answered && response !== expected)
            fail($sformatf("write of %08h to %04h answered %0d, expected %0d", data, address, response, expected));
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        reg_write_response(address, data, 4'hF, OKAY);
    endtask

    task automatic reg_read_response(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
        logic [1:0] response;
        bit answered;
        real accepted;
        axi_align();
        axi_read_now(address, data, response, answered, accepted);
        if (answered && response !== expected)
            fail($sformatf("read of %04h answered %0d, expected %0d", address, response, expected));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        reg_read_response(address, data, OKAY);
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string label);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected) fail($sformatf("%0s: register %04h reads %08h, expected %08h", label, address, data, expected));
    endtask

    // Compare a register with the model's value
    task automatic reg_expect_model(input logic [15:0] address, input string label);
        logic [31:0] data, expected, care;
        if (!model_read(address, expected, care)) return;
        reg_read(address, data);
        if (!model_read(address, expected, care)) return;
        if (((data ^ expected) & care) != 0) fail($sformatf("%0s: register %04h reads %08h, model has %08h", label, address, data, expected));
    endtask

    // ------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------

    bit          traffic_stop;
    logic [31:0] traffic_value [64];
    real         traffic_accepted [64];
    real         traffic_responded [64];
    logic [1:0]  traffic_response [64];
    bit          traffic_answered [64];
    int          traffic_writes;
    logic [15:0] scratch_address;
    int          overflow_mask = 0;
    int          windows_needed = 0;
    int          rotation = 0;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    function automatic int relative_turn();
        return timer_turn - prologue_turn;
    endfunction

    // Wait until the model's timer reaches a slot of a turn counted from the latest prologue
    task automatic wait_slot(input int turn, input int slot);
        while (!(timer_aligned && (relative_turn() > turn || (relative_turn() == turn && timer_position >= 3 * slot))))
            @(posedge clk_core);
    endtask

    task automatic wait_windows(input int count);
        while (windows_checked < count) @(posedge clk_core);
    endtask

    function automatic longint turn_cycle(input int turn);
        return turn_start[prologue_turn] + longint'(turn) * TURN_CYCLES;
    endfunction

    // Core reset pulse, falling 1 ns after a clk_axi edge
    task automatic pulse_core_reset(input int cycles);
        axi_align();
        #0.5;
        rst_core_n = 1'b0;
        progress($sformatf("rst_core_n low for %0d cycles", cycles));
        repeat (cycles) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_axi_reset(input int cycles);
        axi_align();
        #0.5;
        rst_axi_n = 1'b0;
        progress($sformatf("rst_axi_n low for %0d clk_axi cycles", cycles));
        repeat (cycles) @(posedge clk_axi);
        #1;
        rst_axi_n = 1'b1;
    endtask

    // Apply both resets and release them
    task automatic start_run(input bit random_start);
        if (random_start) begin
            progress("design runs from its random start state, unjudged");
            repeat (6) @(posedge clk_core);
            axi_align();
            #0.5;
            rst_core_n = 1'b0;
            rst_axi_n = 1'b0;
            progress("rst_core_n and rst_axi_n low together at their minimum lengths");
            repeat (4) @(posedge clk_axi);
            #1;
            rst_core_n = 1'b1;
            rst_axi_n = 1'b1;
        end else begin
            // Assert after a few cycles high, so that the synchronized resets fall: flops on
            // stopped gated clocks take an asynchronous reset only from that edge in simulation
            repeat (8) @(posedge clk_core);
            axi_align();
            #0.5;
            rst_core_n = 1'b0;
            rst_axi_n = 1'b0;
            repeat (16) @(posedge clk_core);
            axi_align();
            #0.5;
            rst_core_n = 1'b1;
            rst_axi_n = 1'b1;
        end
        wait_cycles(8);
        reg_write(channel_address(0, 3), 32'h0200);
        detect_taps();
        reg_write(channel_address(0, 3), 32'h0);
        if (ro_valid !== 1'b0) fail("ro_valid high after reset");
        if (prm_permit !== 4'b0000) fail($sformatf("prm_permit %b after reset", prm_permit));
        progress("resets released");
    endtask

    // Read TAP3 and TAP2 back to learn how many taps the design has
    task automatic detect_taps();
        logic [31:0] data;
        taps_built = 3;
        reg_read(channel_address(0, 3), data);
        if (data == 0) begin
            taps_built = 2;
            reg_write(channel_address(0, 2), 32'h0200);
            reg_read(channel_address(0, 2), data);
            if (data == 0) taps_built = 1;
            reg_write(channel_address(0, 2), 32'h0);
            for (int c = 0; c < 4; c++)
                for (int k = taps_built; k < 3; k++) reg_tap[c][k] = 0;
        end
        progress($sformatf("design has %0d deconvolution taps", taps_built));
    endtask

    task automatic configure_channels(input logic [3:0] control, input int window_turns);
        reg_write(ADDR_CONTROL, {28'h0, control});
        reg_write(ADDR_WINDOW_TURNS, window_turns);
        reg_write(ADDR_INJECT_TURNS, 0);
        // Rotate phases and shifts between runs; the workload keeps its own
        for (int c = 0; c < 4; c++) begin
            reg_write(channel_address(c, 0), PHASE_SETTING[(c + rotation) % 4]);
            for (int k = 0; k < 3; k++) reg_write(channel_address(c, k + 1), TAP_SETTING[k]);
            reg_write(channel_address(c, 4), rotation == 0 ? 3 : SHIFT_SETTING[(c + rotation) % 4]);
        end
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 6; w++) reg_write(length_address(c, w), LENGTH_SETTING[w] - 1);
    endtask

    task automatic configure_pattern();
        for (int e = 0; e < 512; e++) reg_write(pattern_address(e), {16'h0, pattern_entry(e)});
    endtask

    // Workload configuration, with the pattern table written in full
    task automatic configure(input logic [3:0] control, input int window_turns, input bit with_pattern);
        progress("configuring over AXI");
        configure_channels(control, window_turns);
        if (with_pattern) configure_pattern();
        wait_cycles(4);
    endtask

    task automatic schedule_marker(input int delay);
        stim_reference = cycle + delay;
        marker_reference = stim_reference;
        marker_periodic = 1'b1;
        stim_started = 1'b1;
        progress($sformatf("first tim_turn at cycle %0d", stim_reference));
    endtask

    // Every register at its reset value
    task automatic check_reset_values(input string label, input logic [15:0] skip);
        logic [31:0] reset_value, mask, data;
        int kind, wrong;
        wrong = 0;
        for (int i = 0; i < 113; i++) begin
            if (register_list[i] == skip) continue;
            kind = register_kind(register_list[i], reset_value, mask);
            reg_read(register_list[i], data);
            if (data !== reset_value) begin
                wrong++;
                fail($sformatf("%0s: register %04h reads %08h, reset value %08h", label, register_list[i], data, reset_value));
            end
        end
        progress($sformatf("%0s: %0d registers read, %0d away from their reset values", label, 113, wrong));
    endtask

    // Every register that the model knows, against the model
    task automatic check_model_registers(input string label);
        logic [31:0] reset_value, mask;
        int kind;
        for (int i = 0; i < 113; i++) begin
            kind = register_kind(register_list[i], reset_value, mask);
            if (kind == KIND_READ_ONLY || kind == KIND_STATUS) continue;
            reg_expect_model(register_list[i], label);
        end
        progress($sformatf("%0s: registers compared with the model", label));
    endtask

    // Turn sums in the history against the model and, in the workload, the expected file
    task automatic check_turn_sums(input int first, input int last, input bit with_file);
        logic [31:0] data;
        longint expected;
        int entry, channel, turn;
        if (history_base < 0) begin
            fail("history compare asked for after a realignment");
            return;
        end
        for (int n = first; n <= last; n++) begin
            turn = history_base + n;
            for (int q = 0; q < 2; q++)
                for (int half = 0; half < 2; half++) begin
                    channel = 2 * q + half;
                    entry = 2 * (n % 256) + q;
                    reg_read(history_address(entry, half), data);
                    if (with_file && expected_turn_lines == 3 && n >= 2 && n <= 4) begin
                        if (data !== expected_turns[n - 2][32 * channel +: 32])
                            fail($sformatf("T(%0d) of channel %0d reads %0d, file has %0d", n, channel, $signed(data),
                                           $signed(expected_turns[n - 2][32 * channel +: 32])));
                    end
                    if (turn_known[channel][turn]) begin
                        expected = turn_total[channel][turn];
                        if (data !== 32'(expected)) begin
                            if (data_strict) fail($sformatf("T(%0d) of channel %0d reads %0d, model has %0d", n, channel, $signed(data), expected));
                            else note($sformatf("T(%0d) of channel %0d reads %0d, bench model has %0d", n, channel, $signed(data), expected));
                        end
                    end
                end
        end
        progress($sformatf("turn sums T(%0d) to T(%0d) read from the history", first, last));
    endtask

    // Rearm a tripped channel once the model shows every window well below its threshold
    task automatic service_rearm();
        bit safe;
        for (int c = 0; c < 4; c++) begin
            if (!tripped[c] || !armed[c] || timer_position > TURN_CYCLES - 200 || last_bad[c]) continue;
            if (cycle < permit_stamp[c] + 2 * TRIP_SETTLE || cycle < config_write_cycle + CONFIG_SETTLE) continue;
            safe = 1'b1;
            for (int w = 0; w < 6; w++)
                if (window_total(c, w) >= threshold_of(c, w) - 30000) safe = 1'b0;
            if (safe) begin
                progress($sformatf("rearm channel %0d", c));
                reg_write(ADDR_REARM, 1 << c);
                wait_cycles(4);
            end
        end
    endtask

    task automatic wait_slot_rearming(input int turn, input int slot);
        while (!(timer_aligned && (relative_turn() > turn || (relative_turn() == turn && timer_position >= 3 * slot)))) begin
            service_rearm();
            wait_cycles(40);
        end
    endtask

    // Raise the thresholds of the windows that hold a tripped channel, so that its other windows trip next
    task automatic peel_windows();
        for (int c = 0; c < 4; c++) begin
            if (!tripped[c] || !armed[c] || timer_position > TURN_CYCLES - 300 || cycle < permit_stamp[c] + 2 * TRIP_SETTLE) continue;
            for (int w = 0; w < 6; w++)
                if (window_total(c, w) >= threshold_of(c, w) - 30000 && threshold_of(c, w) != 40'sh7FFFFFFFFF) begin
                    progress($sformatf("threshold of channel %0d window %0d raised", c, w));
                    set_threshold(c, w, 40'sh7FFFFFFFFF);
                end
        end
    endtask

    task automatic wait_slot_peeling(input int turn, input int slot);
        while (!(timer_aligned && (relative_turn() > turn || (relative_turn() == turn && timer_position >= 3 * slot)))) begin
            peel_windows();
            service_rearm();
            wait_cycles(40);
        end
    endtask

    task automatic set_threshold(input int channel, input int window, input longint value);
        // Lower the threshold through its low word first, so no step in between is lower than both
        if (value < threshold_of(channel, window)) begin
            reg_write(length_address(channel, window) + 4, value[31:0]);
            reg_write(length_address(channel, window) + 8, {24'h0, value[39:32]});
        end else begin
            reg_write(length_address(channel, window) + 8, {24'h0, value[39:32]});
            reg_write(length_address(channel, window) + 4, value[31:0]);
        end
    endtask

    // Judge a transfer against the last core reset
    function automatic bit judge_core_caught(input string what, input bit answered, input real accepted, input real responded,
                                             input logic [1:0] response);
        real fall, rise, step;
        fall = core_fall_time;
        rise = core_rise_time;
        step = period_ns;
        if (!answered) begin
            fail($sformatf("%0s: no response", what));
            return 1'b0;
        end
        if (responded < fall) begin
            if (response !== OKAY) fail($sformatf("%0s: answered %0d before the core reset", what, response));
            return 1'b0;
        end
        if (accepted > rise) begin
            if (response !== OKAY) fail($sformatf("%0s: accepted after the core reset ended but answered %0d", what, response));
            return 1'b1;
        end
        if (accepted > fall + 4.5 * step)
            fail($sformatf("%0s: accepted %0.1f ns after rst_core_n fell, while the core was in reset", what, accepted - fall));
        if (responded > fall + 4.5 * step && response !== SLVERR)
            fail($sformatf("%0s: caught by the core reset but answered %0d", what, response));
        return 1'b0;
    endfunction

    // Writes to a scratch register and reads of ID, until told to stop
    task automatic traffic_loop();
        logic [31:0] data;
        logic [1:0] response;
        bit answered;
        real accepted;
        traffic_writes = 0;
        while (!traffic_stop && traffic_writes < 64) begin
            if (!rst_axi_n) begin
                @(posedge clk_axi);
                continue;
            end
            axi_align();
            traffic_value[traffic_writes] = $urandom;
            axi_write_now(scratch_address, traffic_value[traffic_writes], 4'hF, traffic_response[traffic_writes],
                          traffic_answered[traffic_writes], traffic_accepted[traffic_writes]);
            traffic_responded[traffic_writes] = write_responded;
            traffic_writes++;
            if (!rst_axi_n) continue;
            axi_read_now(ADDR_ID, data, response, answered, accepted);
            if (answered && response === OKAY && data !== ID_VALUE) fail($sformatf("ID reads %08h during traffic", data));
            if (answered && response !== OKAY && ((accepted > core_rise_time && core_rise_time > core_fall_time) || read_responded < core_fall_time))
                fail($sformatf("ID read answered %0d; accepted %0.1f ns and answered %0.1f ns after rst_core_n fell, which rose after %0.1f ns",
                               response, accepted - core_fall_time, read_responded - core_fall_time, core_rise_time - core_fall_time));
        end
    endtask

    // The scratch register after traffic that a core reset crossed
    task automatic judge_core_traffic(input string label);
        logic [31:0] expected;
        logic [31:0] reset_value, mask;
        int kind;
        kind = register_kind(scratch_address, reset_value, mask);
        expected = reset_value;
        for (int i = 0; i < traffic_writes; i++)
            if (judge_core_caught($sformatf("%0s write %0d", label, i), traffic_answered[i], traffic_accepted[i], traffic_responded[i],
                                  traffic_response[i]))
                expected = traffic_value[i];
        reg_expect(scratch_address, expected, $sformatf("%0s scratch register", label));
        progress($sformatf("%0s: %0d writes judged against the core reset", label, traffic_writes));
    endtask

    // The scratch register after traffic that an AXI reset crossed
    task automatic judge_axi_traffic(input string label, input logic [31:0] previous_value);
        logic [31:0] expected;
        expected = previous_value;
        for (int i = 0; i < traffic_writes; i++) begin
            if (traffic_answered[i]) begin
                if (traffic_response[i] !== OKAY) fail($sformatf("%0s write %0d answered %0d", label, i, traffic_response[i]));
                else expected = traffic_value[i];
                if (traffic_accepted[i] > axi_fall_time + 4.5 * period_ns && traffic_accepted[i] < axi_rise_time + 3.5 * period_ns)
                    fail($sformatf("%0s write %0d accepted while the AXI slave was in reset", label, i));
            end
        end
        reg_expect(scratch_address, expected, $sformatf("%0s scratch register", label));
        progress($sformatf("%0s: %0d writes judged against the AXI reset", label, traffic_writes));
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    task automatic run_workload();
        longint target, pulse_cycle;
        real slot_cycles;
        workload_checks = 1'b1;
        file_epoch = 1;
        data_strict = 1'b0;
        flags_strict = expected_lines != WORKLOAD_WORDS;
        if (expected_lines == WORKLOAD_WORDS) progress("windows 1 to 3 are compared with tests/cases/workload_readout.hex");
        else if (expected_lines == 0) progress("no expected readout yet: format, order, counts and flags are checked");
        else fail($sformatf("tests/cases/workload_readout.hex has %0d words, expected %0d", expected_lines, WORKLOAD_WORDS));
        windows_needed = 4;
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);
        schedule_marker(16);

        wait_slot(5, 100);
        check_turn_sums(2, 4, 1'b1);
        if ($test$plusargs("model_check")) begin
            wait_slot(6, 10);
            model_against_file();
        end
        wait_windows(4);

        // Trip channel 1 with one large pulse and time its permit
        wait_slot(6, 150);
        target = window_total(1, 0) + 120000;
        set_threshold(1, 0, target);
        pulse_cycle = turn_cycle(6) + 3 * 1000;
        override_first[1] = 8 * pulse_cycle + PHASE_SETTING[1];
        override_last[1] = 8 * pulse_cycle + PHASE_SETTING[1] + 23;
        override_value[1] = 16383;
        latency_channel = 1;
        latency_start = pulse_cycle;
        progress($sformatf("threshold of channel 1 window 0 set to %0d, pulse at cycle %0d", target, pulse_cycle));
        wait_slot(6, 1100);

        slot_cycles = header_cycle[3] > header_cycle[1] ? real'(header_cycle[3] - header_cycle[1]) / 4096.0 : 0.0;
        $display("FIGURE slot_cycles %0.3f", slot_cycles);
        $display("FIGURE dropped_slots %0d", (workload_dropped + 1) / 2);
        $display("FIGURE permit_latency_cycles %0d", latency_result < 0 ? 999 : latency_result);
        if (slot_cycles != 3.0) fail($sformatf("%0.3f cycles a slot, expected 3", slot_cycles));
        if (workload_dropped != 0) fail($sformatf("%0d readout words lost with ro_ready high", workload_dropped));
        if (latency_result < 0) fail("prm_permit[1] did not fall after the pulse");
        else if (latency_result > PERMIT_LIMIT) fail($sformatf("permit latency %0d cycles, limit %0d", latency_result, PERMIT_LIMIT));
    endtask

    task automatic run_reset_core();
        logic [1:0] response;
        bit answered;
        real accepted;
        int base;
        windows_needed = 3;
        scratch_address = length_address(3, 5) + 4;
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);
        schedule_marker(16);
        wait_slot(2, 1000);

        // Core reset in mid-traffic: samples, readout and AXI all busy
        progress("core reset in mid-traffic");
        traffic_stop = 1'b0;
        fork
            traffic_loop();
            begin
                wait_cycles(37);
                pulse_core_reset(12);
                wait_cycles(5);
                traffic_stop = 1'b1;
            end
        join
        wait_cycles(8);
        judge_core_traffic("core reset");
        check_reset_values("after the core reset", scratch_address);
        if (ro_valid !== 1'b0) fail("ro_valid high after the core reset with no marker");

        // A write presented while the core is in reset waits for its end
        progress("write presented during a core reset");
        fork
            pulse_core_reset(16);
            begin
                repeat (4) axi_step();
                axi_write_now(ADDR_INJECT_TURNS, 32'h5, 4'hF, response, answered, accepted);
                if (!answered || response !== OKAY) fail("write presented during the core reset was not served");
                if (accepted < core_rise_time) fail("write presented during the core reset was accepted before the reset ended");
            end
        join
        reg_expect(ADDR_INJECT_TURNS, 32'h5, "write presented during the core reset");

        // Accesses in the first clk_axi cycle after the reset ends
        progress("write and read in the first clk_axi cycle after a core reset");
        pulse_core_reset(8);
        fork
            begin
                axi_write_now(ADDR_WINDOW_TURNS, 32'h0, 4'hF, response, answered, accepted);
                if (!answered || response !== OKAY) fail("write in the first cycle after the core reset not served");
            end
            begin
                logic [31:0] data;
                logic [1:0] read_response;
                bit read_answered;
                real read_time;
                axi_read_now(ADDR_ID, data, read_response, read_answered, read_time);
                if (!read_answered || read_response !== OKAY || data !== ID_VALUE) fail("read in the first cycle after the core reset not served");
            end
        join
        reg_write(ADDR_INJECT_TURNS, 32'h0);
        reg_expect(ADDR_INJECT_TURNS, 32'h0, "after the first-cycle accesses");

        // A reset that ends one clk_core cycle before a clk_axi edge, with a write presented at once
        progress("write at once after a core reset ending between clk_axi edges");
        pulse_core_reset(9);
        axi_write_now(ADDR_INJECT_TURNS, 32'h9, 4'hF, response, answered, accepted);
        if (!answered || response !== OKAY) fail("write right after a core reset ending between clk_axi edges not served");
        reg_expect(ADDR_INJECT_TURNS, 32'h9, "write right after a core reset ending between clk_axi edges");
        reg_write(ADDR_INJECT_TURNS, 32'h0);

        // Restart with channels 1 and 2 held off, then enable them in mid-turn. Their partition
        // registers last took a word before the reset, so the enable shows what the reset left there.
        base = windows_checked;
        windows_needed = base + 3;
        configure(4'h9, 0, 1'b0);
        schedule_marker(16);
        wait_slot(1, 700);
        progress("enable channels 1 and 2 in mid-turn, first enable since the core reset");
        reg_write(ADDR_CONTROL, 4'hF);
        wait_slot(3, 200);
        reg_expect_model(ADDR_STATUS, "armed after the restart");
        reg_expect_model(ADDR_WINDOW_COUNT, "window count after the restart");
        check_turn_sums(2, 2, 1'b0);
        wait_windows(base + 3);
        check_status_at_core_reset();
    endtask

    // A read answered before the core follows rst_core_n, four cycles after the pin falls, reads the
    // core's state as it was. Only prm_permit falls at once, so STATUS bits 7:4 must still show the permits.
    task automatic check_status_at_core_reset();
        logic [31:0] previous, data;
        logic [1:0] response;
        bit answered;
        real accepted, taken;
        int guard;
        begin_case("status_at_core_reset");
        reg_read(ADDR_STATUS, previous);
        if (previous[7:4] !== 4'hF) fail($sformatf("bench: permits %b before the core reset, expected all high", previous[7:4]));

        // Drop rst_core_n 1 ns after the edge that takes the read's address
        axi_align();
        fork
            axi_read_now(ADDR_STATUS, data, response, answered, accepted);
            begin
                guard = 0;
                do begin
                    axi_step();
                    guard++;
                end while (!edge_ar && guard < 100);
                #0.5;
                rst_core_n = 1'b0;
                progress("rst_core_n falls 1 ns after the STATUS read is accepted");
                repeat (8) @(posedge clk_core);
                #1;
                rst_core_n = 1'b1;
            end
        join
        wait_cycles(8);

        // Judge the read against the STATUS read just before
        taken = read_responded - core_fall_time;
        if (!answered) begin
            fail("status_at_core_reset: no response to the STATUS read");
        end else if (taken > 4.5 * period_ns) begin
            fail($sformatf("bench: status_at_core_reset: read answered %0.1f ns after rst_core_n fell, after the core followed it", taken));
        end else if (response !== OKAY || data !== previous) begin
            fail($sformatf("status_at_core_reset: STATUS read taken %0.1f ns after rst_core_n fell answers %0d with %08h, expected OKAY with %08h (permits %b, were %b)",
                           taken, response, data, previous, data[7:4], previous[7:4]));
        end
        progress($sformatf("STATUS read taken %0.1f ns after rst_core_n fell: response %0d, %08h, before %08h", taken, response, data, previous));
    endtask

    task automatic run_reset_axi();
        logic [31:0] previous_value, value, data;
        logic [1:0] response;
        bit answered, seen;
        real accepted, presented;
        windows_needed = 3;
        rotation = 2;
        scratch_address = length_address(3, 5) + 4;
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);

        // Full-scale TAP2 on channel 0, where small positive integrals carry through the product's fraction bits
        reg_write(channel_address(0, 2), 32'hFFFF);
        schedule_marker(16);
        wait_slot(2, 300);

        // AXI reset at each point of a write
        for (int offset = 0; offset < 6; offset++) begin
            reg_read(scratch_address, previous_value);
            value = $urandom;
            axi_align();
            presented = $realtime;
            fork
                axi_write_now(scratch_address, value, 4'hF, response, answered, accepted);
                begin
                    repeat (offset) axi_step();
                    pulse_axi_reset(4);
                end
            join
            repeat (4) @(posedge clk_axi);
            seen = axi_b_time > presented;
            if (seen && axi_last_bresp !== OKAY) fail($sformatf("write answered %0d around an AXI reset", axi_last_bresp));
            if (seen && !answered) model_push_write(scratch_address, value, 4'hF);
            reg_read(scratch_address, data);
            // An abandoned write is done in whole or not at all, never in part
            if (!seen && data === value) model_push_write(scratch_address, value, 4'hF);
            if (seen ? data !== value : (data !== value && data !== previous_value))
                fail($sformatf("AXI reset %0d clk_axi cycles into a write: register reads %08h, expected %08h%0s (%0s; accepted %0.1f ns before rst_axi_n fell)",
                               offset, data, value, seen ? "" : $sformatf(" or %08h", previous_value), seen ? "answered" : "abandoned",
                               axi_fall_time - accepted));
            progress($sformatf("AXI reset %0d clk_axi cycles into a write: %0s, register %0s", offset, seen ? "answered" : "abandoned",
                               (data === value || (!seen && data === previous_value)) ? "as expected" : "wrong"));
        end

        // A write presented during the AXI reset waits for its end
        progress("write presented during an AXI reset");
        fork
            pulse_axi_reset(6);
            begin
                repeat (3) axi_step();
                axi_write_now(ADDR_INJECT_TURNS, 32'h7, 4'hF, response, answered, accepted);
            end
        join
        repeat (2) axi_step();
        axi_write_now(ADDR_INJECT_TURNS, 32'h7, 4'hF, response, answered, accepted);
        if (!answered || response !== OKAY) fail("write after the AXI reset not served");
        if (axi_aw_time > axi_fall_time + 4.5 * period_ns && axi_aw_time < axi_rise_time + 3.5 * period_ns)
            fail("AXI slave accepted a write while in reset");

        // Accesses in the first clk_axi cycle after the reset ends
        progress("write and read in the first clk_axi cycle after an AXI reset");
        pulse_axi_reset(4);
        axi_write_now(ADDR_INJECT_TURNS, 32'h0, 4'hF, response, answered, accepted);
        if (!answered || response !== OKAY) fail("write in the first cycle after the AXI reset not served");
        reg_expect(ADDR_INJECT_TURNS, 32'h0, "write in the first cycle after the AXI reset");

        // AXI reset during background traffic
        progress("AXI reset in mid-traffic");
        reg_read(scratch_address, previous_value);
        traffic_stop = 1'b0;
        fork
            traffic_loop();
            begin
                wait_cycles(41);
                pulse_axi_reset(5);
                wait_cycles(20);
                traffic_stop = 1'b1;
            end
        join
        judge_axi_traffic("AXI reset", previous_value);

        // Reads and writes back to back, with zero to three idle cycles between them, on the channel
        // port and the pattern table, where the core acts on the direction last
        progress("back-to-back reads and writes with short idle gaps");
        for (int gap = 0; gap < 4; gap++) begin
            value = 32'(gap + 9);
            reg_write(channel_address(1, 4), value);
            repeat (gap) axi_step();
            reg_expect(channel_address(1, 4), value, "BASELINE_SHIFT read right after its write");
            repeat (gap) axi_step();
            reg_write(pattern_address(300 + gap), {16'h0, pattern_entry(300 + gap) ^ 16'h8888});
            repeat (gap) axi_step();
            reg_expect(pattern_address(300 + gap), {16'h0, pattern_entry(300 + gap) ^ 16'h8888}, "pattern entry read right after its write");
            repeat (gap) axi_step();
            reg_expect(channel_address(1, 4), value, "BASELINE_SHIFT read right after a table read");
        end
        reg_write(channel_address(1, 4), SHIFT_SETTING[(1 + rotation) % 4]);
        for (int gap = 0; gap < 4; gap++) reg_write(pattern_address(300 + gap), {16'h0, pattern_entry(300 + gap)});

        // The core ran on
        check_model_registers("after the AXI resets");
        reg_expect_model(ADDR_STATUS, "status after the AXI resets");
        wait_windows(3);

        check_window_write_reset();
        check_unaccepted_write(1'b0);
        check_unaccepted_write(1'b1);
    endtask

    // AXI reset at each clk_axi cycle of a THRESHOLD write, which may be done whole or not at all and
    // must leave every other register alone
    task automatic check_window_write_reset();
        localparam logic [31:0] WRITTEN = 32'h12345616;
        logic [15:0] target;
        logic [31:0] data;
        logic [1:0] response;
        bit answered;
        real accepted;
        begin_case("axi_reset_in_window_write");
        target = length_address(3, 5) + 4;
        marker_periodic = 1'b0;
        clear_markers();

        // The core's schedule against clk_axi follows the release of its reset, so sweep after a release on each clk_core phase
        for (int phase = 0; phase < 2; phase++) begin
            pulse_core_reset(8 + phase);
            wait_cycles(8);
            progress($sformatf("THRESHOLD_LO of channel 3 window 5 written with rst_axi_n falling in each cycle, core released on phase %0d", phase));
            for (int offset = 0; offset < 8; offset++) begin
                axi_align();
                fork
                    axi_write_now(target, WRITTEN, 4'hF, response, answered, accepted);
                    begin
                        repeat (offset) axi_step();
                        pulse_axi_reset(4);
                    end
                join
                repeat (4) @(posedge clk_axi);

                // Judge the written register, then the register at address 0 of the window block
                reg_read(target, data);
                if (answered ? data !== WRITTEN : (data !== WRITTEN && data !== 32'hFFFFFFFF))
                    fail($sformatf("axi_reset_in_window_write: phase %0d, rst_axi_n %0d cycles into the write (%0s): THRESHOLD_LO(3,5) reads %08h",
                                   phase, offset, answered ? "answered" : "abandoned", data));
                if (data !== 32'hFFFFFFFF) reg_write(target, 32'hFFFFFFFF);
                reg_read(length_address(0, 0), data);
                if (data !== 0) begin
                    fail($sformatf("axi_reset_in_window_write: phase %0d, rst_axi_n %0d cycles into the write (%0s): LENGTH(0,0) reads %08h, expected 0",
                                   phase, offset, answered ? "answered" : "abandoned", data));
                    reg_write(length_address(0, 0), 0);
                end
            end
            check_model_registers($sformatf("after the window write sweep on phase %0d", phase));
        end
    endtask

    // A write whose AWREADY and WREADY are high when rst_axi_n falls, before the edge that would take it.
    // The master drops its valids at once, as it must in reset, and never presents the write again.
    // With no handshake no transfer took place, so INJECT_TURNS keeps its value.
    task automatic check_unaccepted_write(input bit data_held);
        bit ready;
        begin_case(data_held ? "unaccepted_write_data_held" : "unaccepted_write_data_cleared");
        reg_write(ADDR_INJECT_TURNS, 32'h05);
        axi_align();
        s_axi_awaddr = ADDR_INJECT_TURNS;
        s_axi_awprot = 3'b000;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = 32'h21;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        axi_step();
        ready = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;

        // Reset three clk_core cycles after the write was presented, one before the next clk_axi edge
        @(posedge clk_core);
        #0.5;
        rst_axi_n = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (!data_held) s_axi_wdata = 32'h0;
        progress($sformatf("rst_axi_n falls with AWREADY and WREADY high; valids dropped, WDATA %0s", data_held ? "held" : "driven to 0"));
        repeat (4) @(posedge clk_axi);
        #1;
        rst_axi_n = 1'b1;
        repeat (4) axi_step();
        if (!ready) fail("bench: AWREADY and WREADY were not high one clk_axi edge after the write was presented");
        reg_expect(ADDR_INJECT_TURNS, 32'h05, data_held ? "unaccepted_write_data_held: INJECT_TURNS" : "unaccepted_write_data_cleared: INJECT_TURNS");
        reg_write(ADDR_INJECT_TURNS, 32'h0);
    endtask

    task automatic run_reset_both();
        logic [31:0] previous_value;
        int base, delay;
        rotation = 3;
        scratch_address = length_address(3, 5) + 4;
        start_run(1'b1);
        check_reset_values("after both resets from a random state", 16'hFFFF);
        configure(4'hF, 0, 1'b1);
        schedule_marker(16);

        // Read the turn sums from the entries counted from the prologue
        wait_slot(3, 30);
        check_turn_sums(0, 2, 1'b0);
        wait_slot(3, 700);

        // Core reset alone at its minimum length
        progress("core reset alone at its minimum length, in mid-traffic");
        traffic_stop = 1'b0;
        fork
            traffic_loop();
            begin
                wait_cycles(29);
                pulse_core_reset(8);
                wait_cycles(9);
                traffic_stop = 1'b1;
            end
        join
        wait_cycles(8);
        judge_core_traffic("minimum core reset");
        check_reset_values("after the minimum core reset", scratch_address);

        // Restart, then AXI reset alone at its minimum length
        base = windows_checked;
        configure(4'hF, 0, 1'b0);
        schedule_marker(16);
        wait_slot(1, 500);
        progress("AXI reset alone at its minimum length, in mid-traffic");
        reg_read(scratch_address, previous_value);
        traffic_stop = 1'b0;
        fork
            traffic_loop();
            begin
                wait_cycles(23);
                pulse_axi_reset(4);
                wait_cycles(12);
                traffic_stop = 1'b1;
            end
        join
        judge_axi_traffic("minimum AXI reset", previous_value);
        check_model_registers("after the minimum AXI reset");
        windows_needed = base + 2;
        wait_slot(3, 300);
        reg_expect_model(ADDR_STATUS, "status after both resets");
        wait_windows(base + 2);

        // Core reset alone at a random cycle, with samples, a read-out and AXI traffic in flight
        delay = $urandom_range(0, TURN_CYCLES - 1);
        progress($sformatf("core reset alone %0d cycles into turn %0d", (timer_position + delay) % TURN_CYCLES,
                           relative_turn() + (timer_position + delay) / TURN_CYCLES));
        traffic_stop = 1'b0;
        fork
            traffic_loop();
            begin
                wait_cycles(delay);
                #1;
                rst_core_n = 1'b0;
                progress("rst_core_n low for 8 cycles");
                repeat (8) @(posedge clk_core);
                #1;
                rst_core_n = 1'b1;
                wait_cycles(7);
                traffic_stop = 1'b1;
            end
        join
        wait_cycles(8);
        judge_core_traffic("random core reset");
        check_reset_values("after the random core reset", scratch_address);
        for (int e = 3; e < 512; e += 61) reg_expect_model(pattern_address(e), "pattern table kept through the core reset");

        // Run the workload again: windows 1 to 3 and T(2) to T(4) must equal the reference model's
        base = windows_checked;
        windows_needed = base + 4;
        rotation = 0;
        file_epoch = reset_epoch;
        configure(4'hF, 0, 1'b0);
        schedule_marker(16);
        wait_slot(5, 100);
        check_turn_sums(2, 4, 1'b1);
        reg_expect_model(ADDR_STATUS, "status in the workload after the random core reset");
        wait_windows(base + 4);
    endtask

    task automatic run_reset_crossing();
        logic [31:0] data, old_value;
        logic [1:0] response;
        bit answered, after;
        real accepted;
        string outcome;
        start_run(1'b0);
        configure(4'hF, 0, 1'b0);
        reg_write(pattern_address(5), 32'hABCD);

        // Core reset at each cycle of a write
        for (int offset = -4; offset <= 16; offset++) begin
            reg_write(ADDR_CONTROL, 5);
            reg_write(ADDR_INJECT_TURNS, 3);
            reg_write(length_address(0, 0), 7);
            reg_write(length_address(0, 0) + 4, 32'h12345678);
            reg_write(channel_address(0, 0), 5);
            reg_write(channel_address(0, 4), 2);
            axi_align();
            fork
                begin
                    if (offset < 0) begin
                        repeat (-offset) @(posedge clk_core);
                        #0.5;
                    end
                    axi_write_now(ADDR_WINDOW_TURNS, 32'h123, 4'hF, response, answered, accepted);
                end
                begin
                    if (offset > 0) repeat (offset) @(posedge clk_core);
                    #1;
                    rst_core_n = 1'b0;
                    repeat (8) @(posedge clk_core);
                    #1;
                    rst_core_n = 1'b1;
                end
            join
            wait_cycles(8);
            after = judge_core_caught($sformatf("write, core reset at %0d", offset), answered, accepted, write_responded, response);
            reg_expect(ADDR_WINDOW_TURNS, after ? 32'h123 : 32'h0, $sformatf("written register, core reset at %0d", offset));
            reg_expect(ADDR_CONTROL, 0, "CONTROL beside the caught write");
            reg_expect(ADDR_INJECT_TURNS, 0, "INJECT_TURNS beside the caught write");
            reg_expect(length_address(0, 0), 0, "LENGTH beside the caught write");
            reg_expect(length_address(0, 0) + 4, 32'hFFFFFFFF, "THRESHOLD_LO beside the caught write");
            reg_expect(channel_address(0, 0), 0, "PHASE beside the caught write");
            reg_expect(channel_address(0, 4), 4, "BASELINE_SHIFT beside the caught write");
            reg_expect(pattern_address(5), 32'hABCD, "pattern entry beside the caught write");
            outcome = !answered ? "no response" : response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : "other";
            progress($sformatf("core reset %0d cycles from a write: %0s, write %0s", offset, outcome, after ? "kept" : "cleared"));
        end

        // Core reset at each cycle of a read
        for (int offset = -4; offset <= 16; offset++) begin
            reg_write(ADDR_CONTROL, 5);
            axi_align();
            fork
                begin
                    if (offset < 0) begin
                        repeat (-offset) @(posedge clk_core);
                        #0.5;
                    end
                    axi_read_now(ADDR_CONTROL, data, response, answered, accepted);
                end
                begin
                    if (offset > 0) repeat (offset) @(posedge clk_core);
                    #1;
                    rst_core_n = 1'b0;
                    repeat (8) @(posedge clk_core);
                    #1;
                    rst_core_n = 1'b1;
                end
            join
            wait_cycles(8);
            after = judge_core_caught($sformatf("read, core reset at %0d", offset), answered, accepted, read_responded, response);
            if (answered && response === OKAY) begin
                if (after && data !== 0) fail($sformatf("read after the core reset at %0d returns %08h, expected 0", offset, data));
                if (!after && data !== 5) fail($sformatf("read before the core reset at %0d returns %08h, expected 5", offset, data));
            end
            reg_expect(ADDR_CONTROL, 0, "CONTROL after the read's core reset");
            outcome = !answered ? "no response" : response === OKAY ? $sformatf("OKAY %0h", data) : response === SLVERR ? "SLVERR" : "other";
            progress($sformatf("core reset %0d cycles from a read: %0s", offset, outcome));
        end
    endtask

    task automatic set_fill_thresholds();
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 6; w++) set_threshold(c, w, (turn_total[c][prologue_turn + 2] * FILL_TENTHS[c][w]) / 10);
        progress("thresholds set from T(2)");
    endtask

    task automatic run_fill_and_length();
        windows_needed = 4;
        rotation = 1;
        for (int c = 0; c < 4; c++)
            for (int n = 0; n < MAX_TURNS; n++) stim_gain[c][n] = FILL_GAIN[n % 10];
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 6; w++) reg_write(length_address(c, w), FILL_LENGTH[w] - 1);
        schedule_marker(16);

        // Steady loss against thresholds derived from the first armed turn
        wait_slot(3, 30);
        set_fill_thresholds();
        wait_slot_peeling(4, 100);
        check_turn_sums(2, 3, 1'b0);
        wait_slot_peeling(4, 1000);

        // Core reset in mid-loss, then the loss resumes
        pulse_core_reset(10);
        wait_cycles(8);
        configure(4'hF, 0, 1'b0);
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 6; w++) reg_write(length_address(c, w), FILL_LENGTH[w] - 1);
        windows_needed = windows_checked + 4;
        schedule_marker(16);
        wait_slot(3, 30);
        set_fill_thresholds();
        wait_slot_rearming(4, 1000);

        // Length writes while running restart the fill
        progress("LENGTH writes while running");
        reg_write(length_address(1, 1), 0);
        reg_write(length_address(3, 3), 1);
        reg_write(length_address(2, 4), 3);

        // Clear the windows that hold a tripped channel above its threshold, then rearm it
        for (int c = 0; c < 4; c++)
            if (tripped[c]) begin
                for (int w = 0; w < 6; w++)
                    if (window_total(c, w) >= threshold_of(c, w) - 30000) begin
                        progress($sformatf("LENGTH of channel %0d window %0d rewritten to clear it", c, w));
                        reg_write(length_address(c, w), {24'h0, reg_length[c][w]});
                    end
                wait_cycles(CONFIG_SETTLE);
                service_rearm();
            end
        wait_slot_rearming(5, 100);
        check_turn_sums(2, 4, 1'b0);
        reg_expect_model(ADDR_STATUS, "permits and trip latches after the LENGTH writes");
        wait_slot_peeling(6, 1500);
        reg_expect_model(ADDR_STATUS, "permits and trip latches at the end");
    endtask

    task automatic run_enable_disable();
        longint disable_cycle;
        bit certain, possible;
        windows_needed = 4;
        start_run(1'b0);
        configure(4'hB, 0, 1'b1);

        // Channel 2 was configured while disabled
        for (int k = 0; k < 5; k++) reg_expect_model(channel_address(2, k), "channel 2 configured while disabled");
        schedule_marker(16);

        // N = 1: enable channel 2, then disable channel 0 with valids high
        wait_slot(2, 1000);
        progress("enable channel 2 in turn 2");
        reg_write(ADDR_CONTROL, 4'hF);
        wait_slot(3, 700);
        progress("disable channel 0 in turn 3");
        hold_value = prm_permit[0];
        hold_channel = 0;
        reg_write(ADDR_CONTROL, 4'hE);
        wait_slot(3, 1100);
        reg_write(ADDR_WINDOW_TURNS, 1);

        // Move channel 0 to phase 7 while it is disabled
        reg_write(channel_address(0, 0), 7);
        reg_expect_model(channel_address(0, 0), "channel 0 phase written while disabled");

        // N = 2: enable in a window's first turn, disable in its second
        wait_slot(4, 1200);
        progress("enable channel 0 in the first turn of a two-turn window");
        hold_channel = -1;
        reg_write(ADDR_CONTROL, 4'hF);
        reg_expect_model(channel_address(0, 6), "channel 0 baseline invalid after enable");
        wait_slot(5, 1100);
        progress("disable channel 1 in the second turn of a two-turn window");
        hold_value = prm_permit[1];
        hold_channel = 1;
        reg_write(ADDR_CONTROL, 4'hD);
        wait_slot(5, 1300);
        check_turn_sums(2, 4, 1'b0);
        reg_expect_model(ADDR_STATUS, "status with channel 1 disabled");

        // Check that the read-out below compares channels 2 and 3 with the model
        wait_slot(6, 2030);
        for (int c = 2; c < 4; c++) begin
            window_damage(window_previous, c, certain, possible);
            if (possible || !channel_on[c]) fail($sformatf("bench: channel %0d is not compared in the read-out of window %0d", c,
                                                           record_sequence[window_previous]));
        end

        // Disable channel 0 late in the read-out of window 3 and enable it again shortly after.
        // The gap is counted between the presented writes, so that it holds wherever the turn starts.
        axi_align();
        disable_cycle = cycle;
        progress("disable channel 0 at slot 2030 of turn 6, during a read-out");
        reg_write(ADDR_CONTROL, 4'hC);
        while (cycle < disable_cycle + REENABLE_GAP) axi_step();
        if (cycle != disable_cycle + REENABLE_GAP) fail($sformatf("bench: enable presented %0d cycles after the disable", cycle - disable_cycle));
        progress($sformatf("enable channel 0 %0d cycles after the disable, %0d before turn 7", REENABLE_GAP, turn_cycle(7) - cycle));
        reg_write(ADDR_CONTROL, 4'hD);
        wait_windows(4);
        check_status_after_enable();
    endtask

    // First gap word of each channel after its latest enable, -1 while it is disabled
    longint status_gap_word [4];
    longint status_edge;
    string  status_step;

    function automatic bit is_gap_slot(int slot);
        return pattern_now[(slot % SLOTS) / 4][4 * (slot % 4)];
    endfunction

    // Cycle of the first gap word after the model's current slot
    function automatic longint next_gap_word();
        for (int k = timer_position / 3 + 1; k < 2 * SLOTS; k++)
            if (is_gap_slot(k)) return turn_start[timer_turn] + 3 * longint'(k);
        return -1;
    endfunction

    // Read STATUS back to back up to a cycle and judge bit 12+c of the listed channels. Each read is
    // judged at the clk_core edge that accepted it, counted from the bvalid edge of the latest CONTROL write.
    task automatic read_status_bits(input logic [3:0] channels, input longint last_cycle, output int reads, output int high);
        logic [31:0] data;
        logic [1:0] response;
        bit answered, expected, judged;
        real accepted;
        longint taken, gap;
        reads = 0;
        high = 0;
        axi_align();
        while (cycle < last_cycle) begin
            axi_read_now(ADDR_STATUS, data, response, answered, accepted);
            if (!answered || response !== OKAY) begin
                fail($sformatf("status_baseline_after_enable: STATUS read answered %0d", response));
                continue;
            end
            taken = cycle - longint'($rtoi((read_responded - accepted) / period_ns + 0.5));
            reads++;
            for (int c = 0; c < 4; c++) begin
                if (!channels[c]) continue;
                if (data[12 + c] === 1'b1) high++;
                gap = status_gap_word[c];
                judged = 1'b1;
                if (gap < 0 || taken < gap + STATUS_BASELINE_LAG - STATUS_ALLOWANCE) expected = 1'b0;
                else if (taken >= gap + 3 + STATUS_BASELINE_LAG + STATUS_ALLOWANCE) expected = 1'b1;
                else judged = 1'b0;
                if (judged && data[12 + c] !== expected)
                    fail($sformatf("status_baseline_after_enable: %0s: STATUS read accepted at cycle %0d%0s reads %08h, bit %0d is %b, expected %b",
                                   status_step, taken, status_edge < 0 ? "" : $sformatf(" (E + %0d)", taken - status_edge), data, 12 + c,
                                   data[12 + c], expected));
            end
        end
    endtask

    // Write CONTROL and note the edge at which bvalid rose, two cycles before the response was taken
    task automatic write_control(input logic [3:0] control, input string step);
        reg_write(ADDR_CONTROL, {28'h0, control});
        status_edge = cycle - 2;
        status_step = step;
        for (int c = 0; c < 4; c++)
            if (!control[c]) status_gap_word[c] = -1;
            else if (status_gap_word[c] < 0) status_gap_word[c] = next_gap_word();
    endtask

    // A channel that is enabled again must show its baseline invalid in STATUS until its first gap word,
    // even when the baseline was valid at the disable. Channel 1 has been disabled since turn 5, and channels
    // 3 and 2 are disabled here, all with valid baselines. STATUS is read back to back from each CONTROL write.
    task automatic check_status_after_enable();
        int trial_channel [3] = '{1, 3, 2};
        int trial_slot [3] = '{100, 600, 1100};
        longint gap, run_end;
        int reads, high, channel;
        begin_case("status_baseline_after_enable");
        for (int c = 0; c < 4; c++) status_gap_word[c] = channel_on[c] ? 0 : -1;
        for (int k = 0; k < 3; k++) begin
            channel = trial_channel[k];
            if (channel_on[channel] == (k == 0) || !base_valid[channel])
                fail($sformatf("bench: channel %0d is not in the state that the case needs", channel));

            // Disable unless already off, then read while disabled
            wait_slot(7, trial_slot[k]);
            if (k == 0) begin
                status_edge = -1;
                status_step = "channel 1 disabled";
            end else begin
                hold_value = prm_permit[channel];
                hold_channel = channel;
                write_control(reg_control & ~(4'b1 << channel), $sformatf("channel %0d disabled", channel));
            end
            read_status_bits(4'b1 << channel, cycle + 200, reads, high);
            progress($sformatf("channel %0d disabled: %0d STATUS reads, bit %0d high in %0d", channel, reads, 12 + channel, high));

            // Enable at a different slot phase in each trial, because the bits follow the slot grid
            axi_align();
            while ((cycle - turn_start[timer_turn]) % 3 != k) axi_step();
            hold_channel = -1;
            write_control(4'hF, $sformatf("channel %0d enabled", channel));
            read_status_bits(4'b1 << channel, status_edge + STATUS_READ_SPAN, reads, high);
            progress($sformatf("channel %0d enabled, bvalid at cycle %0d (slot phase %0d): %0d STATUS reads, bit %0d high in %0d", channel,
                               status_edge, (status_edge - turn_start[timer_turn]) % 3, reads, 12 + channel, high));
        end

        // Across the first gap word, where the bits rise
        gap = status_gap_word[1];
        if (status_gap_word[2] != gap || status_gap_word[3] != gap) fail("bench: the channels expect different gap words");
        while (cycle < gap - 48) @(posedge clk_core);
        status_edge = -1;
        status_step = "first gap word";
        read_status_bits(4'b1110, gap + STATUS_BASELINE_LAG + 48, reads, high);
        progress($sformatf("around the gap word at cycle %0d: %0d STATUS reads, %0d of %0d bits 15:13 high", gap, reads, high, 3 * reads));

        // After the gap run
        run_end = gap;
        while (is_gap_slot(int'((run_end - turn_start[timer_turn]) / 3))) run_end += 3;
        while (cycle < run_end + STATUS_BASELINE_LAG + STATUS_ALLOWANCE) @(posedge clk_core);
        status_step = "after the gap run";
        read_status_bits(4'b1110, cycle + 16, reads, high);
        progress($sformatf("after the gap run ending at cycle %0d: %0d STATUS reads, %0d of %0d bits 15:13 high", run_end, reads, high, 3 * reads));
    endtask

    task automatic run_markers();
        longint missing, first, second, early, late, shifted;
        int turn;
        longint reference_total;
        logic [31:0] baseline_before [4];
        logic [31:0] data;
        windows_needed = 6;
        rotation = 1;
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);
        schedule_marker(16);
        wait_slot(2, 500);

        // Missing marker at the start of turn 3
        missing = turn_cycle(3);
        first = missing + 1507;
        second = first + TURN_CYCLES;
        marker_skip[0] = missing;
        progress($sformatf("marker at cycle %0d left out", missing));
        wait_slot(3, 100);
        reference_total = turn_total[0][prologue_turn + 2] > 20000 ? turn_total[0][prologue_turn + 2] : 100000;
        reg_expect_model(ADDR_STATUS, "after a missing marker");
        marker_periodic = 1'b0;
        marker_extra[0] = first;
        marker_extra[1] = second;
        wait_slot(3, 1900);
        for (int c = 0; c < 4; c++) reg_read(channel_address(c, 5), baseline_before[c]);
        while (cycle < missing + TURN_CYCLES + 300) @(posedge clk_core);
        for (int c = 0; c < 4; c++) begin
            reg_read(channel_address(c, 5), data);
            if (data !== baseline_before[c]) fail($sformatf("baseline of channel %0d moved while the timer was unsure", c));
            reg_expect_model(channel_address(c, 5), "baseline while unsure");
        end
        while (cycle < second + 40) @(posedge clk_core);
        marker_reference = second;
        marker_periodic = 1'b1;
        stim_reference = second;
        check_timing_errors("missing marker");
        reg_write(ADDR_STATUS, 32'h2);
        reg_expect_model(ADDR_STATUS, "timing error cleared");

        // A loss after the realignment trips as after a fresh start
        wait_slot(1, 30);
        set_threshold(0, 0, reference_total / 2);
        set_threshold(1, 1, (reference_total * 3) / 4);

        // Early marker at slot 1949
        early = turn_cycle(1) + 5847;
        first = early + 1001;
        second = first + TURN_CYCLES;
        marker_periodic = 1'b0;
        marker_extra[2] = early;
        marker_extra[3] = first;
        marker_extra[4] = second;
        progress($sformatf("early marker at cycle %0d", early));
        wait_slot_rearming(1, 1960);
        reg_expect_model(ADDR_STATUS, "after an early marker");
        while (cycle < second + 40) @(posedge clk_core);
        marker_reference = second;
        marker_periodic = 1'b1;
        stim_reference = second;
        check_timing_errors("early marker");

        // Late marker, 300 cycles after the end of the prologue
        wait_slot(0, 100);
        late = turn_cycle(1) + 300;
        first = late + 102;
        second = first + TURN_CYCLES;
        marker_skip[1] = turn_cycle(1);
        marker_periodic = 1'b0;
        marker_extra[5] = late;
        marker_extra[6] = first;
        marker_extra[7] = second;
        progress($sformatf("late marker at cycle %0d", late));
        while (cycle < second + 40) @(posedge clk_core);
        marker_reference = second;
        marker_periodic = 1'b1;
        stim_reference = second;
        check_timing_errors("late marker");

        // Marker one cycle off its phase
        wait_slot(0, 100);
        shifted = turn_cycle(1) + 1;
        first = shifted + 1000;
        second = first + TURN_CYCLES;
        marker_skip[2] = turn_cycle(1);
        marker_periodic = 1'b0;
        marker_extra[0] = shifted;
        marker_extra[1] = first;
        marker_extra[2] = second;
        progress($sformatf("marker one cycle late at cycle %0d", shifted));
        while (cycle < second + 40) @(posedge clk_core);
        marker_reference = second;
        marker_periodic = 1'b1;
        stim_reference = second;
        check_timing_errors("off-phase marker");

        // Fresh start after the last realignment
        wait_slot(1, 30);
        reg_write(ADDR_REARM, 4'hF);
        set_threshold(2, 0, reference_total / 2);
        wait_slot_rearming(1, 3000);
        reg_expect_model(ADDR_STATUS, "after the last realignment");
        reg_expect_model(ADDR_WINDOW_COUNT, "window count after four realignments");

        // Early marker in the last turn of a two-turn window; the realignment a turn later ends its read-out
        reg_write(ADDR_WINDOW_TURNS, 1);
        turn = relative_turn();
        if (window_current < 0 || record_last_turn(window_current) != timer_turn)
            fail("bench: the window that holds the WINDOW_TURNS write does not end in this turn");
        early = turn_cycle(turn + 2) + 4500;
        first = early + 1001;
        second = first + TURN_CYCLES;
        marker_periodic = 1'b0;
        marker_extra[3] = early;
        marker_extra[4] = first;
        marker_extra[5] = second;
        windows_needed = windows_checked + 3;
        progress($sformatf("early marker at cycle %0d, in the second turn of a two-turn window", early));
        wait_slot(turn + 2, 1600);
        reg_expect_model(ADDR_STATUS, "after an early marker in the last turn of a window");
        while (cycle < second + 40) @(posedge clk_core);
        marker_reference = second;
        marker_periodic = 1'b1;
        stim_reference = second;
        check_timing_errors("early marker in the last turn of a window");
        reg_expect_model(ADDR_WINDOW_COUNT, "window count after the realignment in a read-out");
        wait_windows(windows_needed);

        check_window_end_realign("realign_at_window_end_3_turns", 3, 0);
        check_window_end_realign("realign_at_window_end_4_turns", 4, 0);
        check_window_end_realign("realign_at_window_header", 3, 9);
        check_window_end_realign("realign_after_window_header", 3, 4);
    endtask

    // A stray marker in the second-to-last turn of a window of several turns, then two markers a turn
    // apart, the second of which realigns the timer lead cycles before the window ends. With lead 0 the
    // realignment falls 9 cycles into the window's read-out, with lead 9 in the cycle of its header. The
    // read-out is cut there and must end at once with the window's own trailer, truncated and with every
    // valid flag cleared, because the timing error damaged the window. The window before it is one turn
    // long and clean, so that its flags differ from the cut window's.
    task automatic check_window_end_realign(input string name, input int turns, input int lead);
        int first, last, sequence_number, previous_number;
        longint stray, pair, realign;
        begin_case(name);
        if (timer_position > TURN_CYCLES - 300) wait_slot(relative_turn() + 1, 30);
        reg_write(ADDR_WINDOW_TURNS, 0);
        first = window_current >= 0 ? record_last_turn(window_current) + 1 - prologue_turn : 1;
        wait_slot(first, 300);
        if (window_current < 0 || record_start[window_current] != prologue_turn + first || record_turns[window_current] != 1)
            fail($sformatf("bench: no one-turn window starts at turn %0d", first));
        previous_number = window_current >= 0 ? record_sequence[window_current] : -1;
        reg_write(ADDR_WINDOW_TURNS, turns - 1);

        // The cut window holds turns first + 1 to last
        last = first + turns;
        stray = turn_cycle(last - 1) + 3 * 600;
        pair = turn_cycle(last) - lead;
        realign = pair + TURN_CYCLES;
        progress($sformatf("window of %0d turns from turn %0d, stray marker at cycle %0d, realignment at cycle %0d, %0d cycles before its end",
                           turns, first + 1, stray, realign, lead));
        wait_slot(first + 1, 100);
        sequence_number = record_sequence[window_current];
        if (record_turns[window_current] != turns) fail($sformatf("bench: window %0d has %0d turns in the model", sequence_number, record_turns[window_current]));

        // Check that the window before is clean, then replace the regular markers
        wait_slot(last - 1, 100);
        if (last_sequence != previous_number || last_trailer[39:36] != 4'hF)
            fail($sformatf("bench: window %0d before the cut window is not read out clean, last trailer %016h", previous_number, last_trailer));
        marker_periodic = 1'b0;
        marker_extra[0] = stray;
        marker_extra[1] = pair;
        marker_extra[2] = realign;
        while (cycle < realign + 40) @(posedge clk_core);
        marker_reference = realign;
        marker_periodic = 1'b1;
        stim_reference = realign;

        // Judge the trailer that the realignment forces out
        while (cycle < realign + 300) @(posedge clk_core);
        if (in_window) begin
            fail($sformatf("%0s: header of window %0d is not followed by a trailer", name, record_sequence[rx_record]));
            in_window = 1'b0;
        end
        if (last_sequence != sequence_number)
            fail($sformatf("%0s: last trailer is of window %0d, expected window %0d", name, last_sequence, sequence_number));
        else if (last_trailer[55:40] != 16'(sequence_number) || !last_trailer[32] || last_trailer[39:36] != 4'h0)
            fail($sformatf("%0s: window %0d cut %0d cycles before its end has trailer %016h, expected its number, truncated and valid flags 0",
                           name, sequence_number, lead, last_trailer));
        else progress($sformatf("window %0d cut %0d cycles before its end: trailer %016h", sequence_number, lead, last_trailer));
    endtask

    task automatic check_timing_errors(input string label);
        logic [31:0] data;
        logic [31:0] count;
        reg_read(ADDR_TIMING_ERRORS, count);
        if (count < errors_least || count > errors_most)
            fail($sformatf("%0s: TIMING_ERRORS reads %0d, expected %0d to %0d", label, count, errors_least, errors_most));
        reg_read(ADDR_STATUS, data);
        if (data[1] !== 1'b1) fail($sformatf("%0s: STATUS timing error bit not set", label));
        if (data[0] !== 1'b0) fail($sformatf("%0s: STATUS shows the timer aligned in the prologue", label));
        progress($sformatf("%0s: %0d timing errors counted", label, count));
    endtask

    task automatic run_readout_stall();
        logic [31:0] data;
        windows_needed = 7;
        rotation = 2;
        overflow_mask = (1 << 1) | (1 << 3) | (1 << 4);
        bump_first_slot[0][0] = 200;
        bump_last_slot[0][0] = 1400;
        bump_value[0][0] = -1500;
        bump_first_slot[3][0] = 600;
        bump_last_slot[3][0] = 900;
        bump_value[3][0] = -2150;
        bump_spread[3][0] = 1500;
        bump_first_slot[3][1] = 1500;
        bump_last_slot[3][1] = 1599;
        bump_value[3][1] = 1000;
        bump_spread[3][1] = 12000;
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);

        // Channel 0 sums go negative; channel 3 gets near-full-scale taps on negative integrals
        reg_write(channel_address(3, 1), 32'hFFFF);
        reg_write(channel_address(3, 2), 32'hAAAB);
        reg_write(channel_address(3, 3), 32'hDB6D);
        schedule_marker(16);

        // Short stalls over the read-out of window 0
        wait_slot(1, 1990);
        progress("short ro_ready stalls over window 0");
        short_stall_length = 6;
        short_stall_until = turn_cycle(3) + 100;

        // A long stall in window 1's read-out
        wait_slot(3, 150);
        stall_first = turn_cycle(3) + 1800;
        stall_last = stall_first + 299;
        progress("300-cycle ro_ready stall in window 1");

        // Short stalls over window 2, one of them on its trailer
        wait_slot(3, 1990);
        short_stall_length = 8;
        short_stall_until = turn_cycle(5) + 100;
        wait_slot(4, 2030);
        stall_first = turn_cycle(4) + 6146;
        stall_last = stall_first + 9;

        // A stall across the end of window 3 and the start of window 4
        wait_slot(5, 100);
        short_stall_length = 0;
        stall_first = turn_cycle(5) + 6000;
        stall_last = turn_cycle(6) + 400;
        progress("stall across windows 3 and 4");
        check_turn_sums(2, 4, 1'b0);
        wait_windows(5);

        // A stall from the middle of window 5's read-out until after window 6's: window 5's trailer
        // waits in the full FIFO, so window 6 leaves no word, and window 7 loses its header and data
        stall_first = turn_cycle(7) + 3000;
        stall_last = turn_cycle(9) + 1000;
        overflow_mask |= (1 << 5) | (1 << 7);
        progress("stall over the whole read-out of window 6");
        wait_slot(8, 1000);
        for (int record = 0; record < RECORDS; record++)
            if (record_epoch[record] == reset_epoch && record_sequence[record] == 6) begin
                record_dropped[record] = 1'b1;
                dropped_total += 4097;
            end
        wait_windows(7);
        reg_read(ADDR_DROPPED, data);
        if (data !== 32'(dropped_total)) fail($sformatf("DROPPED reads %0d, trailers count %0d", data, dropped_total));
        progress($sformatf("DROPPED reads %0d", data));
    endtask

    task automatic run_invalid_samples();
        windows_needed = 5;
        bump_first_slot[2][0] = 100;
        bump_last_slot[2][0] = 109;
        bump_value[2][0] = 5000;
        start_run(1'b0);
        configure(4'hF, 0, 1'b1);
        reg_write(ADDR_INJECT_TURNS, 2);
        schedule_marker(16);

        // Invalid words previous_value the channel is armed
        wait_slot(1, 10);
        invalid_first[2][0] = turn_cycle(1) + 1500;
        invalid_last[2][0] = turn_cycle(1) + 1502;

        // Single invalid words while armed
        wait_slot(2, 10);
        invalid_first[0][0] = turn_cycle(2) + 1501;
        invalid_last[0][0] = turn_cycle(2) + 1501;
        invalid_first[1][0] = turn_cycle(2) + 2703;
        invalid_last[1][0] = turn_cycle(2) + 2703;
        invalid_first[3][0] = turn_cycle(2) + 6120;
        invalid_last[3][0] = turn_cycle(2) + 6120;
        progress("invalid words in turn 2 on channels 0, 1 and 3");

        // Two bad slots in a row on channel 0, and injection windows
        wait_slot_rearming(3, 10);
        reg_expect_model(channel_address(3, 5), "baseline after an invalid gap word");
        invalid_first[0][1] = turn_cycle(3) + 1801;
        invalid_last[0][1] = turn_cycle(3) + 1801;
        invalid_first[0][2] = turn_cycle(3) + 1803;
        invalid_last[0][2] = turn_cycle(3) + 1803;
        inject_at[0] = turn_cycle(3) + 900;
        inject_at[1] = turn_cycle(4) + 900;
        progress("two bad slots in a row on channel 0; injection from turn 4, restarted for turns 5 and 6");
        wait_slot_rearming(4, 100);
        check_turn_sums(2, 3, 1'b0);
        wait_slot_rearming(7, 100);
        check_turn_sums(4, 6, 1'b0);
        wait_windows(5);
    endtask

    task automatic run_registers();
        logic [31:0] reset_value, mask, data, value, baseline_old;
        logic [1:0] response, read_response;
        bit answered, read_answered;
        real accepted, read_time;
        int kind, clean;
        logic [15:0] unmapped [16] = '{16'h0024, 16'h0028, 16'h00FC, 16'h010C, 16'h0160, 16'h017C, 16'h02E0, 16'h03FC,
                                       16'h0480, 16'h0800, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h3000, 16'h8000, 16'hFFFC};
        windows_needed = 2;
        rotation = 3;
        bump_first_slot[0][0] = 1000;
        bump_last_slot[0][0] = 1003;
        bump_value[0][0] = 40;
        start_run(1'b0);
        check_reset_values("after reset", 16'hFFFF);

        // Read and write every register, with byte strobes and backpressure
        progress("read/write of every register");
        axi_backpressure = 1'b1;
        for (int round = 0; round < 4; round++) begin
            for (int i = 0; i < 113; i++) begin
                kind = register_kind(register_list[i], reset_value, mask);
                value = round == 0 ? 32'hFFFFFFFF : round == 1 ? 32'h0 : $urandom;

                // Keep PHASE writes within its field, where "24 or more" has one reading
                if (register_list[i] >= 16'h0400 && register_list[i] < 16'h0480 && register_list[i][4:0] == 0) value = value & 32'h1F;
                reg_write(register_list[i], value);
                if (round == 0) reg_expect_model(register_list[i], "read back");
            end

            // Read all back after all were written, so that a write reaching a second register shows
            check_model_registers($sformatf("write round %0d", round));
        end
        axi_backpressure = 1'b0;
        for (int c = 0; c < 4; c++) begin
            reg_write(channel_address(c, 0), 21);
            reg_expect(channel_address(c, 0), 21, "PHASE after a write of 21");
            reg_write(channel_address(c, 0), 24);
            reg_expect(channel_address(c, 0), 21, "PHASE after a write of 24");
            reg_write(channel_address(c, 0), 31);
            reg_expect(channel_address(c, 0), 21, "PHASE after a write of 31");
            reg_write(channel_address(c, 0), 23);
            reg_expect(channel_address(c, 0), 23, "PHASE after a write of 23");
        end
        reg_write(length_address(2, 3) + 4, 32'h11223344);
        reg_write_response(length_address(2, 3) + 4, 32'hAABBCCDD, 4'b0101, OKAY);
        reg_expect(length_address(2, 3) + 4, 32'h11BB33DD, "WSTRB 0101");
        reg_write_response(length_address(2, 3) + 4, 32'h55667788, 4'b1010, OKAY);
        reg_expect(length_address(2, 3) + 4, 32'h55BB77DD, "WSTRB 1010");
        reg_write_response(length_address(2, 3) + 4, 32'h0, 4'b0000, OKAY);
        reg_expect(length_address(2, 3) + 4, 32'h55BB77DD, "WSTRB 0000");
        reg_write_response(channel_address(0, 1), 32'hFFFFFFFF, 4'b0010, OKAY);
        reg_expect_model(channel_address(0, 1), "WSTRB on TAP1");

        // Byte strobes on the top registers, where a lane left out keeps its bits
        progress("byte strobes on CONTROL, WINDOW_TURNS and INJECT_TURNS");
        reg_write(ADDR_CONTROL, 32'h0);
        reg_write_response(ADDR_CONTROL, 32'hF, 4'b1110, OKAY);
        reg_expect_model(ADDR_CONTROL, "CONTROL written without byte 0");
        reg_write(ADDR_WINDOW_TURNS, 32'h0);
        reg_write_response(ADDR_WINDOW_TURNS, 32'hFFF, 4'b0010, OKAY);
        reg_expect_model(ADDR_WINDOW_TURNS, "WINDOW_TURNS written through byte 1");
        reg_write_response(ADDR_WINDOW_TURNS, 32'h0, 4'b1101, OKAY);
        reg_expect_model(ADDR_WINDOW_TURNS, "WINDOW_TURNS written without byte 1");
        reg_write(ADDR_INJECT_TURNS, 32'h0);
        reg_write_response(ADDR_INJECT_TURNS, 32'hFF, 4'b1110, OKAY);
        reg_expect_model(ADDR_INJECT_TURNS, "INJECT_TURNS written without byte 0");

        // Unmapped addresses and the history window
        progress("unmapped addresses and history writes");
        for (int i = 0; i < 16; i++) begin
            reg_read_response(unmapped[i], data, SLVERR);
            if (data !== 0) fail($sformatf("unmapped read of %04h returns %08h", unmapped[i], data));
            reg_write_response(unmapped[i], 32'hFFFFFFFF, 4'hF, SLVERR);
        end
        reg_write_response(history_address(0, 0), 32'h1, 4'hF, SLVERR);
        reg_write_response(history_address(511, 1), 32'h1, 4'hF, SLVERR);
        reg_read_response(history_address(3, 1), data, OKAY);
        check_model_registers("after unmapped and history writes");

        // A read and a write waiting together: the write is served first
        axi_align();
        fork
            axi_write_now(length_address(1, 2) + 4, 32'h600DF00D, 4'hF, response, answered, accepted);
            axi_read_now(length_address(1, 2) + 4, data, read_response, read_answered, read_time);
        join
        if (data !== 32'h600DF00D) fail($sformatf("read waiting with a write returns %08h, expected the written value", data));

        // Configure and run
        reg_write(ADDR_STATUS, 32'hFFFFFFFF);
        configure(4'hF, 0, 1'b1);

        // Slow baseline on channel 0, whose step then depends on the low 11 bits
        reg_write(channel_address(0, 4), 11);
        for (int c = 0; c < 4; c++)
            for (int w = 0; w < 6; w++) set_threshold(c, w, 40'h7FFFFFFFFF);
        for (int e = 0; e < 512; e += 37) reg_expect_model(pattern_address(e), "pattern table");

        // Byte strobes on a table entry change its spare bits only
        reg_write_response(pattern_address(7), 32'h0000CC00, 4'b0010, OKAY);
        reg_write_response(pattern_address(7), 32'h000000CC, 4'b0001, OKAY);
        reg_expect_model(pattern_address(7), "pattern entry written byte by byte");
        schedule_marker(16);

        // Rearm in the same slot as a trip: the trip wins
        wait_slot(3, 200);
        progress("rearm against a standing trip of channel 3");
        permit_unchecked[3] = 1'b1;
        set_threshold(3, 5, -40'sd549755813888);
        wait_cycles(CONFIG_SETTLE);
        clean = 0;
        for (int i = 0; i < 6; i++) begin
            repeat (i + 1) @(posedge clk_axi);
            reg_write(ADDR_REARM, 32'h8);
            permit_high_longest[3] = 0;
            permit_high_run[3] = 0;
            wait_cycles(12);
            if (permit_high_longest[3] > 3) fail($sformatf("permit 3 high for %0d cycles after a rearm against a trip", permit_high_longest[3]));
            if (permit_high_longest[3] == 0) clean++;
        end
        if (clean == 0) fail("no rearm in six landed in a trip's cycle without the permit rising");
        reg_read(ADDR_STATUS, data);
        if (data[11] !== 1'b1) fail("trip latch of channel 3 clear after rearms against a standing trip");
        set_threshold(3, 5, 40'h7FFFFFFFFF);
        wait_cycles(CONFIG_SETTLE);
        reg_write(ADDR_REARM, 32'h8);
        wait_cycles(OTHER_SETTLE + 5);
        permit_unchecked[3] = 1'b0;

        // Thresholds far beyond any sum, one never reached and one always exceeded
        progress("thresholds at 2^36 and -2^36");
        set_threshold(0, 1, 40'sh10_0000_0000);
        set_threshold(2, 2, -40'sh10_0000_0000);
        wait_cycles(300);
        set_threshold(2, 2, 40'h7FFFFFFFFF);
        wait_cycles(CONFIG_SETTLE);

        // Rearm without byte 0 first, which must leave the trip latched
        reg_write_response(ADDR_REARM, 32'h4, 4'b1110, OKAY);
        wait_cycles(OTHER_SETTLE);
        if (!tripped[2]) fail("bench: channel 2 did not trip at a threshold of -2^36");
        reg_expect_model(ADDR_STATUS, "trip latch after a REARM write without byte 0");
        reg_write(ADDR_REARM, 32'h4);
        reg_expect_model(ADDR_STATUS, "after thresholds at the extremes");

        // Pattern table written during traffic, for slots already passed in this turn
        wait_slot(3, 1300);
        progress("gap bits for slots 1000 to 1003 written in turn 3");
        reg_write(pattern_address(250), 32'h5555);
        wait_slot(3, 1500);
        reg_read(channel_address(0, 5), baseline_old);
        reg_expect_model(channel_address(0, 5), "baseline before the new gap bits apply");
        wait_slot(4, 100);
        check_turn_sums(2, 3, 1'b0);
        reg_expect_model(ADDR_WINDOW_COUNT, "window count");
        reg_expect_model(ADDR_DROPPED, "dropped words");
        wait_slot(4, 1100);
        reg_read(channel_address(0, 5), data);
        reg_expect_model(channel_address(0, 5), "baseline after the new gap bits apply");
        if (data === baseline_old) fail("baseline of channel 0 did not learn from the new gap slots");

        check_late_threshold();

        // Sticky timing error, write 1 to clear
        progress("timing error and its write-1-to-clear");
        marker_extra[0] = cycle + 30;
        wait_cycles(60);
        reg_expect_model(ADDR_STATUS, "status after an early marker");
        reg_write_response(ADDR_STATUS, 32'h2, 4'b1110, OKAY);
        reg_expect_model(ADDR_STATUS, "status after writing 1 without byte 0");
        reg_write(ADDR_STATUS, 32'h0);
        reg_expect_model(ADDR_STATUS, "status after writing 0");
        reg_write(ADDR_STATUS, 32'h2);
        reg_read(ADDR_STATUS, data);
        if (data[1] !== 1'b0) fail("STATUS timing error bit not cleared by writing 1");
        reg_read(ADDR_TIMING_ERRORS, data);
        if (data < errors_least || data > errors_most) fail($sformatf("TIMING_ERRORS reads %0d", data));

        sweep_status_clear();
    endtask

    // One trial: core reset, aligning marker, then a write of 1 to STATUS bit 1 at a fixed cycle
    // with an early marker at the given offset from it
    task automatic status_clear_trial(input bit with_error, input int offset, output bit outcome, output int span,
                                      output logic [31:0] count);
        logic [31:0] status;
        logic [1:0] response;
        bit answered;
        real accepted;
        longint start, write_cycle;

        // Restart the timer, so that the error is counted once
        pulse_core_reset(8);
        axi_align();
        start = cycle;
        write_cycle = start + SWEEP_ALIGN + SWEEP_WRITE;
        marker_periodic = 1'b0;
        marker_extra[0] = start + SWEEP_ALIGN;
        marker_extra[1] = with_error ? write_cycle + offset : -1;

        // Present the write at its cycle
        while (cycle < write_cycle) axi_step();
        if (cycle != write_cycle) fail($sformatf("bench: STATUS write presented at cycle %0d, planned for %0d", cycle, write_cycle));
        axi_write_now(ADDR_STATUS, 32'h2, 4'hF, response, answered, accepted);
        span = int'(cycle - write_cycle);
        if (!answered || response !== OKAY) fail($sformatf("write of 1 to STATUS bit 1 answered %0d", response));

        // Read the outcome once the marker has passed
        while (cycle < write_cycle + span + SWEEP_MARGIN + 16) axi_step();
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_TIMING_ERRORS, count);
        outcome = status[1];
        marker_extra[0] = -1;
        marker_extra[1] = -1;
    endtask

    // Timing errors swept over the cycles around a write of 1 to STATUS bit 1
    task automatic sweep_status_clear();
        logic [31:0] count;
        bit outcome, previous;
        int span, trial_span, first, last, change, changes;
        progress("marker errors swept around a write of 1 to STATUS bit 1");

        // Time the write with no error
        status_clear_trial(1'b0, 0, outcome, span, count);
        if (outcome || count != 0) fail($sformatf("STATUS bit 1 is %0d and TIMING_ERRORS %0d with no marker error", outcome, count));
        error_sticky = outcome;
        if (span > SWEEP_WRITE) begin
            fail($sformatf("write of 1 to STATUS bit 1 answered %0d cycles after it was presented", span));
            return;
        end
        first = -SWEEP_MARGIN;
        last = span + SWEEP_MARGIN;
        change = first - 1;
        changes = 0;
        previous = 1'b0;
        progress($sformatf("STATUS write answered %0d cycles after it was presented, errors swept from %0d to %0d", span, first, last));

        for (int offset = first; offset <= last; offset++) begin
            status_clear_trial(1'b1, offset, outcome, trial_span, count);
            if (count != 1) fail($sformatf("TIMING_ERRORS reads %0d after one marker error at offset %0d", count, offset));
            if (trial_span != span)
                fail($sformatf("bench: STATUS write answered after %0d cycles at offset %0d, %0d before", trial_span, offset, span));
            if (offset == first && outcome) fail($sformatf("STATUS bit 1 set by a marker error %0d cycles before the write of 1", -offset));
            if (offset == last && !outcome)
                fail($sformatf("STATUS bit 1 clear after a marker error %0d cycles after the write of 1 was answered", offset - span));
            if (offset > first && outcome != previous) begin
                changes++;
                change = offset;
            end
            previous = outcome;

            // Take the bit from the design, because the model clears it at the response
            error_sticky = outcome;
        end

        // The sweep cannot tell set-wins from clear-wins at the coincident cycle, because the core
        // cycle of the write is not defined at the pins. It shows that the outcome changes once.
        if (changes != 1)
            fail($sformatf("STATUS bit 1 after a marker error changes %0d times over offsets %0d to %0d, expected once", changes, first, last));
        progress($sformatf("STATUS bit 1 stays set for marker errors from offset %0d on", change));
        reg_expect_model(ADDR_STATUS, "status after the STATUS sweep");
        check_model_registers("after the STATUS sweep");
    endtask

    // THRESHOLD written in the last cycles of a turn, where the running sums sweep the next
    // turn's levels last, and a pulse in the next turn whose compare comes over 128 cycles later.
    // A full-scale TAP1 cancels the pulse in the following slot, so only that slot can trip.
    task automatic check_late_threshold();
        longint start, begin_cycle, pulse, level;
        int turn, lead, slot, last_word, low_cycles, after;
        progress("THRESHOLD of channel 3 window 0 written late in a turn, pulse early in the next");
        permit_unchecked[3] = 1'b1;
        reg_write(channel_address(3, 1), 32'hFFFF);
        turn = relative_turn();
        begin_cycle = turn_cycle(turn + 1);
        while (cycle < begin_cycle - 400) @(posedge clk_core);

        // Set the low word first, which leaves the threshold out of reach
        level = partial[3] + 150000;
        reg_write(length_address(3, 0) + 4, level[31:0]);
        start = begin_cycle - LATE_WRITE_LEAD;
        while (cycle < start) @(posedge clk_core);
        reg_write(length_address(3, 0) + 8, {24'h0, level[39:32]});
        lead = int'(begin_cycle - cycle);

        // Pulse the first slot whose last word is on the pins more than 128 cycles after the response
        last_word = (int'(reg_phase[3]) + 23) / 8;
        slot = (CONFIG_SETTLE + 2 - lead - last_word + 2) / 3;
        if (slot < 0) slot = 0;
        after = lead + 3 * slot + last_word;
        pulse = begin_cycle + 3 * slot;
        override_first[3] = 8 * pulse + reg_phase[3];
        override_last[3] = override_first[3] + 23;
        override_value[3] = 16383;
        progress($sformatf("response %0d cycles before turn %0d, pulse at slot %0d, its last word %0d cycles after the response", lead,
                           turn + 1, slot, after));
        low_cycles = 0;
        while (cycle < pulse + 3 * 6 + 2 * PERMIT_LIMIT) begin
            @(posedge clk_core);
            if (prm_permit[3] === 1'b0) low_cycles++;
        end
        if (!tripped[3]) fail("bench: the late THRESHOLD pulse did not trip channel 3 in the model");
        if (low_cycles == 0)
            fail($sformatf("THRESHOLD written %0d cycles before a turn start is not in effect for slot %0d, whose last word came %0d cycles after the response",
                           lead, slot, after));
        else progress("late THRESHOLD in effect for the pulse");

        // Undo the settings and the trip
        set_threshold(3, 0, 40'h7FFFFFFFFF);
        reg_write(channel_address(3, 1), TAP_SETTING[0]);
        wait_cycles(CONFIG_SETTLE);
        reg_write(ADDR_REARM, 32'h8);
        wait_cycles(OTHER_SETTLE + 5);
        permit_unchecked[3] = 1'b0;
    endtask

    // Reads of the entry that a turn end writes, from before that turn end to after it. Each must
    // return the old or the new turn sum, and the new one once the write is past.
    task automatic check_history_turn_end(input int turn);
        logic [31:0] old_word [2];
        logic [31:0] value [64];
        logic [31:0] expected;
        longint presented [64];
        longint returned [64];
        longint boundary;
        int entry, reads, old_reads, new_reads, near, half;
        if (history_base < 0) begin
            fail("history sweep asked for after a realignment");
            return;
        end
        entry = 2 * (turn % 256);

        // Learn the old content, which is random on gate netlists
        reg_read(history_address(entry, 0), old_word[0]);
        reg_read(history_address(entry, 1), old_word[1]);

        // Read both halves in turn across the turn end
        boundary = turn_cycle(turn + 1);
        while (cycle < boundary - HISTORY_LEAD) @(posedge clk_core);
        reads = 0;
        while (cycle < boundary + HISTORY_TRAIL && reads < 64) begin
            axi_align();
            presented[reads] = cycle;
            reg_read(history_address(entry, reads % 2), value[reads]);
            returned[reads] = cycle;
            reads++;
        end

        // Judge each read against the old word and the model's turn sum
        old_reads = 0;
        new_reads = 0;
        near = 0;
        for (int i = 0; i < reads; i++) begin
            half = i % 2;
            if (!turn_known[half][history_base + turn]) begin
                fail($sformatf("bench: the model has no T(%0d) of channel %0d", turn, half));
                break;
            end
            expected = 32'(turn_total[half][history_base + turn]);
            if (verbose)
                progress($sformatf("history read %0d to %0d cycles from the turn end: %08h, old %08h, new %08h", presented[i] - boundary,
                                   returned[i] - boundary, value[i], old_word[half], expected));
            if (presented[i] <= boundary + IN_FLIGHT_MARGIN && returned[i] >= boundary - IN_FLIGHT_MARGIN) near++;
            if (value[i] === expected) begin
                new_reads++;
            end else if (value[i] === old_word[half]) begin
                old_reads++;
                if (presented[i] >= boundary + HISTORY_SETTLE)
                    fail($sformatf("T(%0d) of channel %0d read %0d cycles after the turn end returns the old word %08h", turn, half,
                                   presented[i] - boundary, value[i]));
            end else begin
                fail($sformatf("T(%0d) of channel %0d read %0d cycles from the turn end returns %08h, neither the old %08h nor the new %08h",
                               turn, half, presented[i] - boundary, value[i], old_word[half], expected));
            end
        end
        for (int h = 0; h < 2; h++)
            if (turn_known[h][history_base + turn] && old_word[h] === 32'(turn_total[h][history_base + turn]))
                note($sformatf("T(%0d) of channel %0d equals the old word of its entry", turn, h));
        if (near == 0) fail($sformatf("no history read in flight within %0d cycles of the end of turn %0d", IN_FLIGHT_MARGIN, turn));
        progress($sformatf("entry %0d read %0d times from %0d to %0d cycles around the end of turn %0d: %0d old, %0d new, %0d near the turn end",
                           entry, reads, presented[0] - boundary, presented[reads - 1] - boundary, turn, old_reads, new_reads, near));
    endtask

    task automatic run_turn_edges();
        longint release_marker, pulse_cycle;
        logic [31:0] data;
        windows_needed = 3;
        for (int c = 0; c < 4; c++) begin
            bump_first_slot[c][0] = 100;
            bump_last_slot[c][0] = 109;
            bump_value[c][0] = 3000;
        end
        start_run(1'b0);
        configure(4'hF, 1, 1'b1);

        // Miss a marker two cycles after the core reset ends, and align on the next one a turn later
        progress("core reset with a marker two cycles after its release");
        fork
            pulse_core_reset(8);
            begin
                @(posedge rst_core_n);
                release_marker = cycle + RELEASE_BLIND;
                marker_extra[0] = release_marker;
            end
        join
        configure(4'hF, 1, 1'b0);
        reg_write(ADDR_INJECT_TURNS, 129);
        marker_reference = release_marker + TURN_CYCLES;
        stim_reference = marker_reference;
        marker_periodic = 1'b1;
        stim_started = 1'b1;
        progress($sformatf("marker at cycle %0d must be missed, first tim_turn at cycle %0d", release_marker, marker_reference));
        wait_slot(0, 400);
        reg_expect_model(ADDR_STATUS, "prologue after the marker in the reset release");
        reg_expect_model(ADDR_WINDOW_COUNT, "window count in the prologue");

        // Open a 129-turn injection window from turn 1
        inject_at[0] = cycle + 20;
        progress("injection pulse for 129 turns; inject slots 100 to 109 carry a loss");

        // Trip window 5 of every channel at slot 0 of turn 3, the first turn of a two-turn window
        wait_slot(2, 1850);
        for (int c = 0; c < 4; c++) set_threshold(c, 5, window_total(c, 5) + 150000);
        pulse_cycle = turn_cycle(3);
        for (int c = 0; c < 4; c++) begin
            override_first[c] = 8 * pulse_cycle + reg_phase[c];
            override_last[c] = 8 * pulse_cycle + reg_phase[c] + 23;
            override_value[c] = 16383;
        end
        progress($sformatf("thresholds of window 5 set 150000 above the sums, pulses at slot 0 of turn 3 (cycle %0d)", pulse_cycle));
        wait_slot(3, 60);
        for (int c = 0; c < 4; c++)
            if (!tripped[c]) fail($sformatf("bench: the pulse at slot 0 did not trip channel %0d in the model", c));
        reg_expect_model(ADDR_STATUS, "trips at slot 0");
        for (int c = 0; c < 4; c++) set_threshold(c, 5, 40'h7FFFFFFFFF);
        wait_cycles(CONFIG_SETTLE);
        reg_write(ADDR_REARM, 32'hF);

        // Start a three-turn window at turn 5, with pulses in its first slot
        wait_slot(4, 500);
        reg_write(ADDR_WINDOW_TURNS, 2);
        pulse_cycle = turn_cycle(5);
        for (int c = 0; c < 4; c++) begin
            override_first[c] = 8 * pulse_cycle + reg_phase[c];
            override_last[c] = 8 * pulse_cycle + reg_phase[c] + 23;
        end
        progress("WINDOW_TURNS 2 written in turn 4, pulses at slot 0 of turn 5");

        // Read T(6)'s entry back to back across the end of turn 6
        wait_slot(6, 1000);
        check_history_turn_end(6);

        // Check that every turn sum leaves out the inject slots
        wait_slot(8, 100);
        check_turn_sums(2, 7, 1'b0);
        reg_expect_model(ADDR_STATUS, "status after the injection turns");
        reg_read(ADDR_TIMING_ERRORS, data);
        if (data != 0) fail($sformatf("TIMING_ERRORS reads %0d, expected 0", data));
        wait_windows(3);

        check_realign_turn_end();
        check_error_after_turn();
    endtask

    // Read the four turn sums of turn n from the history
    task automatic read_turn_sums(input int turn, output logic [31:0] sums [4]);
        for (int c = 0; c < 4; c++) reg_read(history_address(2 * (turn % 256) + c / 2, c % 2), sums[c]);
    endtask

    // Every turn end writes both entries of its turn, with T(n) = 0 for a channel that is not armed.
    // Turn 4 below ends exactly at a realignment and turn 7 ends 9 cycles before one, both in the unsure
    // state. Their entries still hold the armed sums that the run wrote before the core reset, so a
    // write that is lost shows.
    task automatic check_realign_turn_end();
        logic [31:0] old_sums [2][4];
        logic [31:0] sums [4];
        int turns [2] = '{4, 7};
        longint start;
        begin_case("realign_at_turn_end");
        read_turn_sums(4, old_sums[0]);
        read_turn_sums(7, old_sums[1]);
        for (int k = 0; k < 2; k++)
            for (int c = 0; c < 4; c++)
                if (old_sums[k][c] == 0) fail($sformatf("bench: T(%0d) of channel %0d is 0 before the case", turns[k], c));
        marker_periodic = 1'b0;
        clear_markers();
        pulse_core_reset(8);
        wait_cycles(8);

        // Two-turn windows, so that each read-out cut below belongs to a window that holds a damaged turn
        reg_write(ADDR_CONTROL, 32'hF);
        reg_write(ADDR_WINDOW_TURNS, 1);
        schedule_marker(16);
        start = marker_reference;

        // Armed in turn 2; the marker of turn 3 is left out, so the marker of turn 4 is the first of two
        // and the next one realigns the timer exactly where turn 4 ends
        marker_skip[0] = start + 3 * TURN_CYCLES;
        progress($sformatf("marker of turn 3 left out, realignment at the end of turn 4 (cycle %0d)", start + 5 * TURN_CYCLES));
        while (cycle < start + 5 * TURN_CYCLES + HISTORY_SETTLE) @(posedge clk_core);
        read_turn_sums(4, sums);
        for (int c = 0; c < 4; c++)
            if (sums[c] !== 0)
                fail($sformatf("realign_at_turn_end: T(4) of channel %0d reads %08h, expected 0 (the entry held %08h)", c, sums[c], old_sums[0][c]));

        // The new prologue is turn 5. Its end marker is left out, and every marker from turn 7 on is 9 cycles
        // late, so the realignment falls 9 cycles after turn 7 ends.
        marker_skip[1] = start + 6 * TURN_CYCLES;
        while (cycle <= start + 6 * TURN_CYCLES) @(posedge clk_core);
        marker_reference = start + 7 * TURN_CYCLES + 9;
        progress($sformatf("marker of turn 6 left out, markers 9 cycles late from turn 7, realignment at cycle %0d", marker_reference + TURN_CYCLES));
        while (cycle < start + 8 * TURN_CYCLES + 9 + HISTORY_SETTLE) @(posedge clk_core);
        read_turn_sums(7, sums);
        for (int c = 0; c < 4; c++)
            if (sums[c] !== 0)
                fail($sformatf("realign_at_turn_end: T(7) of channel %0d reads %08h, expected 0 (the entry held %08h)", c, sums[c], old_sums[1][c]));
        progress("turn sums of the turns ended at a realignment read");
    endtask

    // A timing error o cycles after the end of a whole armed turn must leave that turn's sum in the
    // history. The signal is flat, so with phase 0 and no taps the turn sum is 24 times the heights of
    // the pulses at slots 600 and 2047, the last slot, whose samples all reach the pins before the error.
    task automatic check_error_after_turn();
        int offsets [3] = '{0, 3, 9};
        logic [31:0] sums [4];
        longint start, expected;
        int offset;
        begin_case("error_after_turn_end");
        stim_started = 1'b0;
        for (int trial = 0; trial < 3; trial++) begin
            offset = offsets[trial];
            marker_periodic = 1'b0;
            clear_markers();
            pulse_core_reset(8);
            wait_cycles(8);

            // Keep the baselines off slots 2044 to 2047
            if (trial == 0) reg_write(pattern_address(511), 32'h4444);
            reg_write(ADDR_CONTROL, 32'hF);
            start = cycle + 16;
            marker_reference = start;
            marker_periodic = 1'b1;
            for (int c = 0; c < 4; c++) begin
                pulse_first[c][0] = 8 * (start + 2 * TURN_CYCLES + 3 * 600);
                pulse_height[c][0] = 60 + 40 * trial + 11 * c;
                pulse_first[c][1] = 8 * (start + 2 * TURN_CYCLES + 3 * 2047);
                pulse_height[c][1] = 20 + 7 * trial + 3 * c;
            end
            if (offset == 0) marker_skip[0] = start + 3 * TURN_CYCLES;
            else marker_extra[0] = start + 3 * TURN_CYCLES + offset;
            progress($sformatf("timing error %0d cycles after the end of turn 2 (%0s)", offset, offset == 0 ? "marker left out" : "extra marker"));

            // Read T(2) once the next turn has run for the settling time
            while (cycle < start + 3 * TURN_CYCLES + HISTORY_SETTLE + offset) @(posedge clk_core);
            read_turn_sums(2, sums);
            for (int c = 0; c < 4; c++) begin
                expected = 24 * (pulse_height[c][0] + pulse_height[c][1]);
                if (!turn_known[c][prologue_turn + 2] || turn_total[c][prologue_turn + 2] != expected)
                    fail($sformatf("bench: the model's T(2) of channel %0d is %0d, the pulses give %0d", c, turn_total[c][prologue_turn + 2], expected));
                if (sums[c] !== 32'(expected))
                    fail($sformatf("error_after_turn_end: error %0d cycles after turn 2: T(2) of channel %0d reads %08h, expected %08h", offset, c,
                                   sums[c], 32'(expected)));
            end
        end
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < 2; k++) pulse_first[c][k] = -100;
        reg_write(pattern_address(511), {16'h0, pattern_entry(511)});
    endtask

    // ------------------------------------------------------------------
    // Run selection, watchdog and verdict
    // ------------------------------------------------------------------

    initial begin
        rst_core_n = 1'b1;
        rst_axi_n = 1'b1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        verbose = $test$plusargs("verbose");
        for (int c = 0; c < 4; c++) begin
            permit_high_run[c] = 0;
            permit_high_longest[c] = 0;
        end
        for (int i = 0; i < 4; i++) header_cycle[i] = -1;
        build_register_list();
        reset_stimulus();
        model_initialize();
        load_expected();
        $display("[%0s] clk_core %0.3f ns, clk_axi %0.3f ns", test_name, period_ns, 2.0 * period_ns);
        case (test_name)
            "workload": run_workload();
            "reset_core": run_reset_core();
            "reset_axi": run_reset_axi();
            "reset_both": run_reset_both();
            "reset_crossing": run_reset_crossing();
            "fill_and_length": run_fill_and_length();
            "enable_disable": run_enable_disable();
            "markers": run_markers();
            "readout_stall": run_readout_stall();
            "invalid_samples": run_invalid_samples();
            "registers": run_registers();
            "turn_edges": run_turn_edges();
            default: fail($sformatf("unknown run %0s", test_name));
        endcase
        wait_cycles(20);
        if (windows_checked < windows_needed)
            fail($sformatf("%0d windows read out, expected at least %0d", windows_checked, windows_needed));
        progress($sformatf("done: %0d windows checked, %0d truncated, %0d notes", windows_checked, windows_truncated, note_count));
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

    initial begin
        repeat (RUN_LIMIT) @(posedge clk_core);
        fail($sformatf("watchdog: run not finished after %0d cycles", RUN_LIMIT));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
