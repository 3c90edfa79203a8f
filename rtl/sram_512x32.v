// ------------------------------------------------------------
// sram_512x32.v : 512 x 32 two-port memory wrapper
// ------------------------------------------------------------

module sram_512x32 (
    input  wire        clk,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [3:0]  p0_wmask,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
