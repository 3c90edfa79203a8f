// ------------------------------------------------------------
// window_source.v : row window and noise estimator cut
// ------------------------------------------------------------

module window_source #(
    parameter KCOLS = 7
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                pix_valid,
    input  wire [11:0]         pix_data,
    input  wire [10:0]         pix_col,
    input  wire [12:0]         pix_row,
    input  wire                row_done,
    input  wire [11:0]         row_cols,
    input  wire                field_mark,

    output wire                row_en,
    output wire                row_we,
    output wire [8:0]          row_addr,
    output wire [191:0]        row_wdata,
    input  wire [191:0]        row_rdata,

    output wire                noise_en,
    output wire                noise_we,
    output wire [8:0]          noise_addr,
    output wire [63:0]         noise_wdata,
    input  wire [63:0]         noise_rdata,

    input  wire [15:0]         cfg_noise_init,
    input  wire [2:0]          cfg_noise_shift,

    output wire                win_valid,
    output wire                win_mark,
    output wire [12:0]         win_row,
    output wire [10:0]         win_col,
    output wire [60*KCOLS-1:0] win_pixels,
    output wire [15:0]         noise_centre
);

    wire        px_valid;
    wire        px_init;
    wire        px_row_one;
    wire [1:0]  px_slot;
    wire        px_group_zero;
    wire [11:0] px_data;
    wire [11:0] px_up1;
    wire [11:0] px_up2;

    row_window #(
        .KCOLS (KCOLS)
    ) u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_mode     (1'b0),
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

    noise_estimator #(
        .KCOLS (KCOLS)
    ) u_noise (
        .clk             (clk),
        .rst_n           (rst_n),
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

endmodule
