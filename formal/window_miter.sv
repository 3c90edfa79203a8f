// ------------------------------------------------------------
// window_miter.sv : two row windows on shared memories
// ------------------------------------------------------------

module window_miter (
    input  wire        rst_n,
    input  wire        pixel_next,
    input  wire        restart_next,
    input  wire        done_next,
    input  wire        mark_next,
    input  wire [11:0] data_next,
    input  wire [12:0] row_next,
    input  wire [11:0] cols_next,
    input  wire [15:0] noise_init_next,
    input  wire [2:0]  noise_shift_next
);

    // ------------------------------------------------------------
    // Clock, reset and pixel stream
    // ------------------------------------------------------------

    // One step is half a clock period; the stream registers move as clk
    // rises and clear with the reset, which moves at any step. A pixel
    // takes column 0 or the column after the last pixel's, and column 0
    // after a row end or a reset, as the resampler's column counter does.
    reg clk     = 1'b0;
    reg started = 1'b0;

    wire reset_n = rst_n && started;

    reg        pixel_held;
    reg        done_held;
    reg        mark_held;
    reg [11:0] data_held;
    reg [10:0] col_held;
    reg [12:0] row_held;
    reg [11:0] cols_held;
    reg [15:0] noise_init_held;
    reg [2:0]  noise_shift_held;

    // Next pixel in column 0
    reg        fresh;

    // Stream state three cycles back, for the noise memory schedule
    reg        valid_1;
    reg        valid_2;
    reg        valid_3;
    reg        fresh_1;
    reg        fresh_2;
    reg        fresh_3;
    reg [10:0] col_1;
    reg [10:0] col_2;
    reg [10:0] col_3;

    wire offered_pixel = pixel_held && reset_n;
    wire offered_done  = done_held && reset_n;
    wire offered_mark  = mark_held && reset_n;

    // ------------------------------------------------------------
    // Original and second cut
    // ------------------------------------------------------------

    wire         gold_row_en;
    wire         gold_row_we;
    wire [8:0]   gold_row_addr;
    wire [191:0] gold_row_wdata;
    wire         gold_noise_en;
    wire         gold_noise_we;
    wire [8:0]   gold_noise_addr;
    wire [63:0]  gold_noise_wdata;
    wire         gold_win_valid;
    wire         gold_win_mark;
    wire [12:0]  gold_win_row;
    wire [10:0]  gold_win_col;
    wire [419:0] gold_win_pixels;
    wire [15:0]  gold_noise_centre;

    wire         gate_row_en;
    wire         gate_row_we;
    wire [8:0]   gate_row_addr;
    wire [191:0] gate_row_wdata;
    wire         gate_noise_en;
    wire         gate_noise_we;
    wire [8:0]   gate_noise_addr;
    wire [63:0]  gate_noise_wdata;
    wire         gate_win_valid;
    wire         gate_win_mark;
    wire [12:0]  gate_win_row;
    wire [10:0]  gate_win_col;
    wire [419:0] gate_win_pixels;
    wire [15:0]  gate_noise_centre;

    reg  [191:0] gold_row_rdata;
    reg  [191:0] gate_row_rdata;
    reg  [63:0]  gold_noise_rdata;
    reg  [63:0]  gate_noise_rdata;

    gold u_gold (
        .clk             (clk),
        .rst_n           (reset_n),
        .pix_valid       (offered_pixel),
        .pix_data        (data_held),
        .pix_col         (col_held),
        .pix_row         (row_held),
        .row_done        (offered_done),
        .row_cols        (cols_held),
        .field_mark      (offered_mark),
        .row_en          (gold_row_en),
        .row_we          (gold_row_we),
        .row_addr        (gold_row_addr),
        .row_wdata       (gold_row_wdata),
        .row_rdata       (gold_row_rdata),
        .noise_en        (gold_noise_en),
        .noise_we        (gold_noise_we),
        .noise_addr      (gold_noise_addr),
        .noise_wdata     (gold_noise_wdata),
        .noise_rdata     (gold_noise_rdata),
        .cfg_noise_init  (noise_init_held),
        .cfg_noise_shift (noise_shift_held),
        .win_valid       (gold_win_valid),
        .win_mark        (gold_win_mark),
        .win_row         (gold_win_row),
        .win_col         (gold_win_col),
        .win_pixels      (gold_win_pixels),
        .noise_centre    (gold_noise_centre)
    );

    gate u_gate (
        .clk             (clk),
        .rst_n           (reset_n),
        .pix_valid       (offered_pixel),
        .pix_data        (data_held),
        .pix_col         (col_held),
        .pix_row         (row_held),
        .row_done        (offered_done),
        .row_cols        (cols_held),
        .field_mark      (offered_mark),
        .row_en          (gate_row_en),
        .row_we          (gate_row_we),
        .row_addr        (gate_row_addr),
        .row_wdata       (gate_row_wdata),
        .row_rdata       (gate_row_rdata),
        .noise_en        (gate_noise_en),
        .noise_we        (gate_noise_we),
        .noise_addr      (gate_noise_addr),
        .noise_wdata     (gate_noise_wdata),
        .noise_rdata     (gate_noise_rdata),
        .cfg_noise_init  (noise_init_held),
        .cfg_noise_shift (noise_shift_held),
        .win_valid       (gate_win_valid),
        .win_mark        (gate_win_mark),
        .win_row         (gate_win_row),
        .win_col         (gate_win_col),
        .win_pixels      (gate_win_pixels),
        .noise_centre    (gate_noise_centre)
    );

    // ------------------------------------------------------------
    // Shared memories
    // ------------------------------------------------------------

    // Port 0 of each macro takes address and controls at the rising
    // edge and gives read data before the next one. The original writes
    // both copies' words, which is exact while the second copy's writes
    // are the same, as asserted below.
    reg [191:0] row_memory   [0:511];
    reg [63:0]  noise_memory [0:511];

    always @(posedge clk) begin
        if (gold_row_en && gold_row_we)
            row_memory[gold_row_addr] <= gold_row_wdata;
        if (gold_row_en && !gold_row_we)
            gold_row_rdata <= row_memory[gold_row_addr];
        if (gate_row_en && !gate_row_we)
            gate_row_rdata <= row_memory[gate_row_addr];
        if (gold_noise_en && gold_noise_we)
            noise_memory[gold_noise_addr] <= gold_noise_wdata;
        if (gold_noise_en && !gold_noise_we)
            gold_noise_rdata <= noise_memory[gold_noise_addr];
        if (gate_noise_en && !gate_noise_we)
            gate_noise_rdata <= noise_memory[gate_noise_addr];
    end

    always @($global_clock) begin
        clk     <= !clk;
        started <= 1'b1;
        if (!clk) begin
            pixel_held       <= pixel_next;
            done_held        <= done_next;
            mark_held        <= mark_next;
            cols_held        <= cols_next;
            noise_init_held  <= noise_init_next;
            noise_shift_held <= noise_shift_next;
            if (pixel_next) begin
                data_held <= data_next;
                row_held  <= row_next;
                col_held  <= (fresh || restart_next) ? 11'd0 : col_held + 11'd1;
            end
            fresh   <= done_next || (fresh && !pixel_next);
            valid_1 <= offered_pixel;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            fresh_1 <= fresh;
            fresh_2 <= fresh_1;
            fresh_3 <= fresh_2;
            col_1   <= col_held;
            col_2   <= col_1;
            col_3   <= col_2;
        end
        if (!reset_n) begin
            pixel_held <= 1'b0;
            done_held  <= 1'b0;
            mark_held  <= 1'b0;
            fresh      <= 1'b1;
            valid_1    <= 1'b0;
            valid_2    <= 1'b0;
            valid_3    <= 1'b0;
            fresh_1    <= 1'b1;
            fresh_2    <= 1'b1;
            fresh_3    <= 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Internal signals of both copies
    // ------------------------------------------------------------

    (* probe = "u_gold.u_window.next_word" *)    wire [191:0] gold_row_next;
    (* probe = "u_gold.u_window.read_pending" *) wire         gold_row_pending;
    (* probe = "u_gold.u_window.read_request" *) wire         gold_read_request;
    (* probe = "u_gold.u_window.write_request" *) wire        gold_write_request;
    (* probe = "u_gold.u_noise.next_word" *)     wire [63:0]  gold_noise_next;
    (* probe = "u_gold.u_noise.read_pending" *)  wire         gold_noise_pending;
    (* probe = "u_gold.u_noise.en9" *)           wire         gold_en9;
    (* probe = "u_gold.u_noise.we9" *)           wire         gold_we9;
    (* probe = "u_gold.u_noise.addr9" *)         wire [8:0]   gold_addr9;

    (* probe = "u_gate.u_window.next_word" *)    wire [191:0] gate_row_next;
    (* probe = "u_gate.u_window.read_pending" *) wire         gate_row_pending;
    (* probe = "u_gate.u_window.read_request" *) wire         gate_read_request;
    (* probe = "u_gate.u_window.write_request" *) wire        gate_write_request;
    (* probe = "u_gate.u_noise.next_word" *)     wire [63:0]  gate_noise_next;
    (* probe = "u_gate.u_noise.read_pending" *)  wire         gate_noise_pending;
    (* probe = "u_gate.u_noise.en9" *)           wire         gate_en9;
    (* probe = "u_gate.u_noise.we9" *)           wire         gate_we9;
    (* probe = "u_gate.u_noise.addr9" *)         wire [8:0]   gate_addr9;

    // ------------------------------------------------------------
    // Words on their way to next_word
    // ------------------------------------------------------------

    // landed is next_word after the next edge, later is next_word once
    // every requested read has landed, and target is the group that the
    // next group start takes from next_word
    wire         armed        = reset_n && !fresh;
    wire         group_pixel  = offered_pixel && (col_held[1:0] == 2'd0);
    wire [8:0]   target       = col_held[10:2] + 9'd1;
    wire [191:0] target_word  = row_memory[target];

    wire         armed_3       = reset_n && !fresh_3;
    wire         group_pixel_3 = valid_3 && (col_3[1:0] == 2'd0);
    wire [8:0]   target_3      = col_3[10:2] + 9'd1;
    wire [63:0]  target_word_3 = noise_memory[target_3];

    wire [191:0] gold_row_landed  = gold_row_pending ? gold_row_rdata : gold_row_next;
    wire [191:0] gate_row_landed  = gate_row_pending ? gate_row_rdata : gate_row_next;
    wire [191:0] gold_row_later   = (gold_row_en && !gold_row_we) ? row_memory[gold_row_addr] : gold_row_landed;
    wire [191:0] gate_row_later   = (gate_row_en && !gate_row_we) ? row_memory[gate_row_addr] : gate_row_landed;
    wire         gold_row_reads   = gold_read_request && !gold_write_request;
    wire         gate_row_reads   = gate_read_request && !gate_write_request;

    wire [63:0]  gold_noise_landed = gold_noise_pending ? gold_noise_rdata : gold_noise_next;
    wire [63:0]  gate_noise_landed = gate_noise_pending ? gate_noise_rdata : gate_noise_next;
    wire [63:0]  gold_noise_later  = (gold_noise_en && !gold_noise_we) ? noise_memory[gold_noise_addr] : gold_noise_landed;
    wire [63:0]  gate_noise_later  = (gate_noise_en && !gate_noise_we) ? noise_memory[gate_noise_addr] : gate_noise_landed;
    wire         gold_noise_reads  = gold_en9 && !gold_we9;
    wire         gate_noise_reads  = gate_en9 && !gate_we9;

    // ------------------------------------------------------------
    // Lemmas
    // ------------------------------------------------------------

    // Left out for the control, which must fail at the outputs
`ifndef OUTPUTS_ONLY

    // Between group starts of a row no write goes to the target group,
    // a read of it is requested now or is on its way, and in the last
    // slot it lands in time
    always @* begin
        if (armed && !group_pixel) begin
            assert (!(gold_row_en && gold_row_we && gold_row_addr == target));
            assert (!(gate_row_en && gate_row_we && gate_row_addr == target));
            if (target != 9'd0) begin
                assert (gold_row_reads || gold_row_later == target_word);
                assert (gate_row_reads || gate_row_later == target_word);
                if (col_held[1:0] == 2'd3) begin
                    assert (gold_row_landed == target_word);
                    assert (gate_row_landed == target_word);
                end
            end
        end

        // Noise words, three cycles later
        if (reset_n) begin
            if (gold_noise_reads)
                assert (gold_addr9 == target_3);
            if (gate_noise_reads)
                assert (gate_addr9 == target_3);
        end
        if (armed_3 && !group_pixel_3) begin
            assert (!(gold_noise_en && gold_noise_we && gold_noise_addr == target_3));
            assert (!(gate_noise_en && gate_noise_we && gate_noise_addr == target_3));
            if (target_3 != 9'd0) begin
                assert (gold_noise_reads || gold_noise_later == target_word_3);
                assert (gate_noise_reads || gate_noise_later == target_word_3);
                if (col_3[1:0] == 2'd3) begin
                    assert (gold_noise_landed == target_word_3);
                    assert (gate_noise_landed == target_word_3);
                end
            end
        end
    end

`endif

    // Same writes to the shared memories
    always @* begin
        assert ((gold_row_en && gold_row_we) == (gate_row_en && gate_row_we));
        if (gold_row_en && gold_row_we) begin
            assert (gold_row_addr == gate_row_addr);
            assert (gold_row_wdata == gate_row_wdata);
        end
        assert ((gold_noise_en && gold_noise_we) == (gate_noise_en && gate_noise_we));
        if (gold_noise_en && gold_noise_we) begin
            assert (gold_noise_addr == gate_noise_addr);
            assert (gold_noise_wdata == gate_noise_wdata);
        end
    end

    // ------------------------------------------------------------
    // Outputs alike at every step
    // ------------------------------------------------------------

    always @* begin
        assert (gold_win_valid == gate_win_valid);
        assert (gold_win_mark == gate_win_mark);
        assert (gold_win_row == gate_win_row);
        assert (gold_win_col == gate_win_col);
        assert (gold_win_pixels == gate_win_pixels);
        assert (gold_noise_centre == gate_noise_centre);
    end

endmodule
