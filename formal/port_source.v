// ------------------------------------------------------------
// port_source.v : register port, configuration and reset cut
// ------------------------------------------------------------

module port_source #(
    parameter KCOLS = 7
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      reg_clk,
    input  wire                      reg_rst_n,
    input  wire                      scan_mode,

    input  wire                      reg_req,
    input  wire                      reg_we,
    input  wire [7:0]                reg_addr,
    input  wire [31:0]               reg_wdata,
    output wire                      reg_ack,
    output wire [31:0]               reg_rdata,

    input  wire                      field_start,
    input  wire                      short_row_pulse,
    input  wire                      long_turn_pulse,
    input  wire                      overrun_pulse,
    input  wire [1:0]                drop_count,
    input  wire                      in_field,

    output wire                      core_rst_n,
    output wire                      port_rst_n,
    output wire [11:0]               cfg_turn_samples,
    output wire [13:0]               cfg_field_turns,
    output wire [11:0]               cfg_grid_cols,
    output wire [27:0]               cfg_arc_start,
    output wire [19:0]               cfg_arc_step,
    output wire [15:0]               cfg_rad_start,
    output wire [15:0]               cfg_rad_step,
    output wire [15:0]               cfg_noise_init,
    output wire [2:0]                cfg_noise_shift,
    output wire [11:0]               cfg_thr_mult,
    output wire [24*(KCOLS/2+1)-1:0] cfg_pit_coef,
    output wire [24*(KCOLS/2+1)-1:0] cfg_bump_coef
);

    wire        acc_valid;
    wire        acc_we;
    wire [7:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;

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

endmodule
