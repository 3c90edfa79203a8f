// ------------------------------------------------------------
// reset_xcheck_tb.sv : outputs known after reset from X
// ------------------------------------------------------------
//
// Four-state run from power-up on the RTL or a netlist without chains.
// Data inputs are X while their valid or request is low. Once a reset
// has been applied, evt_valid and reg_ack must be known at every edge,
// evt_data while evt_valid is high and reg_rdata while reg_ack is high.

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD  = 11.111;
    localparam real REG_PERIOD  = 40.0;
    localparam real REG_PHASE   = 7.3;
    localparam real DRIVE_NS    = 1.0;
    localparam real STROBE_NS   = 0.5;
    localparam int  ACK_LIMIT   = 64;
    localparam int  STIM_DEPTH  = 8192;
    localparam int  REGS_DEPTH  = 256;
    localparam int  SHOW_FAULTS = 8;
    localparam real WATCHDOG_NS = 2.0e6;

    // Listed addresses, then unlisted ones
    localparam logic [7:0] READ_ADDRESSES [25] = '{
        8'h00, 8'h01, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c,
        8'h0d, 8'h0e, 8'h0f, 8'h10, 8'h11, 8'h20, 8'h21, 8'h22, 8'h24, 8'h25,
        8'h26, 8'h02, 8'h12, 8'h30, 8'hff
    };

    // ------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------
    logic        clk       = 1'b0;
    logic        reg_clk   = 1'b0;
    logic        rst_n     = 1'bx;
    logic        reg_rst_n = 1'bx;
    logic        smp_valid = 1'b0;
    logic [11:0] smp_data  = 'x;
    logic        smp_sot   = 1'b0;
    logic        smp_sof   = 1'b0;
    logic        evt_ready = 1'b1;
    logic        reg_req   = 1'b0;
    logic        reg_we    = 1'bx;
    logic [7:0]  reg_addr  = 'x;
    logic [31:0] reg_wdata = 'x;
    wire         evt_valid;
    wire  [63:0] evt_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [7:0]  scan_out;

    defect_detector dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (smp_valid),
        .smp_data  (smp_data),
        .smp_sot   (smp_sot),
        .smp_sof   (smp_sof),
        .evt_valid (evt_valid),
        .evt_data  (evt_data),
        .evt_ready (evt_ready),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(REG_PHASE);
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------
    bit core_armed = 1'b0;
    bit port_armed = 1'b0;
    int faults     = 0;
    int edges      = 0;
    int records    = 0;
    int acks       = 0;

    function automatic void fault(string what);
        if (faults < SHOW_FAULTS) begin
            $display("%t: %s", $realtime, what);
        end
        faults++;
    endfunction

    // Sample after the edge, once the output registers have settled
    task automatic strobe();
        #(STROBE_NS);
        edges++;
        if (core_armed && $isunknown(evt_valid)) begin
            fault($sformatf("evt_valid is %b", evt_valid));
        end
        if (core_armed && evt_valid === 1'b1 && $isunknown(evt_data)) begin
            fault($sformatf("evt_data is %h with evt_valid high", evt_data));
        end
        if (port_armed && $isunknown(reg_ack)) begin
            fault($sformatf("reg_ack is %b", reg_ack));
        end
        if (port_armed && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
            fault($sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
        end
    endtask

    always @(posedge clk) begin
        strobe();
        records += core_armed && evt_valid === 1'b1;
    end

    always @(posedge reg_clk) begin
        strobe();
    end

    // Each domain's checks start once its reset has been applied
    task automatic assert_core_reset();
        @(posedge clk);
        #(CLK_PERIOD * 0.4);
        rst_n = 1'b0;
        core_armed = 1'b1;
    endtask

    task automatic assert_port_reset();
        @(posedge reg_clk);
        #(REG_PERIOD * 0.3);
        reg_rst_n = 1'b0;
        port_armed = 1'b1;
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("reset_xcheck_tb: FAIL, watchdog at %0.0f ns", WATCHDOG_NS);
        $fatal(1, "watchdog");
    end

    // ------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------
    task automatic wait_ack(logic level);
        int count = 0;
        do begin
            @(posedge reg_clk);
            #(STROBE_NS);
            if (++count > ACK_LIMIT) begin
                $display("reset_xcheck_tb: FAIL, reg_ack not %b after %0d cycles", level, ACK_LIMIT);
                $fatal(1, "register port stuck");
            end
        end while (reg_ack !== level);
    endtask

    task automatic access(logic write, logic [7:0] addr, logic [31:0] data);
        @(posedge reg_clk);
        #(DRIVE_NS);
        reg_we    = write;
        reg_addr  = addr;
        reg_wdata = write ? data : 'x;
        reg_req   = 1'b1;
        wait_ack(1'b1);
        acks++;
        @(posedge reg_clk);
        #(DRIVE_NS);
        reg_req   = 1'b0;
        reg_we    = 'x;
        reg_addr  = 'x;
        reg_wdata = 'x;
        wait_ack(1'b0);
    endtask

    task automatic read_all();
        foreach (READ_ADDRESSES[i]) begin
            access(1'b0, READ_ADDRESSES[i], 'x);
        end
    endtask

    // ------------------------------------------------------------
    // Case
    // ------------------------------------------------------------
    logic [31:0] stim [STIM_DEPTH];
    logic [47:0] regs [REGS_DEPTH];
    int          regs_next = 0;

    task automatic run_batch();
        logic [47:0] word;
        do begin
            word = regs[regs_next++];
            if ($isunknown(word)) begin
                $display("reset_xcheck_tb: FAIL, regs.hex ends inside a batch");
                $fatal(1, "case file");
            end
            access(1'b1, word[39:32], word[31:0]);
        end while (!word[40]);
    endtask

    task automatic idle(int cycles);
        smp_valid = 1'b0;
        smp_data  = 'x;
        smp_sot   = 1'b0;
        smp_sof   = 1'b0;
        repeat (cycles) @(posedge clk);
        #(DRIVE_NS);
    endtask

    task automatic play(string folder);
        int line = 0;
        $readmemh({folder, "/stim.hex"}, stim);
        $readmemh({folder, "/regs.hex"}, regs);
        @(posedge clk);
        #(DRIVE_NS);
        forever begin
            if ($isunknown(stim[line])) begin
                $display("reset_xcheck_tb: FAIL, stim.hex has no last line");
                $fatal(1, "case file");
            end
            if (stim[line][16]) begin
                idle(1);
                run_batch();
                @(posedge clk);
                #(DRIVE_NS);
            end
            smp_valid = stim[line][12];
            smp_data  = stim[line][12] ? stim[line][11:0] : 'x;
            smp_sot   = stim[line][13];
            smp_sof   = stim[line][14];
            if (stim[line][17]) begin
                break;
            end
            line++;
            @(posedge clk);
            #(DRIVE_NS);
        end
        @(posedge clk);
        #(DRIVE_NS);
        $display("reset_xcheck_tb: played %0d lines of %s", line + 1, folder);
    endtask

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------
    initial begin
        string folder = "tests/cases/fields";
        void'($value$plusargs("case=%s", folder));
        $timeformat(-9, 1, " ns", 0);

        // Power-up: resets unknown, then applied one by one
        repeat (3) @(posedge reg_clk);
        assert_port_reset();
        assert_core_reset();
        repeat (4) @(posedge reg_clk);
        #(DRIVE_NS);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        access(1'b0, 8'h00, 'x);
        access(1'b0, 8'h01, 'x);
        @(posedge clk);
        #(CLK_PERIOD * 0.4);
        rst_n = 1'b1;
        idle(16);
        read_all();

        // Field with register batches
        play(folder);
        idle(64);
        read_all();

        // Each reset again, alone
        assert_core_reset();
        idle(8);
        rst_n = 1'b1;
        idle(16);
        access(1'b0, 8'h05, 'x);
        assert_port_reset();
        repeat (4) @(posedge reg_clk);
        #(DRIVE_NS);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        read_all();

        $display("reset_xcheck_tb: %0d edges checked, %0d records, %0d register accesses",
                 edges, records, acks);
        if (records == 0) begin
            fault("no record on the event bus");
        end
        if (faults != 0) begin
            $display("reset_xcheck_tb: FAIL, %0d faults", faults);
            $fatal(1, "unknown outputs");
        end
        $display("reset_xcheck_tb: PASS");
        $finish;
    end

endmodule
