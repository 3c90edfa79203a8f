// ------------------------------------------------------------
// difference.v : logic that metal revision 1 adds
// ------------------------------------------------------------

// Inputs are nets of the routed database at the cuts, outputs the new
// next-state nets of the three registers that change
module m1_difference (
    input  wire occupancy_below_16,
    input  wire write_status,
    input  wire wdata_7,
    input  wire fifo_full_flag,
    input  wire valid,
    input  wire address_status,
    input  wire address_high_zero,
    input  wire address_bits_3_2_zero,
    input  wire address_bits_1_0_two,
    input  wire rdata_0_next,
    input  wire rdata_7_next,
    input  wire tie_high,
    output wire fifo_full_next,
    output wire rdata_0_next_new,
    output wire rdata_7_next_new
);

    // STATUS.fifo_full, set wins over clear
    assign fifo_full_next = ~occupancy_below_16 | (fifo_full_flag & ~(write_status & wdata_7));

    // REVISION reads 1, STATUS bit 7 reads the flag
    wire read_revision = valid & address_high_zero & address_bits_3_2_zero & address_bits_1_0_two;
    wire read_status_7 = valid & address_status & fifo_full_flag;

    assign rdata_0_next_new = rdata_0_next | read_revision;

    // rdata_7_next is late, so it takes one multiplexer stage, whose other
    // input is the cluster's tie-high net
    assign rdata_7_next_new = read_status_7 ? tie_high : rdata_7_next;

endmodule
