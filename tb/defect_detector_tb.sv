// ------------------------------------------------------------
// defect_detector_tb.sv : self-checking partition testbench
// ------------------------------------------------------------

module defect_detector_tb;

  // ==========================================================
  // Settings
  // ==========================================================

  // The design is built with its default KCOLS, which sets the coefficient masks
  localparam int KCOLS = 7;
  localparam int NCOEF = 3 * ((KCOLS - 1) / 2 + 1);

  localparam int      STIM_DEPTH     = 1 << 18;
  localparam int      REGS_DEPTH     = 1 << 12;
  localparam int      EXPECT_DEPTH   = 1 << 16;
  localparam int      SUMMARY_WORDS  = 6;
  localparam int      ACK_LIMIT      = 64;
  localparam int      LATENCY_LIMIT  = 24;
  localparam int      FIFO_DEPTH     = 16;
  localparam int      DRAIN_CYCLES   = 64;
  localparam real     MIN_PIXEL_MSPS = 90.0;
  localparam realtime REG_HALF       = 20ns;
  localparam realtime REG_PHASE      = 7.3ns;
  localparam realtime WATCHDOG       = 2ms;

  localparam logic [31:0] IDLE_WORD    = 32'h0000_8000;
  localparam logic [47:0] REGS_UNUSED  = 48'hFFFF_FFFF_FFFF;
  localparam logic [63:0] EXPECT_UNSET = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] ID_VALUE     = 32'h4445_5431;

  // ==========================================================
  // Register map
  // ==========================================================

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_BRIDGE       = 8'h01;
  localparam logic [7:0] ADDR_CTRL         = 8'h04;
  localparam logic [7:0] ADDR_STATUS       = 8'h05;
  localparam logic [7:0] ADDR_DROPS        = 8'h06;
  localparam logic [7:0] ADDR_TURN_SAMPLES = 8'h08;
  localparam logic [7:0] ADDR_FIELD_TURNS  = 8'h09;
  localparam logic [7:0] ADDR_GRID_COLS    = 8'h0A;
  localparam logic [7:0] ADDR_ARC_START    = 8'h0B;
  localparam logic [7:0] ADDR_ARC_STEP     = 8'h0C;
  localparam logic [7:0] ADDR_RAD_START    = 8'h0D;
  localparam logic [7:0] ADDR_RAD_STEP     = 8'h0E;
  localparam logic [7:0] ADDR_NOISE_INIT   = 8'h0F;
  localparam logic [7:0] ADDR_NOISE_SHIFT  = 8'h10;
  localparam logic [7:0] ADDR_THR_MULT     = 8'h11;
  localparam logic [7:0] ADDR_PIT_COEF0    = 8'h20;
  localparam logic [7:0] ADDR_BUMP_COEF0   = 8'h24;

  localparam int NUM_HOLD = 16;

  localparam logic [7:0] HOLD_ADDR [NUM_HOLD] = '{
    8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F,
    8'h10, 8'h11, 8'h20, 8'h21, 8'h22, 8'h24, 8'h25, 8'h26
  };

  localparam logic [31:0] HOLD_RESET [NUM_HOLD] = '{
    32'h0000_0800, 32'h0000_2000, 32'h0000_0800, 32'h0000_8000,
    32'h0001_0000, 32'h0000_8000, 32'h0000_0000, 32'h0000_0100,
    32'h0000_0003, 32'h0000_0050, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_SHORT_ROW      = 1;
  localparam int STATUS_LONG_TURN      = 2;
  localparam int STATUS_STEP_ERROR     = 3;
  localparam int STATUS_FIELD_OVERRUN  = 4;
  localparam int STATUS_DROP           = 5;
  localparam int STATUS_IN_FIELD       = 6;

  function automatic logic [31:0] coef_mask(input int word);
    int bytes;
    bytes = NCOEF - 4 * word;
    if (bytes >= 4)
      return 32'hFFFF_FFFF;
    if (bytes <= 0)
      return 32'h0;
    return (32'h1 << (8 * bytes)) - 32'h1;
  endfunction

  function automatic logic [31:0] hold_mask(input logic [7:0] addr);
    case (addr)
      ADDR_TURN_SAMPLES : return 32'h0000_0FFF;
      ADDR_FIELD_TURNS  : return 32'h0000_3FFF;
      ADDR_GRID_COLS    : return 32'h0000_0FFF;
      ADDR_ARC_START    : return 32'h0FFF_FFFF;
      ADDR_ARC_STEP     : return 32'h000F_FFFF;
      ADDR_RAD_START    : return 32'h0000_FFFF;
      ADDR_RAD_STEP     : return 32'h0000_FFFF;
      ADDR_NOISE_INIT   : return 32'h0000_FFFF;
      ADDR_NOISE_SHIFT  : return 32'h0000_0007;
      ADDR_THR_MULT     : return 32'h0000_0FFF;
      8'h20, 8'h24      : return coef_mask(0);
      8'h21, 8'h25      : return coef_mask(1);
      8'h22, 8'h26      : return coef_mask(2);
      default           : return 32'h0;
    endcase
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    if (addr inside {ADDR_ID, ADDR_BRIDGE, ADDR_CTRL, ADDR_STATUS, ADDR_DROPS})
      return 1'b1;
    return hold_mask(addr) != 32'h0 || addr inside {8'h22, 8'h26};
  endfunction

  function automatic string reg_name(input logic [7:0] addr);
    case (addr)
      ADDR_ID           : return "ID";
      ADDR_BRIDGE       : return "BRIDGE";
      ADDR_CTRL         : return "CTRL";
      ADDR_STATUS       : return "STATUS";
      ADDR_DROPS        : return "DROPS";
      ADDR_TURN_SAMPLES : return "TURN_SAMPLES";
      ADDR_FIELD_TURNS  : return "FIELD_TURNS";
      ADDR_GRID_COLS    : return "GRID_COLS";
      ADDR_ARC_START    : return "ARC_START";
      ADDR_ARC_STEP     : return "ARC_STEP";
      ADDR_RAD_START    : return "RAD_START";
      ADDR_RAD_STEP     : return "RAD_STEP";
      ADDR_NOISE_INIT   : return "NOISE_INIT";
      ADDR_NOISE_SHIFT  : return "NOISE_SHIFT";
      ADDR_THR_MULT     : return "THR_MULT";
      8'h20             : return "PIT_COEF0";
      8'h21             : return "PIT_COEF1";
      8'h22             : return "PIT_COEF2";
      8'h24             : return "BUMP_COEF0";
      8'h25             : return "BUMP_COEF1";
      8'h26             : return "BUMP_COEF2";
      default           : return $sformatf("unmapped 0x%02h", addr);
    endcase
  endfunction

  // ==========================================================
  // Design under test
  // ==========================================================

  real         period_ns = 0.0;
  string       test_name = "";
  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic [11:0] smp_data  = 12'h000;
  logic        smp_sot   = 1'b0;
  logic        smp_sof   = 1'b0;
  logic        evt_ready = 1'b1;
  logic        evt_valid;
  logic [63:0] evt_data;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [7:0]  scan_out;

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
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ==========================================================
  // Clocks and watchdog
  // ==========================================================

  initial begin
    wait (period_ns > 0.0);
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
  end

  // Pins change a little after each rising edge, so every simulator sees the same cycle
  localparam realtime DRIVE_DELAY = 1ns;

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $fatal(1, "%s", reason);
  endtask

  // ==========================================================
  // Case storage
  // ==========================================================

  logic [31:0] stim       [STIM_DEPTH];
  logic [47:0] regs_words [REGS_DEPTH];
  logic [63:0] expect_rec [EXPECT_DEPTH];
  logic [63:0] expect_cyc [EXPECT_DEPTH];
  logic [31:0] summary    [SUMMARY_WORDS];

  string case_name    = "";
  int    case_lines   = 0;
  int    expect_count = 0;
  int    regs_next    = 0;

  // STATUS after the last line of each case, from the cases' README
  function automatic logic [31:0] case_status(input string name);
    case (name)
      "workload"     : return 32'h40;
      "fields"       : return 32'h40;
      "burst"        : return 32'h60;
      "ready_random" : return 32'h60;
      "geometry_a"   : return 32'h40;
      "geometry_b"   : return 32'h56;
      "geometry_c"   : return 32'h48;
      default        : return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    for (int i = 0; i < SUMMARY_WORDS; i++)
      summary[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < REGS_DEPTH; i++)
      regs_words[i] = REGS_UNUSED;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_rec[i] = EXPECT_UNSET;
      expect_cyc[i] = EXPECT_UNSET;
    end

    $readmemh({folder, "summary.hex"}, summary);
    for (int i = 0; i < SUMMARY_WORDS; i++)
      if (summary[i] === 32'hFFFF_FFFF)
        fail($sformatf("case %s: summary.hex is missing or short", name));
    case_lines   = int'(summary[5]);
    expect_count = int'(summary[0]);
    if (case_lines < 1 || case_lines > STIM_DEPTH)
      fail($sformatf("case %s: %0d stimulus lines do not fit the bench", name, case_lines));
    if (expect_count > EXPECT_DEPTH - 1)
      fail($sformatf("case %s: %0d records do not fit the bench", name, expect_count));

    $readmemh({folder, "stim.hex"}, stim, 0, case_lines - 1);
    $readmemh({folder, "regs.hex"}, regs_words);
    if (expect_count > 0) begin
      $readmemh({folder, "expect.hex"}, expect_rec);
      $readmemh({folder, "expect_cyc.hex"}, expect_cyc);
    end
    if (expect_count > 0 && (expect_rec[expect_count - 1] === EXPECT_UNSET || expect_cyc[expect_count - 1] === EXPECT_UNSET))
      fail($sformatf("case %s: expect.hex or expect_cyc.hex holds fewer than %0d lines", name, expect_count));
    if (expect_rec[expect_count] !== EXPECT_UNSET || expect_cyc[expect_count] !== EXPECT_UNSET)
      fail($sformatf("case %s: expect.hex or expect_cyc.hex holds more than %0d lines", name, expect_count));
    if (case_status(name) === 32'hFFFF_FFFF)
      fail($sformatf("case %s has no STATUS value in the bench", name));
  endtask

  // ==========================================================
  // Stimulus pins
  // ==========================================================

  int line_on_pins = -1;
  bit abort_play   = 1'b0;

  task automatic drive_line(input logic [31:0] word, input int index);
    smp_data     = word[11:0];
    smp_valid    = word[12];
    smp_sot      = word[13];
    smp_sof      = word[14];
    evt_ready    = word[15];
    line_on_pins = index;
  endtask

  task automatic drive_idle();
    drive_line(IDLE_WORD, -1);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      clk_step();
      drive_idle();
    end
  endtask

  function automatic logic [31:0] sample_word(input logic [11:0] value, input bit sot, input bit sof, input bit ready);
    return {16'h0000, ready, sof, sot, 1'b1, value};
  endfunction

  task automatic send_turn(input int samples, input bit first_of_field, input logic [11:0] value, input bit ready);
    for (int j = 0; j < samples; j++) begin
      clk_step();
      drive_line(sample_word(value, j == 0, first_of_field && j == 0, ready), -1);
    end
  endtask

  // ==========================================================
  // Event bus checker
  // ==========================================================

  bit          bus_check_on   = 1'b0;
  bit          case_active    = 1'b0;
  bit          free_records   = 1'b0;
  int          received       = 0;
  int          free_count     = 0;
  logic [63:0] free_record [FIFO_DEPTH];
  bit          bus_holding    = 1'b0;
  logic [63:0] held_data      = 64'h0;
  bit          stall_flag     = 1'b0;
  int          last_flag_line = -1;

  task automatic take_record(input logic [63:0] data, input int line);
    logic [63:0] wanted;
    logic [63:0] timing;
    int          last_sample;
    int          due;

    if (free_records) begin
      if (free_count < FIFO_DEPTH)
        free_record[free_count] = data;
      free_count++;
      return;
    end
    if (!case_active)
      fail($sformatf("record 0x%016h appeared outside a case", data));
    if (received >= expect_count)
      fail($sformatf("case %s: extra record 0x%016h at line %0d after all %0d expected", case_name, data, line, expect_count));

    wanted      = expect_rec[received];
    timing      = expect_cyc[received];
    last_sample = int'(timing[63:32]);
    due         = int'(timing[31:0]);
    if (data !== wanted)
      fail($sformatf("case %s: record %0d at line %0d is 0x%016h (row %0d col %0d kernel %0d polarity %0d), expected 0x%016h (row %0d col %0d kernel %0d polarity %0d)",
                     case_name, received, line, data, data[63:51], data[50:40], data[39], data[38],
                     wanted, wanted[63:51], wanted[50:40], wanted[39], wanted[38]));
    if (line != due)
      fail($sformatf("case %s: record %0d (0x%016h) first appeared at line %0d, expected at line %0d (last sample at line %0d)",
                     case_name, received, data, line, due, last_sample));
    if (last_flag_line < last_sample && line - last_sample > LATENCY_LIMIT)
      fail($sformatf("case %s: record %0d took %0d cycles from its last sample without back-pressure",
                     case_name, received, line - last_sample));
    received++;
  endtask

  // The stall flag is followed from the pins: a record counts as free of back-pressure
  // only when no cycle from its last sample to its appearance had the flag set.
  task automatic check_bus();
    int line;
    line = line_on_pins;

    if (evt_valid !== 1'b0 && evt_valid !== 1'b1)
      fail($sformatf("evt_valid unknown at line %0d", line));
    if (bus_holding) begin
      if (evt_valid !== 1'b1)
        fail($sformatf("evt_valid fell at line %0d while the record waited for evt_ready", line));
      if (evt_data !== held_data)
        fail($sformatf("evt_data changed from 0x%016h to 0x%016h at line %0d while evt_ready was low", held_data, evt_data, line));
    end else if (evt_valid === 1'b1) begin
      take_record(evt_data, line);
    end

    if (line >= 0 && (stall_flag || (evt_valid === 1'b1 && evt_ready === 1'b0)))
      last_flag_line = line;
    if (evt_valid === 1'b1 && evt_ready === 1'b0)
      stall_flag = 1'b1;
    else if (evt_valid === 1'b0)
      stall_flag = 1'b0;
    bus_holding = evt_valid === 1'b1 && evt_ready === 1'b0;
    held_data   = evt_data;
  endtask

  always @(posedge clk) begin
    if (bus_check_on) begin
      if (rst_n !== 1'b1) begin
        if (evt_valid !== 1'b0)
          fail($sformatf("evt_valid is %b while rst_n is low", evt_valid));
        bus_holding = 1'b0;
        stall_flag  = 1'b0;
      end else begin
        check_bus();
      end
    end
  end

  // ==========================================================
  // Register port checker
  // ==========================================================

  bit          port_check_on   = 1'b0;
  logic        port_prev_req   = 1'b0;
  logic        port_prev_ack   = 1'b0;
  logic        port_prev_we    = 1'b0;
  logic        port_prev_reset = 1'b1;
  logic [31:0] port_prev_rdata = 32'h0;
  int          port_edges      = 1000;

  always @(posedge reg_clk) begin
    if (port_check_on) begin
      if (reg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
      end else if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack unknown");
      end else if (!port_prev_reset) begin
        if (reg_ack && !port_prev_ack && !port_prev_req)
          fail($sformatf("reg_ack rose without a request (address 0x%02h)", reg_addr));
        if (!reg_ack && port_prev_ack && port_prev_req)
          fail($sformatf("reg_ack fell while reg_req was still high (address 0x%02h)", reg_addr));
        if (reg_ack && port_prev_ack && !port_prev_we && reg_rdata !== port_prev_rdata)
          fail($sformatf("reg_rdata changed while reg_ack was high (address 0x%02h)", reg_addr));
        // The port ignores reg_req up to the third edge after reg_rst_n rises
        if (reg_ack && !port_prev_ack && port_edges < 4)
          fail($sformatf("reg_ack rose at edge %0d after reg_rst_n rose, before the fourth", port_edges));
      end
    end
    port_edges      = (reg_rst_n !== 1'b1) ? 0 : port_edges + 1;
    port_prev_req   = reg_req;
    port_prev_ack   = reg_ack;
    port_prev_we    = reg_we;
    port_prev_rdata = reg_rdata;
    port_prev_reset = reg_rst_n !== 1'b1;
  end

  // ==========================================================
  // Register port host
  // ==========================================================

  bit      port_busy     = 1'b0;
  bit      batch_waiting = 1'b0;
  realtime port_free_at  = -1ns;

  task automatic acquire_port(input bit for_batch);
    if (for_batch)
      batch_waiting = 1'b1;
    else
      while (batch_waiting)
        reg_step();
    do
      wait (!port_busy);
    while (port_busy);
    port_busy = 1'b1;
    if (for_batch)
      batch_waiting = 1'b0;
  endtask

  task automatic release_port();
    port_busy = 1'b0;
  endtask

  // A request follows the previous one in the cycle its reg_ack is seen low, the
  // earliest that the protocol allows, so the bridge must finish its own handshake first.
  task automatic reg_start(input bit write, input logic [7:0] addr, input logic [31:0] data);
    if ($realtime != port_free_at)
      reg_step();
    reg_addr  = addr;
    reg_we    = write;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic reg_wait_ack(input int limit, output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      reg_step();
      waited++;
      if (waited > limit)
        fail($sformatf("no reg_ack within %0d reg_clk cycles (%s, address 0x%02h)",
                       limit, reg_we ? "write" : "read", reg_addr));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
  endtask

  task automatic reg_finish();
    int waited;
    waited = 0;
    reg_req = 1'b0;
    do begin
      reg_step();
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("reg_ack stayed high for %0d reg_clk cycles after reg_req fell (address 0x%02h)", ACK_LIMIT, reg_addr));
    end while (reg_ack !== 1'b0);
    port_free_at = $realtime;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_start(1'b0, addr, 32'h0);
    reg_wait_ack(ACK_LIMIT, data);
    reg_finish();
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_start(1'b1, addr, data);
    reg_wait_ack(ACK_LIMIT, ignored);
    reg_finish();
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", what, reg_name(addr), data, value));
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    expect_reg(ADDR_STATUS, value, what);
  endtask

  // ==========================================================
  // Resets
  // ==========================================================

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    drive_idle();
    repeat (4) reg_step();
    bus_check_on  = 1'b1;
    port_check_on = 1'b1;
    repeat (2) reg_step();
    #(13.1ns) reg_rst_n = 1'b1;
    clk_step();
    #(period_ns * 0.41ns) rst_n = 1'b1;
    idle_cycles(16);
  endtask

  // Raise rst_n between edges and return just after the first edge that follows
  task automatic release_core_reset();
    clk_step();
    #(period_ns * 0.37ns) rst_n = 1'b1;
    clk_step();
  endtask

  // ==========================================================
  // Case player
  // ==========================================================

  task automatic run_batch();
    logic [47:0] word;
    acquire_port(1'b1);
    do begin
      if (regs_next >= REGS_DEPTH || regs_words[regs_next] === REGS_UNUSED)
        fail($sformatf("case %s: regs.hex ends inside a batch", case_name));
      word = regs_words[regs_next];
      regs_next++;
      reg_write(word[39:32], word[31:0]);
    end while (!word[40]);
    release_port();
  endtask

  task automatic open_case();
    received       = 0;
    regs_next      = 0;
    bus_holding    = 1'b0;
    stall_flag     = 1'b0;
    last_flag_line = -1;
    case_active    = 1'b1;
  endtask

  task automatic drain(input int last_line);
    int last_due;
    last_due = last_line;
    for (int i = 0; i < expect_count; i++)
      if (int'(expect_cyc[i][31:0]) > last_due)
        last_due = int'(expect_cyc[i][31:0]);
    for (int line = last_line + 1; line <= last_due + DRAIN_CYCLES; line++) begin
      clk_step();
      drive_line(IDLE_WORD, line);
    end
    clk_step();
    drive_idle();
  endtask

  task automatic close_case();
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] wanted_drops;

    if (received != expect_count)
      fail($sformatf("case %s: %0d of %0d records seen", case_name, received, expect_count));
    if (regs_next < REGS_DEPTH && regs_words[regs_next] !== REGS_UNUSED)
      fail($sformatf("case %s: regs.hex holds writes after the last batch", case_name));
    case_active = 1'b0;

    wanted_drops = summary[1] > 32'hFFFF ? 32'hFFFF : summary[1];
    acquire_port(1'b0);
    reg_read(ADDR_DROPS, drops);
    reg_read(ADDR_STATUS, status);
    release_port();
    if (drops !== wanted_drops)
      fail($sformatf("case %s: DROPS read %0d, expected %0d", case_name, drops, wanted_drops));
    if (status !== case_status(case_name))
      fail($sformatf("case %s: STATUS read 0x%08h, expected 0x%08h", case_name, status, case_status(case_name)));
    $display("case %s: %0d records checked, %0d dropped, %0d lines", case_name, received, summary[1], case_lines);
  endtask

  task automatic play_case(input string name);
    int          line;
    logic [31:0] word;

    load_case(name);
    open_case();
    line = 0;
    forever begin
      if (abort_play)
        return;
      word = stim[line];
      if (word[16]) begin
        clk_step();
        drive_idle();
        run_batch();
      end
      clk_step();
      if (abort_play)
        return;
      drive_line(word, line);
      if (word[17])
        break;
      line++;
      if (line >= case_lines)
        fail($sformatf("case %s: no last-line mark within %0d lines", name, case_lines));
    end
    if (line != case_lines - 1)
      fail($sformatf("case %s: last-line mark at line %0d of %0d", name, line, case_lines));
    drain(line);
    close_case();
  endtask

  // ==========================================================
  // Runs
  // ==========================================================

  task automatic run_workload();
    real pixels;
    real span;
    real msps;

    play_case("workload");
    if (summary[4] < summary[3])
      fail("summary gives the last pixel before the first");
    pixels = real'(summary[2]);
    span   = real'(summary[4] - summary[3] + 1);
    msps   = pixels * 1000.0 / (span * period_ns);
    $display("FIGURE pixel_msps %0.3f", msps);
    if (msps < MIN_PIXEL_MSPS)
      fail($sformatf("pixel rate %0.3f Mpixel/s is below %0.1f", msps, MIN_PIXEL_MSPS));
  endtask

  task automatic core_reset();
    clk_step();
    #(period_ns * 0.29ns) rst_n = 1'b0;
    idle_cycles(8);
    release_core_reset();
    idle_cycles(16);
  endtask

  task automatic run_geometry();
    play_case("geometry_a");
    core_reset();
    play_case("geometry_b");
    core_reset();
    play_case("geometry_c");
  endtask

  // ----------------------------------------------------------
  // rst_core
  // ----------------------------------------------------------

  task automatic run_rst_core();
    logic [31:0] data;
    int          stop_line;
    logic [31:0] written;

    // Mid-traffic reset with an access in flight
    load_case("ready_random");
    stop_line = expect_count > 0 ? int'(expect_cyc[expect_count / 2][31:0]) - 3 : case_lines / 2;
    if (stop_line < 1)
      stop_line = case_lines / 2;
    written = 32'h0000_0ABC;
    abort_play = 1'b0;
    fork
      play_case("ready_random");
      begin
        wait (line_on_pins >= stop_line);
        acquire_port(1'b0);
        reg_start(1'b1, ADDR_THR_MULT, written);
        #(17.3ns);
        rst_n       = 1'b0;
        abort_play  = 1'b1;
        case_active = 1'b0;
      end
    join
    $display("rst_core: rst_n asserted at line %0d with %0d of %0d records seen", stop_line, received, expect_count);

    // Stream during the reset
    send_turn(40, 1'b1, 12'hFFF, 1'b1);
    send_turn(40, 1'b0, 12'h001, 1'b0);
    idle_cycles(4);
    for (int i = 0; i < 24; i++) begin
      reg_step();
      if (reg_ack !== 1'b0)
        fail("reg_ack rose for a clk-domain write while rst_n was low");
    end

    // A start of field at the second edge after the release is ignored
    clk_step();
    #(period_ns * 0.37ns) rst_n = 1'b1;
    clk_step();
    drive_line(sample_word(12'h123, 1'b1, 1'b1, 1'b1), -1);
    clk_step();
    drive_idle();

    reg_wait_ack(ACK_LIMIT, data);
    reg_finish();
    expect_reg(ADDR_THR_MULT, written, "write held across rst_n");
    for (int i = 0; i < NUM_HOLD; i++)
      if (HOLD_ADDR[i] != ADDR_THR_MULT)
        expect_reg(HOLD_ADDR[i], HOLD_RESET[i], "holding register after rst_n");
    expect_reg(ADDR_DROPS, 32'h0, "after rst_n");
    expect_status(32'h0, "samples during rst_n and at the second edge after it must be ignored");
    expect_reg(ADDR_BRIDGE, 32'h0, "clk domain out of reset");
    release_port();

    // Access and start of field in the first cycle after a second reset
    idle_cycles(8);
    #(period_ns * 0.29ns) rst_n = 1'b0;
    idle_cycles(4);
    acquire_port(1'b0);
    expect_reg(ADDR_BRIDGE, 32'h1, "clk domain in reset");
    expect_reg(ADDR_ID, ID_VALUE, "during rst_n low");
    reg_start(1'b0, ADDR_GRID_COLS, 32'h0);
    for (int i = 0; i < 24; i++) begin
      reg_step();
      if (reg_ack !== 1'b0)
        fail("reg_ack rose for a clk-domain read while rst_n was low");
    end
    clk_step();
    #(period_ns * 0.37ns) rst_n = 1'b1;
    clk_step();
    clk_step();
    drive_line(sample_word(12'h456, 1'b1, 1'b1, 1'b1), -1);
    clk_step();
    drive_idle();
    reg_wait_ack(ACK_LIMIT, data);
    reg_finish();
    if (data !== 32'h0000_0800)
      fail($sformatf("read of GRID_COLS pending over rst_n returned 0x%08h, expected 0x00000800", data));
    expect_status(32'h1 << STATUS_IN_FIELD, "start of field at the third edge after rst_n");
    expect_reg(ADDR_BRIDGE, 32'h0, "clk domain out of reset");
    release_port();

    // Whole case after the resets
    idle_cycles(32);
    abort_play = 1'b0;
    play_case("fields");
  endtask

  // ----------------------------------------------------------
  // rst_reg
  // ----------------------------------------------------------

  localparam int NUM_REG_RESETS = 22;

  int      reg_reset_taken = 0;
  realtime first_taken     = 0ns;
  realtime last_missed     = 0ns;

  task automatic read_holding(output logic [31:0] values [NUM_HOLD]);
    for (int i = 0; i < NUM_HOLD; i++)
      reg_read(HOLD_ADDR[i], values[i]);
  endtask

  task automatic reg_reset_trial(input int trial);
    logic [31:0] values_before [NUM_HOLD];
    logic [31:0] values_after  [NUM_HOLD];
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] stray_value;
    logic [31:0] mask;
    logic [31:0] data;
    logic [7:0]  target;
    int          slot;
    realtime     delay;
    realtime     started;
    bit          acked;

    slot  = (trial * 5 + 3) % NUM_HOLD;
    delay = 4.1ns + trial * 9.7ns;
    acquire_port(1'b0);
    read_holding(values_before);
    reg_read(ADDR_STATUS, status_before);
    target      = HOLD_ADDR[slot];
    mask        = hold_mask(target);
    old_value   = values_before[slot];
    new_value   = (old_value ^ 32'h5A5A_A5A5 ^ (trial * 32'h0101_0101)) & mask;
    stray_value = (old_value ^ 32'hC3C3_3C3C ^ (trial * 32'h1001_0110)) & mask;
    if (new_value == old_value)
      new_value = old_value ^ 32'h1;
    while (stray_value == old_value || stray_value == new_value)
      stray_value = (stray_value + 32'h1) & mask;

    // Write, then reg_rst_n part-way through it
    reg_start(1'b1, target, new_value);
    started = $realtime;
    acked   = 1'b0;
    while ($realtime + 2 * REG_HALF <= started + delay) begin
      reg_step();
      if (reg_ack === 1'b1 && reg_req === 1'b1) begin
        acked   = 1'b1;
        reg_req = 1'b0;
      end
    end
    #(started + delay - $realtime);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;

    // A request made while reg_rst_n is low must be ignored
    reg_step();
    reg_wdata = stray_value;
    reg_we    = 1'b1;
    reg_req   = 1'b1;
    repeat (2) reg_step();
    reg_req = 1'b0;
    reg_step();
    #(13.9ns) reg_rst_n = 1'b1;

    // First access right after the release, at the first, second or third edge
    repeat (trial % 3) reg_step();
    if (trial % 2 == 0) begin
      reg_start(1'b0, target, 32'h0);
      reg_wait_ack(ACK_LIMIT, data);
      reg_finish();
    end else if (trial % 4 == 1) begin
      reg_start(1'b0, ADDR_ID, 32'h0);
      reg_wait_ack(ACK_LIMIT, data);
      reg_finish();
      if (data !== ID_VALUE)
        fail($sformatf("first access after reg_rst_n: ID read 0x%08h", data));
      reg_read(target, data);
    end else begin
      // The clk domain ran on through reg_rst_n, so core_in_reset reads 0
      reg_start(1'b0, ADDR_BRIDGE, 32'h0);
      reg_wait_ack(ACK_LIMIT, data);
      reg_finish();
      if (data !== 32'h0)
        fail($sformatf("first access after reg_rst_n: BRIDGE read 0x%08h, expected 0x00000000", data));
      expect_reg(ADDR_ID, ID_VALUE, "after reg_rst_n");
      reg_read(target, data);
    end

    if (data === stray_value)
      fail($sformatf("trial %0d: %s took the write made while reg_rst_n was low", trial, reg_name(target)));
    if (acked && data !== new_value)
      fail($sformatf("trial %0d: %s read 0x%08h after an acknowledged write of 0x%08h", trial, reg_name(target), data, new_value));
    if (data !== old_value && data !== new_value)
      fail($sformatf("trial %0d: %s read 0x%08h after reg_rst_n, expected old 0x%08h or written 0x%08h",
                     trial, reg_name(target), data, old_value, new_value));
    if (data === new_value) begin
      if (reg_reset_taken == 0)
        first_taken = delay;
      reg_reset_taken++;
    end else begin
      last_missed = delay;
    end

    read_holding(values_after);
    for (int i = 0; i < NUM_HOLD; i++)
      if (i != slot && values_after[i] !== values_before[i])
        fail($sformatf("trial %0d: %s changed from 0x%08h to 0x%08h across reg_rst_n", trial, reg_name(HOLD_ADDR[i]), values_before[i], values_after[i]));
    reg_read(ADDR_STATUS, status_after);
    if (status_after[STATUS_COMMIT_PENDING] !== status_before[STATUS_COMMIT_PENDING])
      fail($sformatf("trial %0d: STATUS.commit_pending changed across reg_rst_n", trial));
    expect_reg(ADDR_BRIDGE, 32'h0, "after reg_rst_n");

    reg_write(target, old_value);
    expect_reg(target, old_value, "restored after reg_rst_n trial");
    release_port();
  endtask

  task automatic run_rst_reg();
    fork
      play_case("workload");
      begin
        repeat (8) clk_step();
        for (int trial = 0; trial < NUM_REG_RESETS; trial++)
          reg_reset_trial(trial);
      end
    join
    $display("rst_reg: %0d of %0d interrupted writes took effect, the first at %0.1f ns after reg_req rose, the last lost at %0.1f ns",
             reg_reset_taken, NUM_REG_RESETS, first_taken / 1ns, last_missed / 1ns);
  endtask

  // ----------------------------------------------------------
  // rst_both
  // ----------------------------------------------------------

  // One trial for each clk cycle from reg_req rising to a few cycles past reg_ack
  localparam int NUM_BOTH_RESETS = 28;
  localparam int NUM_BOTH_SLOTS  = NUM_HOLD + 1;
  localparam int BOTH_HOLD       = 3;
  localparam int BOTH_QUIET      = 8;

  realtime clk_rose_at     = 0ns;
  realtime clk_seen_period = 0ns;
  bit      ack_forbidden   = 1'b0;
  string   forbidden_why   = "";
  int      both_abandoned  = 0;
  realtime last_abandoned  = 0ns;
  realtime first_completed = 0ns;

  always @(posedge clk) begin
    if (clk_rose_at > 0ns)
      clk_seen_period = $realtime - clk_rose_at;
    clk_rose_at = $realtime;
  end

  always @(posedge reg_ack)
    if (ack_forbidden)
      fail($sformatf("reg_ack rose after %s", forbidden_why));

  task automatic both_reset_trial(input int trial);
    logic [7:0]  target;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] mask;
    realtime     started;
    realtime     next_edge;
    realtime     cycle_start;
    realtime     cycle_end;
    realtime     when;
    bit          acked;
    string       outcome;
    string       what;

    // CTRL takes the last slot, where a commit shows as STATUS.commit_pending
    if (trial % NUM_BOTH_SLOTS == NUM_HOLD) begin
      target      = ADDR_CTRL;
      value       = 32'h1;
      reset_value = 32'h0;
    end else begin
      target      = HOLD_ADDR[(trial * 7) % NUM_HOLD];
      reset_value = HOLD_RESET[(trial * 7) % NUM_HOLD];
      mask        = hold_mask(target);
      value       = (reset_value ^ 32'hA55A_3CC3 ^ (trial * 32'h0102_0408)) & mask;
      if (value == reset_value)
        value = reset_value ^ 32'h1;
    end

    // Cycle 0 runs from reg_req rising to the next clk edge, and the resets fall midway through cycle 'trial'
    if (clk_seen_period <= 0ns)
      fail("no clk period seen before the sweep");
    reg_start(1'b1, target, value);
    started   = $realtime;
    next_edge = clk_rose_at + clk_seen_period;
    while (next_edge <= started)
      next_edge += clk_seen_period;
    cycle_start = trial == 0 ? started : next_edge + (trial - 1) * clk_seen_period;
    cycle_end   = trial == 0 ? next_edge : cycle_start + clk_seen_period;
    when        = cycle_start + 0.5 * (cycle_end - cycle_start);

    acked = 1'b0;
    while ($realtime + 2 * REG_HALF <= when) begin
      reg_step();
      if (reg_ack === 1'b1 && reg_req === 1'b1) begin
        acked   = 1'b1;
        reg_req = 1'b0;
      end
    end
    #(when - $realtime);
    if (reg_ack === 1'b1)
      acked = 1'b1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    outcome = acked ? "acknowledged" : "abandoned";
    what    = $sformatf("trial %0d, %s write of 0x%08h to %s, both resets %0.1f ns after reg_req rose",
                        trial, outcome, value, reg_name(target), (when - started) / 1ns);
    forbidden_why = what;
    ack_forbidden = 1'b1;
    if (acked) begin
      if (first_completed == 0ns)
        first_completed = when - started;
    end else begin
      both_abandoned++;
      last_abandoned = when - started;
    end

    // Host drops the request at its next edge, then both resets end together between edges
    reg_step();
    reg_req = 1'b0;
    repeat (BOTH_HOLD) reg_step();
    #(13.9ns);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // Longer than a whole access, with reg_req low
    repeat (BOTH_QUIET) reg_step();
    ack_forbidden = 1'b0;

    check_reset_values(what);
    reg_write(target, value);
    if (target == ADDR_CTRL)
      expect_status(32'h1 << STATUS_COMMIT_PENDING, {what, ", then committed again"});
    else
      expect_reg(target, value, {what, ", then written again"});
  endtask

  task automatic run_rst_both();
    for (int trial = 0; trial < NUM_BOTH_RESETS; trial++)
      both_reset_trial(trial);
    if (both_abandoned == 0)
      fail("no trial put both resets before reg_ack");
    if (both_abandoned == NUM_BOTH_RESETS)
      fail("the sweep ended before reg_ack rose");
    $display("rst_both: %0d of %0d writes abandoned, the last at %0.1f ns after reg_req rose, the first acknowledged at %0.1f ns",
             both_abandoned, NUM_BOTH_RESETS, last_abandoned / 1ns, first_completed / 1ns);
  endtask

  // ----------------------------------------------------------
  // regs
  // ----------------------------------------------------------

  task automatic write_config(input logic [31:0] turn_samples, input logic [31:0] field_turns,
                              input logic [31:0] grid_cols, input logic [31:0] arc_start,
                              input logic [31:0] arc_step, input logic [31:0] thr_mult,
                              input logic [31:0] pit_coef0, input logic [31:0] bump_coef0);
    for (int i = 0; i < NUM_HOLD; i++)
      reg_write(HOLD_ADDR[i], HOLD_RESET[i]);
    reg_write(ADDR_TURN_SAMPLES, turn_samples);
    reg_write(ADDR_FIELD_TURNS, field_turns);
    reg_write(ADDR_GRID_COLS, grid_cols);
    reg_write(ADDR_ARC_START, arc_start);
    reg_write(ADDR_ARC_STEP, arc_step);
    reg_write(ADDR_THR_MULT, thr_mult);
    reg_write(ADDR_PIT_COEF0, pit_coef0);
    reg_write(ADDR_BUMP_COEF0, bump_coef0);
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(ADDR_ID, ID_VALUE, what);
    expect_reg(ADDR_BRIDGE, 32'h0, what);
    expect_reg(ADDR_CTRL, 32'h0, what);
    expect_status(32'h0, what);
    expect_reg(ADDR_DROPS, 32'h0, what);
    for (int i = 0; i < NUM_HOLD; i++)
      expect_reg(HOLD_ADDR[i], HOLD_RESET[i], what);
  endtask

  // Rows 4 to 21 give 18 x 2,044 windows with two records each, well past 65,535 drops
  localparam int SATURATION_TURNS  = 23;
  localparam int NUM_COMMIT_TRIALS = 14;

  int commit_same_field = 0;

  // The start of field moves one clk cycle later in each trial, across the point where
  // the commit reaches the clk domain. Either field may take the commit, and STATUS must
  // agree with the one that did.
  task automatic commit_trial(input int trial);
    logic [31:0] status;
    logic [31:0] ignored;

    reg_write(ADDR_ARC_STEP, 32'h0_8000);
    reg_start(1'b1, ADDR_CTRL, 32'h1);
    repeat (trial) clk_step();
    clk_step();
    drive_line(sample_word(12'h400, 1'b1, 1'b1, 1'b1), -1);
    clk_step();
    drive_idle();
    reg_wait_ack(ACK_LIMIT, ignored);
    reg_finish();
    idle_cycles(16);

    reg_read(ADDR_STATUS, status);
    if (status === 32'h48) begin
      commit_same_field++;
    end else if (status !== 32'h41) begin
      fail($sformatf("commit trial %0d: STATUS read 0x%08h, expected 0x48 (loaded) or 0x41 (pending)", trial, status));
    end else begin
      send_turn(1, 1'b1, 12'h400, 1'b1);
      idle_cycles(16);
      expect_status(32'h48, "pending commit loaded at the next start of field");
    end

    reg_write(ADDR_ARC_STEP, 32'h1_0000);
    reg_write(ADDR_CTRL, 32'h1);
    send_turn(1, 1'b1, 12'h400, 1'b1);
    idle_cycles(16);
    reg_write(ADDR_STATUS, 32'h1 << STATUS_STEP_ERROR);
    expect_status(32'h40, "commit trial restored");
  endtask

  task automatic run_regs();
    logic [31:0] shadow [NUM_HOLD];
    logic [31:0] pattern;
    int          windows;
    int          noise;
    int          row;
    int          col;
    logic [63:0] record;

    // Port during clk-domain reset
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    drive_idle();
    repeat (4) reg_step();
    bus_check_on  = 1'b1;
    port_check_on = 1'b1;
    #(13.1ns) reg_rst_n = 1'b1;
    repeat (3) reg_step();
    expect_reg(ADDR_ID, ID_VALUE, "with rst_n low");
    expect_reg(ADDR_BRIDGE, 32'h1, "with rst_n low");
    release_core_reset();
    idle_cycles(16);

    // Reset values
    check_reset_values("reset value");

    // Holding registers
    for (int i = 0; i < NUM_HOLD; i++) begin
      reg_write(HOLD_ADDR[i], 32'hFFFF_FFFF);
      expect_reg(HOLD_ADDR[i], hold_mask(HOLD_ADDR[i]), "all ones written");
      reg_write(HOLD_ADDR[i], 32'h0);
      expect_reg(HOLD_ADDR[i], 32'h0, "zero written");
    end
    for (int i = 0; i < NUM_HOLD; i++) begin
      pattern   = 32'h9E37_79B9 * (i + 1) ^ {4{8'(i)}};
      shadow[i] = pattern & hold_mask(HOLD_ADDR[i]);
      reg_write(HOLD_ADDR[i], pattern);
    end
    for (int i = 0; i < NUM_HOLD; i++)
      expect_reg(HOLD_ADDR[i], shadow[i], "distinct patterns written");
    expect_status(32'h0, "holding writes without a commit");

    // Read-only registers
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_BRIDGE, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "after a write");
    expect_reg(ADDR_BRIDGE, 32'h0, "after a write");
    expect_status(32'h0, "after a write of all ones");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_status(32'h0, "CTRL written with bit 0 clear");

    // Unmapped addresses
    for (int addr = 0; addr < 256; addr++)
      if (!is_mapped(8'(addr)))
        expect_reg(8'(addr), 32'h0, "unmapped address");
    for (int addr = 0; addr < 256; addr++)
      if (!is_mapped(8'(addr)))
        reg_write(8'(addr), 32'hFFFF_FFFF);
    for (int addr = 0; addr < 256; addr++)
      if (!is_mapped(8'(addr)))
        expect_reg(8'(addr), 32'h0, "unmapped address after writes");
    for (int i = 0; i < NUM_HOLD; i++)
      expect_reg(HOLD_ADDR[i], shadow[i], "after writes to unmapped addresses");
    expect_status(32'h0, "after writes to unmapped addresses");
    expect_reg(ADDR_DROPS, 32'h0, "after writes to unmapped addresses");
    expect_reg(ADDR_CTRL, 32'h0, "after writes to unmapped addresses");

    // Writes without a commit leave the field on reset values
    write_config(17, 3, 16, 0, 32'h0_8000, 32'h050, 32'h0, 32'h0);
    idle_cycles(8);
    send_turn(20, 1'b1, 12'h400, 1'b1);
    send_turn(10, 1'b0, 12'h400, 1'b1);
    send_turn(5, 1'b0, 12'h400, 1'b1);
    idle_cycles(64);
    expect_status((32'h1 << STATUS_IN_FIELD) | (32'h1 << STATUS_SHORT_ROW), "field without a commit");
    reg_write(ADDR_STATUS, 32'h0);
    expect_status((32'h1 << STATUS_IN_FIELD) | (32'h1 << STATUS_SHORT_ROW), "zero written to STATUS");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SHORT_ROW);
    expect_status(32'h1 << STATUS_IN_FIELD, "short_row cleared");

    // Commit waits for the next start of field
    reg_write(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_CTRL, 32'h0, "after commit");
    expect_status((32'h1 << STATUS_IN_FIELD) | (32'h1 << STATUS_COMMIT_PENDING), "commit written");
    send_turn(17, 1'b0, 12'h400, 1'b1);
    idle_cycles(64);
    expect_status(32'h43, "short turn ended without a start of field");

    // Committed field: long turn 0, short turn 1, last turn 2, overrun turn 3
    send_turn(20, 1'b1, 12'h400, 1'b1);
    send_turn(10, 1'b0, 12'h400, 1'b1);
    send_turn(17, 1'b0, 12'h400, 1'b1);
    send_turn(5, 1'b0, 12'h400, 1'b1);
    idle_cycles(64);
    expect_status(32'h5E, "committed field with every geometry fault");

    // W1C one bit at a time
    reg_write(ADDR_STATUS, 32'h1 << STATUS_SHORT_ROW);
    expect_status(32'h5C, "short_row cleared");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_LONG_TURN);
    expect_status(32'h58, "long_turn cleared");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_STEP_ERROR);
    expect_status(32'h50, "step_error cleared");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_FIELD_OVERRUN);
    expect_status(32'h40, "field_overrun cleared");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(32'h40, "all ones written");

    // Commit meeting a start of field
    for (int trial = 0; trial < NUM_COMMIT_TRIALS; trial++)
      commit_trial(trial);
    $display("regs: %0d of %0d commits took effect at the start of field sent with them",
             commit_same_field, NUM_COMMIT_TRIALS);

    // Drops with the receiver stalled and a pit record from every window
    write_config(17, 8, 16, 0, 32'h1_0000, 32'h0, 32'h0000_0001, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    idle_cycles(8);
    free_records = 1'b1;
    free_count   = 0;
    send_turn(17, 1'b1, 12'h300, 1'b0);
    for (int turn = 1; turn < 8; turn++)
      send_turn(17, 1'b0, 12'h300, 1'b0);
    repeat (64) begin
      clk_step();
      drive_line(IDLE_WORD & ~32'h8000, -1);
    end

    // Rows 4 to 6 are evaluated, with centres from column (KCOLS-1)/2 to
    // 15 - (KCOLS-1)/2
    windows = 3 * (16 - (KCOLS - 1));
    expect_reg(ADDR_DROPS, windows - FIFO_DEPTH, "receiver stalled");
    expect_status((32'h1 << STATUS_IN_FIELD) | (32'h1 << STATUS_DROP), "records dropped");
    if (free_count != 1)
      fail($sformatf("%0d records were offered while evt_ready stayed low, expected 1", free_count));
    idle_cycles(64);
    if (free_count != FIFO_DEPTH)
      fail($sformatf("%0d records left the full FIFO, expected %0d", free_count, FIFO_DEPTH));
    free_records = 1'b0;

    // The first sixteen windows, with the noise state decaying from NOISE_INIT row by row
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      row   = 2 + i / (16 - (KCOLS - 1));
      col   = (KCOLS - 1) / 2 + i % (16 - (KCOLS - 1));
      noise = 32'h100;
      for (int r = 1; r <= row + 2; r++)
        noise = noise - (noise + 7) / 8;
      record = {13'(row), 11'(col), 1'b0, 1'b1, 22'h300, 16'(noise)};
      if (free_record[i] !== record)
        fail($sformatf("drop test record %0d is 0x%016h, expected 0x%016h", i, free_record[i], record));
    end

    reg_write(ADDR_STATUS, 32'h1 << STATUS_DROP);
    expect_status(32'h40, "drop cleared");
    expect_reg(ADDR_DROPS, windows - FIFO_DEPTH, "after STATUS.drop cleared");
    reg_write(ADDR_DROPS, 32'h0000_1234);
    expect_reg(ADDR_DROPS, 32'h0, "written");

    // DROPS saturation
    write_config(2048, 8192, 2048, 0, 32'h1_0000, 32'h0, 32'h0000_0001, 32'h0000_0001);
    reg_write(ADDR_CTRL, 32'h1);
    idle_cycles(8);
    free_records = 1'b1;
    free_count   = 0;
    send_turn(2048, 1'b1, 12'h300, 1'b0);
    for (int turn = 1; turn < SATURATION_TURNS; turn++)
      send_turn(2048, 1'b0, 12'h300, 1'b0);
    repeat (64) begin
      clk_step();
      drive_line(IDLE_WORD & ~32'h8000, -1);
    end
    expect_reg(ADDR_DROPS, 32'hFFFF, "after more than 65,535 drops");
    idle_cycles(64);
    if (free_count != FIFO_DEPTH)
      fail($sformatf("%0d records left the full FIFO, expected %0d", free_count, FIFO_DEPTH));
    free_records = 1'b0;
    reg_write(ADDR_DROPS, 32'h0);
    expect_reg(ADDR_DROPS, 32'h0, "written when saturated");
    reg_write(ADDR_STATUS, 32'h1 << STATUS_DROP);
    expect_status(32'h40, "drop cleared after saturation");

    // rst_n returns every register to its reset value and cancels a pending commit
    reg_write(ADDR_TURN_SAMPLES, 32'h100);
    reg_write(ADDR_CTRL, 32'h1);
    expect_status((32'h1 << STATUS_IN_FIELD) | (32'h1 << STATUS_COMMIT_PENDING), "commit before rst_n");
    clk_step();
    #(period_ns * 0.29ns) rst_n = 1'b0;
    idle_cycles(8);
    release_core_reset();
    idle_cycles(16);
    check_reset_values("after rst_n");
  endtask

  // ==========================================================
  // Main
  // ==========================================================

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    else
      period_ns = 11.111;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    if (test_name == "regs") begin
      run_regs();
    end else begin
      power_up();
      case (test_name)
        "workload"     : run_workload();
        "fields"       : play_case("fields");
        "burst"        : play_case("burst");
        "ready_random" : play_case("ready_random");
        "geometry"     : run_geometry();
        "rst_core"     : run_rst_core();
        "rst_reg"      : run_rst_reg();
        "rst_both"     : run_rst_both();
        default        : fail($sformatf("unknown run '%s'", test_name));
      endcase
    end

    idle_cycles(8);
    $display("BENCH PASS");
    $finish;
  end

endmodule
