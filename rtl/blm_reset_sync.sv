// Reset synchronizer

module blm_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [1:0] stages;

    // Sample the raw reset in both directions, so that it asserts and
    // releases on a clock edge of this domain
    always_ff @(posedge clk) begin
        stages <= {stages[0], reset_in_n};
    end

    // Bypass in test mode so that scan controls the reset directly
    assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
