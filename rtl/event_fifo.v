// ------------------------------------------------------------
// event_fifo.v : record FIFO with admission and event bus
// ------------------------------------------------------------

module event_fifo (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_mode,

    // ------------------------------------------------------------
    // Records, stage 13
    // ------------------------------------------------------------
    input  wire          pit_valid,
    input  wire [63:0]   pit_record,
    input  wire          bump_valid,
    input  wire [63:0]   bump_record,

    // ------------------------------------------------------------
    // Event bus
    // ------------------------------------------------------------
    output reg           evt_valid,
    output reg  [63:0]   evt_data,
    input  wire          evt_ready,

    // ------------------------------------------------------------
    // Status
    // ------------------------------------------------------------
    output reg  [1:0]    drop_count,
    output wire          fifo_empty
);

    // Every admitted record is written into the ring, also one that goes
    // straight into the output register, and the read pointer then steps
    // over it. This keeps evt_ready off the ring's write enables.

    localparam LAST_SLOT = 4'd14;

    reg  [3:0]  write_slot;
    reg         write_lap;
    reg  [3:0]  read_slot;
    reg         read_lap;
    reg         stall;

    // ------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------

    wire [4:0] slot_distance = {1'b0, write_slot} - {1'b0, read_slot};
    wire [4:0] stored        = (write_lap == read_lap) ? slot_distance : slot_distance + 5'd15;
    wire [4:0] occupancy     = stored + {4'd0, evt_valid};

    // ------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------

    wire [4:0]  limit        = stall ? 5'd15 : 5'd9;
    wire        pit_admit    = pit_valid && (occupancy <= limit);
    wire [4:0]  bump_ahead   = occupancy + {4'd0, pit_admit};
    wire        bump_admit   = bump_valid && (bump_ahead <= limit);

    wire        first_valid  = pit_admit || bump_admit;
    wire        second_valid = pit_admit && bump_admit;
    wire [63:0] first_record = pit_admit ? pit_record : bump_record;

    wire [1:0]  drops        = {1'b0, pit_valid && !pit_admit} + {1'b0, bump_valid && !bump_admit};

    // ------------------------------------------------------------
    // Storage ring
    // ------------------------------------------------------------

    wire [3:0] slot_plus1 = (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
    wire [3:0] slot_plus2 = (write_slot >= 4'd13) ? write_slot - 4'd13 : write_slot + 4'd2;

    wire [64*15-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < 15; e = e + 1) begin : entry
            wire       load_first  = first_valid && (write_slot == e);
            wire       load_second = second_valid && (slot_plus1 == e);
            wire       entry_clock;
            reg [63:0] record;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (load_first || load_second),
                .test_enable (scan_mode),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                record <= load_first ? first_record : bump_record;
            end

            assign entries[64*e +: 64] = record;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 4'd0;
            write_lap  <= 1'b0;
        end else if (second_valid) begin
            write_slot <= slot_plus2;
            write_lap  <= write_lap ^ (write_slot >= 4'd13);
        end else if (first_valid) begin
            write_slot <= slot_plus1;
            write_lap  <= write_lap ^ (write_slot == LAST_SLOT);
        end
    end

    // ------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------

    wire             have_stored = (stored != 5'd0);
    wire             have_record = have_stored || first_valid;
    wire [64*16-1:0] slots       = {64'd0, entries};
    wire [63:0]      head_record = have_stored ? slots[64*read_slot +: 64] : first_record;
    wire             take        = !evt_valid || evt_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
            evt_data  <= 64'd0;
        end else if (take) begin
            evt_valid <= have_record;
            if (have_record)
                evt_data <= head_record;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 4'd0;
            read_lap  <= 1'b0;
        end else if (take && have_record) begin
            read_slot <= (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
            read_lap  <= read_lap ^ (read_slot == LAST_SLOT);
        end
    end

    // ------------------------------------------------------------
    // Stall flag and drops
    // ------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall      <= 1'b0;
            drop_count <= 2'd0;
        end else begin
            stall      <= evt_valid && (stall || !evt_ready);
            drop_count <= drops;
        end
    end

    assign fifo_empty = !evt_valid;

endmodule
