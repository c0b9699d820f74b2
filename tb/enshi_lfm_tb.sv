module enshi_lfm_tb;

  localparam int MAX_PIXELS   = 131072;
  localparam int MAX_EVENTS   = 4096;
  localparam int MAX_EXPECTED = 131072;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_ERRORS   = 20;

  localparam logic [7:0] EV_BURST      = 8'h01;
  localparam logic [7:0] EV_CORE_RESET = 8'h02;
  localparam logic [7:0] EV_AXI_RESET  = 8'h03;
  localparam logic [7:0] EV_BIST       = 8'h04;
  localparam logic [7:0] EV_IGNORE     = 8'h05;
  localparam logic [7:0] EV_ALT_CLEAR  = 8'h06;
  localparam logic [7:0] EV_END        = 8'h07;

  localparam logic [7:0] CMD_WAIT_UNTIL = 8'h01;
  localparam logic [7:0] CMD_WAIT_AXI   = 8'h02;
  localparam logic [7:0] CMD_WRITE      = 8'h10;
  localparam logic [7:0] CMD_READ       = 8'h11;
  localparam logic [7:0] CMD_READ_PAIR  = 8'h12;
  localparam logic [7:0] CMD_READ_WRITE = 8'h13;
  localparam logic [7:0] CMD_READ_ALT   = 8'h14;
  localparam logic [7:0] CMD_READ_EITHER = 8'h15;
  localparam logic [7:0] CMD_IRQ_LEVEL  = 8'h20;
  localparam logic [7:0] CMD_WAIT_IRQ   = 8'h21;
  localparam logic [7:0] CMD_IRQ_COUNT  = 8'h22;
  localparam logic [7:0] CMD_WAIT_BIST  = 8'h30;
  localparam logic [7:0] CMD_BIST_PINS  = 8'h31;
  localparam logic [7:0] CMD_ALT_CHECK  = 8'h40;

  // ports
  logic        core_clk;
  logic        axi_clk;
  logic        scan_clk;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n;
  logic [47:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        bist_en;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  enshi_lfm dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .bist_en        (bist_en),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run data
  string        test_name;
  real          period_ns;
  logic [31:0]  meta     [0:15];
  logic [51:0]  pixels   [0:MAX_PIXELS-1];
  logic [95:0]  events   [0:MAX_EVENTS-1];
  logic [75:0]  expected [0:MAX_EXPECTED-1];
  logic [127:0] commands [0:MAX_COMMANDS-1];
  int           in_clock [0:MAX_PIXELS-1];

  int pixel_count;
  int event_count;
  int expected_count;
  int command_count;
  int latency_expected;
  int watchdog_cycles;

  // state
  int          cycle;
  int          errors;
  bit          loaded;
  bit          judging;
  bit          commands_done;
  bit          stimulus_done;
  bit          finished;
  int          event_index;
  int          burst_next;
  int          burst_left;
  bit          ignore_output;
  int          expected_index;
  int          alt_state;
  int          alt_expect;
  logic [31:0] noise_state;

  int          latency_seen;
  int          latency_checked;
  int          timed_checked;
  int          line_first;
  int          line_pixels;
  int          rate_min;
  int          lines_seen;

  int          irq_rises;
  bit          irq_last;
  bit          part_waiting;
  int          part;
  int          part_errors;
  string       part_first_error;
  string       failed_parts;
  int          drain_left;
  int          stats_aborted;
  int          stats_aborted_either;
  int          transfers_dropped;
  int          pair_state;

  function automatic void fail(string text);
    errors++;
    part_errors++;
    if (part_errors == 1) part_first_error = $sformatf("clock %0d: %s", cycle, text);
    $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void check_part_counts();
    if (stats_aborted - stats_aborted_either != int'(meta[7]))
      fail($sformatf("aborted statistics reads %0d, expected %0d and %0d that were allowed either way", stats_aborted,
                     meta[7], stats_aborted_either));
    if (transfers_dropped != int'(meta[8]))
      fail($sformatf("dropped transfers %0d, expected %0d", transfers_dropped, meta[8]));
  endfunction

  function automatic void finish_run(string reason);
    if (finished) return;
    finished = 1;
    if (reason != "") fail(reason);
    if (latency_checked > 0) begin
      $display("checked %0d output pixels, latency %0d clocks", latency_checked, latency_seen);
      if (meta[5][1]) $display("FIGURE latency_clocks %0d", latency_seen);
    end
    if (timed_checked > 0) $display("checked %0d output pixels at a stated clock", timed_checked);
    if (meta[5][0]) begin
      if (lines_seen == 0) fail("no output line for the pixel rate");
      else $display("FIGURE pixel_rate_permille %0d", rate_min);
    end
    if (failed_parts != "") $display("failed parts of %s:%s", test_name, failed_parts);
    $display("run %s: %0d clocks, %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    scan_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // load
  initial begin
    axi_rst_n      = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tuser   = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    bist_en        = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    loaded            = 0;
    cycle             = 0;
    errors            = 0;
    judging           = 0;
    commands_done     = 0;
    stimulus_done     = 0;
    finished          = 0;
    event_index       = 0;
    burst_next        = 0;
    burst_left        = 0;
    ignore_output     = 0;
    expected_index    = 0;
    alt_state         = 0;
    alt_expect        = -1;
    noise_state       = 32'h1;
    latency_seen      = -1;
    latency_checked   = 0;
    timed_checked     = 0;
    line_first        = -1;
    line_pixels       = 0;
    rate_min          = 1000000;
    lines_seen        = 0;
    irq_rises         = 0;
    irq_last          = 0;
    stats_aborted     = 0;
    stats_aborted_either = 0;
    transfers_dropped = 0;
    pair_state        = 0;
    part_errors       = 0;
    part_first_error  = "";
    failed_parts      = "";
    drain_left        = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_run("no +test=NAME given");
    end else begin
      part = 1;
      part_waiting = 0;
      load_part(test_name);
    end
  end

  // A run may have further parts in the files named <test>_part<N>_*, numbered on from 2. Each starts
  // once the part before it has ended, with the clock count back at zero on an axi edge, and its case
  // files begin with both resets. A part runs whatever the verdict of the part before it, so that a
  // failing part hides none of the others. The runs listed here must have a second part.
  function automatic bit part2_required();
    return test_name == "malformed";
  endfunction

  function automatic string part_prefix(int number);
    return number == 1 ? test_name : $sformatf("%s_part%0d", test_name, number);
  endfunction

  function automatic bit part_exists(int number);
    return case_file_exists({part_prefix(number), "_meta"});
  endfunction

  // meta words 10 to 15 may hold a title of the part in ASCII
  function automatic string part_name();
    string title;
    title = "";
    for (int i = 10; i < 16; i++)
      for (int b = 3; b >= 0; b--)
        if (meta[i][8*b +: 8] != 8'h00) title = {title, $sformatf("%c", meta[i][8*b +: 8])};
    return title == "" ? $sformatf("part %0d", part) : $sformatf("part %0d (%s)", part, title);
  endfunction

  function automatic void end_part(string reason);
    report_streak();
    if (reason != "") fail(reason);
    check_part_counts();
    if (part > 1 || part_exists(2)) begin
      if (part_errors == 0) begin
        $display("%s of %s passed at clock %0d", part_name(), test_name, cycle);
      end else begin
        $display("BENCH FAIL %s %s: %0d errors, first at %s", test_name, part_name(), part_errors, part_first_error);
        failed_parts = $sformatf("%s %0d", failed_parts, part);
      end
    end
    if (part_exists(part + 1)) begin
      part_waiting = 1;
      // a failed part can leave pixels, outputs and transfers in flight, so both resets come first
      drain_left = part_errors == 0 ? 0 : 8;
    end else begin
      if (part == 1 && part2_required()) fail($sformatf("no second part for %s", test_name));
      finish_run("");
    end
  endfunction

  function automatic bit case_file_exists(string name);
    int fd;
    fd = $fopen({"tests/cases/", name, ".hex"}, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_part(string prefix);
    for (int i = 0; i < MAX_PIXELS; i++) in_clock[i] = -1;
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({"tests/cases/", prefix, "_meta.hex"}, meta);
    // a missing file of a later part would leave the data of the part before in place
    if (part > 1 && (!case_file_exists({prefix, "_events"}) || !case_file_exists({prefix, "_commands"}) ||
                      (int'(meta[0]) > 0 && !case_file_exists({prefix, "_pixels"})) ||
                      (int'(meta[2]) > 0 && !case_file_exists({prefix, "_expected"}))))
      fail($sformatf("case files of %s incomplete", prefix));
    pixel_count      = int'(meta[0]);
    event_count      = int'(meta[1]);
    expected_count   = int'(meta[2]);
    command_count    = int'(meta[3]);
    latency_expected = int'(meta[4]);
    watchdog_cycles  = int'(meta[6]);
    if (event_count == 0 || command_count == 0 || watchdog_cycles == 0) begin
      finish_run($sformatf("no case data for test %s", prefix));
    end else if (pixel_count > MAX_PIXELS || event_count > MAX_EVENTS || expected_count > MAX_EXPECTED ||
                 command_count > MAX_COMMANDS) begin
      finish_run("case data larger than the bench's memories");
    end else begin
      if (pixel_count > 0) $readmemh({"tests/cases/", prefix, "_pixels.hex"}, pixels);
      $readmemh({"tests/cases/", prefix, "_events.hex"}, events);
      if (expected_count > 0) $readmemh({"tests/cases/", prefix, "_expected.hex"}, expected);
      $readmemh({"tests/cases/", prefix, "_commands.hex"}, commands);
      loaded = 1;
    end
  endfunction


  // core reset at the first clock
  // core_rst_n is low from time zero. Every run but the one with flag 8 also gives it a falling
  // edge before the first clock, so that the asynchronous reset acts at once. The flagged run has
  // no edge and relies on the clock gates that reset_open opens during the reset.
  initial begin
    #(0.1);
    if (!meta[5][3]) begin
      core_rst_n = 1'b1;
      #(0.1);
      core_rst_n = 1'b0;
    end
  end

  // core domain events, pixel stream and output check
  task automatic run_event(input logic [95:0] ev);
    case (ev[63:56])
      EV_BURST: begin
        if (burst_left != 0) fail("burst overlaps the previous one");
        burst_next = int'(ev[31:0]);
        burst_left = int'(ev[55:32]);
      end
      EV_CORE_RESET: core_rst_n <= ev[32];
      EV_AXI_RESET: begin
        if (!axi_clk) fail("axi reset event off an axi edge");
        axi_rst_n <= ev[32];
      end
      EV_BIST: begin
        if (!axi_clk) fail("bist event off an axi edge");
        bist_en <= ev[32];
      end
      EV_IGNORE: ignore_output = ev[32];
      EV_ALT_CLEAR: alt_state = 0;
      EV_END: stimulus_done = 1;
      default: fail($sformatf("unknown event %h", ev));
    endcase
  endtask

  function automatic logic [25:0] alternative(input logic [75:0] entry, input int which);
    return which == 2 ? entry[71:46] : entry[45:20];
  endfunction

  // Entry bit 73 gives the output clock in bits 19:0 in place of a pixel index, and bit 74 leaves
  // the data free, so that only valid, TUSER and TLAST are compared.
  task automatic check_output();
    logic [75:0] entry;
    logic [25:0] seen;
    int index;
    int latency;
    bit match_a;
    bit match_b;
    seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (expected_index >= expected_count) begin
      fail($sformatf("unexpected output %h user %b last %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    entry = expected[expected_index];
    if (entry[73]) begin
      check_timed_output(entry, seen);
      return;
    end
    index = int'(entry[19:0]);
    latency = cycle - 1 - in_clock[index];
    if (in_clock[index] < 0) fail($sformatf("output for pixel %0d before it was sent", index));
    else if (latency != latency_expected)
      fail($sformatf("pixel %0d latency %0d, expected %0d", index, latency, latency_expected));
    if (latency_seen < 0) latency_seen = latency;
    else if (latency != latency_seen) fail($sformatf("latency changed from %0d to %0d", latency_seen, latency));
    latency_checked++;

    match_a = seen == alternative(entry, 1);
    match_b = seen == alternative(entry, 2);
    if (!entry[72]) begin
      if (!match_a)
        fail($sformatf("pixel %0d: expected %h user %b last %b, seen %h user %b last %b", index,
                       entry[43:20], entry[45], entry[44], m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end else if (alt_state == 0) begin
      if (match_a && !match_b) alt_state = 1;
      else if (match_b && !match_a) alt_state = 2;
      else if (!match_a && !match_b)
        fail($sformatf("pixel %0d: seen %h, expected %h or %h", index, m_axis_tdata, entry[43:20], entry[69:46]));
    end else if (seen != alternative(entry, alt_state)) begin
      fail($sformatf("pixel %0d with settings %0d: expected %h, seen %h (user, last, data)", index, alt_state,
                     alternative(entry, alt_state), seen));
    end
    expected_index++;

    if (line_first < 0) line_first = cycle;
    line_pixels++;
    if (m_axis_tlast) begin
      int rate;
      rate = 1000 * line_pixels / (cycle - line_first + 1);
      if (rate < rate_min) rate_min = rate;
      lines_seen++;
      line_first = -1;
      line_pixels = 0;
    end
  endtask

  // Outputs at a stated clock that are missing, that come where none is due or whose data differs
  // count as one error over consecutive clocks, so that one bad row does not use up the error limit
  // of its part.
  localparam int STREAK_MISSING = 0;
  localparam int STREAK_EXTRA   = 1;
  localparam int STREAK_DATA    = 2;

  int streak_kind;
  int streak_first = -1;
  int streak_last  = -1;

  function automatic void report_streak();
    string what;
    case (streak_kind)
      STREAK_MISSING: what = "no output";
      STREAK_EXTRA:   what = "outputs where none is due";
      default:        what = "outputs with other data";
    endcase
    if (streak_last > streak_first)
      $display("ERROR %s cycle %0d: %s at clocks %0d to %0d, %0d outputs", test_name, cycle, what, streak_first,
               streak_last, streak_last - streak_first + 1);
    streak_first = -1;
    streak_last  = -1;
  endfunction

  function automatic void streak(int kind, int clock, string text);
    if (streak_last >= 0 && kind == streak_kind && clock == streak_last + 1) begin
      streak_last = clock;
    end else begin
      report_streak();
      fail(text);
      streak_kind  = kind;
      streak_first = clock;
      streak_last  = clock;
    end
  endfunction

  // an entry's clock is never behind the output, because the missing check passes it at that clock
  task automatic check_timed_output(input logic [75:0] entry, input logic [25:0] seen);
    if (cycle - 1 != int'(entry[19:0])) begin
      streak(STREAK_EXTRA, cycle - 1, $sformatf("output %h user %b last %b at clock %0d, next one due at clock %0d",
                                                m_axis_tdata, m_axis_tuser, m_axis_tlast, cycle - 1, entry[19:0]));
      return;
    end else if (entry[74]) begin
      if (seen[25:24] != entry[45:44])
        fail($sformatf("output at clock %0d: user %b last %b, expected %b %b (data free)", cycle - 1, m_axis_tuser,
                       m_axis_tlast, entry[45], entry[44]));
    end else if (seen != entry[45:20]) begin
      streak(STREAK_DATA, cycle - 1,
             $sformatf("output at clock %0d: expected %h user %b last %b, seen %h user %b last %b", cycle - 1,
                       entry[43:20], entry[45], entry[44], m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end
    timed_checked++;
    expected_index++;
  endtask

  always @(posedge core_clk) begin
    logic [51:0] word;
    if (loaded && !finished && part_waiting) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
      s_axis_tuser  <= 1'b0;
      s_axis_tlast  <= 1'b0;
      if (drain_left > 0) begin
        if (axi_clk) begin
          core_rst_n <= 1'b0;
          axi_rst_n  <= 1'b0;
          bist_en    <= 1'b0;
        end
        if (axi_clk || !axi_rst_n) drain_left--;
      end else if (!axi_clk) begin
        start_part();
        cycle <= 0;
        if (m_axis_tvalid || m_axis_tdata != '0 || m_axis_tuser || m_axis_tlast)
          fail($sformatf("m_axis valid %b data %h user %b last %b between the parts", m_axis_tvalid, m_axis_tdata,
                         m_axis_tuser, m_axis_tlast));
      end
    end else if (loaded && !finished) begin
      cycle <= cycle + 1;
      if (cycle == 2) judging = 1;

      while (event_index < event_count && int'(events[event_index][95:64]) <= cycle) begin
        if (int'(events[event_index][95:64]) < cycle) fail("event table out of order");
        run_event(events[event_index]);
        event_index++;
      end

      noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
      if (burst_left > 0) begin
        if (burst_next >= pixel_count) fail("burst past the pixel table");
        word = pixels[burst_next];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= word[47:0];
        s_axis_tuser  <= word[48];
        s_axis_tlast  <= word[49];
        in_clock[burst_next] = cycle;
        burst_next++;
        burst_left--;
      end else begin
        // idle bus carries junk unless the run asks for a quiet one
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= meta[5][2] ? '0 : {noise_state[15:0], noise_state};
        s_axis_tuser  <= meta[5][2] ? 1'b0 : noise_state[3];
        s_axis_tlast  <= meta[5][2] ? 1'b0 : noise_state[7];
      end

      if (judging) begin
        if (!m_axis_tvalid) begin
          if (m_axis_tdata != '0 || m_axis_tuser || m_axis_tlast)
            fail($sformatf("m_axis data %h user %b last %b while valid is low", m_axis_tdata, m_axis_tuser,
                           m_axis_tlast));
        end else if (!ignore_output) begin
          check_output();
        end
        if (expected_index < expected_count && expected[expected_index][73]) begin
          if (cycle - 1 >= int'(expected[expected_index][19:0])) begin
            streak(STREAK_MISSING, int'(expected[expected_index][19:0]),
                   $sformatf("no output for clock %0d", expected[expected_index][19:0]));
            expected_index++;
          end
        end else if (expected_index < expected_count) begin
          int index;
          index = int'(expected[expected_index][19:0]);
          if (in_clock[index] >= 0 && cycle - 1 >= in_clock[index] + latency_expected) begin
            fail($sformatf("no output for pixel %0d by clock %0d", index, cycle - 1));
            expected_index++;
          end
        end
        if (streak_last >= 0 && streak_last < cycle - 1) report_streak();
      end

      if (part_errors >= MAX_ERRORS) end_part("too many errors");
      else if (stimulus_done && commands_done && expected_index >= expected_count) end_part("");
      else if (cycle >= watchdog_cycles)
        end_part($sformatf("watchdog: events %0d/%0d, outputs %0d/%0d, commands done %0d", event_index,
                           event_count, expected_index, expected_count, commands_done));
    end
  end

  // axi domain monitor
  bit          b_waiting;
  bit          r_waiting;
  logic [31:0] r_held;
  logic [1:0]  r_held_resp;
  bit          stats_open;
  bit          stats_hit;
  int          bist_high;
  int          bist_rise;
  bit          bist_done_last;
  logic        core_rst_n_last;
  int          reset_axi_edges;

  // A core reset of one clock between two axi edges is seen only here.
  always @(posedge core_clk) core_rst_n_last <= core_rst_n;

  initial begin
    core_rst_n_last = 1'b0;
    b_waiting  = 0;
    r_waiting  = 0;
    r_held     = '0;
    r_held_resp = '0;
    stats_open = 0;
    stats_hit  = 0;
    bist_high  = 0;
    bist_rise  = 0;
    bist_done_last = 0;
    reset_axi_edges = 0;
  end

  always @(posedge axi_clk) begin
    bit write_accept;
    bit read_accept;
    reset_axi_edges = core_rst_n ? 0 : reset_axi_edges + 1;
    if (judging && !finished && !part_waiting) begin
      if (!s_axil_bvalid && s_axil_bresp != 2'b00) fail($sformatf("bresp %0d while bvalid is low", s_axil_bresp));
      if (!s_axil_rvalid && (s_axil_rdata != '0 || s_axil_rresp != 2'b00))
        fail($sformatf("rdata %h rresp %0d while rvalid is low", s_axil_rdata, s_axil_rresp));
      if (bist_fail) fail($sformatf("bist_fail high (bist_done %b)", bist_done));
      if (s_axil_awready != s_axil_wready) fail("awready and wready differ");

      write_accept = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      read_accept  = s_axil_arvalid && s_axil_arready;

      if (!axi_rst_n) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
          fail("axi slave active during axi reset");
        b_waiting  = 0;
        r_waiting  = 0;
        stats_open = 0;
      end else begin
        // write response channel
        if (b_waiting && !s_axil_bvalid) fail("bvalid fell before bready");
        if (write_accept && (b_waiting || (s_axil_bvalid && !s_axil_bready)))
          fail("write accepted while a response waits");
        b_waiting = s_axil_bvalid && !s_axil_bready;

        // read response channel
        if (r_waiting && !s_axil_rvalid) fail("rvalid fell before rready");
        if (r_waiting && s_axil_rvalid && (s_axil_rdata != r_held || s_axil_rresp != r_held_resp))
          fail("read response changed before rready");
        if (read_accept && (r_waiting || (s_axil_rvalid && !s_axil_rready)))
          fail("read accepted while a response waits");
        if (stats_open && s_axil_rvalid) begin
          if (stats_hit) begin
            if (s_axil_rresp != 2'b10 || s_axil_rdata != '0)
              fail($sformatf("interrupted statistics read answered %h resp %0d, expected SLVERR and zero",
                             s_axil_rdata, s_axil_rresp));
            stats_aborted++;
          end else if (s_axil_rresp != 2'b00) begin
            fail($sformatf("statistics read answered resp %0d without a reset or BIST", s_axil_rresp));
          end
          stats_open = 0;
        end
        if (stats_open && (!core_rst_n || !core_rst_n_last || bist_en)) stats_hit = 1;
        r_waiting   = s_axil_rvalid && !s_axil_rready;
        r_held      = s_axil_rdata;
        r_held_resp = s_axil_rresp;

        // A handshake at the first axi edge of a core reset takes an arready raised before the
        // reset, so the read counts as accepted before it and must end with SLVERR.
        if (read_accept && s_axil_araddr[11]) begin
          if (reset_axi_edges > 1)
            fail($sformatf("statistics read accepted at axi edge %0d of a core reset", reset_axi_edges));
          if (bist_high >= 3) fail("statistics read accepted during BIST");
          stats_open = 1;
          stats_hit  = bist_en || !core_rst_n;
        end
      end

      if (bist_en && bist_high == 0) bist_rise = cycle;
      if (bist_done && !bist_done_last) $display("bist_done %0d clocks after bist_en rose", cycle - bist_rise);
      bist_done_last = bist_done;
      bist_high = bist_en ? bist_high + 1 : 0;
      if (irq && !irq_last) irq_rises++;
      irq_last = irq;
    end
  end

  // axi domain master
  // It is a state machine in one always block because Verilator reorders non-blocking drives that
  // tasks issue from a suspended process.
  localparam int ACCEPT_LIMIT = 16;

  typedef enum int {
    M_IDLE, M_WAIT_CYCLE, M_WAIT_CLOCKS, M_WRITE_ADDR, M_WRITE_RESP, M_WRITE_DELAY, M_WRITE_DONE,
    M_READ_ADDR, M_READ_RESP, M_READ_DELAY, M_READ_DONE, M_BOTH, M_WAIT_IRQ, M_WAIT_BIST
  } master_state_t;

  master_state_t master_state;
  int            command_index;
  logic [127:0]  command;
  logic [7:0]    op;
  logic [23:0]   arg_a;
  logic [31:0]   arg_b;
  logic [31:0]   arg_c;
  logic [31:0]   arg_d;
  logic [11:0]   address;
  int            ready_delay;
  int            not_before;
  bit            droppable;
  bit            overlap;
  int            waited;
  int            response_clocks;
  int            write_edge;
  int            read_edge;
  bit            got_b;
  bit            got_r;
  logic [31:0]   read_data;
  logic [1:0]    read_resp;

  initial begin
    master_state  = M_IDLE;
    command_index = 0;
  end

  function automatic void release_bus();
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready  <= 1'b0;
    s_axil_rready  <= 1'b0;
    s_axil_awaddr  <= '0;
    s_axil_wdata   <= '0;
    s_axil_wstrb   <= '0;
    s_axil_araddr  <= '0;
  endfunction

  function automatic void drop_transfer();
    release_bus();
    transfers_dropped++;
    master_state = M_IDLE;
  endfunction

  function automatic void check_read(input logic [31:0] data, input logic [1:0] resp);
    logic [31:0] mask;
    case (op)
      // a[23] leaves the response to the monitor, which expects SLVERR when a core reset or BIST met the read
      CMD_READ: begin
        mask = arg_c;
        if (arg_a[23]) begin
          if (resp == 2'b10) stats_aborted_either++;
        end else if (resp != arg_a[17:16]) begin
          fail($sformatf("read of %h: rresp %0d, expected %0d", address, resp, arg_a[17:16]));
        end
        if ((data & mask) != (arg_b & mask))
          fail($sformatf("read of %h: %h, expected %h (mask %h)", address, data, arg_b, mask));
      end
      CMD_READ_EITHER: begin
        if (resp != 2'b00) fail($sformatf("read of %h: rresp %0d", address, resp));
        if (data != arg_b && (data & arg_c) != arg_d)
          fail($sformatf("read of %h: %h, expected %h or %h under mask %h", address, data, arg_b, arg_d, arg_c));
      end
      CMD_READ_PAIR: begin
        if (resp != 2'b00) fail($sformatf("read of %h: rresp %0d", address, resp));
        if (data == arg_c) pair_state = 1;
        else if (data != arg_b || pair_state != 0)
          fail($sformatf("read of %h across the bank swap: %h, expected %h then %h", address, data, arg_b, arg_c));
        if (arg_d[0]) begin
          if (pair_state == 0) fail($sformatf("reads of %h never saw the bank swap", address));
          pair_state = 0;
        end
      end
      CMD_READ_ALT: alt_expect = int'(data[arg_b[4:0]]);
      CMD_READ_WRITE: begin
        if (resp != 2'b00) fail($sformatf("read of %h: rresp %0d", address, resp));
        if ((data & arg_d) != (arg_c & arg_d))
          fail($sformatf("read of %h with a write in the same clock: %h, expected %h", address, data, arg_c));
      end
      default: ;
    endcase
  endfunction

  // start of a fetched command, instant ones leave the machine idle
  function automatic void start_command();
    op    = command[127:120];
    arg_a = command[119:96];
    arg_b = command[95:64];
    arg_c = command[63:32];
    arg_d = command[31:0];
    address = arg_a[11:0];
    ready_delay = int'(arg_a[20:18]);
    overlap = arg_a[22] && ready_delay != 7 && ready_delay != 0;
    waited = 0;
    case (op)
      CMD_WAIT_UNTIL: begin
        if (arg_a[0] && cycle > int'(arg_b)) fail($sformatf("command stream late for clock %0d", arg_b));
        if (cycle < int'(arg_b)) master_state = M_WAIT_CYCLE;
      end
      CMD_WAIT_AXI: if (arg_b != 0) master_state = M_WAIT_CLOCKS;
      CMD_WRITE: begin
        not_before = int'(arg_c);
        droppable  = arg_d[0];
        s_axil_awaddr  <= address;
        s_axil_awvalid <= 1'b1;
        s_axil_wdata   <= arg_b;
        s_axil_wstrb   <= arg_a[15:12];
        s_axil_wvalid  <= 1'b1;
        if (ready_delay == 7) s_axil_bready <= 1'b1;
        master_state = M_WRITE_ADDR;
      end
      CMD_READ, CMD_READ_PAIR, CMD_READ_ALT, CMD_READ_EITHER: begin
        not_before = op == CMD_READ ? int'(arg_d) : 0;
        droppable  = op == CMD_READ && arg_a[21];
        if (op == CMD_READ_ALT) ready_delay = 0;
        s_axil_araddr  <= address;
        s_axil_arvalid <= 1'b1;
        if (ready_delay == 7) s_axil_rready <= 1'b1;
        if (op != CMD_READ) overlap = 0;
        master_state = M_READ_ADDR;
      end
      CMD_READ_WRITE: begin
        s_axil_awaddr  <= address;
        s_axil_awvalid <= 1'b1;
        s_axil_wdata   <= arg_b;
        s_axil_wstrb   <= arg_a[15:12];
        s_axil_wvalid  <= 1'b1;
        s_axil_araddr  <= address;
        s_axil_arvalid <= 1'b1;
        s_axil_bready  <= 1'b1;
        s_axil_rready  <= 1'b1;
        write_edge = -1;
        read_edge  = -1;
        got_b = 0;
        got_r = 0;
        master_state = M_BOTH;
      end
      CMD_IRQ_LEVEL: if (irq != arg_a[0]) fail($sformatf("irq %b, expected %b", irq, arg_a[0]));
      CMD_WAIT_IRQ: if (irq != arg_a[0]) master_state = M_WAIT_IRQ;
      CMD_IRQ_COUNT:
        if (irq_rises != int'(arg_b)) fail($sformatf("irq rose %0d times, expected %0d", irq_rises, arg_b));
      CMD_WAIT_BIST: if (!bist_done) master_state = M_WAIT_BIST;
      CMD_BIST_PINS:
        if (bist_done != arg_a[0] || bist_fail != arg_a[1])
          fail($sformatf("bist_done %b bist_fail %b, expected %b %b", bist_done, bist_fail, arg_a[0], arg_a[1]));
      // a[0] inverts the register bit, a[1] clears the outcome, a[2] skips the register comparison
      CMD_ALT_CHECK: begin
        if (alt_state == 0) fail("settings race not resolved by the output");
        else if (!arg_a[2] && alt_expect < 0) fail("no register read for the settings race");
        else if (!arg_a[2] && (alt_state == 2) != ((alt_expect ^ int'(arg_a[0])) == 1))
          fail($sformatf("output used settings %0d, register bit %0d", alt_state, alt_expect));
        if (alt_state != 0) $display("settings race at clock %0d resolved to settings %0d", cycle, alt_state);
        if (arg_a[1]) alt_state = 0;
        alt_expect = -1;
      end
      default: fail($sformatf("unknown command %h", command));
    endcase
  endfunction

  // handshake of a response seen at this edge
  function automatic void respond(input bit is_read);
    if (ready_delay == 7) begin
      if (is_read) s_axil_rready <= 1'b0;
      else s_axil_bready <= 1'b0;
      master_state = M_IDLE;
    end else if (ready_delay == 0) begin
      if (is_read) s_axil_rready <= 1'b1;
      else s_axil_bready <= 1'b1;
      master_state = is_read ? M_READ_DONE : M_WRITE_DONE;
    end else begin
      master_state = is_read ? M_READ_DELAY : M_WRITE_DELAY;
      // With overlap the same request is raised again while ready is held low, and it must not be
      // accepted before the handshake.
      if (overlap && is_read) begin
        s_axil_arvalid <= 1'b1;
        s_axil_araddr  <= address;
      end
      if (overlap && !is_read) begin
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid  <= 1'b1;
        s_axil_awaddr  <= address;
        s_axil_wdata   <= arg_b;
        s_axil_wstrb   <= arg_a[15:12];
      end
    end
  endfunction

  function automatic void step_master();
    case (master_state)
      M_WAIT_CYCLE: if (cycle >= int'(arg_b)) master_state = M_IDLE;
      M_WAIT_CLOCKS: begin
        waited++;
        if (waited >= int'(arg_b)) master_state = M_IDLE;
      end

      M_WRITE_ADDR: begin
        if (droppable && !axi_rst_n) drop_transfer();
        else if (s_axil_awready && s_axil_wready) begin
          if (cycle < not_before) fail($sformatf("write to %h accepted before clock %0d", address, not_before));
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
          s_axil_awaddr  <= '0;
          s_axil_wdata   <= '0;
          s_axil_wstrb   <= '0;
          response_clocks = 0;
          master_state = M_WRITE_RESP;
        end else begin
          if (cycle >= not_before) waited++;
          if (waited > ACCEPT_LIMIT) begin
            fail($sformatf("write to %h not accepted", address));
            release_bus();
            master_state = M_IDLE;
          end
        end
      end
      M_WRITE_RESP: begin
        response_clocks++;
        if (droppable && !axi_rst_n) drop_transfer();
        else if (s_axil_bvalid) begin
          if (s_axil_bresp != arg_a[17:16])
            fail($sformatf("write to %h: bresp %0d, expected %0d", address, s_axil_bresp, arg_a[17:16]));
          respond(0);
        end else begin
          if (response_clocks == 1) fail($sformatf("write to %h: no bvalid in the clock after acceptance", address));
          if (response_clocks > 8) begin
            fail($sformatf("write to %h: no response", address));
            release_bus();
            master_state = M_IDLE;
          end
        end
      end
      M_WRITE_DELAY: begin
        if (droppable && !axi_rst_n) drop_transfer();
        else begin
          if (!s_axil_bvalid) fail("bvalid fell while bready was low");
          ready_delay--;
          if (ready_delay == 0) begin
            s_axil_bready <= 1'b1;
            master_state = M_WRITE_DONE;
          end
        end
      end
      M_WRITE_DONE: begin
        if (droppable && !axi_rst_n) drop_transfer();
        else begin
          if (!s_axil_bvalid) fail("bvalid fell before the handshake");
          s_axil_bready <= 1'b0;
          master_state = overlap ? M_WRITE_ADDR : M_IDLE;
          overlap = 0;
          waited = 0;
        end
      end

      M_READ_ADDR: begin
        if (droppable && !axi_rst_n) drop_transfer();
        else if (s_axil_arready) begin
          if (cycle < not_before) fail($sformatf("read of %h accepted before clock %0d", address, not_before));
          s_axil_arvalid <= 1'b0;
          s_axil_araddr  <= '0;
          response_clocks = 0;
          master_state = M_READ_RESP;
        end else begin
          if (cycle >= not_before) waited++;
          if (waited > ACCEPT_LIMIT) begin
            fail($sformatf("read of %h not accepted", address));
            release_bus();
            master_state = M_IDLE;
          end
        end
      end
      M_READ_RESP: begin
        response_clocks++;
        if (droppable && !axi_rst_n) drop_transfer();
        else if (s_axil_rvalid) begin
          read_data = s_axil_rdata;
          read_resp = s_axil_rresp;
          check_read(read_data, read_resp);
          respond(1);
        end else begin
          if (!address[11] && response_clocks == 1)
            fail($sformatf("read of %h: no rvalid in the clock after acceptance", address));
          if (response_clocks >= (address[11] ? 12 : 8)) begin
            fail($sformatf("read of %h: no response within %0d axi clocks", address, response_clocks));
            release_bus();
            master_state = M_IDLE;
          end
        end
      end
      M_READ_DELAY: begin
        if (!s_axil_rvalid) fail("rvalid fell while rready was low");
        ready_delay--;
        if (ready_delay == 0) begin
          s_axil_rready <= 1'b1;
          master_state = M_READ_DONE;
        end
      end
      M_READ_DONE: begin
        if (!s_axil_rvalid) fail("rvalid fell before the handshake");
        s_axil_rready <= 1'b0;
        master_state = overlap ? M_READ_ADDR : M_IDLE;
        overlap = 0;
        waited = 0;
      end

      M_BOTH: begin
        waited++;
        if (write_edge >= 0 && s_axil_bvalid) got_b = 1;
        if (read_edge >= 0 && s_axil_rvalid && !got_r) begin
          got_r = 1;
          check_read(s_axil_rdata, s_axil_rresp);
        end
        if (write_edge < 0 && s_axil_awready && s_axil_wready) begin
          write_edge = cycle;
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
        end
        if (read_edge < 0 && s_axil_arready) begin
          read_edge = cycle;
          s_axil_arvalid <= 1'b0;
        end
        if ((got_b && got_r) || waited > ACCEPT_LIMIT + 8) begin
          if (!(got_b && got_r)) fail($sformatf("read and write of %h not completed", address));
          else if (write_edge != read_edge)
            fail($sformatf("read and write of %h accepted at clocks %0d and %0d, not together", address,
                           read_edge, write_edge));
          release_bus();
          master_state = M_IDLE;
        end
      end

      M_WAIT_IRQ: begin
        waited++;
        if (irq == arg_a[0]) master_state = M_IDLE;
        else if (waited >= int'(arg_b)) begin
          fail($sformatf("irq did not reach %b within %0d axi clocks", arg_a[0], arg_b));
          master_state = M_IDLE;
        end
      end
      M_WAIT_BIST: begin
        waited++;
        if (bist_done) master_state = M_IDLE;
        else if (waited >= int'(arg_b)) begin
          fail($sformatf("bist_done not seen within %0d axi clocks", arg_b));
          master_state = M_IDLE;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge axi_clk) begin
    if (loaded && !finished && part_waiting) begin
      release_bus();
      master_state = M_IDLE;
    end else if (loaded && !finished && !commands_done) begin
      step_master();
      while (master_state == M_IDLE && !commands_done && part_errors < MAX_ERRORS) begin
        if (command_index >= command_count) begin
          commands_done = 1;
        end else begin
          command = commands[command_index];
          command_index++;
          start_command();
        end
      end
    end
  end

  // called on a core edge that is not an axi edge, so the axi processes are not running
  function automatic void start_part();
    part_errors      = 0;
    part_first_error = "";
    // Figures and the rate check are judged at the end with the flags then loaded, so a run of several
    // parts may not ask for them. The reset flag acts at time zero only, so a later part may not set it.
    if (meta[5][1:0] != 0) fail("a run with figures has a second part");
    part           = part + 1;
    part_waiting   = 0;
    event_index    = 0;
    burst_next     = 0;
    burst_left     = 0;
    ignore_output  = 0;
    expected_index = 0;
    alt_state      = 0;
    alt_expect     = -1;
    stimulus_done  = 0;
    commands_done  = 0;
    command_index  = 0;
    master_state   = M_IDLE;
    irq_rises      = 0;
    stats_aborted  = 0;
    stats_aborted_either = 0;
    transfers_dropped = 0;
    pair_state     = 0;
    b_waiting      = 0;
    r_waiting      = 0;
    stats_open     = 0;
    line_first     = -1;
    line_pixels    = 0;
    load_part(part_prefix(part));
    if (meta[5][3] || meta[5][1:0] != 0) fail("flags for figures or reset level in a later part");
  endfunction

endmodule
