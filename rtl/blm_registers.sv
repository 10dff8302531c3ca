// Core registers

module blm_registers
    import blm_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                core_reset_request_n,
    input  logic                                axi_reset_n,

    // Request from the AXI slave
    input  logic                                request_toggle,
    input  logic                                request_write,
    input  logic [15:2]                         request_address,
    input  logic [31:0]                         request_write_data,
    input  logic [3:0]                          request_strobe,
    output logic                                done_toggle,
    output logic                                response_error,
    output logic [31:0]                         response_read_data,

    // Top settings
    output logic [CHANNELS-1:0]                 chan_enable,
    output logic [11:0]                         window_turns,
    output logic [7:0]                          inject_turns,
    output logic [CHANNELS-1:0]                 rearm,

    // Status
    input  logic                                sure,
    input  logic                                timing_error,
    input  logic [CHANNELS-1:0]                 permits,
    input  logic [CHANNELS-1:0]                 tripped,
    input  logic [CHANNELS-1:0]                 baseline_valid,
    input  logic [31:0]                         dropped,
    input  logic [15:0]                         window_sequence,

    // LENGTH and THRESHOLD in the running sums
    output logic                                config_write,
    output logic                                config_read,
    output logic [1:0]                          config_channel,
    output logic [2:0]                          config_window,
    output logic [1:0]                          config_register,
    output logic [31:0]                         config_write_data,
    input  logic                                config_read_done,
    input  logic [31:0]                         config_read_data,

    // Channel register ports
    output logic [CHANNELS-1:0]                 cfg_valid,
    output logic                                cfg_write,
    output logic [2:0]                          cfg_address,
    output logic [31:0]                         cfg_write_data,
    input  logic [CHANNELS-1:0][31:0]           cfg_read_data,
    output logic [CHANNELS-1:0]                 setting_event,

    // Pattern table
    output logic                                table_request,
    output logic                                table_write,
    output logic [8:0]                          table_address,
    output logic [15:0]                         table_write_data,
    input  logic                                table_grant,
    input  logic                                table_read_valid,
    input  logic [15:0]                         table_read_data,

    // History
    output logic                                history_request,
    output logic [8:0]                          history_address,
    input  logic                                history_grant,
    input  logic                                history_read_valid,
    input  logic [63:0]                         history_read_data
);

    localparam logic [31:0] DESIGN_ID = 32'h424C_4D31;

    typedef enum logic [2:0] {
        IDLE,
        WINDOW_SELECT,
        WINDOW_READ,
        WINDOW_WRITE,
        CHANNEL_READ,
        TABLE_READ,
        TABLE_WRITE,
        HISTORY_READ
    } state_t;

    state_t            state;
    logic              request_seen;
    logic              request_start;
    logic [15:2]       address;
    logic [31:0]       byte_mask;

    logic              top_region;
    logic [5:0]        top_index;
    logic              top_mapped;
    logic              window_region;
    logic              window_mapped;
    logic              channel_region;
    logic [1:0]        channel_index;
    logic [2:0]        channel_register;
    logic              pattern_region;
    logic              history_region;
    logic              mapped;

    logic              error_sticky;
    logic [15:0]       error_count;
    logic              error_clear;
    logic [31:0]       status;
    logic [31:0]       top_read_data;

    logic [1:0]        wait_count;
    logic [31:0]       channel_old;
    logic [31:0]       channel_merged;
    logic              channel_accepts;
    logic              table_pending;
    logic              table_full;
    logic              history_pending;

    // The request fields cross from clk_axi without a synchronizer. clk_axi
    // is clk_core divided by two with coincident rising edges, so these are
    // timed paths; the fields are held until the core answers. A request is
    // ignored while either domain is in reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_toggle;
        end
    end

    assign request_start = (request_toggle ^ request_seen) & axi_reset_n & core_reset_request_n & (state == IDLE);

    // Decode the address
    assign address = request_address;
    assign top_region = address[15:8] == 8'h00;
    assign top_index = address[7:2];
    assign top_mapped = top_region && (top_index <= 6'd8);
    assign window_region = (address[15:10] == 6'd0) && (address[9:8] != 2'd0) && (address[9:8] != 2'd3);
    assign window_mapped = window_region && (address[6:4] < 3'(WINDOWS)) && (address[3:2] != 2'd3);
    assign channel_region = address[15:7] == 9'h008;
    assign channel_index = address[6:5];
    assign channel_register = address[4:2];
    assign pattern_region = address[15:11] == 5'b00010;
    assign history_region = address[15:12] == 4'b0010;
    assign mapped = top_mapped | window_mapped | channel_region | pattern_region | (history_region & ~request_write);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            byte_mask[8*b +: 8] = {8{request_strobe[b]}};
        end
    end

    // Status
    assign status = {16'd0, baseline_valid, tripped, permits, 2'd0, error_sticky, sure};

    always_comb begin
        case (top_index)
            6'd0: top_read_data = DESIGN_ID;
            6'd1: top_read_data = {28'd0, chan_enable};
            6'd2: top_read_data = status;
            6'd3: top_read_data = {16'd0, error_count};
            6'd4: top_read_data = {20'd0, window_turns};
            6'd5: top_read_data = {24'd0, inject_turns};
            6'd7: top_read_data = dropped;
            6'd8: top_read_data = {16'd0, window_sequence};
            default: top_read_data = '0;
        endcase
    end

    // Write the top registers in the cycle the request is taken
    assign error_clear = request_start & request_write & top_region & (top_index == 6'd2) & request_strobe[0] & request_write_data[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_enable <= '0;
            window_turns <= '0;
            inject_turns <= '0;
            rearm <= '0;
        end else begin
            rearm <= '0;
            if (request_start && request_write && top_region) begin
                case (top_index)
                    6'd1: begin
                        if (request_strobe[0]) begin
                            chan_enable <= request_write_data[CHANNELS-1:0];
                        end
                    end
                    6'd4: begin
                        if (request_strobe[0]) begin
                            window_turns[7:0] <= request_write_data[7:0];
                        end
                        if (request_strobe[1]) begin
                            window_turns[11:8] <= request_write_data[11:8];
                        end
                    end
                    6'd5: begin
                        if (request_strobe[0]) begin
                            inject_turns <= request_write_data[7:0];
                        end
                    end
                    6'd6: begin
                        if (request_strobe[0]) begin
                            rearm <= request_write_data[CHANNELS-1:0];
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Count timing errors; a new error wins over a clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_sticky <= 1'b0;
            error_count <= '0;
        end else begin
            if (timing_error) begin
                error_sticky <= 1'b1;
            end else if (error_clear) begin
                error_sticky <= 1'b0;
            end
            if (timing_error && error_count != '1) begin
                error_count <= error_count + 1'b1;
            end
        end
    end

    // Register the LENGTH and THRESHOLD address when the request is taken,
    // so that it stays with config_write when the slave's reset clears
    // request_address. Channels 0 and 1 lie at 0x0100, 2 and 3 at 0x0200.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_channel <= '0;
            config_window <= '0;
            config_register <= '0;
        end else if (request_start) begin
            config_channel <= {address[9], address[7]};
            config_window <= address[6:4];
            config_register <= address[3:2];
        end
    end

    // Merge the write strobes into the channel register read back first,
    // because the channel port writes whole registers
    assign channel_old = cfg_read_data[channel_index];
    assign channel_merged = (channel_old & ~byte_mask) | (request_write_data & byte_mask);
    assign channel_accepts = (channel_register == 3'd0) ? (channel_merged[4:0] < 5'd24) : ((channel_register != 3'd0) && (channel_register <= 3'(TAPS)));
    assign table_full = request_strobe[1:0] == 2'b11;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= '0;
            done_toggle <= 1'b0;
            response_error <= 1'b0;
            response_read_data <= '0;
            config_write <= 1'b0;
            cfg_valid <= '0;
            cfg_write <= 1'b0;
            cfg_address <= '0;
            setting_event <= '0;
            table_pending <= 1'b0;
            table_write <= 1'b0;
            history_pending <= 1'b0;
        end else begin
            config_write <= 1'b0;
            cfg_valid <= '0;
            setting_event <= '0;
            if (!axi_reset_n) begin

                // Drop the request of a slave in reset, with nothing written
                state <= IDLE;
                done_toggle <= 1'b0;
                table_pending <= 1'b0;
                history_pending <= 1'b0;
            end else begin
                case (state)

                    IDLE: begin
                        if (request_start) begin
                            response_error <= ~mapped;
                            response_read_data <= '0;
                            if (window_mapped) begin
                                state <= WINDOW_SELECT;
                            end else if (channel_region && !(request_write && channel_register >= 3'd5)) begin
                                state <= CHANNEL_READ;
                                wait_count <= '0;
                                cfg_valid[channel_index] <= 1'b1;
                                cfg_write <= 1'b0;
                                cfg_address <= channel_register;
                            end else if (pattern_region && request_write && table_full) begin
                                state <= TABLE_WRITE;
                                table_pending <= 1'b1;
                                table_write <= 1'b1;
                            end else if (pattern_region && (!request_write || request_strobe[1:0] != 2'b00)) begin
                                state <= TABLE_READ;
                                table_pending <= 1'b1;
                                table_write <= 1'b0;
                            end else if (history_region && !request_write) begin
                                state <= HISTORY_READ;
                                history_pending <= 1'b1;
                            end else begin
                                done_toggle <= request_toggle;
                                if (top_mapped && !request_write) begin
                                    response_read_data <= top_read_data;
                                end
                            end
                        end
                    end

                    // Give the running sums a cycle to select the window
                    // from the registered address
                    WINDOW_SELECT: begin
                        if (request_write) begin
                            state <= WINDOW_WRITE;
                        end else begin
                            state <= WINDOW_READ;
                        end
                    end

                    WINDOW_READ: begin
                        if (config_read_done) begin
                            state <= IDLE;
                            done_toggle <= request_toggle;
                            response_read_data <= config_read_data;
                        end
                    end

                    // Merge the strobes into the value read back, because the
                    // window registers are written whole
                    WINDOW_WRITE: begin
                        if (config_read_done) begin
                            state <= IDLE;
                            done_toggle <= request_toggle;
                            config_write <= 1'b1;
                        end
                    end

                    // Take the read data in the third cycle after the request
                    CHANNEL_READ: begin
                        wait_count <= wait_count + 1'b1;
                        if (wait_count == 2'd3) begin
                            state <= IDLE;
                            done_toggle <= request_toggle;
                            if (request_write) begin
                                cfg_valid[channel_index] <= 1'b1;
                                cfg_write <= 1'b1;
                                setting_event[channel_index] <= channel_accepts;
                            end else begin
                                response_read_data <= channel_old;
                            end
                        end
                    end

                    TABLE_READ: begin
                        if (table_grant) begin
                            table_pending <= 1'b0;
                        end
                        if (table_read_valid) begin
                            if (request_write) begin
                                state <= TABLE_WRITE;
                                table_pending <= 1'b1;
                                table_write <= 1'b1;
                            end else begin
                                state <= IDLE;
                                done_toggle <= request_toggle;
                                response_read_data <= {16'd0, table_read_data};
                            end
                        end
                    end

                    // Answer once the write has reached the macro, so that the
                    // timer's next read of the entry sees it
                    TABLE_WRITE: begin
                        if (table_grant) begin
                            state <= IDLE;
                            table_pending <= 1'b0;
                            done_toggle <= request_toggle;
                        end
                    end

                    HISTORY_READ: begin
                        if (history_grant) begin
                            history_pending <= 1'b0;
                        end
                        if (history_read_valid) begin
                            state <= IDLE;
                            done_toggle <= request_toggle;
                            response_read_data <= address[2] ? history_read_data[63:32] : history_read_data[31:0];
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end

                endcase
            end
        end
    end

    // Load each port's write data in every cycle of the state that forms
    // it. A port takes the data only with the request that follows the
    // last load, so the loads need not look at the slave's reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_write_data <= '0;
            cfg_write_data <= '0;
            table_write_data <= '0;
        end else begin
            if (state == WINDOW_WRITE) begin
                config_write_data <= (config_read_data & ~byte_mask) | (request_write_data & byte_mask);
            end
            if (state == CHANNEL_READ) begin
                cfg_write_data <= channel_merged;
            end
            if (state == IDLE) begin
                table_write_data <= request_write_data[15:0];
            end else if (state == TABLE_READ) begin
                table_write_data <= (table_read_data & ~byte_mask[15:0]) | (request_write_data[15:0] & byte_mask[15:0]);
            end
        end
    end

    // Withdraw a waiting access at once when the slave enters reset
    assign config_read = ((state == WINDOW_READ) | (state == WINDOW_WRITE)) & axi_reset_n;
    assign table_request = table_pending & axi_reset_n;
    assign table_address = address[10:2];
    assign history_request = history_pending & axi_reset_n;
    assign history_address = address[11:3];

endmodule
