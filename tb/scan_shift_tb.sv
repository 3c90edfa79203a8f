// ------------------------------------------------------------
// scan_shift_tb.sv : flush a pattern through every scan chain
// ------------------------------------------------------------
//
// Shift mode on a stitched netlist. Each chain takes zeros, a walking
// one, a pseudo-random run and zeros again; its length is the delay of
// the walking one, and must match the count in +chains=FILE (hex, one
// line per chain).

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS      = 8;
    localparam int  REG_CHAIN   = 7;
    localparam real PERIOD_NS   = 40.0;
    localparam real REG_PHASE   = 13.0;
    localparam real SAMPLE_NS   = 5.0;
    localparam real DRIVE_NS    = 10.0;
    localparam int  SHOW_FAULTS = 4;

    // ------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------
    logic        clk       = 1'b0;
    logic        reg_clk   = 1'b0;
    logic [7:0]  scan_in   = '0;
    wire  [7:0]  scan_out;
    wire         evt_valid;
    wire  [63:0] evt_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    defect_detector dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .smp_valid (1'b0),
        .smp_data  (12'd0),
        .smp_sot   (1'b0),
        .smp_sof   (1'b0),
        .evt_valid (evt_valid),
        .evt_data  (evt_data),
        .evt_ready (1'b0),
        .reg_clk   (reg_clk),
        .reg_rst_n (1'b1),
        .reg_req   (1'b0),
        .reg_we    (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------
    always #(PERIOD_NS / 2) clk = ~clk;

    initial begin
        #(REG_PHASE);
        forever #(PERIOD_NS / 2) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------
    logic [31:0] expected [CHAINS];
    int          flush;
    int          cycles;
    bit          stream   [CHAINS][];
    logic        seen     [CHAINS][];

    function automatic string clock_name(int chain);
        return chain == REG_CHAIN ? "reg_clk" : "clk";
    endfunction

    // Fibonacci LFSR, x^16 + x^14 + x^13 + x^11 + 1, seeded per chain
    function automatic void make_stream(int chain);
        logic [15:0] lfsr = 16'hace1 ^ (16'h1f35 * (chain + 1));
        stream[chain] = new[cycles];
        seen[chain]   = new[cycles];
        foreach (stream[chain][k]) begin
            if (k == flush) begin
                stream[chain][k] = 1'b1;
            end else if (k >= 2 * flush && k < 3 * flush) begin
                stream[chain][k] = lfsr[0];
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            end else begin
                stream[chain][k] = 1'b0;
            end
        end
    endfunction

    // Sample and drive in the clock's low phase, so that a chain of
    // falling-edge flops ahead of rising-edge ones shows the same delay
    task automatic shift(int chain);
        for (int k = 0; k < cycles; k++) begin
            if (chain == REG_CHAIN) begin
                @(negedge reg_clk);
            end else begin
                @(negedge clk);
            end
            #(SAMPLE_NS);
            seen[chain][k] = scan_out[chain];
            #(DRIVE_NS - SAMPLE_NS);
            scan_in[chain] = stream[chain][k];
        end
    endtask

    // ------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------
    int faults = 0;

    // The length is the first change after the flush, whatever the
    // flushed level, so that an inverting chain still shows its length
    function automatic void check(int chain);
        logic flushed = seen[chain][flush];
        int   length  = -1;
        int   wrong   = 0;

        if ($isunknown(flushed)) begin
            $display("chain %0d: scan_out is %b after %0d cycles of zeros", chain, flushed, flush);
        end else begin
            for (int k = flush + 1; k < 2 * flush; k++) begin
                if (seen[chain][k] !== flushed) begin
                    length = k - flush;
                    break;
                end
            end
        end

        if (length < 0) begin
            $display("chain %0d  %-8s expected %5d  measured  none", chain, clock_name(chain),
                     expected[chain]);
            faults++;
            return;
        end

        for (int k = length; k < cycles; k++) begin
            if (seen[chain][k] !== stream[chain][k - length]) begin
                if (wrong < SHOW_FAULTS) begin
                    $display("chain %0d: cycle %0d scan_out %b, scan_in %0d cycles earlier was %b",
                             chain, k, seen[chain][k], length, stream[chain][k - length]);
                end
                wrong++;
            end
        end

        $display("chain %0d  %-8s expected %5d  measured %5d  wrong bits %0d", chain,
                 clock_name(chain), expected[chain], length, wrong);
        if (length != expected[chain] || wrong != 0) begin
            faults++;
        end
    endfunction

    // ------------------------------------------------------------
    // Run
    // ------------------------------------------------------------
    initial begin
        string path;
        int    longest = 0;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift_tb: FAIL, no +chains=FILE");
        end
        foreach (expected[chain]) begin
            expected[chain] = 'x;
        end
        $readmemh(path, expected);
        foreach (expected[chain]) begin
            if ($isunknown(expected[chain]) || expected[chain] == 0) begin
                $fatal(1, "scan_shift_tb: FAIL, no length for chain %0d in %s", chain, path);
            end
            longest = expected[chain] > longest ? expected[chain] : longest;
        end

        // Room for chains up to twice the longest expected
        flush  = 2 * longest + 16;
        cycles = 4 * flush;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_stream(chain);
        end
        $display("scan_shift_tb: %0d chains, %0d shift cycles of %0.0f ns", CHAINS, cycles, PERIOD_NS);

        for (int chain = 0; chain < CHAINS; chain++) begin
            fork
                automatic int c = chain;
                shift(c);
            join_none
        end
        wait fork;

        for (int chain = 0; chain < CHAINS; chain++) begin
            check(chain);
        end

        if (faults != 0) begin
            $display("scan_shift_tb: FAIL, %0d of %0d chains wrong", faults, CHAINS);
            $fatal(1, "scan chains wrong");
        end
        $display("scan_shift_tb: PASS, %0d chains", CHAINS);
        $finish;
    end

endmodule
