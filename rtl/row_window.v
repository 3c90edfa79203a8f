// ------------------------------------------------------------
// row_window.v : row buffer and five-row pixel window
// ------------------------------------------------------------

module row_window #(
    parameter KCOLS = 5
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_mode,

    // ------------------------------------------------------------
    // Pixel stream, stage 6
    // ------------------------------------------------------------
    input  wire                  pix_valid,
    input  wire [11:0]           pix_data,
    input  wire [10:0]           pix_col,
    input  wire [12:0]           pix_row,
    input  wire                  row_done,
    input  wire [11:0]           row_cols,
    input  wire                  field_mark,

    // ------------------------------------------------------------
    // Row-buffer memories, port 0
    // ------------------------------------------------------------
    output reg                   row_en,
    output reg                   row_we,
    output reg  [8:0]            row_addr,
    output wire [191:0]          row_wdata,
    input  wire [191:0]          row_rdata,

    // ------------------------------------------------------------
    // Window, stage 7
    // ------------------------------------------------------------
    output reg                   win_valid,
    output reg                   win_mark,
    output reg  [12:0]           win_row,
    output reg  [10:0]           win_col,
    output wire [60*KCOLS-1:0]   win_pixels,

    // ------------------------------------------------------------
    // Newest pixel for the noise estimator, stage 7
    // ------------------------------------------------------------
    output reg                   px_valid,
    output reg                   px_init,
    output reg                   px_row_one,
    output reg  [1:0]            px_slot,
    output reg                   px_group_zero,
    output wire [11:0]           px_data,
    output wire [11:0]           px_up1,
    output wire [11:0]           px_up2
);

    localparam integer HALF       = (KCOLS - 1) / 2;
    localparam integer FIRST_EDGE = KCOLS - 1;

    // ------------------------------------------------------------
    // Pixel counts of the four previous rows
    // ------------------------------------------------------------

    reg  [11:0] count1;
    reg  [11:0] count2;
    reg  [11:0] count3;
    reg  [11:0] count4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count1 <= 12'd0;
            count2 <= 12'd0;
            count3 <= 12'd0;
            count4 <= 12'd0;
        end else if (row_done) begin
            count1 <= row_cols;
            count2 <= count1;
            count3 <= count2;
            count4 <= count3;
        end
    end

    wire [11:0] column = {1'b0, pix_col};

    wire window_ready = (pix_row >= 13'd4)
                     && (pix_col >= FIRST_EDGE[10:0])
                     && (column < count1)
                     && (column < count2)
                     && (column < count3)
                     && (column < count4);

    wire noise_init = (pix_row == 13'd0)
                   || (column >= count1)
                   || ((pix_row >= 13'd2) && (column >= count2));

    // ------------------------------------------------------------
    // Column of the previous rows
    // ------------------------------------------------------------

    // Group 0 of each row is held in the start columns and groups 1 and
    // up in the memories. A group is updated in place as its pixels
    // arrive and written back from the group columns.

    wire [1:0]   slot        = pix_col[1:0];
    wire         group_zero  = (pix_col[10:2] == 9'd0);
    wire         group_start = (slot == 2'd0);

    reg  [191:0] next_word;
    wire [191:0] group_word;
    wire [191:0] source_word;

    wire [47:0]  old_column  = source_word[48*slot +: 48];
    wire [47:0]  new_column  = {old_column[35:0], pix_data};

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : group_slot
            reg [47:0] start_column;
            reg [47:0] group_column;

            assign group_word[48*s +: 48]  = group_column;
            assign source_word[48*s +: 48] = group_zero  ? start_column
                                           : group_start ? next_word[48*s +: 48]
                                           : group_column;

            always @(posedge clk) begin
                if (pix_valid && group_zero && slot == s)
                    start_column <= new_column;
            end

            always @(posedge clk) begin
                if (pix_valid && !group_zero && slot == s)
                    group_column <= new_column;
                else if (pix_valid && !group_zero && group_start)
                    group_column <= next_word[48*s +: 48];
            end
        end
    endgenerate

    // ------------------------------------------------------------
    // Memory schedule
    // ------------------------------------------------------------

    // The first pixel of group g reads group g+1, and a group is written
    // after its fourth pixel or at row_done. A read and a write never
    // share a cycle because row_done drops the read ahead, which the next
    // row would not use.

    wire       read_request  = pix_valid && group_start && !row_done;
    wire       pixel_write   = pix_valid && (slot == 2'd3) && !group_zero;
    wire       tail_write    = row_done && (row_cols[1:0] != 2'd0) && (row_cols[11:2] != 10'd0);
    wire       write_request = pixel_write || tail_write;
    wire [8:0] write_group   = tail_write ? row_cols[10:2] : pix_col[10:2];
    wire [8:0] read_group    = pix_col[10:2] + 9'd1;

    reg        read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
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

    always @(posedge clk) begin
        if (read_pending)
            next_word <= row_rdata;
    end

    assign row_wdata = group_word;

    // ------------------------------------------------------------
    // Window bank
    // ------------------------------------------------------------

    wire              window_clock;
    reg [60*KCOLS-1:0] window;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (pix_valid),
        .test_enable (scan_mode),
        .gclk        (window_clock)
    );

    always @(posedge window_clock) begin
        window        <= {old_column, pix_data, window[60*KCOLS-1:60]};
        win_row       <= pix_row - 13'd2;
        win_col       <= pix_col - HALF[10:0];
        px_init       <= noise_init;
        px_row_one    <= (pix_row == 13'd1);
        px_slot       <= slot;
        px_group_zero <= group_zero;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_mark  <= 1'b0;
            px_valid  <= 1'b0;
        end else begin
            win_valid <= pix_valid && window_ready;
            win_mark  <= field_mark;
            px_valid  <= pix_valid;
        end
    end

    assign win_pixels = window;
    assign px_data    = window[60*(KCOLS-1)      +: 12];
    assign px_up1     = window[60*(KCOLS-1) + 12 +: 12];
    assign px_up2     = window[60*(KCOLS-1) + 24 +: 12];

endmodule
