// Channel registers

module blm_channel_registers
    import blm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   chan_enable,
    input  logic                   cfg_valid,
    input  logic                   cfg_write,
    input  logic [2:0]             cfg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]            cfg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]            cfg_read_data,
    input  logic [19:0]            baseline,
    input  logic                   baseline_valid,
    output logic                   enable,
    output logic                   restart,
    output logic [4:0]             phase,
    output logic [TAPS-1:0][15:0]  coefficient,
    output logic [3:0]             baseline_shift
);

    logic              request_valid;
    logic              request_write;
    logic [2:0]        request_address;
    logic [15:0]       request_data;
    logic [2:0][15:0]  tap_value;
    logic              write_strobe;
    logic              read_strobe;
    logic [31:0]       read_value;

    // Register the enable for the root clock gate. The restart pulse is
    // high in the cycle that ends with the first gated edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            restart <= 1'b0;
        end else begin
            enable <= chan_enable;
            restart <= chan_enable & ~enable;
        end
    end

    // Register the request at the edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else begin
            request_valid <= cfg_valid;
            request_write <= cfg_write;
            request_address <= cfg_address;
            request_data <= cfg_write_data[15:0];
        end
    end

    assign write_strobe = request_valid & request_write;
    assign read_strobe = request_valid & ~request_write;

    // Write the settings, ignoring a phase of 24 or more
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            coefficient <= '0;
            baseline_shift <= 4'd4;
        end else if (write_strobe) begin
            if (request_address == 3'd0 && request_data[4:0] < 5'd24) begin
                phase <= request_data[4:0];
            end
            for (int k = 0; k < TAPS; k++) begin
                if (request_address == 3'(k + 1)) begin
                    coefficient[k] <= request_data;
                end
            end
            if (request_address == 3'd4) begin
                baseline_shift <= request_data[3:0];
            end
        end
    end

    // Read the taps above TAPS as zero
    for (genvar k = 0; k < 3; k++) begin : g_tap_value
        if (k < TAPS) begin : g_present
            assign tap_value[k] = coefficient[k];
        end else begin : g_absent
            assign tap_value[k] = '0;
        end
    end

    // Select the read value
    always_comb begin
        read_value = '0;
        case (request_address)
            3'd0: read_value[4:0] = phase;
            3'd1: read_value[15:0] = tap_value[0];
            3'd2: read_value[15:0] = tap_value[1];
            3'd3: read_value[15:0] = tap_value[2];
            3'd4: read_value[3:0] = baseline_shift;
            3'd5: read_value[19:0] = baseline;
            3'd6: read_value[0] = baseline_valid;
            default: read_value = '0;
        endcase
    end

    // Hold the read data until the next read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_read_data <= '0;
        end else if (read_strobe) begin
            cfg_read_data <= read_value;
        end
    end

endmodule
