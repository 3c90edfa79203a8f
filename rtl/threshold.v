// ------------------------------------------------------------
// threshold.v : polarity tests against the noise threshold
// ------------------------------------------------------------

module threshold (
    input  wire                 clk,
    input  wire                 rst_n,

    // ------------------------------------------------------------
    // Window tag, stage 7
    // ------------------------------------------------------------
    input  wire                 win_valid,
    input  wire                 win_mark,
    input  wire [12:0]          win_row,
    input  wire [10:0]          win_col,

    // ------------------------------------------------------------
    // Noise at stage 10, responses at stage 12
    // ------------------------------------------------------------
    input  wire [15:0]          noise_centre,
    input  wire signed [25:0]   pit_response,
    input  wire signed [25:0]   bump_response,

    // ------------------------------------------------------------
    // Active configuration
    // ------------------------------------------------------------
    input  wire [11:0]          cfg_thr_mult,

    // ------------------------------------------------------------
    // Test results, stage 13
    // ------------------------------------------------------------
    output reg                  pit_hit,
    output reg                  pit_positive,
    output reg  [21:0]          pit_magnitude,
    output reg                  bump_hit,
    output reg                  bump_positive,
    output reg  [21:0]          bump_magnitude,
    output reg  [15:0]          rec_noise,
    output reg  [12:0]          rec_row,
    output reg  [10:0]          rec_col
);

    // ------------------------------------------------------------
    // Valid, marker and configuration copy
    // ------------------------------------------------------------

    reg        valid8;
    reg        valid9;
    reg        valid10;
    reg        valid11;
    reg        valid12;
    reg        mark8;
    reg        mark9;
    reg        mark10;
    reg [11:0] thr_mult;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid8   <= 1'b0;
            valid9   <= 1'b0;
            valid10  <= 1'b0;
            valid11  <= 1'b0;
            valid12  <= 1'b0;
            mark8    <= 1'b0;
            mark9    <= 1'b0;
            mark10   <= 1'b0;
            thr_mult <= 12'd0;
        end else begin
            valid8   <= win_valid;
            valid9   <= valid8;
            valid10  <= valid9;
            valid11  <= valid10;
            valid12  <= valid11;
            mark8    <= win_mark;
            mark9    <= mark8;
            mark10   <= mark9;
            if (mark10)
                thr_mult <= cfg_thr_mult;
        end
    end

    // ------------------------------------------------------------
    // Window tag pipeline
    // ------------------------------------------------------------

    reg [23:0] tag8;
    reg [23:0] tag9;
    reg [23:0] tag10;
    reg [23:0] tag11;
    reg [23:0] tag12;

    always @(posedge clk) begin
        if (win_valid)
            tag8 <= {win_row, win_col};
        if (valid8)
            tag9 <= tag8;
        if (valid9)
            tag10 <= tag9;
        if (valid10)
            tag11 <= tag10;
        if (valid11)
            tag12 <= tag11;
    end

    // ------------------------------------------------------------
    // Threshold T = THR_MULT x n
    // ------------------------------------------------------------

    reg  [19:0] thr_low11;
    reg  [19:0] thr_high11;
    reg  [15:0] noise11;
    reg  [27:0] limit12;
    reg  [15:0] noise12;

    always @(posedge clk) begin
        if (valid10) begin
            thr_low11  <= thr_mult * noise_centre[7:0];
            thr_high11 <= thr_mult * noise_centre[15:8];
            noise11    <= noise_centre;
        end
    end

    always @(posedge clk) begin
        if (valid11) begin
            limit12 <= {thr_high11, 8'd0} + {8'd0, thr_low11};
            noise12 <= noise11;
        end
    end

    // ------------------------------------------------------------
    // Polarity tests and magnitudes
    // ------------------------------------------------------------

    wire signed [34:0] limit_ext   = $signed({7'd0, limit12});
    wire signed [34:0] pit_scaled  = {pit_response[25], pit_response, 8'd0};
    wire signed [34:0] bump_scaled = {bump_response[25], bump_response, 8'd0};

    wire pit_above  = (pit_scaled > limit_ext);
    wire pit_below  = (pit_scaled + limit_ext < 35'sd0);
    wire bump_above = (bump_scaled > limit_ext);
    wire bump_below = (bump_scaled + limit_ext < 35'sd0);

    wire [25:0] pit_abs  = pit_response[25]  ? 26'd0 - pit_response  : pit_response;
    wire [25:0] bump_abs = bump_response[25] ? 26'd0 - bump_response : bump_response;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pit_hit  <= 1'b0;
            bump_hit <= 1'b0;
        end else begin
            pit_hit  <= valid12 && (pit_above || pit_below);
            bump_hit <= valid12 && (bump_above || bump_below);
        end
    end

    always @(posedge clk) begin
        if (valid12) begin
            pit_positive   <= pit_above;
            bump_positive  <= bump_above;
            pit_magnitude  <= (pit_abs[25:22] != 4'd0)  ? 22'h3fffff : pit_abs[21:0];
            bump_magnitude <= (bump_abs[25:22] != 4'd0) ? 22'h3fffff : bump_abs[21:0];
            rec_noise      <= noise12;
            rec_row        <= tag12[23:11];
            rec_col        <= tag12[10:0];
        end
    end

endmodule
