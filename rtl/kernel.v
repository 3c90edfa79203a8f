// ------------------------------------------------------------
// kernel.v : symmetric kernel response over the window
// ------------------------------------------------------------

module kernel #(
    parameter KCOLS = 5
) (
    input  wire                          clk,
    input  wire                          rst_n,

    // ------------------------------------------------------------
    // Window, stage 7
    // ------------------------------------------------------------
    input  wire                          win_valid,
    input  wire                          win_mark,
    input  wire [60*KCOLS-1:0]           win_pixels,

    // ------------------------------------------------------------
    // Active coefficients, k = a*(H+1) + b at bits 8k+7:8k
    // ------------------------------------------------------------
    input  wire [24*((KCOLS+1)/2)-1:0]   cfg_coef,

    // ------------------------------------------------------------
    // Response, stage 12
    // ------------------------------------------------------------
    output reg  signed [25:0]            response
);

    localparam H     = (KCOLS - 1) / 2;
    localparam NCOEF = 3 * (H + 1);

    // ------------------------------------------------------------
    // Valid and marker pipeline
    // ------------------------------------------------------------

    reg                 valid8;
    reg                 valid9;
    reg                 valid10;
    reg                 valid11;
    reg                 mark8;
    reg [8*NCOEF-1:0]   coef;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid8  <= 1'b0;
            valid9  <= 1'b0;
            valid10 <= 1'b0;
            valid11 <= 1'b0;
            mark8   <= 1'b0;
            coef    <= {8*NCOEF{1'b0}};
        end else begin
            valid8  <= win_valid;
            valid9  <= valid8;
            valid10 <= valid9;
            valid11 <= valid10;
            mark8   <= win_mark;
            if (mark8)
                coef <= cfg_coef;
        end
    end

    // ------------------------------------------------------------
    // Pre-add, multiply and row sums
    // ------------------------------------------------------------

    // Pixel (row i, column j) of the window is at bits 60j + 12i, with
    // row 0 the newest and column 0 the oldest. The centre is row 2,
    // column H.

    wire [71:0] row_totals;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 3; a = a + 1) begin : row_offset
            wire signed [23:0] running [0:H];
            reg  signed [23:0] row_total;

            for (b = 0; b <= H; b = b + 1) begin : col_offset
                localparam K            = a * (H + 1) + b;
                localparam SUM_BITS     = 12 + (a > 0 ? 1 : 0) + (b > 0 ? 1 : 0);
                localparam HIGH_BITS    = SUM_BITS + 1;
                localparam PRODUCT_BITS = SUM_BITS + 8;

                wire [SUM_BITS-1:0] pixel_sum;

                if (a == 0 && b == 0) begin : single
                    assign pixel_sum = win_pixels[60*H + 24 +: 12];
                end else if (a == 0) begin : row_pair
                    wire [11:0] left  = win_pixels[60*(H-b) + 24 +: 12];
                    wire [11:0] right = win_pixels[60*(H+b) + 24 +: 12];

                    assign pixel_sum = {1'b0, left} + {1'b0, right};
                end else if (b == 0) begin : column_pair
                    wire [11:0] newer = win_pixels[60*H + 12*(2-a) +: 12];
                    wire [11:0] older = win_pixels[60*H + 12*(2+a) +: 12];

                    assign pixel_sum = {1'b0, newer} + {1'b0, older};
                end else begin : quad
                    wire [11:0] newer_left  = win_pixels[60*(H-b) + 12*(2-a) +: 12];
                    wire [11:0] newer_right = win_pixels[60*(H+b) + 12*(2-a) +: 12];
                    wire [11:0] older_left  = win_pixels[60*(H-b) + 12*(2+a) +: 12];
                    wire [11:0] older_right = win_pixels[60*(H+b) + 12*(2+a) +: 12];

                    assign pixel_sum = ({2'b00, newer_left} + {2'b00, newer_right})
                                     + ({2'b00, older_left} + {2'b00, older_right});
                end

                wire signed [7:0]              weight = coef[8*K +: 8];

                reg         [SUM_BITS-1:0]     pre_sum;
                reg  signed [14:0]             part_low;
                reg  signed [HIGH_BITS-1:0]    part_high;
                reg  signed [PRODUCT_BITS-1:0] product;

                always @(posedge clk) begin
                    if (win_valid)
                        pre_sum <= pixel_sum;
                end

                // Multiply the low seven bits and the rest of the sum
                // separately and add them in the next cycle, to keep each
                // cycle short.
                always @(posedge clk) begin
                    if (valid8) begin
                        part_low  <= $signed({1'b0, pre_sum[6:0]}) * weight;
                        part_high <= $signed({1'b0, pre_sum[SUM_BITS-1:7]}) * weight;
                    end
                end

                always @(posedge clk) begin
                    if (valid9)
                        product <= {part_high, 7'd0} + {{(PRODUCT_BITS-15){part_low[14]}}, part_low};
                end

                if (b == 0) begin : first
                    assign running[0] = {{(24-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
                end else begin : next
                    assign running[b] = running[b-1] + {{(24-PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
                end
            end

            always @(posedge clk) begin
                if (valid10)
                    row_total <= running[H];
            end

            assign row_totals[24*a +: 24] = row_total;
        end
    endgenerate

    // ------------------------------------------------------------
    // Response
    // ------------------------------------------------------------

    wire [25:0] total0 = {{2{row_totals[23]}}, row_totals[23:0]};
    wire [25:0] total1 = {{2{row_totals[47]}}, row_totals[47:24]};
    wire [25:0] total2 = {{2{row_totals[71]}}, row_totals[71:48]};

    always @(posedge clk) begin
        if (valid11)
            response <= total0 + total1 + total2;
    end

endmodule
