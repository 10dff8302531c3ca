// Coaldale-BLM top level

module blm_top
    import blm_pkg::*;
(
    input  logic          clk_core,
    input  logic          clk_axi,
    input  logic          rst_core_n,
    input  logic          rst_axi_n,

    // Samples and timing, west edge
    input  logic [447:0]  smp_data,
    input  logic [3:0]    smp_valid,
    input  logic          tim_turn,
    input  logic          tim_inject,

    // Readout stream and permits, east edge
    output logic [63:0]   ro_data,
    output logic          ro_valid,
    output logic          ro_last,
    input  logic          ro_ready,
    output logic [3:0]    prm_permit,

    // AXI4-Lite, south edge
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]    s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          s_axi_awvalid,
    output logic          s_axi_awready,
    input  logic [31:0]   s_axi_wdata,
    input  logic [3:0]    s_axi_wstrb,
    input  logic          s_axi_wvalid,
    output logic          s_axi_wready,
    output logic [1:0]    s_axi_bresp,
    output logic          s_axi_bvalid,
    input  logic          s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]    s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          s_axi_arvalid,
    output logic          s_axi_arready,
    output logic [31:0]   s_axi_rdata,
    output logic [1:0]    s_axi_rresp,
    output logic          s_axi_rvalid,
    input  logic          s_axi_rready,

    // Test
    input  logic          scan_en,
    input  logic          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [20:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [20:0]   scan_out
);

    // Resets
    logic                                                   core_reset_request_n;
    logic                                                   core_reset_n;
    // The core samples the AXI reset as a level, the slave uses it as its reset
    /* verilator lint_off SYNCASYNCNET */
    logic                                                   axi_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    logic                                                   permit_clear_n;

    // West-edge registers
    logic [CHANNELS-1:0][SAMPLES_PER_WORD*SAMPLE_BITS-1:0]  sample_data;
    logic [CHANNELS-1:0]                                    sample_valid;
    logic                                                   turn_marker;
    logic                                                   inject_pulse;

    // Slot timer
    logic [SLOT_BITS-1:0]                                   slot_index;
    logic [1:0]                                             slot_phase;
    logic                                                   slot_gap;
    logic                                                   slot_clear;
    logic                                                   dcv_slot_start;
    logic                                                   dcv_turn_start;
    logic                                                   dcv_sure;
    logic                                                   dcv_realign;
    logic [CHANNELS-1:0]                                    dcv_enable;
    logic [CHANNELS-1:0]                                    dcv_accumulate;
    logic                                                   rd_send;
    logic                                                   rd_first;
    logic                                                   rd_last;
    logic                                                   rd_turn_start;
    logic                                                   rd_window_start;
    logic                                                   rd_realign;
    logic                                                   rd_timing_error;
    logic [CHANNELS-1:0]                                    rd_enable;
    logic [15:0]                                            readout_sequence;
    logic [11:0]                                            readout_turns;
    logic [15:0]                                            window_sequence;
    logic                                                   timer_sure;
    logic                                                   timer_unsure;
    logic                                                   timing_error;

    // Partition outputs
    logic [CHANNELS-1:0][31:0]                              cfg_read_data;
    logic [CHANNELS-1:0]                                    dcv_valid;
    logic [CHANNELS-1:0][DECONVOLVED_BITS-1:0]              dcv_value;
    logic [CHANNELS-1:0]                                    dcv_bad;
    logic [CHANNELS-1:0]                                    dcv_ready;
    logic [CHANNELS-1:0]                                    rd_valid;
    logic [CHANNELS-1:0][SUM_BITS-1:0]                      rd_value;

    // History and running sums
    logic                                                   step_valid;
    logic [1:0]                                             step_channel;
    logic [2:0]                                             step_window;
    logic [1:0]                                             step_kind;
    logic [SUM_BITS-1:0]                                    step_value;
    logic                                                   ahead_valid;
    logic [1:0]                                             ahead_channel;
    logic [2:0]                                             ahead_window;
    logic [CHANNELS*WINDOWS-1:0][7:0]                       lengths;
    logic [CHANNELS-1:0][SUM_BITS-1:0]                      turn_sums;
    logic [CHANNELS-1:0]                                    tripped;
    logic [CHANNELS-1:0]                                    baseline_valid;
    logic [CHANNELS-1:0]                                    slot_event;
    logic [31:0]                                            dropped;
    logic [CHANNELS-1:0]                                    permit_next;
    logic [CHANNELS-1:0]                                    status_permits;

    // Registers
    logic                                                   request_toggle;
    logic                                                   request_write;
    logic [15:2]                                            request_address;
    logic [31:0]                                            request_write_data;
    logic [3:0]                                             request_strobe;
    logic                                                   done_toggle;
    logic                                                   response_error;
    logic [31:0]                                            response_read_data;
    logic [CHANNELS-1:0]                                    chan_enable;
    logic [11:0]                                            window_turns;
    logic [7:0]                                             inject_turns;
    logic [CHANNELS-1:0]                                    rearm;
    logic                                                   config_write;
    logic                                                   config_read;
    logic                                                   config_read_done;
    logic [1:0]                                             config_channel;
    logic [2:0]                                             config_window;
    logic [1:0]                                             config_register;
    logic [31:0]                                            config_write_data;
    logic [31:0]                                            config_read_data;
    logic [CHANNELS-1:0]                                    cfg_valid;
    logic                                                   cfg_write;
    logic [2:0]                                             cfg_address;
    logic [31:0]                                            cfg_write_data;
    logic [CHANNELS-1:0]                                    setting_event;
    logic                                                   table_request;
    logic                                                   table_write;
    logic [8:0]                                             table_address;
    logic [15:0]                                            table_write_data;
    logic                                                   table_grant;
    logic                                                   table_read_valid;
    logic [15:0]                                            table_read_data;
    logic                                                   history_request;
    logic [8:0]                                             history_address;
    logic                                                   history_grant;
    logic                                                   history_read_valid;
    logic [63:0]                                            history_read_data;

    // Synchronize the core reset; the core logic follows two cycles later,
    // so that the AXI slave stops taking transfers before it
    blm_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_request_n)
    );

    blm_reset_sync u_core_reset_delay (
        .clk         (clk_core),
        .reset_in_n  (core_reset_request_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    blm_reset_sync u_axi_reset_sync (
        .clk         (clk_axi),
        .reset_in_n  (rst_axi_n),
        .test_mode   (test_mode),
        .reset_out_n (axi_reset_n)
    );

    // Let the raw core reset clear the permits at once
    assign permit_clear_n = core_reset_n & rst_core_n;

    blm_sample_fanout u_sample_fanout (
        .clk           (clk_core),
        .rst_n         (core_reset_n),
        .smp_data_in   (smp_data),
        .smp_valid_in  (smp_valid),
        .tim_turn_in   (tim_turn),
        .tim_inject_in (tim_inject),
        .smp_data      (sample_data),
        .smp_valid     (sample_valid),
        .tim_turn      (turn_marker),
        .tim_inject    (inject_pulse)
    );

    blm_slot_timer u_slot_timer (
        .clk              (clk_core),
        .rst_n            (core_reset_n),
        .tim_turn         (turn_marker),
        .tim_inject       (inject_pulse),
        .window_turns     (window_turns),
        .inject_turns     (inject_turns),
        .chan_enable      (chan_enable),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_grant      (table_grant),
        .table_read_valid (table_read_valid),
        .table_read_data  (table_read_data),
        .slot_index       (slot_index),
        .slot_phase       (slot_phase),
        .slot_gap         (slot_gap),
        .slot_clear       (slot_clear),
        .dcv_slot_start   (dcv_slot_start),
        .dcv_turn_start   (dcv_turn_start),
        .dcv_sure         (dcv_sure),
        .dcv_realign      (dcv_realign),
        .dcv_enable       (dcv_enable),
        .dcv_accumulate   (dcv_accumulate),
        .rd_send          (rd_send),
        .rd_first         (rd_first),
        .rd_last          (rd_last),
        .rd_turn_start    (rd_turn_start),
        .rd_window_start  (rd_window_start),
        .rd_realign       (rd_realign),
        .rd_timing_error  (rd_timing_error),
        .rd_enable        (rd_enable),
        .readout_sequence (readout_sequence),
        .readout_turns    (readout_turns),
        .window_sequence  (window_sequence),
        .sure             (timer_sure),
        .unsure           (timer_unsure),
        .timing_error     (timing_error)
    );

    // Channel partitions
    blm_channel u_channel0 (
        .clk_core       (clk_core),
        .rst_core_n     (core_reset_n),
        .chan_enable    (chan_enable[0]),
        .smp_data       (sample_data[0]),
        .smp_valid      (sample_valid[0]),
        .slot_index     (slot_index),
        .slot_phase     (slot_phase),
        .slot_gap       (slot_gap),
        .slot_clear     (slot_clear),
        .cfg_valid      (cfg_valid[0]),
        .cfg_write      (cfg_write),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_read_data  (cfg_read_data[0]),
        .dcv_valid      (dcv_valid[0]),
        .dcv_value      (dcv_value[0]),
        .dcv_bad        (dcv_bad[0]),
        .dcv_ready      (dcv_ready[0]),
        .rd_valid       (rd_valid[0]),
        .rd_value       (rd_value[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    blm_channel u_channel1 (
        .clk_core       (clk_core),
        .rst_core_n     (core_reset_n),
        .chan_enable    (chan_enable[1]),
        .smp_data       (sample_data[1]),
        .smp_valid      (sample_valid[1]),
        .slot_index     (slot_index),
        .slot_phase     (slot_phase),
        .slot_gap       (slot_gap),
        .slot_clear     (slot_clear),
        .cfg_valid      (cfg_valid[1]),
        .cfg_write      (cfg_write),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_read_data  (cfg_read_data[1]),
        .dcv_valid      (dcv_valid[1]),
        .dcv_value      (dcv_value[1]),
        .dcv_bad        (dcv_bad[1]),
        .dcv_ready      (dcv_ready[1]),
        .rd_valid       (rd_valid[1]),
        .rd_value       (rd_value[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    blm_channel u_channel2 (
        .clk_core       (clk_core),
        .rst_core_n     (core_reset_n),
        .chan_enable    (chan_enable[2]),
        .smp_data       (sample_data[2]),
        .smp_valid      (sample_valid[2]),
        .slot_index     (slot_index),
        .slot_phase     (slot_phase),
        .slot_gap       (slot_gap),
        .slot_clear     (slot_clear),
        .cfg_valid      (cfg_valid[2]),
        .cfg_write      (cfg_write),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_read_data  (cfg_read_data[2]),
        .dcv_valid      (dcv_valid[2]),
        .dcv_value      (dcv_value[2]),
        .dcv_bad        (dcv_bad[2]),
        .dcv_ready      (dcv_ready[2]),
        .rd_valid       (rd_valid[2]),
        .rd_value       (rd_value[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    blm_channel u_channel3 (
        .clk_core       (clk_core),
        .rst_core_n     (core_reset_n),
        .chan_enable    (chan_enable[3]),
        .smp_data       (sample_data[3]),
        .smp_valid      (sample_valid[3]),
        .slot_index     (slot_index),
        .slot_phase     (slot_phase),
        .slot_gap       (slot_gap),
        .slot_clear     (slot_clear),
        .cfg_valid      (cfg_valid[3]),
        .cfg_write      (cfg_write),
        .cfg_address    (cfg_address),
        .cfg_write_data (cfg_write_data),
        .cfg_read_data  (cfg_read_data[3]),
        .dcv_valid      (dcv_valid[3]),
        .dcv_value      (dcv_value[3]),
        .dcv_bad        (dcv_bad[3]),
        .dcv_ready      (dcv_ready[3]),
        .rd_valid       (rd_valid[3]),
        .rd_value       (rd_value[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    // The top's own chains are stitched by the flow
    assign scan_out[20:16] = '0;

    blm_turn_history u_turn_history (
        .clk               (clk_core),
        .rst_n             (core_reset_n),
        .turn_start        (dcv_turn_start),
        .realign           (dcv_realign),
        .lengths           (lengths),
        .turn_sums         (turn_sums),
        .step_valid        (step_valid),
        .step_channel      (step_channel),
        .step_window       (step_window),
        .step_kind         (step_kind),
        .step_value        (step_value),
        .ahead_valid       (ahead_valid),
        .ahead_channel     (ahead_channel),
        .ahead_window      (ahead_window),
        .access_request    (history_request),
        .access_address    (history_address),
        .access_grant      (history_grant),
        .access_read_valid (history_read_valid),
        .access_read_data  (history_read_data)
    );

    blm_running_sums u_running_sums (
        .clk               (clk_core),
        .rst_n             (core_reset_n),
        .permit_clear_n    (permit_clear_n),
        .scan_en           (scan_en),
        .dcv_valid         (dcv_valid),
        .dcv_value         (dcv_value),
        .dcv_bad           (dcv_bad),
        .dcv_ready         (dcv_ready),
        .slot_start        (dcv_slot_start),
        .turn_start        (dcv_turn_start),
        .sure              (dcv_sure),
        .realign           (dcv_realign),
        .enable            (dcv_enable),
        .accumulate        (dcv_accumulate),
        .unsure            (timer_unsure),
        .chan_enable       (chan_enable),
        .rearm             (rearm),
        .config_write      (config_write),
        .config_read       (config_read),
        .config_channel    (config_channel),
        .config_window     (config_window),
        .config_register   (config_register),
        .config_write_data (config_write_data),
        .config_read_done  (config_read_done),
        .config_read_data  (config_read_data),
        .step_valid        (step_valid),
        .step_channel      (step_channel),
        .step_window       (step_window),
        .step_kind         (step_kind),
        .step_value        (step_value),
        .ahead_valid       (ahead_valid),
        .ahead_channel     (ahead_channel),
        .ahead_window      (ahead_window),
        .lengths           (lengths),
        .turn_sums         (turn_sums),
        .prm_permit        (prm_permit),
        .permit_next       (permit_next),
        .tripped           (tripped),
        .baseline_valid    (baseline_valid),
        .slot_event        (slot_event)
    );

    // Copy the permits for STATUS. The copy has the permits' next state but
    // only the synchronized reset, so that no register samples a change
    // launched by the raw clear of prm_permit.
    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_permits <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_enable[c]) begin
                    status_permits[c] <= permit_next[c];
                end
            end
        end
    end

    blm_readout u_readout (
        .clk              (clk_core),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .rd_valid         (rd_valid),
        .rd_value         (rd_value),
        .send             (rd_send),
        .first            (rd_first),
        .last             (rd_last),
        .turn_start       (rd_turn_start),
        .window_start     (rd_window_start),
        .enable           (rd_enable),
        .readout_sequence (readout_sequence),
        .readout_turns    (readout_turns),
        .realign          (rd_realign),
        .chan_enable      (chan_enable),
        .slot_event       (slot_event),
        .setting_event    (setting_event),
        .timing_error     (rd_timing_error),
        .ro_data          (ro_data),
        .ro_valid         (ro_valid),
        .ro_last          (ro_last),
        .ro_ready         (ro_ready),
        .dropped          (dropped)
    );

    blm_axi_slave u_axi_slave (
        .clk                  (clk_axi),
        .rst_n                (axi_reset_n),
        .core_reset_request_n (core_reset_request_n),
        .s_axi_awaddr         (s_axi_awaddr[15:2]),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr[15:2]),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .request_toggle       (request_toggle),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_write_data   (request_write_data),
        .request_strobe       (request_strobe),
        .done_toggle          (done_toggle),
        .response_error       (response_error),
        .response_read_data   (response_read_data)
    );

    blm_registers u_registers (
        .clk                  (clk_core),
        .rst_n                (core_reset_n),
        .core_reset_request_n (core_reset_request_n),
        .axi_reset_n          (axi_reset_n),
        .request_toggle       (request_toggle),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_write_data   (request_write_data),
        .request_strobe       (request_strobe),
        .done_toggle          (done_toggle),
        .response_error       (response_error),
        .response_read_data   (response_read_data),
        .chan_enable          (chan_enable),
        .window_turns         (window_turns),
        .inject_turns         (inject_turns),
        .rearm                (rearm),
        .sure                 (timer_sure),
        .timing_error         (timing_error),
        .permits              (status_permits),
        .tripped              (tripped),
        .baseline_valid       (baseline_valid),
        .dropped              (dropped),
        .window_sequence      (window_sequence),
        .config_write         (config_write),
        .config_read          (config_read),
        .config_channel       (config_channel),
        .config_window        (config_window),
        .config_register      (config_register),
        .config_write_data    (config_write_data),
        .config_read_done     (config_read_done),
        .config_read_data     (config_read_data),
        .cfg_valid            (cfg_valid),
        .cfg_write            (cfg_write),
        .cfg_address          (cfg_address),
        .cfg_write_data       (cfg_write_data),
        .cfg_read_data        (cfg_read_data),
        .setting_event        (setting_event),
        .table_request        (table_request),
        .table_write          (table_write),
        .table_address        (table_address),
        .table_write_data     (table_write_data),
        .table_grant          (table_grant),
        .table_read_valid     (table_read_valid),
        .table_read_data      (table_read_data),
        .history_request      (history_request),
        .history_address      (history_address),
        .history_grant        (history_grant),
        .history_read_valid   (history_read_valid),
        .history_read_data    (history_read_data)
    );

endmodule
