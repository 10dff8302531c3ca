// Channel partition

module blm_channel
    import blm_pkg::*;
(
    input  logic                                     clk_core,
    input  logic                                     rst_core_n,
    input  logic                                     chan_enable,
    input  logic [SAMPLES_PER_WORD*SAMPLE_BITS-1:0]  smp_data,
    input  logic                                     smp_valid,
    input  logic [SLOT_BITS-1:0]                     slot_index,
    input  logic [1:0]                               slot_phase,
    input  logic                                     slot_gap,
    input  logic                                     slot_clear,
    input  logic                                     cfg_valid,
    input  logic                                     cfg_write,
    input  logic [2:0]                               cfg_address,
    input  logic [31:0]                              cfg_write_data,
    output logic [31:0]                              cfg_read_data,
    output logic                                     dcv_valid,
    output logic [DECONVOLVED_BITS-1:0]              dcv_value,
    output logic                                     dcv_bad,
    output logic                                     dcv_ready,
    output logic                                     rd_valid,
    output logic [SUM_BITS-1:0]                      rd_value,
    input  logic                                     scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]                               scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]                               scan_out
);

    logic                                          gated_clk;
    logic                                          enable;
    logic                                          restart;
    logic [4:0]                                    phase;
    logic [TAPS-1:0][15:0]                         coefficient;
    logic [3:0]                                    baseline_shift;
    logic [19:0]                                   baseline;
    logic                                          baseline_valid;
    logic [SAMPLES_PER_WORD-1:0][SAMPLE_BITS-1:0]  word;
    logic                                          word_valid;
    logic [SLOT_BITS-1:0]                          word_slot;
    logic [1:0]                                    word_phase;
    logic                                          word_gap;
    logic                                          word_clear;
    logic [SAMPLES_PER_WORD-1:0][SAMPLE_BITS:0]    difference;
    logic                                          difference_valid;
    logic                                          difference_ready;
    logic signed [INTEGRAL_BITS-1:0]               integral;
    logic [SLOT_BITS-1:0]                          integral_slot;
    logic                                          integral_clear;
    logic                                          integral_bad;
    logic                                          integral_ready;
    logic [1:0]                                    grid_phase;
    logic [3:0][8:0]                               bank_address;
    logic [3:0][20:0]                              bank_update;
    logic [3:0]                                    bank_clear;
    logic [3:0]                                    bank_forward;
    logic [3:0][SUM_BITS-1:0]                      bank_read_data;

    // Chains are stitched by the flow
    assign scan_out = '0;

    // Channel registers, on the free-running clock
    blm_channel_registers u_registers (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .chan_enable    (chan_enable),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_read_data  (cfg_read_data),
        .baseline       (baseline),
        .baseline_valid (baseline_valid),
        .enable         (enable),
        .restart        (restart),
        .phase          (phase),
        .coefficient    (coefficient),
        .baseline_shift (baseline_shift)
    );

    // Root clock gate of the datapath and the banks
    blm_clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    blm_sample_input u_sample_input (
        .clk        (gated_clk),
        .rst_n      (rst_core_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .slot_index (slot_index),
        .slot_phase (slot_phase),
        .slot_gap   (slot_gap),
        .slot_clear (slot_clear),
        .word       (word),
        .word_valid (word_valid),
        .word_slot  (word_slot),
        .word_phase (word_phase),
        .word_gap   (word_gap),
        .word_clear (word_clear)
    );

    blm_baseline u_baseline (
        .clk              (gated_clk),
        .rst_n            (rst_core_n),
        .restart          (restart),
        .shift            (baseline_shift),
        .word             (word),
        .word_valid       (word_valid),
        .word_gap         (word_gap),
        .difference       (difference),
        .difference_valid (difference_valid),
        .difference_ready (difference_ready),
        .baseline         (baseline),
        .baseline_valid   (baseline_valid)
    );

    blm_slot_integrator u_slot_integrator (
        .clk              (gated_clk),
        .rst_n            (rst_core_n),
        .restart          (restart),
        .phase            (phase),
        .difference       (difference),
        .difference_valid (difference_valid),
        .difference_ready (difference_ready),
        .word_slot        (word_slot),
        .word_phase       (word_phase),
        .word_clear       (word_clear),
        .integral         (integral),
        .integral_slot    (integral_slot),
        .integral_clear   (integral_clear),
        .integral_bad     (integral_bad),
        .integral_ready   (integral_ready),
        .grid_phase       (grid_phase)
    );

    blm_deconvolver u_deconvolver (
        .clk            (gated_clk),
        .clk_core       (clk_core),
        .rst_n          (rst_core_n),
        .enable         (enable),
        .restart        (restart),
        .coefficient    (coefficient),
        .integral       (integral),
        .integral_slot  (integral_slot),
        .integral_clear (integral_clear),
        .integral_bad   (integral_bad),
        .integral_ready (integral_ready),
        .grid_phase     (grid_phase),
        .dcv_valid      (dcv_valid),
        .dcv_value      (dcv_value),
        .dcv_bad        (dcv_bad),
        .dcv_ready      (dcv_ready),
        .bank_address   (bank_address),
        .bank_update    (bank_update),
        .bank_clear     (bank_clear),
        .bank_forward   (bank_forward)
    );

    // Bank b holds the slots s with s mod 4 = b
    for (genvar b = 0; b < 4; b++) begin : g_bank
        blm_bank u_bank (
            .clk        (gated_clk),
            .rst_n      (rst_core_n),
            .grid_phase (grid_phase),
            .address    (bank_address[b]),
            .update     (bank_update[b]),
            .clear      (bank_clear[b]),
            .forward    (bank_forward[b]),
            .read_data  (bank_read_data[b])
        );
    end

    blm_channel_readout u_readout (
        .clk            (gated_clk),
        .clk_core       (clk_core),
        .rst_n          (rst_core_n),
        .enable         (enable),
        .grid_phase     (grid_phase),
        .bank_read_data (bank_read_data),
        .bank_clear     (bank_clear),
        .rd_valid       (rd_valid),
        .rd_value       (rd_value)
    );

endmodule
