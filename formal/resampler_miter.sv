// ------------------------------------------------------------
// resampler_miter.sv : two resamplers on previous-turn bank models
// ------------------------------------------------------------

module resampler_miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire [11:0] smp_data,
    input  wire        smp_sot,
    input  wire        smp_sof,
    input  wire        acc_valid,
    input  wire        acc_we,
    input  wire [7:0]  acc_addr,
    input  wire [31:0] acc_wdata,
    input  wire [31:0] even_read,
    input  wire [31:0] odd_read,
    input  wire [31:0] gold_even_idle,
    input  wire [31:0] gate_even_idle,
    input  wire [31:0] gold_odd_idle,
    input  wire [31:0] gate_odd_idle,
    input  wire [31:0] gate_even_other
);

    // ------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------

    // One step is one clk cycle. The core reset leaves the synchronizer
    // only at a rising edge and, once low, stays low over at least one
    // rising edge, so it is sampled once a cycle like the pins.
    reg  started = 1'b0;
    wire reset_n = rst_n && started;

    // Reset in the first step
    always @(posedge clk)
        started <= 1'b1;

    // ------------------------------------------------------------
    // Original and mutant cut
    // ------------------------------------------------------------

    // Original port and outputs
    wire        gold_even_en;
    wire        gold_even_we;
    wire [3:0]  gold_even_wmask;
    wire [8:0]  gold_even_addr;
    wire [31:0] gold_even_wdata;
    wire        gold_odd_en;
    wire        gold_odd_we;
    wire [3:0]  gold_odd_wmask;
    wire [8:0]  gold_odd_addr;
    wire [31:0] gold_odd_wdata;
    wire        gold_read_en;
    wire [8:0]  gold_read_addr;

    // Kept whole for the bank run, which does not compare them
    (* keep *) wire        gold_pix_valid;
    (* keep *) wire [11:0] gold_pix_data;
    (* keep *) wire [10:0] gold_pix_col;
    (* keep *) wire [12:0] gold_pix_row;
    (* keep *) wire        gold_row_done;
    (* keep *) wire [11:0] gold_row_cols;
    (* keep *) wire        gold_field_mark;
    (* keep *) wire        gold_short_row;

    // Mutant port
    wire        gate_even_en;
    wire        gate_even_we;
    wire [3:0]  gate_even_wmask;
    wire [8:0]  gate_even_addr;
    wire [31:0] gate_even_wdata;
    wire        gate_odd_en;
    wire        gate_odd_we;
    wire [3:0]  gate_odd_wmask;
    wire [8:0]  gate_odd_addr;
    wire [31:0] gate_odd_wdata;
    wire        gate_read_en;
    wire [8:0]  gate_read_addr;

    // Mutant outputs
    (* keep *) wire        gate_pix_valid;
    (* keep *) wire [11:0] gate_pix_data;
    (* keep *) wire [10:0] gate_pix_col;
    (* keep *) wire [12:0] gate_pix_row;
    (* keep *) wire        gate_row_done;
    (* keep *) wire [11:0] gate_row_cols;
    (* keep *) wire        gate_field_mark;
    (* keep *) wire        gate_short_row;

    reg  [31:0] gold_even_rdata;
    reg  [31:0] gold_odd_rdata;
    reg  [31:0] gate_even_rdata;
    reg  [31:0] gate_odd_rdata;

    gold u_gold (
        .clk             (clk),
        .rst_n           (reset_n),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .smp_sot         (smp_sot),
        .smp_sof         (smp_sof),
        .acc_valid       (acc_valid),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .even_p0_en      (gold_even_en),
        .even_p0_we      (gold_even_we),
        .even_p0_wmask   (gold_even_wmask),
        .even_p0_addr    (gold_even_addr),
        .even_p0_wdata   (gold_even_wdata),
        .odd_p0_en       (gold_odd_en),
        .odd_p0_we       (gold_odd_we),
        .odd_p0_wmask    (gold_odd_wmask),
        .odd_p0_addr     (gold_odd_addr),
        .odd_p0_wdata    (gold_odd_wdata),
        .prev_p1_en      (gold_read_en),
        .prev_p1_addr    (gold_read_addr),
        .even_p1_rdata   (gold_even_rdata),
        .odd_p1_rdata    (gold_odd_rdata),
        .pix_valid       (gold_pix_valid),
        .pix_data        (gold_pix_data),
        .pix_col         (gold_pix_col),
        .pix_row         (gold_pix_row),
        .row_done        (gold_row_done),
        .row_cols        (gold_row_cols),
        .field_mark      (gold_field_mark),
        .short_row_pulse (gold_short_row)
    );

    gate u_gate (
        .clk             (clk),
        .rst_n           (reset_n),
        .smp_valid       (smp_valid),
        .smp_data        (smp_data),
        .smp_sot         (smp_sot),
        .smp_sof         (smp_sof),
        .acc_valid       (acc_valid),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .even_p0_en      (gate_even_en),
        .even_p0_we      (gate_even_we),
        .even_p0_wmask   (gate_even_wmask),
        .even_p0_addr    (gate_even_addr),
        .even_p0_wdata   (gate_even_wdata),
        .odd_p0_en       (gate_odd_en),
        .odd_p0_we       (gate_odd_we),
        .odd_p0_wmask    (gate_odd_wmask),
        .odd_p0_addr     (gate_odd_addr),
        .odd_p0_wdata    (gate_odd_wdata),
        .prev_p1_en      (gate_read_en),
        .prev_p1_addr    (gate_read_addr),
        .even_p1_rdata   (gate_even_rdata),
        .odd_p1_rdata    (gate_odd_rdata),
        .pix_valid       (gate_pix_valid),
        .pix_data        (gate_pix_data),
        .pix_col         (gate_pix_col),
        .pix_row         (gate_pix_row),
        .row_done        (gate_row_done),
        .row_cols        (gate_row_cols),
        .field_mark      (gate_field_mark),
        .short_row_pulse (gate_short_row)
    );

    // ------------------------------------------------------------
    // Internal signals of the original
    // ------------------------------------------------------------

    (* probe = "u_gold.u_config.load_active" *)       wire        load_active;
    (* probe = "u_gold.u_config.hold_turn_samples" *) wire [11:0] hold_turn_samples;
    (* probe = "u_gold.u_config.hold_field_turns" *)  wire [13:0] hold_field_turns;
    (* probe = "u_gold.cfg_turn_samples" *)           wire [11:0] turn_samples;
    (* probe = "u_gold.cfg_field_turns" *)            wire [13:0] field_turns;
    (* probe = "u_gold.u_sample_in.count" *)          wire [11:0] count;
    (* probe = "u_gold.u_sample_in.turn" *)           wire [12:0] turn;
    (* probe = "u_gold.u_sample_in.in_field" *)       wire        in_field;
    (* probe = "u_gold.u_sample_in.overrun" *)        wire        overrun;
    (* probe = "u_gold.smp_first" *)                  wire        smp_first;
    (* probe = "u_gold.u_resampler.prev_count" *)     wire [11:0] prev_count;
    (* probe = "u_gold.u_resampler.prev_full" *)      wire        prev_full;
    (* probe = "u_gold.u_resampler.row_active" *)     wire        row_active;
    (* probe = "u_gold.u_resampler.read_latched" *)   wire        read_latched;
    (* probe = "u_gold.u_resampler.read_captured" *)  wire        read_captured;
    (* probe = "u_gold.u_resampler.slot_latched" *)   wire        slot_latched;
    (* probe = "u_gold.u_resampler.slot_captured" *)  wire        slot_captured;
    (* probe = "u_gold.u_resampler.fill_low" *)       wire        fill_low;
    (* probe = "u_gold.u_resampler.fill_high" *)      wire        fill_high;
    (* probe = "u_gold.u_resampler.valid_s2" *)       wire        valid_s2;
    (* probe = "u_gold.u_resampler.at_end" *)         wire        at_end;
    (* probe = "u_gold.u_resampler.pick_low" *)       wire [2:0]  pick_low;
    (* probe = "u_gold.u_resampler.pick_high" *)      wire [2:0]  pick_high;

    (* probe = "u_gold.u_resampler.even_word" *)      wire [23:0] gold_even_word;
    (* probe = "u_gate.u_resampler.even_word" *)      wire [23:0] gate_even_word;
    (* probe = "u_gold.u_resampler.odd_word" *)       wire [23:0] gold_odd_word;
    (* probe = "u_gate.u_resampler.odd_word" *)       wire [23:0] gate_odd_word;
    (* probe = "u_gold.u_resampler.prev_window[0]" *) wire [11:0] gold_window_0;
    (* probe = "u_gold.u_resampler.prev_window[2]" *) wire [11:0] gold_window_2;
    (* probe = "u_gold.u_resampler.prev_window[4]" *) wire [11:0] gold_window_4;
    (* probe = "u_gold.u_resampler.prev_window[6]" *) wire [11:0] gold_window_6;
    (* probe = "u_gate.u_resampler.prev_window[0]" *) wire [11:0] gate_window_0;
    (* probe = "u_gate.u_resampler.prev_window[2]" *) wire [11:0] gate_window_2;
    (* probe = "u_gate.u_resampler.prev_window[4]" *) wire [11:0] gate_window_4;
    (* probe = "u_gate.u_resampler.prev_window[6]" *) wire [11:0] gate_window_6;

    // ------------------------------------------------------------
    // Configuration in range
    // ------------------------------------------------------------

    // Stated ranges at each load
    always @* begin
        if (load_active) begin
            assume (hold_turn_samples >= 12'd17 && hold_turn_samples <= 12'd2048);
            assume (hold_field_turns >= 14'd2 && hold_field_turns <= 14'd8192);
        end
    end

    // ------------------------------------------------------------
    // Previous-turn banks
    // ------------------------------------------------------------

    // Each macro takes address and controls at the rising edge and gives
    // the read word until the next edge, and no defined word after an
    // edge without a read. The words are free. Both copies read the same
    // odd word, since both write the odd bank alike, and the same even
    // half unless it is marked apart. Every original write is also a
    // mutant write, checked below, so a half is alike again once both
    // write it alike. The two even banks power up apart.
    reg [1023:0] apart = {1024{1'b1}};

    // Write decode
    wire       gold_even_write = gold_even_en && gold_even_we;
    wire       gate_even_write = gate_even_en && gate_even_we;
    wire       gold_odd_write  = gold_odd_en && gold_odd_we;
    wire       gate_odd_write  = gate_odd_en && gate_odd_we;
    wire [9:0] gold_even_half  = {gold_even_addr, gold_even_wmask[3]};
    wire [9:0] gate_even_half  = {gate_even_addr, gate_even_wmask[3]};
    wire       writes_alike    = gold_even_write && gold_even_addr == gate_even_addr &&
                                 gold_even_wmask == gate_even_wmask &&
                                 gold_even_wdata == gate_even_wdata;

    // Marking and read data
    always @(posedge clk) begin
        if (gate_even_write)
            apart[gate_even_half] <= !writes_alike;
        gold_even_rdata <= gold_read_en ? even_read : gold_even_idle;
        gold_odd_rdata  <= gold_read_en ? odd_read : gold_odd_idle;
        gate_odd_rdata  <= gate_read_en ? odd_read : gate_odd_idle;
        gate_even_rdata <= !gate_read_en ? gate_even_idle :
                           {apart[{gate_read_addr, 1'b1}] ? gate_even_other[31:16] : even_read[31:16],
                            apart[{gate_read_addr, 1'b0}] ? gate_even_other[15:0]  : even_read[15:0]};
    end

    // Model conditions, kept in the controls. A read and a write of one
    // word in one cycle would race in the macro.
    always @* begin
        if (gold_even_write)
            assert (writes_alike && (gold_even_wmask == 4'b1100 || gold_even_wmask == 4'b0011));
        if (gate_even_write)
            assert (gate_even_wmask == 4'b1100 || gate_even_wmask == 4'b0011);
        assert (gold_odd_write == gate_odd_write);
        if (gold_odd_write)
            assert (gold_odd_addr == gate_odd_addr && gold_odd_wmask == gate_odd_wmask &&
                    gold_odd_wdata == gate_odd_wdata);
        assert (gold_read_en == gate_read_en);
        if (gold_read_en) begin
            assert (gold_read_addr == gate_read_addr);
            assert (!(gold_even_write && gold_even_addr == gold_read_addr));
            assert (!(gold_odd_write && gold_odd_addr == gold_read_addr));
        end
        if (gate_read_en) begin
            assert (!(gate_even_write && gate_even_addr == gate_read_addr));
            assert (!(gate_odd_write && gate_odd_addr == gate_read_addr));
        end
    end

    // ------------------------------------------------------------
    // Turn state and halves apart
    // ------------------------------------------------------------

    // Rows are formed from the second turn of a field on, against the
    // previous turn's sample count
    wire        rows_on    = in_field && !overrun && turn != 13'd0;
    wire [11:0] last_index = turn_samples - 12'd1;
    wire [9:0]  last_block = last_index[11:2];
    wire [9:0]  block      = count[11:2];
    wire [9:0]  next_block = block + 10'd1;

    // A half may stand apart only at or above the next sample of this
    // turn, and on the turns that form rows only if the previous turn
    // never wrote it or its word was read before this turn reached it.
    // Word 0 is never read. The original's pending write is to the
    // sample just taken, and the mutant's own write to the next one.
    wire [10:0] count_before = count - 12'd1;

    function may_stand_apart;
        input [9:0] half;
        reg [11:0] sample;
        reg [9:0]  word;
        begin
            sample = {1'b0, half, 1'b0};
            word   = {1'b0, half[9:1]};
            may_stand_apart = (word == 10'd0 || sample >= count ||
                               (gold_even_write && gold_even_half == half)) &&
                              (!rows_on || word == 10'd0 || sample >= prev_count ||
                               word <= block);
        end
    endfunction

`ifdef BANKS

    // The bank run proves this for any one half, which stands for all,
    // since a half's marking follows only the writes to it and the turn
    // state. The output run takes it where a word is read.
    wire [9:0] tracked = $anyconst;

    always @*
        assert (!apart[tracked] || may_stand_apart(tracked));

`else

    // ------------------------------------------------------------
    // Outputs alike at every step
    // ------------------------------------------------------------

    // Every resampler output leaving the cut
    always @* begin
        assert (gold_pix_valid == gate_pix_valid);
        assert (gold_pix_data == gate_pix_data);
        assert (gold_pix_col == gate_pix_col);
        assert (gold_pix_row == gate_pix_row);
        assert (gold_row_done == gate_row_done);
        assert (gold_row_cols == gate_row_cols);
        assert (gold_field_mark == gate_field_mark);
        assert (gold_short_row == gate_short_row);
    end

`endif

    // Lemmas, left out for the controls
`ifndef NO_LEMMAS

    // Configuration, turn and write invariants
    always @* begin
        assert (turn_samples >= 12'd17 && turn_samples <= 12'd2048);
        assert (field_turns >= 14'd2 && field_turns <= 14'd8192);
        assert (count <= turn_samples);
        if (in_field && !overrun)
            assert ({1'b0, turn} < field_turns);
        if (row_active)
            assert (rows_on);
        if (rows_on) begin
            assert (count != 12'd0);
            assert (prev_count <= turn_samples);
            assert (prev_full == (prev_count == turn_samples));
        end
        if (gold_even_write)
            assert (count != 12'd0 && !count_before[0] && gold_even_half == count_before[10:1]);
        if (gate_even_write && !gold_even_write)
            assert (!count[0] && gate_even_half == count[10:1]);
    end

`ifndef BANKS

    // The bank invariant where a word is read
    always @* begin
        if (gold_read_en) begin
            assume (!apart[{gold_read_addr, 1'b1}] || may_stand_apart({gold_read_addr, 1'b1}));
            assume (!apart[{gold_read_addr, 1'b0}] || may_stand_apart({gold_read_addr, 1'b0}));
        end
    end

    // ------------------------------------------------------------
    // Reads in flight
    // ------------------------------------------------------------

    // Read shadows: word, loose halves, no data. The word's low bit is
    // the resampler's own slot bit.
    reg [7:0] read_upper_1;
    reg [7:0] read_upper_2;
    reg [1:0] loose_1 = 2'b11;
    reg [1:0] loose_2 = 2'b11;
    reg       idle_1  = 1'b1;
    reg       idle_2  = 1'b1;

    wire [8:0] read_word_1 = {read_upper_1, slot_latched};
    wire [8:0] read_word_2 = {read_upper_2, slot_captured};

    // Read pipeline shadow
    always @(posedge clk) begin
        read_upper_1 <= gold_read_addr[8:1];
        read_upper_2 <= read_upper_1;
        loose_1     <= gold_read_en ? {apart[{gold_read_addr, 1'b1}], apart[{gold_read_addr, 1'b0}]} : 2'b11;
        loose_2     <= loose_1;
        idle_1      <= !gold_read_en;
        idle_2      <= idle_1;
    end

    // Block b is read as sample 4b-4 is taken, so the count tells where
    // each read is
    always @* begin
        if (gold_read_en)
            assert (gold_read_addr != 9'd0 && {1'b0, gold_read_addr} <= last_block &&
                    count == {1'b0, gold_read_addr - 9'd1, 2'b01});
        if (read_latched)
            assert (!idle_1 && read_word_1 != 9'd0 && block == {1'b0, read_word_1 - 9'd1} &&
                    (count[1:0] == 2'd1 || count[1:0] == 2'd2));
        if (read_captured)
            assert (!idle_2 && read_word_2 != 9'd0 && block == {1'b0, read_word_2 - 9'd1} &&
                    count[1:0] != 2'd0);

        // Read data alike
        if (!loose_1[1])
            assert (gold_even_rdata[31:16] == gate_even_rdata[31:16]);
        if (!loose_1[0])
            assert (gold_even_rdata[15:0] == gate_even_rdata[15:0]);
        if (!idle_1)
            assert (gold_odd_rdata == gate_odd_rdata);
        if (!loose_2[1])
            assert (gold_even_word[23:12] == gate_even_word[23:12]);
        if (!loose_2[0])
            assert (gold_even_word[11:0] == gate_even_word[11:0]);
        if (!idle_2)
            assert (gold_odd_word == gate_odd_word);

        // Loose halves past the previous turn
        if (rows_on && read_latched) begin
            if (loose_1[1])
                assert ({1'b0, read_word_1, 2'b10} >= prev_count);
            if (loose_1[0])
                assert ({1'b0, read_word_1, 2'b00} >= prev_count);
        end
        if (rows_on && read_captured) begin
            if (loose_2[1])
                assert ({1'b0, read_word_2, 2'b10} >= prev_count);
            if (loose_2[0])
                assert ({1'b0, read_word_2, 2'b00} >= prev_count);
        end
    end

    // ------------------------------------------------------------
    // Window entries
    // ------------------------------------------------------------

    // Even entries: loose, filled this turn, sample
    reg [3:0]  entry_loose = 4'b1111;
    reg [3:0]  entry_fresh;
    reg [11:0] entry_sample [0:3];

    integer k;

    // Turn head, fill or turn start
    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (k < 2 && smp_first) begin
                entry_loose[k]  <= 1'b0;
                entry_fresh[k]  <= 1'b1;
                entry_sample[k] <= 2 * k;
            end else if ((k < 2 && fill_low) || (k >= 2 && fill_high)) begin
                entry_loose[k]  <= loose_2[k % 2];
                entry_fresh[k]  <= !smp_first;
                entry_sample[k] <= {1'b0, read_word_2, 2'b00} + 2 * (k % 2);
            end else if (smp_first) begin
                entry_fresh[k]  <= 1'b0;
            end
        end
    end

    // Even entries of both copies
    wire [47:0] gold_window = {gold_window_6, gold_window_4, gold_window_2, gold_window_0};
    wire [47:0] gate_window = {gate_window_6, gate_window_4, gate_window_2, gate_window_0};

    // The block of the next sample sits in its half of the window, the
    // block after it is read, on its way or in place, and an entry of
    // this turn that may differ lies past the previous turn
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            wire here_now  = e / 2 == block[0];
            wire here_next = e / 2 == next_block[0];
            wire [11:0] sample_now  = {block, 2'b00} + 12'd2 * (e % 2);
            wire [11:0] sample_next = {next_block, 2'b00} + 12'd2 * (e % 2);
            wire in_place_next = entry_fresh[e] && entry_sample[e] == sample_next;

            always @* begin
                if (!entry_loose[e])
                    assert (gold_window[12*e +: 12] == gate_window[12*e +: 12]);
                if (rows_on && entry_fresh[e] && entry_loose[e])
                    assert (entry_sample[e] >= prev_count);
                if (rows_on && here_now && block <= last_block)
                    assert (entry_fresh[e] && entry_sample[e] == sample_now);
                if (rows_on && here_next && count[1:0] != 2'd0 && next_block <= last_block)
                    assert (in_place_next ||
                            (gold_read_en && {1'b0, gold_read_addr} == next_block) ||
                            (read_latched && {1'b0, read_word_1} == next_block) ||
                            (read_captured && {1'b0, read_word_2} == next_block));
            end
        end
    endgenerate

    // A pixel takes only entries alike in both copies, checked in the
    // cycle after, as the pixel reaches stage 2
    reg took_loose = 1'b0;

    always @(posedge clk)
        took_loose <= (!pick_low[0] && entry_loose[pick_low[2:1]]) ||
                      (!at_end && !pick_high[0] && entry_loose[pick_high[2:1]]);

    always @*
        if (valid_s2)
            assert (!took_loose);

`endif
`endif

endmodule
