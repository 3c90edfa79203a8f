// ------------------------------------------------------------
// resampler.v : bilinear resampler onto the grid
// ------------------------------------------------------------

module resampler (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_take,
    input  wire        smp_first,
    input  wire        smp_field,
    input  wire        smp_turn_end,
    input  wire [11:0] smp_index,
    input  wire [11:0] smp_value,
    input  wire [11:0] turn_count,
    input  wire [12:0] turn_index,
    input  wire        last_turn,

    input  wire [11:0] cfg_turn_samples,
    input  wire [11:0] cfg_grid_cols,
    input  wire [27:0] cfg_arc_start,
    input  wire [19:0] cfg_arc_step,
    input  wire [15:0] cfg_rad_start,
    input  wire [15:0] cfg_rad_step,

    output reg         even_p0_en,
    output wire        even_p0_we,
    output wire [3:0]  even_p0_wmask,
    output reg  [8:0]  even_p0_addr,
    output wire [31:0] even_p0_wdata,
    output reg         odd_p0_en,
    output wire        odd_p0_we,
    output wire [3:0]  odd_p0_wmask,
    output reg  [8:0]  odd_p0_addr,
    output wire [31:0] odd_p0_wdata,
    output reg         prev_p1_en,
    output reg  [8:0]  prev_p1_addr,
    input  wire [31:0] even_p1_rdata,
    input  wire [31:0] odd_p1_rdata,

    output reg         pix_valid,
    output reg  [11:0] pix_data,
    output reg  [10:0] pix_col,
    output reg  [12:0] pix_row,
    output reg         row_done,
    output reg  [11:0] row_cols,
    output reg         field_mark,
    output reg         short_row_pulse
);

    // ------------------------------------------------------------
    // Previous-turn bank writes
    // ------------------------------------------------------------
    // Each taken sample is written in the next cycle. Its word was read
    // for this turn four or more samples earlier, and the read launched
    // beside the write addresses the next word, so a read and a write
    // never meet on one word.
    wire write_even = smp_take & ~smp_index[0];
    wire write_odd  = smp_take &  smp_index[0];

    reg        even_half_high;
    reg        even_half_low;
    reg        odd_half_high;
    reg        odd_half_low;
    reg [11:0] even_data;
    reg [11:0] odd_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_p0_en     <= 1'b0;
            even_half_high <= 1'b0;
            even_half_low  <= 1'b0;
            odd_p0_en      <= 1'b0;
            odd_half_high  <= 1'b0;
            odd_half_low   <= 1'b0;
        end else begin
            even_p0_en     <= write_even;
            even_half_high <= write_even &  smp_index[1];
            even_half_low  <= write_even & ~smp_index[1];
            odd_p0_en      <= write_odd;
            odd_half_high  <= write_odd  &  smp_index[1];
            odd_half_low   <= write_odd  & ~smp_index[1];
        end
    end

    always @(posedge clk) begin
        if (write_even) begin
            even_p0_addr <= smp_index[10:2];
            even_data    <= smp_value;
        end
        if (write_odd) begin
            odd_p0_addr  <= smp_index[10:2];
            odd_data     <= smp_value;
        end
    end

    // Port 0 pins
    assign even_p0_we    = even_p0_en;
    assign even_p0_wmask = {even_half_high, even_half_high, even_half_low, even_half_low};
    assign even_p0_wdata = {4'd0, even_data, 4'd0, even_data};
    assign odd_p0_we     = odd_p0_en;
    assign odd_p0_wmask  = {odd_half_high, odd_half_high, odd_half_low, odd_half_low};
    assign odd_p0_wdata  = {4'd0, odd_data, 4'd0, odd_data};

    // ------------------------------------------------------------
    // Current-turn samples
    // ------------------------------------------------------------
    // The first four samples of a turn are kept here, because they serve
    // as block 0 of the previous turn during the next turn. Sample 0 also
    // stands for index N of the previous turn.
    reg [11:0] last_value;
    reg [11:0] turn_head [0:3];

    always @(posedge clk) begin
        if (smp_take)
            last_value <= smp_value;
        if (smp_take && smp_index[11:2] == 10'd0)
            turn_head[smp_index[1:0]] <= smp_value;
    end

    // ------------------------------------------------------------
    // Previous-turn block reads
    // ------------------------------------------------------------
    // Block b (samples 4b to 4b+3, word b of both banks) is read when
    // sample 4b-4 is taken and lands in the window four cycles later,
    // in time for sample 4b. Reads of the old turn still in the macro
    // at a turn start are dropped.
    wire [11:0] turn_last_index = cfg_turn_samples - 12'd1;
    wire        read_ahead      = smp_take & (smp_index[1:0] == 2'd0) &
                                  (smp_index[11:2] < turn_last_index[11:2]);

    reg        read_latched;
    reg        read_captured;
    reg        slot_latched;
    reg        slot_captured;
    reg [23:0] even_word;
    reg [23:0] odd_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_p1_en    <= 1'b0;
            read_latched  <= 1'b0;
            read_captured <= 1'b0;
        end else begin
            prev_p1_en    <= read_ahead;
            read_latched  <= prev_p1_en & ~smp_first;
            read_captured <= read_latched & ~smp_first;
        end
    end

    always @(posedge clk) begin
        if (read_ahead)
            prev_p1_addr <= smp_index[10:2] + 9'd1;
        slot_latched  <= prev_p1_addr[0];
        slot_captured <= slot_latched;
    end

    // Read data, straight from the macros
    always @(posedge clk) begin
        even_word <= {even_p1_rdata[27:16], even_p1_rdata[11:0]};
        odd_word  <= {odd_p1_rdata[27:16], odd_p1_rdata[11:0]};
    end

    // ------------------------------------------------------------
    // Previous-turn window
    // ------------------------------------------------------------
    // Eight samples of the previous turn, entry j mod 8 for sample j:
    // the block in use and the block after it. A read of the old turn
    // that lands as a turn starts loses to the turn head in entries 0
    // to 3, and entries 4 to 7 are refilled before sample 4 needs them.
    reg [11:0] prev_window [0:7];

    wire fill_low  = read_captured & ~slot_captured;
    wire fill_high = read_captured &  slot_captured;

    always @(posedge clk) begin
        if (smp_first) begin
            prev_window[0] <= turn_head[0];
            prev_window[1] <= turn_head[1];
            prev_window[2] <= turn_head[2];
            prev_window[3] <= turn_head[3];
        end else if (fill_low) begin
            prev_window[0] <= even_word[11:0];
            prev_window[1] <= odd_word[11:0];
            prev_window[2] <= even_word[23:12];
            prev_window[3] <= odd_word[23:12];
        end
        if (fill_high) begin
            prev_window[4] <= even_word[11:0];
            prev_window[5] <= odd_word[11:0];
            prev_window[6] <= even_word[23:12];
            prev_window[7] <= odd_word[23:12];
        end
    end

    // ------------------------------------------------------------
    // Row control
    // ------------------------------------------------------------
    // arc_pos holds the pending pixel's arc position plus one, so its
    // integer part is the index of the current sample that issues it.
    reg        row_active;
    reg [28:0] arc_pos;
    reg [15:0] rad_pos;
    reg [11:0] col_count;
    reg [11:0] prev_count;
    reg        prev_full;
    reg [12:0] row_index;

    wire [12:0] arc_index    = arc_pos[28:16];
    wire [12:0] turn_samples = {1'b0, cfg_turn_samples};
    wire        at_end       = arc_index == turn_samples;
    wire        cur_full     = turn_count == cfg_turn_samples;
    wire        prev_ok      = prev_full ? (arc_index <= turn_samples) :
                                           (arc_index < {1'b0, prev_count});

    // Pixel issue: by current sample i+1, by the next turn's first
    // sample as index N (never a start of field), or on a field's last
    // turn by sample N-1 in the cycle after it was taken
    wire issue_step = row_active & smp_take & ~smp_first &
                      ({1'b0, smp_index} == arc_index) & prev_ok;
    wire issue_wrap = row_active & smp_turn_end & ~smp_field & ~last_turn & cur_full & at_end & prev_ok;
    wire issue_held = row_active & last_turn & cur_full & at_end & prev_ok;
    wire issue      = issue_step | issue_wrap | issue_held;

    wire [11:0] col_next  = col_count + 12'd1;
    wire        row_full  = issue & (col_next == cfg_grid_cols);
    wire        row_end   = row_active & (issue ? (row_full | at_end) : (smp_turn_end | ~prev_ok));
    wire        row_start = smp_first & ~smp_field;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row_active <= 1'b0;
        else
            row_active <= row_start | (row_active & ~row_end);
    end

    // ------------------------------------------------------------
    // Arc and radial accumulators
    // ------------------------------------------------------------
    wire [28:0] arc_next = arc_pos + {9'd0, cfg_arc_step};
    wire [17:0] rad_sum  = {2'b00, rad_pos} + {{2{cfg_rad_step[15]}}, cfg_rad_step};
    wire [15:0] rad_next = rad_sum[17] ? 16'h0000 :
                           rad_sum[16] ? 16'hFFFF : rad_sum[15:0];

    always @(posedge clk) begin
        if (row_start) begin
            arc_pos    <= {1'b0, cfg_arc_start} + 29'h0010000;
            rad_pos    <= cfg_rad_start;
            col_count  <= 12'd0;
            prev_count <= turn_count;
            prev_full  <= cur_full;
            row_index  <= turn_index;
        end else if (issue) begin
            arc_pos    <= arc_next;
            rad_pos    <= rad_next;
            col_count  <= col_next;
        end
    end

    // ------------------------------------------------------------
    // Pair select (stage 2)
    // ------------------------------------------------------------
    // The field marker follows its start-of-field sample by one cycle,
    // so it stays behind a last pixel issued in that sample's cycle.
    wire [2:0] pick_high = arc_index[2:0];
    wire [2:0] pick_low  = arc_index[2:0] - 3'd1;

    reg        mark_pending;
    reg        valid_s2;
    reg        done_s2;
    reg        mark_s2;
    reg        short_s2;
    reg [11:0] cols_s2;
    reg [10:0] col_s2;
    reg [12:0] row_s2;
    reg [7:0]  arc_frac_s2;
    reg [7:0]  rad_frac_s2;
    reg [11:0] prev0_s2;
    reg [11:0] prev1_s2;
    reg [11:0] cur0_s2;
    reg [11:0] cur1_s2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_pending <= 1'b0;
            valid_s2     <= 1'b0;
            done_s2      <= 1'b0;
            mark_s2      <= 1'b0;
        end else begin
            mark_pending <= smp_field;
            valid_s2     <= issue;
            done_s2      <= row_end;
            mark_s2      <= mark_pending;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            col_s2      <= col_count[10:0];
            row_s2      <= row_index;
            arc_frac_s2 <= arc_pos[15:8];
            rad_frac_s2 <= rad_pos[15:8];
            prev0_s2    <= prev_window[pick_low];
            prev1_s2    <= at_end ? turn_head[0] : prev_window[pick_high];
            cur0_s2     <= last_value;
            cur1_s2     <= issue_held ? last_value : smp_value;
        end
        if (row_end) begin
            cols_s2     <= issue ? col_next : col_count;
            short_s2    <= ~row_full;
        end
    end

    // ------------------------------------------------------------
    // Arc interpolation (stages 3 and 4)
    // ------------------------------------------------------------
    // (256 - f) * a + f * b is formed as 256 * a + f * (b - a), with f
    // split into nibbles whose products are summed in stage 4. The sum
    // is exact modulo 2^20 and its true value lies in 0 to 2^20 - 1.
    wire signed [12:0] prev_diff = {1'b0, prev1_s2} - {1'b0, prev0_s2};
    wire signed [12:0] cur_diff  = {1'b0, cur1_s2} - {1'b0, cur0_s2};
    wire signed [4:0]  arc_low   = {1'b0, arc_frac_s2[3:0]};
    wire signed [4:0]  arc_high  = {1'b0, arc_frac_s2[7:4]};
    wire signed [17:0] prev_low  = prev_diff * arc_low;
    wire signed [17:0] prev_high = prev_diff * arc_high;
    wire signed [17:0] cur_low   = cur_diff * arc_low;
    wire signed [17:0] cur_high  = cur_diff * arc_high;

    reg        valid_s3;
    reg        done_s3;
    reg        mark_s3;
    reg        short_s3;
    reg [11:0] cols_s3;
    reg [10:0] col_s3;
    reg [12:0] row_s3;
    reg [7:0]  rad_frac_s3;
    reg [11:0] prev_base_s3;
    reg [11:0] cur_base_s3;
    reg [16:0] prev_low_s3;
    reg [15:0] prev_high_s3;
    reg [16:0] cur_low_s3;
    reg [15:0] cur_high_s3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s3 <= 1'b0;
            done_s3  <= 1'b0;
            mark_s3  <= 1'b0;
        end else begin
            valid_s3 <= valid_s2;
            done_s3  <= done_s2;
            mark_s3  <= mark_s2;
        end
    end

    always @(posedge clk) begin
        if (valid_s2) begin
            col_s3       <= col_s2;
            row_s3       <= row_s2;
            rad_frac_s3  <= rad_frac_s2;
            prev_base_s3 <= prev0_s2;
            cur_base_s3  <= cur0_s2;
            prev_low_s3  <= prev_low[16:0];
            prev_high_s3 <= prev_high[15:0];
            cur_low_s3   <= cur_low[16:0];
            cur_high_s3  <= cur_high[15:0];
        end
        if (done_s2) begin
            cols_s3      <= cols_s2;
            short_s3     <= short_s2;
        end
    end

    wire [19:0] prev_arc = {prev_base_s3, 8'd0} + {prev_high_s3, 4'd0} +
                           {{3{prev_low_s3[16]}}, prev_low_s3};
    wire [19:0] cur_arc  = {cur_base_s3, 8'd0} + {cur_high_s3, 4'd0} +
                           {{3{cur_low_s3[16]}}, cur_low_s3};

    reg        valid_s4;
    reg        done_s4;
    reg        mark_s4;
    reg        short_s4;
    reg [11:0] cols_s4;
    reg [10:0] col_s4;
    reg [12:0] row_s4;
    reg [7:0]  rad_frac_s4;
    reg [19:0] prev_arc_s4;
    reg [19:0] cur_arc_s4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s4 <= 1'b0;
            done_s4  <= 1'b0;
            mark_s4  <= 1'b0;
        end else begin
            valid_s4 <= valid_s3;
            done_s4  <= done_s3;
            mark_s4  <= mark_s3;
        end
    end

    always @(posedge clk) begin
        if (valid_s3) begin
            col_s4      <= col_s3;
            row_s4      <= row_s3;
            rad_frac_s4 <= rad_frac_s3;
            prev_arc_s4 <= prev_arc;
            cur_arc_s4  <= cur_arc;
        end
        if (done_s3) begin
            cols_s4     <= cols_s3;
            short_s4    <= short_s3;
        end
    end

    // ------------------------------------------------------------
    // Radial interpolation and rounding (stages 5 and 6)
    // ------------------------------------------------------------
    // Same form as the arc step. S + 32768 is exact modulo 2^28 and
    // never reaches 2^28, so the pixel is bits 27:16.
    wire signed [20:0] rad_diff      = {1'b0, cur_arc_s4} - {1'b0, prev_arc_s4};
    wire signed [4:0]  rad_low       = {1'b0, rad_frac_s4[3:0]};
    wire signed [4:0]  rad_high      = {1'b0, rad_frac_s4[7:4]};
    wire signed [25:0] rad_low_prod  = rad_diff * rad_low;
    wire signed [25:0] rad_high_prod = rad_diff * rad_high;

    reg        valid_s5;
    reg        done_s5;
    reg        mark_s5;
    reg        short_s5;
    reg [11:0] cols_s5;
    reg [10:0] col_s5;
    reg [12:0] row_s5;
    reg [19:0] prev_arc_s5;
    reg [24:0] rad_low_s5;
    reg [23:0] rad_high_s5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s5 <= 1'b0;
            done_s5  <= 1'b0;
            mark_s5  <= 1'b0;
        end else begin
            valid_s5 <= valid_s4;
            done_s5  <= done_s4;
            mark_s5  <= mark_s4;
        end
    end

    always @(posedge clk) begin
        if (valid_s4) begin
            col_s5      <= col_s4;
            row_s5      <= row_s4;
            prev_arc_s5 <= prev_arc_s4;
            rad_low_s5  <= rad_low_prod[24:0];
            rad_high_s5 <= rad_high_prod[23:0];
        end
        if (done_s4) begin
            cols_s5     <= cols_s4;
            short_s5    <= short_s4;
        end
    end

    wire [27:0] pixel_sum = {prev_arc_s5, 8'd0} + {rad_high_s5, 4'd0} +
                            {{3{rad_low_s5[24]}}, rad_low_s5} + 28'd32768;

    // ------------------------------------------------------------
    // Pixel register (stage 6)
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid       <= 1'b0;
            row_done        <= 1'b0;
            field_mark      <= 1'b0;
            short_row_pulse <= 1'b0;
        end else begin
            pix_valid       <= valid_s5;
            row_done        <= done_s5;
            field_mark      <= mark_s5;
            short_row_pulse <= done_s5 & short_s5;
        end
    end

    always @(posedge clk) begin
        if (valid_s5) begin
            pix_data <= pixel_sum[27:16];
            pix_col  <= col_s5;
            pix_row  <= row_s5;
        end
        if (done_s5)
            row_cols <= cols_s5;
    end

endmodule
