// ------------------------------------------------------------
// fifo_miter.sv : two event FIFOs on both clock edges
// ------------------------------------------------------------

module fifo_miter (
    input  wire        rst_n,
    input  wire        pit_valid,
    input  wire [63:0] pit_record,
    input  wire [63:0] pit_record_other,
    input  wire        bump_valid,
    input  wire [63:0] bump_record,
    input  wire [63:0] bump_record_other,
    input  wire        evt_ready
);

    // ------------------------------------------------------------
    // Clock, reset and upstream registers
    // ------------------------------------------------------------

    // One step is half a clock period. Records and valids come from
    // threshold registers, so they move only as clk rises, and the
    // valids also clear with the reset, which moves at any step, as does
    // evt_ready.
    reg clk     = 1'b0;
    reg started = 1'b0;

    reg        held_pit_valid;
    reg [63:0] held_pit_record;
    reg [63:0] held_pit_record_other;
    reg        held_bump_valid;
    reg [63:0] held_bump_record;
    reg [63:0] held_bump_record_other;

    wire reset_n = rst_n && started;

    always @($global_clock) begin
        clk     <= !clk;
        started <= 1'b1;
        if (!clk) begin
            held_pit_valid         <= pit_valid;
            held_pit_record        <= pit_record;
            held_pit_record_other  <= pit_record_other;
            held_bump_valid        <= bump_valid;
            held_bump_record       <= bump_record;
            held_bump_record_other <= bump_record_other;
        end
        if (!reset_n) begin
            held_pit_valid  <= 1'b0;
            held_bump_valid <= 1'b0;
        end
    end

    wire offered_pit  = held_pit_valid && reset_n;
    wire offered_bump = held_bump_valid && reset_n;

    // With SEPARATE_RECORDS the second FIFO takes records of its own,
    // alike to the first only while valid
`ifdef SEPARATE_RECORDS
    wire [63:0] gate_pit_record  = offered_pit  ? held_pit_record  : held_pit_record_other;
    wire [63:0] gate_bump_record = offered_bump ? held_bump_record : held_bump_record_other;
`else
    wire [63:0] gate_pit_record  = held_pit_record;
    wire [63:0] gate_bump_record = held_bump_record;
`endif

    // ------------------------------------------------------------
    // Original and second FIFO
    // ------------------------------------------------------------

    wire        gold_evt_valid;
    wire [63:0] gold_evt_data;
    wire [1:0]  gold_drop_count;
    wire        gold_fifo_empty;
    wire        gate_evt_valid;
    wire [63:0] gate_evt_data;
    wire [1:0]  gate_drop_count;
    wire        gate_fifo_empty;

    gold u_gold (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_mode   (1'b0),
        .pit_valid   (offered_pit),
        .pit_record  (held_pit_record),
        .bump_valid  (offered_bump),
        .bump_record (held_bump_record),
        .evt_valid   (gold_evt_valid),
        .evt_data    (gold_evt_data),
        .evt_ready   (evt_ready),
        .drop_count  (gold_drop_count),
        .fifo_empty  (gold_fifo_empty)
    );

    gate u_gate (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_mode   (1'b0),
        .pit_valid   (offered_pit),
        .pit_record  (gate_pit_record),
        .bump_valid  (offered_bump),
        .bump_record (gate_bump_record),
        .evt_valid   (gate_evt_valid),
        .evt_data    (gate_evt_data),
        .evt_ready   (evt_ready),
        .drop_count  (gate_drop_count),
        .fifo_empty  (gate_fifo_empty)
    );

    // ------------------------------------------------------------
    // Outputs alike at every step
    // ------------------------------------------------------------

    always @* begin
        assert (gold_evt_valid == gate_evt_valid);
        assert (gold_evt_data == gate_evt_data);
        assert (gold_drop_count == gate_drop_count);
        assert (gold_fifo_empty == gate_fifo_empty);
    end

endmodule
