// ------------------------------------------------------------
// record_source.v : threshold and record packer cut
// ------------------------------------------------------------

module record_source (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               win_valid,
    input  wire               win_mark,
    input  wire [12:0]        win_row,
    input  wire [10:0]        win_col,
    input  wire [15:0]        noise_centre,
    input  wire signed [25:0] pit_response,
    input  wire signed [25:0] bump_response,
    input  wire [11:0]        cfg_thr_mult,
    output wire               pit_valid,
    output wire [63:0]        pit_record,
    output wire               bump_valid,
    output wire [63:0]        bump_record
);

    wire        pit_hit;
    wire        pit_positive;
    wire [21:0] pit_magnitude;
    wire        bump_hit;
    wire        bump_positive;
    wire [21:0] bump_magnitude;
    wire [15:0] rec_noise;
    wire [12:0] rec_row;
    wire [10:0] rec_col;

    threshold u_threshold (
        .clk            (clk),
        .rst_n          (rst_n),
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

endmodule
