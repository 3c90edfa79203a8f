// ------------------------------------------------------------
// record_packer.v : pit and bump defect records
// ------------------------------------------------------------

module record_packer (
    input  wire          pit_hit,
    input  wire          pit_positive,
    input  wire [21:0]   pit_magnitude,
    input  wire          bump_hit,
    input  wire          bump_positive,
    input  wire [21:0]   bump_magnitude,
    input  wire [15:0]   rec_noise,
    input  wire [12:0]   rec_row,
    input  wire [10:0]   rec_col,

    output wire          pit_valid,
    output wire [63:0]   pit_record,
    output wire          bump_valid,
    output wire [63:0]   bump_record
);

    // ------------------------------------------------------------
    // Record fields
    // ------------------------------------------------------------

    localparam PIT  = 1'b0;
    localparam BUMP = 1'b1;

    assign pit_valid   = pit_hit;
    assign pit_record  = {rec_row, rec_col, PIT, pit_positive, pit_magnitude, rec_noise};

    assign bump_valid  = bump_hit;
    assign bump_record = {rec_row, rec_col, BUMP, bump_positive, bump_magnitude, rec_noise};

endmodule
