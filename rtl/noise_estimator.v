// ------------------------------------------------------------
// noise_estimator.v : per-column mean absolute deviation
// ------------------------------------------------------------

module noise_estimator #(
    parameter KCOLS = 5
) (
    input  wire          clk,
    input  wire          rst_n,

    // ------------------------------------------------------------
    // Newest pixel and its column, stage 7
    // ------------------------------------------------------------
    input  wire          px_valid,
    input  wire          px_init,
    input  wire          px_row_one,
    input  wire [1:0]    px_slot,
    input  wire          px_group_zero,
    input  wire [11:0]   px_data,
    input  wire [11:0]   px_up1,
    input  wire [11:0]   px_up2,
    input  wire          win_mark,

    // ------------------------------------------------------------
    // Row-buffer schedule, stage 7
    // ------------------------------------------------------------
    input  wire          row_en,
    input  wire          row_we,
    input  wire [8:0]    row_addr,

    // ------------------------------------------------------------
    // Active configuration
    // ------------------------------------------------------------
    input  wire [15:0]   cfg_noise_init,
    input  wire [2:0]    cfg_noise_shift,

    // ------------------------------------------------------------
    // Noise-state memories, port 0
    // ------------------------------------------------------------
    output reg           noise_en,
    output reg           noise_we,
    output reg  [8:0]    noise_addr,
    output wire [63:0]   noise_wdata,
    input  wire [63:0]   noise_rdata,

    // ------------------------------------------------------------
    // Noise of the window centre, stage 10
    // ------------------------------------------------------------
    output wire [15:0]   noise_centre
);

    localparam H = (KCOLS - 1) / 2;

    // ------------------------------------------------------------
    // Marker and configuration copies
    // ------------------------------------------------------------

    // Both copies are loaded when the marker is at stage 8 and feed
    // stages 9 and 10. The one pixel that can share a cycle with the
    // marker is the last of its field, and no window takes its estimate.

    reg        mark8;
    reg [2:0]  noise_shift;
    reg [15:0] noise_init;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark8       <= 1'b0;
            noise_shift <= 3'd0;
            noise_init  <= 16'd0;
        end else begin
            mark8 <= win_mark;
            if (mark8) begin
                noise_shift <= cfg_noise_shift;
                noise_init  <= cfg_noise_init;
            end
        end
    end

    // ------------------------------------------------------------
    // Stage 8: deviation from the column mean
    // ------------------------------------------------------------

    wire [12:0]        twice_pixel = {px_data, 1'b0};
    wire [12:0]        twice_mean  = px_row_one ? {px_up1, 1'b0} : {1'b0, px_up1} + {1'b0, px_up2};
    wire signed [13:0] deviation   = $signed({1'b0, twice_pixel}) - $signed({1'b0, twice_mean});

    reg                valid8;
    reg signed [13:0]  deviation8;
    reg  [1:0]         slot8;
    reg                group_zero8;
    reg                init8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid8 <= 1'b0;
        else
            valid8 <= px_valid;
    end

    always @(posedge clk) begin
        if (px_valid) begin
            deviation8  <= deviation;
            slot8       <= px_slot;
            group_zero8 <= px_group_zero;
            init8       <= px_init;
        end
    end

    // ------------------------------------------------------------
    // Stage 9: scaled deviation split at the shift
    // ------------------------------------------------------------

    wire [12:0] magnitude    = deviation8[13] ? 13'd0 - deviation8[12:0] : deviation8[12:0];
    wire [15:0] scaled       = {magnitude, 3'b000};
    wire [15:0] scaled_high  = scaled >> noise_shift;
    wire [6:0]  shift_mask   = ~(7'h7f << noise_shift);

    reg         valid9;
    reg  [15:0] scaled_high9;
    reg  [3:0]  scaled_low9;
    reg  [1:0]  slot9;
    reg         group_zero9;
    reg         init9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid9 <= 1'b0;
        else
            valid9 <= valid8;
    end

    always @(posedge clk) begin
        if (valid8) begin
            scaled_high9 <= scaled_high;
            scaled_low9  <= magnitude[3:0] & shift_mask[6:3];
            slot9        <= slot8;
            group_zero9  <= group_zero8;
            init9        <= init8;
        end
    end

    // ------------------------------------------------------------
    // Stage 10: running estimate
    // ------------------------------------------------------------

    // n + ((d - n) >>> s) is split at bit s into
    // n + d_high - n_high - (d_low < n_low), so that the state read in
    // this cycle passes through a single carry chain.

    wire        group_start9 = (slot9 == 2'd0);

    reg  [63:0] next_word;
    wire [63:0] group_word;
    wire [63:0] source_word;

    wire [15:0] old_state  = source_word[16*slot9 +: 16];
    wire [15:0] old_high   = old_state >> noise_shift;
    wire [6:0]  old_low    = old_state[6:0] & shift_mask;
    wire        borrow     = ({scaled_low9, 3'b000} < old_low);
    wire [15:0] update_sum = old_state + scaled_high9 + ~old_high + {15'd0, ~borrow};
    wire [15:0] new_state  = init9 ? noise_init : update_sum;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : group_slot
            reg [15:0] start_column;
            reg [15:0] group_column;

            assign group_word[16*s +: 16]  = group_column;
            assign source_word[16*s +: 16] = group_zero9  ? start_column
                                           : group_start9 ? next_word[16*s +: 16]
                                           : group_column;

            always @(posedge clk) begin
                if (valid9 && group_zero9 && slot9 == s)
                    start_column <= new_state;
            end

            always @(posedge clk) begin
                if (valid9 && !group_zero9 && slot9 == s)
                    group_column <= new_state;
                else if (valid9 && !group_zero9 && group_start9)
                    group_column <= next_word[16*s +: 16];
            end
        end
    endgenerate

    // ------------------------------------------------------------
    // Memory schedule
    // ------------------------------------------------------------

    // The noise words follow the row-buffer schedule three cycles later,
    // which keeps its order of reads and writes and its free cycles.

    reg        en8;
    reg        we8;
    reg [8:0]  addr8;
    reg        en9;
    reg        we9;
    reg [8:0]  addr9;
    reg        read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en8          <= 1'b0;
            we8          <= 1'b0;
            addr8        <= 9'd0;
            en9          <= 1'b0;
            we9          <= 1'b0;
            addr9        <= 9'd0;
            noise_en     <= 1'b0;
            noise_we     <= 1'b0;
            noise_addr   <= 9'd0;
            read_pending <= 1'b0;
        end else begin
            en8          <= row_en;
            we8          <= row_we;
            addr8        <= row_addr;
            en9          <= en8;
            we9          <= we8;
            addr9        <= addr8;
            noise_en     <= en9;
            noise_we     <= we9;
            noise_addr   <= addr9;
            read_pending <= noise_en && !noise_we;
        end
    end

    always @(posedge clk) begin
        if (read_pending)
            next_word <= noise_rdata;
    end

    assign noise_wdata = group_word;

    // ------------------------------------------------------------
    // Estimates of the last H+1 pixels
    // ------------------------------------------------------------

    reg [16*(H+1)-1:0] history;

    always @(posedge clk) begin
        if (valid9)
            history <= {history[16*H-1:0], new_state};
    end

    assign noise_centre = history[16*H +: 16];

endmodule
