// Final sum readout

module blm_channel_readout
    import blm_pkg::*;
(
    input  logic                          clk,
    input  logic                          clk_core,
    input  logic                          rst_n,
    input  logic                          enable,
    input  logic [1:0]                    grid_phase,
    input  logic [3:0][SUM_BITS-1:0]      bank_read_data,
    input  logic [3:0]                    bank_clear,
    output logic                          rd_valid,
    output logic [SUM_BITS-1:0]           rd_value
);

    logic [SUM_BITS-1:0] final_sum;

    // Take the read data of the bank whose entry is being cleared
    always_comb begin
        final_sum = '0;
        for (int b = 0; b < 4; b++) begin
            final_sum = final_sum | (bank_read_data[b] & {SUM_BITS{bank_clear[b]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_value <= '0;
        end else begin
            rd_value <= final_sum;
        end
    end

    // Flag it from the free-running clock in the bank sum cycle
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= enable & (grid_phase == 2'd2) & (|bank_clear);
        end
    end

endmodule
