// ------------------------------------------------------------
// reg_bridge.v : register port crossing from reg_clk to clk
// ------------------------------------------------------------

module reg_bridge (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst_n,
    output reg         acc_valid,
    output reg         acc_we,
    output reg  [7:0]  acc_addr,
    output reg  [31:0] acc_wdata,
    input  wire [31:0] acc_rdata
);

    localparam [31:0] ID_VALUE = 32'h44455431;

    // ------------------------------------------------------------
    // Signals crossing between the domains
    // ------------------------------------------------------------
    reg         req_level;
    reg         ack_level;
    reg         core_alive;
    reg  [31:0] rdata_hold;
    wire        req_sync;
    wire        ack_sync;

    // ------------------------------------------------------------
    // reg_clk side: pin registers
    // ------------------------------------------------------------
    reg         req_pin;
    reg         we_pin;
    reg  [7:0]  addr_pin;
    reg  [31:0] wdata_pin;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            req_pin <= 1'b0;
        else
            req_pin <= reg_req;
    end

    always @(posedge reg_clk) begin
        we_pin    <= reg_we;
        addr_pin  <= reg_addr;
        wdata_pin <= reg_wdata;
    end

    // ------------------------------------------------------------
    // reg_clk side: request and local registers
    // ------------------------------------------------------------
    reg         hold_we;
    reg  [7:0]  hold_addr;
    reg  [31:0] hold_wdata;
    wire        core_running;

    wire local_addr   = addr_pin[7:1] == 7'd0;
    wire start        = req_pin & ~reg_ack & ~req_level & ~ack_sync;
    wire start_local  = start & local_addr;
    wire start_remote = start & ~local_addr;
    wire remote_done  = req_level & ack_sync;

    sync_2ff u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (ack_level),
        .q     (ack_sync)
    );

    // BRIDGE.core_in_reset is the inverse, so it reads 1 until the clk domain runs
    sync_2ff u_core_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_alive),
        .q     (core_running)
    );

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            req_level <= 1'b0;
            reg_ack   <= 1'b0;
        end else begin
            if (start_remote)
                req_level <= 1'b1;
            else if (remote_done)
                req_level <= 1'b0;

            if (start_local | remote_done)
                reg_ack <= 1'b1;
            else if (!req_pin)
                reg_ack <= 1'b0;
        end
    end

    // No reset, so an access caught by a reg_rst_n pulse still sees stable fields
    always @(posedge reg_clk) begin
        if (start_remote) begin
            hold_we    <= we_pin;
            hold_addr  <= addr_pin;
            hold_wdata <= wdata_pin;
        end
    end

    always @(posedge reg_clk) begin
        if (start_local)
            reg_rdata <= addr_pin[0] ? {31'd0, ~core_running} : ID_VALUE;
        else if (remote_done)
            reg_rdata <= rdata_hold;
    end

    // ------------------------------------------------------------
    // clk side
    // ------------------------------------------------------------
    wire take = req_sync & ~ack_level & ~acc_valid;

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_level),
        .q     (req_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid  <= 1'b0;
            ack_level  <= 1'b0;
            core_alive <= 1'b0;
        end else begin
            acc_valid  <= take;
            ack_level  <= acc_valid | (ack_level & req_sync);
            core_alive <= 1'b1;
        end
    end

    // Fields are copied into clk flops once the request is seen, so no
    // decode in config_regs reads a value straight from the reg_clk domain
    always @(posedge clk) begin
        if (take) begin
            acc_we    <= hold_we;
            acc_addr  <= hold_addr;
            acc_wdata <= hold_wdata;
        end
    end

    always @(posedge clk) begin
        if (acc_valid)
            rdata_hold <= acc_rdata;
    end

endmodule
