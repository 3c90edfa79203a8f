// ------------------------------------------------------------
// source_miter.sv : records of original and mutant threshold
// ------------------------------------------------------------

module source_miter (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               win_valid,
    input  wire               win_mark,
    input  wire [12:0]        win_row,
    input  wire [10:0]        win_col,
    input  wire [15:0]        noise_centre,
    input  wire signed [25:0] pit_response,
    input  wire signed [25:0] bump_response,
    input  wire [11:0]        cfg_thr_mult
);

    // Reset held in the first cycle
    reg  started = 1'b0;
    wire reset_n = rst_n && started;

    always @(posedge clk)
        started <= 1'b1;

    wire        gold_pit_valid;
    wire [63:0] gold_pit_record;
    wire        gold_bump_valid;
    wire [63:0] gold_bump_record;
    wire        gate_pit_valid;
    wire [63:0] gate_pit_record;
    wire        gate_bump_valid;
    wire [63:0] gate_bump_record;

    gold u_gold (
        .clk           (clk),
        .rst_n         (reset_n),
        .win_valid     (win_valid),
        .win_mark      (win_mark),
        .win_row       (win_row),
        .win_col       (win_col),
        .noise_centre  (noise_centre),
        .pit_response  (pit_response),
        .bump_response (bump_response),
        .cfg_thr_mult  (cfg_thr_mult),
        .pit_valid     (gold_pit_valid),
        .pit_record    (gold_pit_record),
        .bump_valid    (gold_bump_valid),
        .bump_record   (gold_bump_record)
    );

    gate u_gate (
        .clk           (clk),
        .rst_n         (reset_n),
        .win_valid     (win_valid),
        .win_mark      (win_mark),
        .win_row       (win_row),
        .win_col       (win_col),
        .noise_centre  (noise_centre),
        .pit_response  (pit_response),
        .bump_response (bump_response),
        .cfg_thr_mult  (cfg_thr_mult),
        .pit_valid     (gate_pit_valid),
        .pit_record    (gate_pit_record),
        .bump_valid    (gate_bump_valid),
        .bump_record   (gate_bump_record)
    );

    // Valids alike in every cycle, each record alike while it is valid
    always @* begin
        assert (gold_pit_valid == gate_pit_valid);
        assert (gold_bump_valid == gate_bump_valid);
        if (gold_pit_valid)
            assert (gold_pit_record == gate_pit_record);
        if (gold_bump_valid)
            assert (gold_bump_record == gate_bump_record);
    end

endmodule
