// ------------------------------------------------------------
// port_miter.sv : two register ports on free clocks and resets
// ------------------------------------------------------------

module port_miter (
    input  wire        clk,
    input  wire        reg_clk,
    input  wire        rst_n,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        field_start,
    input  wire        short_row_pulse,
    input  wire        long_turn_pulse,
    input  wire        overrun_pulse,
    input  wire [1:0]  drop_count,
    input  wire        in_field
);

    localparam CBITS = 96;

    // ------------------------------------------------------------
    // Clocks, resets and test mode
    // ------------------------------------------------------------

    // Both clocks, both resets and every other input may change at any
    // step; only the first step holds both resets low
    reg started = 1'b0;

    always @($global_clock)
        started <= 1'b1;

    wire reset_n     = rst_n && started;
    wire reg_reset_n = reg_rst_n && started;

    // Rising clk edges since the last rising reg_clk edge. The sampled
    // clocks start high, as in the cut, so neither rises at once.
    reg       clk_before     = 1'b1;
    reg       reg_clk_before = 1'b1;
    reg       reg_clk_seen   = 1'b0;
    reg [2:0] clk_rises      = 3'd0;

    wire clk_rise     = clk && !clk_before;
    wire reg_clk_rise = reg_clk && !reg_clk_before;

    always @($global_clock) begin
        clk_before     <= clk;
        reg_clk_before <= reg_clk;
        if (reg_clk_rise) begin
            reg_clk_seen <= 1'b1;
            clk_rises    <= 3'd0;
        end else if (clk_rise && clk_rises != 3'd7) begin
            clk_rises <= clk_rises + 3'd1;
        end
    end

    // At 90 and 25 MHz a reg_clk period holds three or four rising clk
    // edges. An edge in the same step as a reg_clk edge counts for
    // neither period, which only widens the bounds.
    always @* begin
        assume (clk_rises <= 3'd4);
        if (reg_clk_rise && reg_clk_seen)
            assume (clk_rises >= 3'd3);
    end

`ifdef SCAN_MODE_ONE
    wire scan_mode = 1'b1;
`else
    wire scan_mode = 1'b0;
`endif

    // ------------------------------------------------------------
    // Original and second cut
    // ------------------------------------------------------------

    wire             gold_reg_ack;
    wire [31:0]      gold_reg_rdata;
    wire             gold_core_rst_n;
    wire             gold_port_rst_n;
    wire [11:0]      gold_turn_samples;
    wire [13:0]      gold_field_turns;
    wire [11:0]      gold_grid_cols;
    wire [27:0]      gold_arc_start;
    wire [19:0]      gold_arc_step;
    wire [15:0]      gold_rad_start;
    wire [15:0]      gold_rad_step;
    wire [15:0]      gold_noise_init;
    wire [2:0]       gold_noise_shift;
    wire [11:0]      gold_thr_mult;
    wire [CBITS-1:0] gold_pit_coef;
    wire [CBITS-1:0] gold_bump_coef;

    wire             gate_reg_ack;
    wire [31:0]      gate_reg_rdata;
    wire             gate_core_rst_n;
    wire             gate_port_rst_n;
    wire [11:0]      gate_turn_samples;
    wire [13:0]      gate_field_turns;
    wire [11:0]      gate_grid_cols;
    wire [27:0]      gate_arc_start;
    wire [19:0]      gate_arc_step;
    wire [15:0]      gate_rad_start;
    wire [15:0]      gate_rad_step;
    wire [15:0]      gate_noise_init;
    wire [2:0]       gate_noise_shift;
    wire [11:0]      gate_thr_mult;
    wire [CBITS-1:0] gate_pit_coef;
    wire [CBITS-1:0] gate_bump_coef;

    gold u_gold (
        .clk              (clk),
        .rst_n            (reset_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_reset_n),
        .scan_mode        (scan_mode),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (gold_reg_ack),
        .reg_rdata        (gold_reg_rdata),
        .field_start      (field_start),
        .short_row_pulse  (short_row_pulse),
        .long_turn_pulse  (long_turn_pulse),
        .overrun_pulse    (overrun_pulse),
        .drop_count       (drop_count),
        .in_field         (in_field),
        .core_rst_n       (gold_core_rst_n),
        .port_rst_n       (gold_port_rst_n),
        .cfg_turn_samples (gold_turn_samples),
        .cfg_field_turns  (gold_field_turns),
        .cfg_grid_cols    (gold_grid_cols),
        .cfg_arc_start    (gold_arc_start),
        .cfg_arc_step     (gold_arc_step),
        .cfg_rad_start    (gold_rad_start),
        .cfg_rad_step     (gold_rad_step),
        .cfg_noise_init   (gold_noise_init),
        .cfg_noise_shift  (gold_noise_shift),
        .cfg_thr_mult     (gold_thr_mult),
        .cfg_pit_coef     (gold_pit_coef),
        .cfg_bump_coef    (gold_bump_coef)
    );

    gate u_gate (
        .clk              (clk),
        .rst_n            (reset_n),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_reset_n),
        .scan_mode        (scan_mode),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (gate_reg_ack),
        .reg_rdata        (gate_reg_rdata),
        .field_start      (field_start),
        .short_row_pulse  (short_row_pulse),
        .long_turn_pulse  (long_turn_pulse),
        .overrun_pulse    (overrun_pulse),
        .drop_count       (drop_count),
        .in_field         (in_field),
        .core_rst_n       (gate_core_rst_n),
        .port_rst_n       (gate_port_rst_n),
        .cfg_turn_samples (gate_turn_samples),
        .cfg_field_turns  (gate_field_turns),
        .cfg_grid_cols    (gate_grid_cols),
        .cfg_arc_start    (gate_arc_start),
        .cfg_arc_step     (gate_arc_step),
        .cfg_rad_start    (gate_rad_start),
        .cfg_rad_step     (gate_rad_step),
        .cfg_noise_init   (gate_noise_init),
        .cfg_noise_shift  (gate_noise_shift),
        .cfg_thr_mult     (gate_thr_mult),
        .cfg_pit_coef     (gate_pit_coef),
        .cfg_bump_coef    (gate_bump_coef)
    );

    // ------------------------------------------------------------
    // Narrower inputs for a plain trace
    // ------------------------------------------------------------

    // Each option only narrows the inputs or the checked cases, so a
    // counterexample found with them holds without them; no proof uses
    // them

    // Clocks at 90 and 25 MHz: clk rises at odd steps, reg_clk at even
    // steps after 3, 4, 3, 4 and 4 rising clk edges, the counts that
    // exact clocks of those rates give in turn
`ifdef FIXED_CLOCKS
    reg [5:0] cycle = 6'd0;

    always @($global_clock)
        cycle <= (cycle == 6'd35) ? 6'd0 : cycle + 6'd1;

    always @* begin
        assume (clk != clk_before);
        case (cycle)
            6'd4, 6'd5, 6'd6, 6'd10, 6'd11, 6'd12, 6'd18, 6'd19, 6'd20,
            6'd24, 6'd25, 6'd26, 6'd32, 6'd33, 6'd34:
                assume (reg_clk);
            default:
                assume (!reg_clk);
        endcase
    end
`endif

    // Host on the four-phase protocol. A request starts while reg_ack is
    // low and reg_rst_n high, holds its fields while up, and falls once
    // reg_ack has risen or while reg_rst_n abandons it. reg_rdata then
    // counts only while reg_ack is up after a read.
`ifdef HOST_PROTOCOL
    reg        req_before = 1'b0;
    reg        we_before;
    reg [7:0]  addr_before;
    reg [31:0] wdata_before;
    reg        answered   = 1'b0;

    always @($global_clock) begin
        req_before   <= reg_req;
        we_before    <= reg_we;
        addr_before  <= reg_addr;
        wdata_before <= reg_wdata;
        if (!reg_req)
            answered <= 1'b0;
        else if (gold_reg_ack)
            answered <= 1'b1;
    end

    always @* begin
        if (req_before && reg_req) begin
            assume (reg_we == we_before);
            assume (reg_addr == addr_before);
            assume (reg_wdata == wdata_before);
        end
        if (req_before && !reg_req)
            assume (answered || gold_reg_ack || !reg_reset_n);
        if (!req_before && reg_req)
            assume (!gold_reg_ack && reg_reset_n);
    end

    wire rdata_valid = gold_reg_ack && reg_req && !reg_we;
`else
    wire rdata_valid = 1'b1;
`endif

    // reg_rst_n only at power-up
`ifdef PORT_RESET_ONCE
    always @*
        if (started)
            assume (reg_rst_n);
`endif

    // Status inputs low while the clk domain is in reset, as the core
    // registers that drive them are
`ifdef CORE_IN_RESET
    always @*
        if (!gold_core_rst_n) begin
            assume (!field_start && !short_row_pulse && !long_turn_pulse);
            assume (!overrun_pulse && drop_count == 2'd0 && !in_field);
        end
`endif

    // ------------------------------------------------------------
    // Outputs alike at every step
    // ------------------------------------------------------------

    always @* begin
        assert (gold_reg_ack == gate_reg_ack);
        if (rdata_valid)
            assert (gold_reg_rdata == gate_reg_rdata);
        assert (gold_core_rst_n == gate_core_rst_n);
        assert (gold_port_rst_n == gate_port_rst_n);
        assert (gold_turn_samples == gate_turn_samples);
        assert (gold_field_turns == gate_field_turns);
        assert (gold_grid_cols == gate_grid_cols);
        assert (gold_arc_start == gate_arc_start);
        assert (gold_arc_step == gate_arc_step);
        assert (gold_rad_start == gate_rad_start);
        assert (gold_rad_step == gate_rad_step);
        assert (gold_noise_init == gate_noise_init);
        assert (gold_noise_shift == gate_noise_shift);
        assert (gold_thr_mult == gate_thr_mult);
        assert (gold_pit_coef == gate_pit_coef);
        assert (gold_bump_coef == gate_bump_coef);
    end

endmodule
