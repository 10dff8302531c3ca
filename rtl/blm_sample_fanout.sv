// West-edge input registers

module blm_sample_fanout
    import blm_pkg::*;
(
    input  logic                                                   clk,
    input  logic                                                   rst_n,
    input  logic [CHANNELS*SAMPLES_PER_WORD*SAMPLE_BITS-1:0]       smp_data_in,
    input  logic [CHANNELS-1:0]                                    smp_valid_in,
    input  logic                                                   tim_turn_in,
    input  logic                                                   tim_inject_in,
    output logic [CHANNELS-1:0][SAMPLES_PER_WORD*SAMPLE_BITS-1:0]  smp_data,
    output logic [CHANNELS-1:0]                                    smp_valid,
    output logic                                                   tim_turn,
    output logic                                                   tim_inject
);

    // Register every pin at the edge, with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_data <= '0;
            smp_valid <= '0;
            tim_turn <= 1'b0;
            tim_inject <= 1'b0;
        end else begin
            smp_data <= smp_data_in;
            smp_valid <= smp_valid_in;
            tim_turn <= tim_turn_in;
            tim_inject <= tim_inject_in;
        end
    end

endmodule
