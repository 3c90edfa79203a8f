// ------------------------------------------------------------
// defect_detector.v : spiral-scan surface-defect detector top
// ------------------------------------------------------------

module defect_detector #(
    parameter KCOLS = 7
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    input  wire [11:0] smp_data,
    input  wire        smp_sot,
    input  wire        smp_sof,

    output wire        evt_valid,
    output wire [63:0] evt_data,
    input  wire        evt_ready,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam CBITS = 24 * (KCOLS / 2 + 1);

    // Chains are stitched in the layout flow, which drives scan_out there
    assign scan_out = 8'd0;

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------
    wire core_rst_n;
    wire port_rst_n;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_rst_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (port_rst_n)
    );

    // ------------------------------------------------------------
    // Register port and configuration
    // ------------------------------------------------------------
    wire             acc_valid;
    wire             acc_we;
    wire [7:0]       acc_addr;
    wire [31:0]      acc_wdata;
    wire [31:0]      acc_rdata;

    wire             field_start;
    wire             short_row_pulse;
    wire             long_turn_pulse;
    wire             overrun_pulse;
    wire             in_field;
    wire [1:0]       drop_count;

    wire [11:0]      cfg_turn_samples;
    wire [13:0]      cfg_field_turns;
    wire [11:0]      cfg_grid_cols;
    wire [27:0]      cfg_arc_start;
    wire [19:0]      cfg_arc_step;
    wire [15:0]      cfg_rad_start;
    wire [15:0]      cfg_rad_step;
    wire [15:0]      cfg_noise_init;
    wire [2:0]       cfg_noise_shift;
    wire [11:0]      cfg_thr_mult;
    wire [CBITS-1:0] cfg_pit_coef;
    wire [CBITS-1:0] cfg_bump_coef;

    reg_bridge u_reg_bridge (
        .reg_clk   (reg_clk),
        .reg_rst_n (port_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk       (clk),
        .rst_n     (core_rst_n),
        .acc_valid (acc_valid),
        .acc_we    (acc_we),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .acc_rdata (acc_rdata)
    );

    config_regs #(
        .KCOLS (KCOLS)
    ) u_config_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .acc_valid        (acc_valid),
        .acc_we           (acc_we),
        .acc_addr         (acc_addr),
        .acc_wdata        (acc_wdata),
        .acc_rdata        (acc_rdata),
        .field_start      (field_start),
        .short_row_pulse  (short_row_pulse),
        .long_turn_pulse  (long_turn_pulse),
        .overrun_pulse    (overrun_pulse),
        .drop_count       (drop_count),
        .in_field         (in_field),
        .cfg_turn_samples (cfg_turn_samples),
        .cfg_field_turns  (cfg_field_turns),
        .cfg_grid_cols    (cfg_grid_cols),
        .cfg_arc_start    (cfg_arc_start),
        .cfg_arc_step     (cfg_arc_step),
        .cfg_rad_start    (cfg_rad_start),
        .cfg_rad_step     (cfg_rad_step),
        .cfg_noise_init   (cfg_noise_init),
        .cfg_noise_shift  (cfg_noise_shift),
        .cfg_thr_mult     (cfg_thr_mult),
        .cfg_pit_coef     (cfg_pit_coef),
        .cfg_bump_coef    (cfg_bump_coef)
    );

    // ------------------------------------------------------------
    // Sample stream and resampler
    // ------------------------------------------------------------
    wire        smp_take;
    wire        smp_first;
    wire        smp_field;
    wire        smp_turn_end;
    wire [11:0] smp_index;
    wire [11:0] smp_value;
    wire [11:0] turn_count;
    wire [12:0] turn_index;
    wire        last_turn;

    wire        even_p0_en;
    wire        even_p0_we;
    wire [3:0]  even_p0_wmask;
    wire [8:0]  even_p0_addr;
    wire [31:0] even_p0_wdata;
    wire        odd_p0_en;
    wire        odd_p0_we;
    wire [3:0]  odd_p0_wmask;
    wire [8:0]  odd_p0_addr;
    wire [31:0] odd_p0_wdata;
    wire        prev_p1_en;
    wire [8:0]  prev_p1_addr;
    wire [31:0] even_p1_rdata;
    wire [31:0] odd_p1_rdata;

    wire        pix_valid;
    wire [11:0] pix_data;
    wire [10:0] pix_col;
    wire [12:0] pix_row;
    wire        row_done;
    wire [11:0] row_cols;
    wire        field_mark;

    sample_in u_sample_in (
        .clk              (clk),
        .rst_n            (core_rst_n),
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
        .rst_n            (core_rst_n),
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

    // ------------------------------------------------------------
    // Previous-turn memories
    // ------------------------------------------------------------
    // Port 0 only writes samples, so its read data is left open
    sram_512x32 u_prev_even (
        .clk      (clk),
        .p0_en    (even_p0_en),
        .p0_we    (even_p0_we),
        .p0_wmask (even_p0_wmask),
        .p0_addr  (even_p0_addr),
        .p0_wdata (even_p0_wdata),
        .p0_rdata (),
        .p1_en    (prev_p1_en),
        .p1_addr  (prev_p1_addr),
        .p1_rdata (even_p1_rdata)
    );

    sram_512x32 u_prev_odd (
        .clk      (clk),
        .p0_en    (odd_p0_en),
        .p0_we    (odd_p0_we),
        .p0_wmask (odd_p0_wmask),
        .p0_addr  (odd_p0_addr),
        .p0_wdata (odd_p0_wdata),
        .p0_rdata (),
        .p1_en    (prev_p1_en),
        .p1_addr  (prev_p1_addr),
        .p1_rdata (odd_p1_rdata)
    );

    // ------------------------------------------------------------
    // Row window
    // ------------------------------------------------------------
    wire                row_en;
    wire                row_we;
    wire [8:0]          row_addr;
    wire [191:0]        row_wdata;
    wire [191:0]        row_rdata;

    wire                win_valid;
    wire                win_mark;
    wire [12:0]         win_row;
    wire [10:0]         win_col;
    wire [60*KCOLS-1:0] win_pixels;

    wire                px_valid;
    wire                px_init;
    wire                px_row_one;
    wire [1:0]          px_slot;
    wire                px_group_zero;
    wire [11:0]         px_data;
    wire [11:0]         px_up1;
    wire [11:0]         px_up2;

    row_window #(
        .KCOLS (KCOLS)
    ) u_row_window (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_mode     (scan_mode),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_col       (pix_col),
        .pix_row       (pix_row),
        .row_done      (row_done),
        .row_cols      (row_cols),
        .field_mark    (field_mark),
        .row_en        (row_en),
        .row_we        (row_we),
        .row_addr      (row_addr),
        .row_wdata     (row_wdata),
        .row_rdata     (row_rdata),
        .win_valid     (win_valid),
        .win_mark      (win_mark),
        .win_row       (win_row),
        .win_col       (win_col),
        .win_pixels    (win_pixels),
        .px_valid      (px_valid),
        .px_init       (px_init),
        .px_row_one    (px_row_one),
        .px_slot       (px_slot),
        .px_group_zero (px_group_zero),
        .px_data       (px_data),
        .px_up1        (px_up1),
        .px_up2        (px_up2)
    );

    // ------------------------------------------------------------
    // Row-buffer memories
    // ------------------------------------------------------------
    sram_512x32 u_row0 (
        .clk      (clk),
        .p0_en    (row_en),
        .p0_we    (row_we),
        .p0_wmask (4'hF),
        .p0_addr  (row_addr),
        .p0_wdata (row_wdata[31:0]),
        .p0_rdata (row_rdata[31:0]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    sram_512x32 u_row1 (
        .clk      (clk),
        .p0_en    (row_en),
        .p0_we    (row_we),
        .p0_wmask (4'hF),
        .p0_addr  (row_addr),
        .p0_wdata (row_wdata[63:32]),
        .p0_rdata (row_rdata[63:32]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    sram_512x32 u_row2 (
        .clk      (clk),
        .p0_en    (row_en),
        .p0_we    (row_we),
        .p0_wmask (4'hF),
        .p0_addr  (row_addr),
        .p0_wdata (row_wdata[95:64]),
        .p0_rdata (row_rdata[95:64]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    sram_512x32 u_row3 (
        .clk      (clk),
        .p0_en    (row_en),
        .p0_we    (row_we),
        .p0_wmask (4'hF),
        .p0_addr  (row_addr),
        .p0_wdata (row_wdata[127:96]),
        .p0_rdata (row_rdata[127:96]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    sram_512x32 u_row4 (
        .clk      (clk),
        .p0_en    (row_en),
        .p0_we    (row_we),
        .p0_wmask (4'hF),
        .p0_addr  (row_addr),
        .p0_wdata (row_wdata[159:128]),
        .p0_rdata (row_rdata[159:128]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    sram_512x32 u_row5 (
        .clk      (clk),
        .p0_en    (row_en),
        .p0_we    (row_we),
        .p0_wmask (4'hF),
        .p0_addr  (row_addr),
        .p0_wdata (row_wdata[191:160]),
        .p0_rdata (row_rdata[191:160]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    // ------------------------------------------------------------
    // Kernels
    // ------------------------------------------------------------
    wire signed [25:0] pit_response;
    wire signed [25:0] bump_response;

    kernel #(
        .KCOLS (KCOLS)
    ) u_kernel_pit (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .win_valid  (win_valid),
        .win_mark   (win_mark),
        .win_pixels (win_pixels),
        .cfg_coef   (cfg_pit_coef),
        .response   (pit_response)
    );

    kernel #(
        .KCOLS (KCOLS)
    ) u_kernel_bump (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .win_valid  (win_valid),
        .win_mark   (win_mark),
        .win_pixels (win_pixels),
        .cfg_coef   (cfg_bump_coef),
        .response   (bump_response)
    );

    // ------------------------------------------------------------
    // Noise estimator and its memories
    // ------------------------------------------------------------
    wire        noise_en;
    wire        noise_we;
    wire [8:0]  noise_addr;
    wire [63:0] noise_wdata;
    wire [63:0] noise_rdata;
    wire [15:0] noise_centre;

    noise_estimator #(
        .KCOLS (KCOLS)
    ) u_noise_estimator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .px_valid        (px_valid),
        .px_init         (px_init),
        .px_row_one      (px_row_one),
        .px_slot         (px_slot),
        .px_group_zero   (px_group_zero),
        .px_data         (px_data),
        .px_up1          (px_up1),
        .px_up2          (px_up2),
        .win_mark        (win_mark),
        .row_en          (row_en),
        .row_we          (row_we),
        .row_addr        (row_addr),
        .cfg_noise_init  (cfg_noise_init),
        .cfg_noise_shift (cfg_noise_shift),
        .noise_en        (noise_en),
        .noise_we        (noise_we),
        .noise_addr      (noise_addr),
        .noise_wdata     (noise_wdata),
        .noise_rdata     (noise_rdata),
        .noise_centre    (noise_centre)
    );

    sram_512x32 u_noise0 (
        .clk      (clk),
        .p0_en    (noise_en),
        .p0_we    (noise_we),
        .p0_wmask (4'hF),
        .p0_addr  (noise_addr),
        .p0_wdata (noise_wdata[31:0]),
        .p0_rdata (noise_rdata[31:0]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    sram_512x32 u_noise1 (
        .clk      (clk),
        .p0_en    (noise_en),
        .p0_we    (noise_we),
        .p0_wmask (4'hF),
        .p0_addr  (noise_addr),
        .p0_wdata (noise_wdata[63:32]),
        .p0_rdata (noise_rdata[63:32]),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    // ------------------------------------------------------------
    // Threshold, records and event FIFO
    // ------------------------------------------------------------
    wire        pit_hit;
    wire        pit_positive;
    wire [21:0] pit_magnitude;
    wire        bump_hit;
    wire        bump_positive;
    wire [21:0] bump_magnitude;
    wire [15:0] rec_noise;
    wire [12:0] rec_row;
    wire [10:0] rec_col;

    wire        pit_valid;
    wire [63:0] pit_record;
    wire        bump_valid;
    wire [63:0] bump_record;

    threshold u_threshold (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .win_valid      (win_valid),
        .win_mark       (win_mark),
        .win_row        (win_row),
        .win_col        (win_col),
        .noise_centre   (noise_centre),
        .pit_response   (pit_response),
        .bump_response  (bump_response),
        .cfg_thr_mult   (cfg_thr_mult),
        .pit_hit        (pit_hit),
        .pit_positive   (pit_positive),
        .pit_magnitude  (pit_magnitude),
        .bump_hit       (bump_hit),
        .bump_positive  (bump_positive),
        .bump_magnitude (bump_magnitude),
        .rec_noise      (rec_noise),
        .rec_row        (rec_row),
        .rec_col        (rec_col)
    );

    record_packer u_record_packer (
        .pit_hit        (pit_hit),
        .pit_positive   (pit_positive),
        .pit_magnitude  (pit_magnitude),
        .bump_hit       (bump_hit),
        .bump_positive  (bump_positive),
        .bump_magnitude (bump_magnitude),
        .rec_noise      (rec_noise),
        .rec_row        (rec_row),
        .rec_col        (rec_col),
        .pit_valid      (pit_valid),
        .pit_record     (pit_record),
        .bump_valid     (bump_valid),
        .bump_record    (bump_record)
    );

    event_fifo u_event_fifo (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .pit_valid   (pit_valid),
        .pit_record  (pit_record),
        .bump_valid  (bump_valid),
        .bump_record (bump_record),
        .evt_valid   (evt_valid),
        .evt_data    (evt_data),
        .evt_ready   (evt_ready),
        .drop_count  (drop_count),
        .fifo_empty  ()
    );

endmodule
