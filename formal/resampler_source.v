// ------------------------------------------------------------
// resampler_source.v : sample stream, configuration and resampler cut
// ------------------------------------------------------------

module resampler_source (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    input  wire [11:0] smp_data,
    input  wire        smp_sot,
    input  wire        smp_sof,

    input  wire        acc_valid,
    input  wire        acc_we,
    input  wire [7:0]  acc_addr,
    input  wire [31:0] acc_wdata,

    output wire        even_p0_en,
    output wire        even_p0_we,
    output wire [3:0]  even_p0_wmask,
    output wire [8:0]  even_p0_addr,
    output wire [31:0] even_p0_wdata,
    output wire        odd_p0_en,
    output wire        odd_p0_we,
    output wire [3:0]  odd_p0_wmask,
    output wire [8:0]  odd_p0_addr,
    output wire [31:0] odd_p0_wdata,
    output wire        prev_p1_en,
    output wire [8:0]  prev_p1_addr,
    input  wire [31:0] even_p1_rdata,
    input  wire [31:0] odd_p1_rdata,

    output wire        pix_valid,
    output wire [11:0] pix_data,
    output wire [10:0] pix_col,
    output wire [12:0] pix_row,
    output wire        row_done,
    output wire [11:0] row_cols,
    output wire        field_mark,
    output wire        short_row_pulse
);

    wire        field_start;
    wire        long_turn_pulse;
    wire        overrun_pulse;
    wire        in_field;

    wire [11:0] cfg_turn_samples;
    wire [13:0] cfg_field_turns;
    wire [11:0] cfg_grid_cols;
    wire [27:0] cfg_arc_start;
    wire [19:0] cfg_arc_step;
    wire [15:0] cfg_rad_start;
    wire [15:0] cfg_rad_step;

    wire        smp_take;
    wire        smp_first;
    wire        smp_field;
    wire        smp_turn_end;
    wire [11:0] smp_index;
    wire [11:0] smp_value;
    wire [11:0] turn_count;
    wire [12:0] turn_index;
    wire        last_turn;

    // Drops and the read-back do not reach the resampler
    config_regs #(
        .KCOLS (7)
    ) u_config (
        .clk              (clk),
        .rst_n            (rst_n),
        .acc_valid        (acc_valid),
        .acc_we           (acc_we),
        .acc_addr         (acc_addr),
        .acc_wdata        (acc_wdata),
        .acc_rdata        (),
        .field_start      (field_start),
        .short_row_pulse  (short_row_pulse),
        .long_turn_pulse  (long_turn_pulse),
        .overrun_pulse    (overrun_pulse),
        .drop_count       (2'd0),
        .in_field         (in_field),
        .cfg_turn_samples (cfg_turn_samples),
        .cfg_field_turns  (cfg_field_turns),
        .cfg_grid_cols    (cfg_grid_cols),
        .cfg_arc_start    (cfg_arc_start),
        .cfg_arc_step     (cfg_arc_step),
        .cfg_rad_start    (cfg_rad_start),
        .cfg_rad_step     (cfg_rad_step),
        .cfg_noise_init   (),
        .cfg_noise_shift  (),
        .cfg_thr_mult     (),
        .cfg_pit_coef     (),
        .cfg_bump_coef    ()
    );

    sample_in u_sample_in (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_valid        (smp_valid),
        .smp_data         (smp_data),
        .smp_sot          (smp_sot),
        .smp_sof          (smp_sof),
        .cfg_turn_samples (cfg_turn_samples),
        .cfg_field_turns  (cfg_field_turns),
        .field_start      (field_start),
        .long_turn_pulse  (long_turn_pulse),
        .overrun_pulse    (overrun_pulse),
        .in_field         (in_field),
        .smp_take         (smp_take),
        .smp_first        (smp_first),
        .smp_field        (smp_field),
        .smp_turn_end     (smp_turn_end),
        .smp_index        (smp_index),
        .smp_value        (smp_value),
        .turn_count       (turn_count),
        .turn_index       (turn_index),
        .last_turn        (last_turn)
    );

    resampler u_resampler (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_take         (smp_take),
        .smp_first        (smp_first),
        .smp_field        (smp_field),
        .smp_turn_end     (smp_turn_end),
        .smp_index        (smp_index),
        .smp_value        (smp_value),
        .turn_count       (turn_count),
        .turn_index       (turn_index),
        .last_turn        (last_turn),
        .cfg_turn_samples (cfg_turn_samples),
        .cfg_grid_cols    (cfg_grid_cols),
        .cfg_arc_start    (cfg_arc_start),
        .cfg_arc_step     (cfg_arc_step),
        .cfg_rad_start    (cfg_rad_start),
        .cfg_rad_step     (cfg_rad_step),
        .even_p0_en       (even_p0_en),
        .even_p0_we       (even_p0_we),
        .even_p0_wmask    (even_p0_wmask),
        .even_p0_addr     (even_p0_addr),
        .even_p0_wdata    (even_p0_wdata),
        .odd_p0_en        (odd_p0_en),
        .odd_p0_we        (odd_p0_we),
        .odd_p0_wmask     (odd_p0_wmask),
        .odd_p0_addr      (odd_p0_addr),
        .odd_p0_wdata     (odd_p0_wdata),
        .prev_p1_en       (prev_p1_en),
        .prev_p1_addr     (prev_p1_addr),
        .even_p1_rdata    (even_p1_rdata),
        .odd_p1_rdata     (odd_p1_rdata),
        .pix_valid        (pix_valid),
        .pix_data         (pix_data),
        .pix_col          (pix_col),
        .pix_row          (pix_row),
        .row_done         (row_done),
        .row_cols         (row_cols),
        .field_mark       (field_mark),
        .short_row_pulse  (short_row_pulse)
    );

endmodule
