// ------------------------------------------------------------
// config_regs.v : clk-domain control, status and configuration
// ------------------------------------------------------------

module config_regs #(
    parameter KCOLS = 5
) (
    input  wire                      clk,
    input  wire                      rst_n,

    input  wire                      acc_valid,
    input  wire                      acc_we,
    input  wire [7:0]                acc_addr,
    input  wire [31:0]               acc_wdata,
    output reg  [31:0]               acc_rdata,

    input  wire                      field_start,
    input  wire                      short_row_pulse,
    input  wire                      long_turn_pulse,
    input  wire                      overrun_pulse,
    input  wire [1:0]                drop_count,
    input  wire                      in_field,

    output reg  [11:0]               cfg_turn_samples,
    output reg  [13:0]               cfg_field_turns,
    output reg  [11:0]               cfg_grid_cols,
    output reg  [27:0]               cfg_arc_start,
    output reg  [19:0]               cfg_arc_step,
    output reg  [15:0]               cfg_rad_start,
    output reg  [15:0]               cfg_rad_step,
    output reg  [15:0]               cfg_noise_init,
    output reg  [2:0]                cfg_noise_shift,
    output reg  [11:0]               cfg_thr_mult,
    output reg  [24*(KCOLS/2+1)-1:0] cfg_pit_coef,
    output reg  [24*(KCOLS/2+1)-1:0] cfg_bump_coef
);

    localparam H     = (KCOLS - 1) / 2;
    localparam NCOEF = 3 * (H + 1);
    localparam CBITS = 8 * NCOEF;

    // ------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------
    localparam [7:0] ADDR_CTRL         = 8'h04;
    localparam [7:0] ADDR_STATUS       = 8'h05;
    localparam [7:0] ADDR_DROPS        = 8'h06;
    localparam [7:0] ADDR_TURN_SAMPLES = 8'h08;
    localparam [7:0] ADDR_FIELD_TURNS  = 8'h09;
    localparam [7:0] ADDR_GRID_COLS    = 8'h0A;
    localparam [7:0] ADDR_ARC_START    = 8'h0B;
    localparam [7:0] ADDR_ARC_STEP     = 8'h0C;
    localparam [7:0] ADDR_RAD_START    = 8'h0D;
    localparam [7:0] ADDR_RAD_STEP     = 8'h0E;
    localparam [7:0] ADDR_NOISE_INIT   = 8'h0F;
    localparam [7:0] ADDR_NOISE_SHIFT  = 8'h10;
    localparam [7:0] ADDR_THR_MULT     = 8'h11;
    localparam [7:0] ADDR_PIT_COEF0    = 8'h20;
    localparam [7:0] ADDR_PIT_COEF1    = 8'h21;
    localparam [7:0] ADDR_PIT_COEF2    = 8'h22;
    localparam [7:0] ADDR_BUMP_COEF0   = 8'h24;
    localparam [7:0] ADDR_BUMP_COEF1   = 8'h25;
    localparam [7:0] ADDR_BUMP_COEF2   = 8'h26;

    // ------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------
    localparam [11:0] INIT_TURN_SAMPLES = 12'h800;
    localparam [13:0] INIT_FIELD_TURNS  = 14'h2000;
    localparam [11:0] INIT_GRID_COLS    = 12'h800;
    localparam [27:0] INIT_ARC_START    = 28'h0008000;
    localparam [19:0] INIT_ARC_STEP     = 20'h10000;
    localparam [15:0] INIT_RAD_START    = 16'h8000;
    localparam [15:0] INIT_RAD_STEP     = 16'h0000;
    localparam [15:0] INIT_NOISE_INIT   = 16'h0100;
    localparam [2:0]  INIT_NOISE_SHIFT  = 3'd3;
    localparam [11:0] INIT_THR_MULT     = 12'h050;

    localparam [19:0] ARC_STEP_MIN      = 20'h10000;

    // ------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------
    wire write = acc_valid & acc_we;

    wire write_ctrl   = write & (acc_addr == ADDR_CTRL);
    wire write_status = write & (acc_addr == ADDR_STATUS);
    wire write_drops  = write & (acc_addr == ADDR_DROPS);
    wire commit       = write_ctrl & acc_wdata[0];

    // ------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------
    reg  [11:0]      hold_turn_samples;
    reg  [13:0]      hold_field_turns;
    reg  [11:0]      hold_grid_cols;
    reg  [27:0]      hold_arc_start;
    reg  [19:0]      hold_arc_step;
    reg  [15:0]      hold_rad_start;
    reg  [15:0]      hold_rad_step;
    reg  [15:0]      hold_noise_init;
    reg  [2:0]       hold_noise_shift;
    reg  [11:0]      hold_thr_mult;
    reg  [CBITS-1:0] hold_pit_coef;
    reg  [CBITS-1:0] hold_bump_coef;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_turn_samples <= INIT_TURN_SAMPLES;
            hold_field_turns  <= INIT_FIELD_TURNS;
            hold_grid_cols    <= INIT_GRID_COLS;
            hold_arc_start    <= INIT_ARC_START;
            hold_arc_step     <= INIT_ARC_STEP;
            hold_rad_start    <= INIT_RAD_START;
            hold_rad_step     <= INIT_RAD_STEP;
            hold_noise_init   <= INIT_NOISE_INIT;
            hold_noise_shift  <= INIT_NOISE_SHIFT;
            hold_thr_mult     <= INIT_THR_MULT;
        end else if (write) begin
            case (acc_addr)
                ADDR_TURN_SAMPLES: hold_turn_samples <= acc_wdata[11:0];
                ADDR_FIELD_TURNS:  hold_field_turns  <= acc_wdata[13:0];
                ADDR_GRID_COLS:    hold_grid_cols    <= acc_wdata[11:0];
                ADDR_ARC_START:    hold_arc_start    <= acc_wdata[27:0];
                ADDR_ARC_STEP:     hold_arc_step     <= acc_wdata[19:0];
                ADDR_RAD_START:    hold_rad_start    <= acc_wdata[15:0];
                ADDR_RAD_STEP:     hold_rad_step     <= acc_wdata[15:0];
                ADDR_NOISE_INIT:   hold_noise_init   <= acc_wdata[15:0];
                ADDR_NOISE_SHIFT:  hold_noise_shift  <= acc_wdata[2:0];
                ADDR_THR_MULT:     hold_thr_mult     <= acc_wdata[11:0];
                default: ;
            endcase
        end
    end

    wire [2:0] write_pit  = {write & (acc_addr == ADDR_PIT_COEF2),
                             write & (acc_addr == ADDR_PIT_COEF1),
                             write & (acc_addr == ADDR_PIT_COEF0)};
    wire [2:0] write_bump = {write & (acc_addr == ADDR_BUMP_COEF2),
                             write & (acc_addr == ADDR_BUMP_COEF1),
                             write & (acc_addr == ADDR_BUMP_COEF0)};

    // Coefficient k is byte k mod 4 of word k / 4
    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_pit_coef  <= {CBITS{1'b0}};
            hold_bump_coef <= {CBITS{1'b0}};
        end else begin
            for (k = 0; k < NCOEF; k = k + 1) begin
                if (write_pit[k/4])
                    hold_pit_coef[8*k +: 8] <= acc_wdata[8*(k%4) +: 8];
                if (write_bump[k/4])
                    hold_bump_coef[8*k +: 8] <= acc_wdata[8*(k%4) +: 8];
            end
        end
    end

    // ------------------------------------------------------------
    // Commit and active copies
    // ------------------------------------------------------------
    reg  commit_pending;

    // A commit in the same cycle as field_start waits for the next one
    wire load_active = field_start & commit_pending;
    wire step_low    = hold_arc_step < ARC_STEP_MIN;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            commit_pending <= 1'b0;
        else if (commit)
            commit_pending <= 1'b1;
        else if (load_active)
            commit_pending <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_turn_samples <= INIT_TURN_SAMPLES;
            cfg_field_turns  <= INIT_FIELD_TURNS;
            cfg_grid_cols    <= INIT_GRID_COLS;
            cfg_arc_start    <= INIT_ARC_START;
            cfg_arc_step     <= INIT_ARC_STEP;
            cfg_rad_start    <= INIT_RAD_START;
            cfg_rad_step     <= INIT_RAD_STEP;
            cfg_noise_init   <= INIT_NOISE_INIT;
            cfg_noise_shift  <= INIT_NOISE_SHIFT;
            cfg_thr_mult     <= INIT_THR_MULT;
            cfg_pit_coef     <= {CBITS{1'b0}};
            cfg_bump_coef    <= {CBITS{1'b0}};
        end else if (load_active) begin
            cfg_turn_samples <= hold_turn_samples;
            cfg_field_turns  <= hold_field_turns;
            cfg_grid_cols    <= hold_grid_cols;
            cfg_arc_start    <= hold_arc_start;
            cfg_arc_step     <= step_low ? ARC_STEP_MIN : hold_arc_step;
            cfg_rad_start    <= hold_rad_start;
            cfg_rad_step     <= hold_rad_step;
            cfg_noise_init   <= hold_noise_init;
            cfg_noise_shift  <= hold_noise_shift;
            cfg_thr_mult     <= hold_thr_mult;
            cfg_pit_coef     <= hold_pit_coef;
            cfg_bump_coef    <= hold_bump_coef;
        end
    end

    // ------------------------------------------------------------
    // Status sticky bits
    // ------------------------------------------------------------
    // A new event wins over a clear in the same cycle, so none is lost
    reg  sticky_short_row;
    reg  sticky_long_turn;
    reg  sticky_step_error;
    reg  sticky_overrun;
    reg  sticky_drop;

    wire clear_short_row  = write_status & acc_wdata[1];
    wire clear_long_turn  = write_status & acc_wdata[2];
    wire clear_step_error = write_status & acc_wdata[3];
    wire clear_overrun    = write_status & acc_wdata[4];
    wire clear_drop       = write_status & acc_wdata[5];
    wire drop_event       = drop_count != 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_short_row  <= 1'b0;
            sticky_long_turn  <= 1'b0;
            sticky_step_error <= 1'b0;
            sticky_overrun    <= 1'b0;
            sticky_drop       <= 1'b0;
        end else begin
            sticky_short_row  <= short_row_pulse | (sticky_short_row & ~clear_short_row);
            sticky_long_turn  <= long_turn_pulse | (sticky_long_turn & ~clear_long_turn);
            sticky_step_error <= (load_active & step_low) | (sticky_step_error & ~clear_step_error);
            sticky_overrun    <= overrun_pulse | (sticky_overrun & ~clear_overrun);
            sticky_drop       <= drop_event | (sticky_drop & ~clear_drop);
        end
    end

    // ------------------------------------------------------------
    // Dropped-record counter
    // ------------------------------------------------------------
    reg  [15:0] drops;

    wire [16:0] drops_sum = {1'b0, drops} + {15'd0, drop_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drops <= 16'd0;
        else if (write_drops)
            drops <= 16'd0;
        else if (drops_sum[16])
            drops <= 16'hFFFF;
        else
            drops <= drops_sum[15:0];
    end

    // ------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------
    wire [95:0] pit_words  = {{(96-CBITS){1'b0}}, hold_pit_coef};
    wire [95:0] bump_words = {{(96-CBITS){1'b0}}, hold_bump_coef};

    wire [6:0] status = {in_field,
                         sticky_drop,
                         sticky_overrun,
                         sticky_step_error,
                         sticky_long_turn,
                         sticky_short_row,
                         commit_pending};

    always @(*) begin
        case (acc_addr)
            ADDR_STATUS:        acc_rdata = {25'd0, status};
            ADDR_DROPS:         acc_rdata = {16'd0, drops};
            ADDR_TURN_SAMPLES:  acc_rdata = {20'd0, hold_turn_samples};
            ADDR_FIELD_TURNS:   acc_rdata = {18'd0, hold_field_turns};
            ADDR_GRID_COLS:     acc_rdata = {20'd0, hold_grid_cols};
            ADDR_ARC_START:     acc_rdata = {4'd0, hold_arc_start};
            ADDR_ARC_STEP:      acc_rdata = {12'd0, hold_arc_step};
            ADDR_RAD_START:     acc_rdata = {16'd0, hold_rad_start};
            ADDR_RAD_STEP:      acc_rdata = {16'd0, hold_rad_step};
            ADDR_NOISE_INIT:    acc_rdata = {16'd0, hold_noise_init};
            ADDR_NOISE_SHIFT:   acc_rdata = {29'd0, hold_noise_shift};
            ADDR_THR_MULT:      acc_rdata = {20'd0, hold_thr_mult};
            ADDR_PIT_COEF0:     acc_rdata = pit_words[31:0];
            ADDR_PIT_COEF1:     acc_rdata = pit_words[63:32];
            ADDR_PIT_COEF2:     acc_rdata = pit_words[95:64];
            ADDR_BUMP_COEF0:    acc_rdata = bump_words[31:0];
            ADDR_BUMP_COEF1:    acc_rdata = bump_words[63:32];
            ADDR_BUMP_COEF2:    acc_rdata = bump_words[95:64];
            default:            acc_rdata = 32'd0;
        endcase
    end

endmodule
