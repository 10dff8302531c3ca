// Turn-sum history

module blm_turn_history
    import blm_pkg::*;
(
    input  logic                                        clk,
    input  logic                                        rst_n,

    // Turn starts matched to dcv_
    input  logic                                        turn_start,
    input  logic                                        realign,

    // Window lengths (L - 1) and the sums of the turn that ended
    input  logic [CHANNELS*WINDOWS-1:0][7:0]            lengths,
    input  logic [CHANNELS-1:0][SUM_BITS-1:0]           turn_sums,

    // Sweep steps to the running sums
    output logic                                        step_valid,
    output logic [1:0]                                  step_channel,
    output logic [2:0]                                  step_window,
    output logic [1:0]                                  step_kind,
    output logic [SUM_BITS-1:0]                         step_value,
    output logic                                        ahead_valid,
    output logic [1:0]                                  ahead_channel,
    output logic [2:0]                                  ahead_window,

    // Read access from the registers
    input  logic                                        access_request,
    input  logic [8:0]                                  access_address,
    output logic                                        access_grant,
    output logic                                        access_read_valid,
    output logic [63:0]                                 access_read_data
);

    localparam int TABLE_SIZE = CHANNELS * WINDOWS;

    logic                  restart;
    logic                  issue_slot;
    logic                  engine_issue;
    logic                  catch_up;
    logic                  next_sweep;
    logic                  writing;
    logic                  write_half;
    logic [1:0]            sweep_channel;
    logic [2:0]            sweep_window;
    logic                  sweep_end;
    logic [TABLE_SIZE-1:1] sweep_select;
    logic                  sweep_first_n;
    logic [TABLE_SIZE-1:0] window_select;
    logic [7:0]            turn_number;
    logic [7:0]            write_turn;
    logic [7:0]            length;
    logic [7:0]            read_turn;
    logic [8:0]            engine_address;

    logic                  memory_enable;
    logic                  memory_write;
    logic [8:0]            memory_address;
    logic [63:0]           memory_write_data;
    logic [63:0]           memory_read_data;
    logic [63:0]           memory_read_q;

    logic [2:0]            stage_valid;
    logic [2:0][1:0]       stage_channel;
    logic [2:0][2:0]       stage_window;
    logic [2:0][1:0]       stage_kind;
    logic [2:0]            access_stage;

    // Restart the sweeps at every turn start. The first sweep of a turn
    // catches up with the turn that ended and reads T(n - L); the turn's sums
    // are then written, so that later sweeps can read T(n + 1 - L) for L = 1.
    // Later sweeps alternate between the trip levels of this turn and the
    // levels for the next one, this turn's first. Starting with the next
    // turn's levels left channels 2 and 3 without a next-turn sweep late in
    // some turns, so a THRESHOLD write took up to 143 cycles to act.
    //
    // A realignment skips the catch-up reads, since it clears every H. It
    // writes at once the sums of a turn that ends with it, or of one whose
    // writes were still due, so that every whole turn reaches the history.
    assign restart = turn_start | realign;
    assign engine_issue = issue_slot & ~restart;
    assign sweep_end = (sweep_channel == 2'(CHANNELS - 1)) && (sweep_window == 3'(WINDOWS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_slot <= 1'b0;
            catch_up <= 1'b0;
            next_sweep <= 1'b0;
            writing <= 1'b0;
            write_half <= 1'b0;
            sweep_channel <= '0;
            sweep_window <= '0;
            turn_number <= '0;
            write_turn <= '0;
        end else begin
            issue_slot <= ~issue_slot;
            if (restart) begin
                catch_up <= turn_start | catch_up;
                next_sweep <= 1'b0;
                writing <= realign & (turn_start | catch_up);
                write_half <= 1'b0;
                sweep_channel <= '0;
                sweep_window <= '0;
                turn_number <= turn_number + 1'b1;
                if (turn_start) begin
                    write_turn <= turn_number;
                end
            end else if (engine_issue) begin
                if (writing) begin
                    write_half <= ~write_half;
                    if (write_half) begin
                        writing <= 1'b0;
                        catch_up <= 1'b0;
                        next_sweep <= 1'b0;
                    end
                end else if (sweep_end) begin
                    sweep_channel <= '0;
                    sweep_window <= '0;
                    writing <= catch_up;
                    if (!catch_up) begin
                        next_sweep <= ~next_sweep;
                    end
                end else if (sweep_window == 3'(WINDOWS - 1)) begin
                    sweep_channel <= sweep_channel + 1'b1;
                    sweep_window <= '0;
                end else begin
                    sweep_window <= sweep_window + 1'b1;
                end
            end
        end
    end

    // Follow the sweep's window with a one-hot select, which advances with
    // the counters and takes the next channel after window 5. Window 0 of
    // channel 0 is selected while its bit is low, so that the reset needs
    // no set flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_first_n <= 1'b0;
            sweep_select <= '0;
        end else if (restart) begin
            sweep_first_n <= 1'b0;
            sweep_select <= '0;
        end else if (engine_issue && !writing) begin
            {sweep_select, sweep_first_n} <= {window_select[TABLE_SIZE-2:0], ~window_select[TABLE_SIZE-1]};
        end
    end

    assign window_select = {sweep_select, ~sweep_first_n};

    // Address the entry of T(n - L) in the catch-up and T(n + 1 - L) after
    // it, where n + 1 is the turn counted now
    always_comb begin
        length = '0;
        for (int i = 0; i < TABLE_SIZE; i++) begin
            length = length | (lengths[i] & {8{window_select[i]}});
        end
    end

    assign read_turn = turn_number - length - (catch_up ? 8'd2 : 8'd1);

    always_comb begin
        if (writing) begin
            engine_address = {write_turn, write_half};
        end else begin
            engine_address = {read_turn, sweep_channel[1]};
        end
    end

    // Give the registers the cycles that the sweep leaves free
    assign access_grant = access_request & ~engine_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= '0;
            memory_write_data <= '0;
        end else begin
            memory_enable <= engine_issue | access_grant;
            memory_write <= engine_issue & writing;
            memory_address <= engine_issue ? engine_address : access_address;
            memory_write_data <= write_half ? {turn_sums[3], turn_sums[2]} : {turn_sums[1], turn_sums[0]};
        end
    end

    blm_sram_512x64 u_history (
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

    // Carry each step along with its read; a restart drops the steps in
    // flight, because they belong to the sweep it ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_channel <= '0;
            stage_window <= '0;
            stage_kind <= '0;
            access_stage <= '0;
        end else begin
            if (restart) begin
                stage_valid <= '0;
            end else begin
                stage_valid <= {stage_valid[1:0], engine_issue & ~writing};
            end
            stage_channel <= {stage_channel[1:0], sweep_channel};
            stage_window <= {stage_window[1:0], sweep_window};
            stage_kind <= {stage_kind[1:0], {catch_up, next_sweep}};
            access_stage <= {access_stage[1:0], access_grant};
        end
    end

    assign step_valid = stage_valid[2];
    assign step_channel = stage_channel[2];
    assign step_window = stage_window[2];
    assign step_kind = stage_kind[2];
    assign step_value = stage_channel[2][0] ? memory_read_q[63:32] : memory_read_q[31:0];

    // Announce each step a cycle ahead, so that the running sums can
    // register its window selects
    assign ahead_valid = stage_valid[1] & ~restart;
    assign ahead_channel = stage_channel[1];
    assign ahead_window = stage_window[1];

    assign access_read_valid = access_stage[2];
    assign access_read_data = memory_read_q;

endmodule
