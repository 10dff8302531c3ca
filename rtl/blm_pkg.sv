// Shared sizes and latencies

package blm_pkg;

    // Deconvolution taps, 1 to 3
    localparam int TAPS = 3;

    // Turn and slot grid
    localparam int SLOTS = 2048;
    localparam int SLOT_BITS = 11;
    localparam int WORDS_PER_SLOT = 3;
    localparam int SAMPLES_PER_WORD = 8;
    localparam int SAMPLE_BITS = 14;
    localparam int CHANNELS = 4;
    localparam int WINDOWS = 6;

    // Datapath widths
    localparam int INTEGRAL_BITS = 20;
    localparam int DECONVOLVED_BITS = 22;
    localparam int SUM_BITS = 32;
    localparam int WINDOW_SUM_BITS = 40;

    // Partition latencies in clk_core cycles, from slot s phase 0 at the
    // partition inputs to dcv_valid of slot s, and from slot t-3 phase 0
    // to rd_valid of entry t
    localparam int DCV_LATENCY = 10;
    localparam int RD_LATENCY = 13;

endpackage
