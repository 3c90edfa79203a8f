// ------------------------------------------------------------
// memory_gate_check.sv : gated memory port sees every selected edge
// ------------------------------------------------------------

// Stand-in for the memory: its read data shows the port-0 clock and
// select as the macro pins see them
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

    assign dout0 = {26'd0, clk1, csb1, web0, csb0, clk0};
    assign dout1 = 32'd0;

endmodule

module memory_gate_check (
    input wire        clk,
    input wire        scan_mode,
    input wire        select_next,
    input wire        write_next,
    input wire [8:0]  address_next,
    input wire [31:0] data_next
);

    // Select, write and address come from registers, as in the units
    reg        select;
    reg        write;
    reg [8:0]  address;
    reg [31:0] data;

    always @(posedge clk) begin
        select  <= select_next;
        write   <= write_next;
        address <= address_next;
        data    <= data_next;
    end

    wire [31:0] pins;

    sram_512x32 #(
        .PORT1_USED  (0),
        .PORT0_GATED (1)
    ) u_memory (
        .clk         (clk),
        .test_enable (scan_mode),
        .p0_en       (select),
        .p0_we       (write),
        .p0_wmask    (4'hF),
        .p0_addr     (address),
        .p0_wdata    (data),
        .p0_rdata    (pins),
        .p1_en       (1'b0),
        .p1_addr     (9'd0),
        .p1_rdata    ()
    );

    wire port_clock  = pins[0];
    wire port_select = ~pins[1];
    wire idle_select = ~pins[3];
    wire idle_clock  = pins[4];

    // ------------------------------------------------------------
    // Properties on the global time step
    // ------------------------------------------------------------
    (* gclk *) reg step;

    reg clk_before         = 1'b0;
    reg port_clock_before  = 1'b0;
    reg port_select_before = 1'b0;
    reg started            = 1'b0;

    always @(posedge step) begin
        clk_before         <= clk;
        port_clock_before  <= port_clock;
        port_select_before <= port_select;
        started            <= 1'b1;
        if (started && clk && !clk_before && port_select_before)
            assert (port_clock && !port_clock_before);
        if (started && port_clock && !port_clock_before)
            assert (clk && !clk_before);
        assert (!idle_clock && !idle_select);
    end

endmodule
