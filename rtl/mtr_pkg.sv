// Shared types and sizes

package mtr_pkg;

    // The testbenches size their frames with these.
    // verilator lint_off UNUSEDPARAM
    localparam int FRAME_WORDS   = 512;
    localparam int BINS          = 256;
    // verilator lint_on UNUSEDPARAM
    localparam int TRACK_LATENCY = 20;

    // per-frame decisions, taken at the frame's first word and carried with it
    typedef struct packed {
        logic [1:0]  epoch;
        logic        warm;
        logic        acquire;
        logic        accumulate;
        logic        first;
        logic        last;
        logic        ref_lane;
        logic [3:0]  gain_phase;
        logic [3:0]  gain_rate;
        logic [7:0]  fft_scale;
        logic [15:0] number;
    } frame_tag_t;

endpackage
