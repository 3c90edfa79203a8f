// ------------------------------------------------------------
// gate_miter.sv : row memory port with its gate clock inverted
// ------------------------------------------------------------

// ------------------------------------------------------------
// Memory model
// ------------------------------------------------------------

// Four words of eight bits, taken from the low address bits, the low
// data byte and its mask bit. The whole array is driven onto the idle
// port's read data, which is the only path out of the wrapper.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);

    reg [31:0] contents;
    reg        read_taken;
    reg [1:0]  read_address;
    reg [7:0]  read_word;

    // Sample and write
    always @(posedge clk0) begin
        read_taken <= !csb0 && web0;
        if (!csb0)
            read_address <= addr0[1:0];
        if (!csb0 && !web0 && wmask0[0])
            contents[8*addr0[1:0] +: 8] <= din0[7:0];
    end

    // Read data after the falling edge
    always @(negedge clk0)
        if (read_taken)
            read_word <= contents[8*read_address +: 8];

    assign dout0 = {24'd0, read_word};
    assign dout1 = contents;

endmodule

// ------------------------------------------------------------
// Port 0 path of one row memory
// ------------------------------------------------------------

module row_port #(
    parameter INVERTED = 0
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_mode,
    input  wire        read_request,
    input  wire        write_request,
    input  wire [8:0]  read_group,
    input  wire [8:0]  write_group,
    input  wire [31:0] write_word,
    output reg         row_en,
    output reg         row_we,
    output reg  [8:0]  row_addr,
    output reg  [31:0] row_wdata,
    output reg         read_pending,
    output reg  [31:0] next_word,
    output wire [31:0] contents
);

    // Request registers as in row_window
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row_en       <= 1'b0;
            row_we       <= 1'b0;
            row_addr     <= 9'd0;
            read_pending <= 1'b0;
        end else begin
            row_en       <= read_request || write_request;
            row_we       <= write_request;
            read_pending <= row_en && !row_we;
            if (write_request)
                row_addr <= write_group;
            else if (read_request)
                row_addr <= read_group;
        end
    end

    always @(posedge clk)
        row_wdata <= write_word;

    // Controls, on the inverted copy only
`ifdef CONTROL_CAPTURE
    wire        capture    = INVERTED ? row_en && !row_we : read_pending;
`else
    wire        capture    = read_pending;
`endif
`ifdef CONTROL_DATA
    wire [31:0] port_wdata = INVERTED ? write_word : row_wdata;
`else
    wire [31:0] port_wdata = row_wdata;
`endif

    // Wrapper
    wire [31:0] row_rdata;

    generate
        if (INVERTED) begin : inverted
            sram_512x32_inverted #(
                .PORT1_USED  (0),
                .PORT0_GATED (1)
            ) u_memory (
                .clk         (clk),
                .test_enable (scan_mode),
                .p0_en       (row_en),
                .p0_we       (row_we),
                .p0_wmask    (4'hF),
                .p0_addr     (row_addr),
                .p0_wdata    (port_wdata),
                .p0_rdata    (row_rdata),
                .p1_en       (1'b0),
                .p1_addr     (9'd0),
                .p1_rdata    (contents)
            );
        end else begin : original
            sram_512x32 #(
                .PORT1_USED  (0),
                .PORT0_GATED (1)
            ) u_memory (
                .clk         (clk),
                .test_enable (scan_mode),
                .p0_en       (row_en),
                .p0_we       (row_we),
                .p0_wmask    (4'hF),
                .p0_addr     (row_addr),
                .p0_wdata    (port_wdata),
                .p0_rdata    (row_rdata),
                .p1_en       (1'b0),
                .p1_addr     (9'd0),
                .p1_rdata    (contents)
            );
        end
    endgenerate

    // Read data capture
    always @(posedge clk)
        if (capture)
            next_word <= row_rdata;

endmodule

// ------------------------------------------------------------
// Miter
// ------------------------------------------------------------

module gate_miter (
    input wire        rst_n,
    input wire        scan_mode,
    input wire        read_request,
    input wire        write_request,
    input wire [8:0]  read_group,
    input wire [8:0]  write_group,
    input wire [31:0] write_word
);

    // Clock and reset
    reg clk     = 1'b0;
    reg started = 1'b0;
    reg held_rst_n;

    // One step is half a clock period. The reset is held in the first
    // step and otherwise moves only as clk rises, as the synchronizer
    // releases it; scan_mode and the requests may change at any step.
    // RESET_ANY_STEP lets the reset also assert at the falling edge.
    always @($global_clock) begin
        clk     <= !clk;
        started <= 1'b1;
`ifdef RESET_ANY_STEP
        held_rst_n <= rst_n;
`else
        if (!clk)
            held_rst_n <= rst_n;
`endif
    end

    wire reset_n = held_rst_n && started;

    // Original and inverted copies
    wire        gold_row_en;
    wire        gold_row_we;
    wire [8:0]  gold_row_addr;
    wire [31:0] gold_row_wdata;
    wire        gold_read_pending;
    wire [31:0] gold_next_word;
    wire [31:0] gold_contents;
    wire        gate_row_en;
    wire        gate_row_we;
    wire [8:0]  gate_row_addr;
    wire [31:0] gate_row_wdata;
    wire        gate_read_pending;
    wire [31:0] gate_next_word;
    wire [31:0] gate_contents;

    row_port #(
        .INVERTED (0)
    ) u_gold (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_mode     (scan_mode),
        .read_request  (read_request),
        .write_request (write_request),
        .read_group    (read_group),
        .write_group   (write_group),
        .write_word    (write_word),
        .row_en        (gold_row_en),
        .row_we        (gold_row_we),
        .row_addr      (gold_row_addr),
        .row_wdata     (gold_row_wdata),
        .read_pending  (gold_read_pending),
        .next_word     (gold_next_word),
        .contents      (gold_contents)
    );

    row_port #(
        .INVERTED (1)
    ) u_gate (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_mode     (scan_mode),
        .read_request  (read_request),
        .write_request (write_request),
        .read_group    (read_group),
        .write_group   (write_group),
        .write_word    (write_word),
        .row_en        (gate_row_en),
        .row_we        (gate_row_we),
        .row_addr      (gate_row_addr),
        .row_wdata     (gate_row_wdata),
        .read_pending  (gate_read_pending),
        .next_word     (gate_next_word),
        .contents      (gate_contents)
    );

    // ------------------------------------------------------------
    // Power-up state
    // ------------------------------------------------------------

    // Registers without reset and the array start alike in both copies
    always @*
        if (!started) begin
            assume (gold_row_wdata == gate_row_wdata);
            assume (gold_next_word == gate_next_word);
            assume (gold_contents  == gate_contents);
        end

    // ------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------

    // The inverted copy writes half a cycle ahead, so the arrays are
    // compared after each rising edge of clk. With RESET_ANY_STEP only
    // the captured words are compared, so that a trace runs on to the
    // read of a word whose write the reset cut in one copy only.
    always @* begin
        assert (gold_row_en       == gate_row_en);
        assert (gold_row_we       == gate_row_we);
        assert (gold_row_addr     == gate_row_addr);
        assert (gold_row_wdata    == gate_row_wdata);
        assert (gold_read_pending == gate_read_pending);
        assert (gold_next_word    == gate_next_word);
`ifndef RESET_ANY_STEP
        if (started && clk)
            assert (gold_contents == gate_contents);
`endif
    end

endmodule
