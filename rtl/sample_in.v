// ------------------------------------------------------------
// sample_in.v : sample stream registers and turn counters
// ------------------------------------------------------------

module sample_in (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    input  wire [11:0] smp_data,
    input  wire        smp_sot,
    input  wire        smp_sof,

    input  wire [11:0] cfg_turn_samples,
    input  wire [13:0] cfg_field_turns,

    output wire        field_start,
    output reg         long_turn_pulse,
    output reg         overrun_pulse,
    output reg         in_field,

    output wire        smp_take,
    output wire        smp_first,
    output wire        smp_field,
    output wire        smp_turn_end,
    output wire [11:0] smp_index,
    output wire [11:0] smp_value,
    output wire [11:0] turn_count,
    output wire [12:0] turn_index,
    output wire        last_turn
);

    // ------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------
    reg        in_valid;
    reg [11:0] in_data;
    reg        in_sot;
    reg        in_sof;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= smp_valid;
    end

    always @(posedge clk) begin
        in_data <= smp_data;
        in_sot  <= smp_sot;
        in_sof  <= smp_sof;
    end

    // ------------------------------------------------------------
    // Sample classification
    // ------------------------------------------------------------
    reg  [12:0] turn;
    reg  [11:0] count;
    reg         overrun;

    wire [13:0] turn_next = {1'b0, turn} + 14'd1;

    wire field_begin   = in_valid & in_sof;
    wire turn_begin    = in_valid & in_sot & ~in_sof;
    wire counting      = in_field & ~overrun;
    wire final_turn    = counting & (turn_next == cfg_field_turns);
    wire next_turn     = turn_begin & counting & ~final_turn;
    wire overrun_begin = turn_begin & final_turn;
    wire plain         = in_valid & ~in_sot & ~in_sof & counting;
    wire room          = count < cfg_turn_samples;
    wire first         = field_begin | next_turn;
    wire take          = first | (plain & room);

    // ------------------------------------------------------------
    // Turn and sample counters
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_field <= 1'b0;
            overrun  <= 1'b0;
            turn     <= 13'd0;
            count    <= 12'd0;
        end else if (field_begin) begin
            in_field <= 1'b1;
            overrun  <= 1'b0;
            turn     <= 13'd0;
            count    <= 12'd1;
        end else if (next_turn) begin
            turn     <= turn_next[12:0];
            count    <= 12'd1;
        end else if (overrun_begin) begin
            overrun  <= 1'b1;
        end else if (take) begin
            count    <= count + 12'd1;
        end
    end

    // ------------------------------------------------------------
    // Status pulses
    // ------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            long_turn_pulse <= 1'b0;
            overrun_pulse   <= 1'b0;
        end else begin
            long_turn_pulse <= plain & ~room;
            overrun_pulse   <= overrun_begin;
        end
    end

    // Left combinational so that the new configuration is active for
    // the sample after the start of field
    assign field_start  = field_begin;

    // ------------------------------------------------------------
    // Sample bus
    // ------------------------------------------------------------
    assign smp_take     = take;
    assign smp_first    = first;
    assign smp_field    = field_begin;
    assign smp_turn_end = field_begin | turn_begin;
    assign smp_index    = first ? 12'd0 : count;
    assign smp_value    = in_data;
    assign turn_count   = count;
    assign turn_index   = turn;
    assign last_turn    = final_turn;

endmodule
