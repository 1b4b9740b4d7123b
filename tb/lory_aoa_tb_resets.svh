  // RESET AGENT
  // Asserts or releases a reset at a set delay while the run goes on with
  // a transfer.
  localparam int CUT_FABRIC       = 1;
  localparam int CUT_CORE         = 2;
  localparam int CUT_CORE_RELEASE = 3;

  logic cut_armed = 1'b0;
  int   cut_kind = 0;
  real  cut_delay_ns = 0.0;
  real  cut_time_ns = 0.0;

  always begin : reset_agent
    wait (cut_armed == 1'b1);
    #(cut_delay_ns);
    case (cut_kind)
      CUT_FABRIC:       hresetn = 1'b0;
      CUT_CORE:         rst_n = 1'b0;
      default:          rst_n = 1'b1;
    endcase
    cut_time_ns = $realtime;
    cut_armed = 1'b0;
  end

  task automatic arm_reset(input int kind, input real delay_ns);
    cut_kind = kind;
    cut_delay_ns = delay_ns;
    cut_armed = 1'b1;
  endtask

  task automatic wait_reset_agent();
    wait (cut_armed == 1'b0);
  endtask

  // FABRIC RESET DURING A CASE
  // hresetn cuts a register write (of the value the register already holds),
  // then a read is placed in the first cycle after release.
  task automatic fabric_reset_cut();
    transfers_clear();
    transfer_push_write(SEARCH, reg_shadow[SEARCH / 4]);
    transfer_push_read(SCHEDULE);
    transfer_push_read(COUNTS);
    arm_reset(CUT_FABRIC, 37.3);
    bus_run();
    wait_reset_agent();
    if (bus_aborted)
      note("hresetn cut the sequence in flight");
    else
      note("hresetn came after the sequence had finished");
    repeat (5) hclk_edge();
    hresetn = 1'b1;
    transfers_clear();
    transfer_push_read(SCHEDULE);
    transfer_push_read(REFERENCE);
    transfer_push_read(SEARCH);
    bus_check_label = "first access after hresetn during the case";
    bus_run(1'b1);
  endtask

  task automatic fabric_reset_case();
    longint start;
    note("resets: hresetn alone while the case plays");
    start_stim();
    start = cycle;
    while (cycle - start < stim_cycles * 2 / 5 && !stim_done)
      traffic_step();
    if (!stim_done)
      fabric_reset_cut();
    else
      fail("resets: the stimulus ended before hresetn could be asserted");
    ahb_traffic();
    wait_stim();
    wait_for_records(6000, 1500);
    check_records_complete();
    check_cir_contents();
    check_final_registers();
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (writable_mask(16'(i * 4)) != 32'h0)
        expect_read({register_name(16'(i * 4)), " kept through hresetn"}, 16'(i * 4), reg_shadow[i]);
  endtask

  // CORE RESET DURING A CASE
  // Middle of slot 3 of the last frame, so that an earlier record can be
  // held at the output when the reset falls.
  function automatic int core_cut_line();
    int starts;
    int target;
    int first;
    starts = 0;
    for (int i = 0; i < stim_lines; i++)
      if (!stim_mem[i][66] && stim_mem[i][79])
        starts = starts + 1;
    target = (starts >= 12) ? starts - 4 : 3;
    starts = 0;
    first = -1;
    for (int i = 0; i < stim_lines; i++) begin
      if (stim_mem[i][66])
        continue;
      if (stim_mem[i][79]) begin
        starts = starts + 1;
        if (starts == target)
          first = i;
      end
      if (first >= 0 && stim_mem[i][78])
        return (first + i) / 2;
    end
    return stim_lines / 3;
  endfunction

  task automatic core_reset_cut();
    real         fall_ns;
    logic [31:0] data;
    int          attempts;

    // a write in flight when rst_n falls: it ends with OKAY or ERROR
    transfers_clear();
    transfer_push_write(DETECT, reg_shadow[DETECT / 4]);
    transfer_push_read(STATUS);
    transfer_push_read(COUNTS);
    arm_reset(CUT_CORE, 23.9);
    bus_run();
    wait_reset_agent();
    fall_ns = cut_time_ns;
    for (int i = 0; i < transfer_count; i++)
      if (!transfer_done[i])
        fail($sformatf("transfer %0d cut by rst_n did not complete", i));

    // every transfer while the core is in reset gets ERROR
    while ($realtime < fall_ns + 5.0 * HCLK_PERIOD_NS)
      hclk_edge();
    transfers_clear();
    transfer_push_read(STATUS);
    transfer_push_write(CTRL, 32'h1);
    transfer_push_read(SCHEDULE);
    transfer_push_write(steer_address(7, 1), 32'h0000_5A5A);
    bus_run();
    for (int i = 0; i < transfer_count; i++) begin
      checks = checks + 1;
      if (transfer_resp[i] !== 1'b1 || transfer_waits[i] != 1)
        fail($sformatf("transfer %0d to %h while the core is in reset: resp %b after %0d waits, expected ERROR",
                       i, transfer_addr[i], transfer_resp[i], transfer_waits[i]));
    end
    while ($realtime < fall_ns + 10.0 * HCLK_PERIOD_NS)
      hclk_edge();

    // a write in the first cycle after rst_n rises still finds the core in reset
    hclk_edge();
    transfers_clear();
    transfer_push_write(FRAME_GAP, 32'h0000_1234);
    arm_reset(CUT_CORE_RELEASE, 2.5);
    bus_run(1'b1);
    wait_reset_agent();
    checks = checks + 1;
    if (transfer_resp[0] !== 1'b1 || transfer_waits[0] != 1)
      fail($sformatf("write in the first cycle after rst_n rises: resp %b after %0d waits, expected ERROR",
                     transfer_resp[0], transfer_waits[0]));
    read_when_ready(STATUS, data, attempts);
    note($sformatf("core answered OKAY on read %0d after rst_n rose", attempts));
    checks = checks + 1;
    if (attempts > 3)
      fail($sformatf("core still answered ERROR %0d transfers after rst_n rose", attempts - 1));
    check_equal("STATUS after rst_n", 64'(data), 64'h0);

    // registers at reset values, the refused write without effect
    shadow_reset();
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (16'(i * 4) == INFO)
        continue;
      expect_read({register_name(16'(i * 4)), " after rst_n"}, 16'(i * 4), reset_value(16'(i * 4)));
    end
  endtask

  task automatic core_reset_case();
    int          cut_line;
    int          kept;
    int          points [16];
    logic [95:0] word;
    note("resets: rst_n alone in the middle of a frame");
    reset_both();
    read_window_taps();
    write_case_registers();
    record_next = 0;
    records_accepted = 0;
    cut_line = core_cut_line();
    ready_mode = READY_LOW;
    start_stim();
    while (stim_line_now < cut_line && !stim_done)
      traffic_step();
    checks = checks + 1;
    if (record_total > 1 && aoa_valid !== 1'b1)
      fail("resets: no record held at the output when rst_n falls");
    if (stim_done)
      fail("resets: the stimulus ended before rst_n could be asserted");
    else
      core_reset_cut();
    ready_mode = READY_ALWAYS;
    stim_stop = 1'b1;
    wait_stim();
    idle_cycles(200);

    // SRAM contents kept: every expected CIR word that no segment before
    // the cut could have written still holds the previous case's value
    kept = 0;
    for (int i = 0; i < cir_total; i++) begin
      if (cir_touched[cir_mem[i][47:44]][cir_mem[i][39:32]])
        continue;
      expect_read($sformatf("CIR antenna %0d word %0d kept through rst_n", cir_mem[i][47:44], cir_mem[i][39:32]),
                  cir_address(int'(cir_mem[i][47:44]), int'(cir_mem[i][39:32])), cir_mem[i][31:0]);
      kept = kept + 1;
      if (kept >= 64)
        break;
    end
    points = '{0, 1, 2, 3, 64, 85, 127, 128, 129, 170, 200, 230, 252, 253, 254, 255};
    foreach (points[i]) begin
      steer_read_point(points[i], word);
      check_equal($sformatf("steering point %0d kept through rst_n (antennas 0 to 3)", points[i]),
                  word[63:0], steer_mem[points[i]][63:0]);
      check_equal($sformatf("steering point %0d kept through rst_n (antennas 4, 5)", points[i]),
                  64'(word[95:64]), 64'(steer_mem[points[i]][95:64]));
    end
    note($sformatf("resets: %0d CIR words and %0d steering points compared after rst_n", kept, 16));
  endtask

  // DATAPATH AFTER THE CORE RESET
  task automatic core_reset_replay();
    note("resets: the case again after rst_n, steering table not reloaded");
    write_case_registers();
    record_next = 0;
    records_accepted = 0;
    play_case_and_check();
  endtask

  // RESET SWEEP OVER A WRITE IN FLIGHT
  // The reset falls at a stepped delay after the write starts, which walks
  // it over address phase, wait states, both handshake edges and the return
  // to idle. Afterwards the target holds its old or its new value in full.
  int sweep_new_after_core_reset = 0;
  int sweep_cut = 0;

  task automatic sweep_one(input logic fabric, input logic steering, input real delay_ns, input int point,
                           input int antenna);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic        completed;
    logic [15:0] address;
    int          attempts;
    string       label;

    if (steering) begin
      address = steer_address(point, antenna);
      old_value = {16'h0, steer_shadow[point][antenna]};
      new_value = {16'h0, ~steer_shadow[point][antenna]};
    end else begin
      address = SCHEDULE;
      if (fabric) begin
        old_value = rand32() & 32'h00FF_FFFF;
        reg_write(SCHEDULE, old_value);
      end else begin
        old_value = reset_value(SCHEDULE);
      end
      new_value = ~old_value & 32'h00FF_FFFF;
    end
    if (steering)
      label = $sformatf("%s asserted %0.1f ns into a write of steering g %0d a %0d", fabric ? "hresetn" : "rst_n",
                        delay_ns, point, antenna);
    else
      label = $sformatf("%s asserted %0.1f ns into a write of SCHEDULE", fabric ? "hresetn" : "rst_n", delay_ns);

    transfers_clear();
    transfer_push_write(address, new_value);
    arm_reset(fabric ? CUT_FABRIC : CUT_CORE, delay_ns);
    bus_run();
    wait_reset_agent();
    completed = transfer_done[0] && !bus_aborted && transfer_resp[0] === 1'b0;
    if (!completed)
      sweep_cut = sweep_cut + 1;

    if (fabric) begin
      repeat (4) hclk_edge();
      hresetn = 1'b1;
      transfers_clear();
      transfer_push_read(address);
      bus_run(1'b1);
      value = transfer_rdata[0];
      checks = checks + 1;
      if (transfer_resp[0] !== 1'b0 || bus_aborted)
        fail({label, ": read in the first cycle after hresetn got ERROR"});
    end else begin
      repeat (5) hclk_edge();
      #(real'(rand_range(0, 190)) / 10.0);
      rst_n = 1'b1;
      read_when_ready(address, value, attempts);
    end

    checks = checks + 1;
    if (steering) begin
      if (value !== old_value && value !== new_value)
        fail($sformatf("%s: word reads %h, neither old %h nor new %h", label, value, old_value, new_value));
      else if (completed && value !== new_value)
        fail($sformatf("%s: write answered OKAY but the word holds the old %h", label, value));
      steer_shadow[point][antenna] = value[15:0];
      steer_check_point({label, ", whole point"}, point);
      if (point != 0 && antenna == 0)
        steer_check_point({label, ", grid point 0"}, 0);
    end else if (fabric) begin
      if (value !== old_value && value !== new_value)
        fail($sformatf("%s: register reads %h, neither old %h nor new %h", label, value, old_value, new_value));
      else if (completed && value !== new_value)
        fail($sformatf("%s: write answered OKAY but the register holds the old %h", label, value));
      reg_shadow[SCHEDULE / 4] = value;
    end else begin
      if (value !== reset_value(SCHEDULE) && value !== new_value)
        fail($sformatf("%s: register reads %h, neither the reset value nor new %h", label, value, new_value));
      if (value === new_value)
        sweep_new_after_core_reset = sweep_new_after_core_reset + 1;
      reg_shadow[SCHEDULE / 4] = value;
    end
  endtask

  task automatic reset_sweeps(input int steps);
    int points [8] = '{0, 1, 2, 85, 127, 128, 200, 255};
    foreach (steer_shadow_known[i, j])
      steer_shadow_known[i][j] = 1'b0;
    foreach (points[i]) begin
      steer_write_point(points[i], {rand32(), rand32(), rand32()});
      for (int a = 0; a < 6; a++) begin
        steer_shadow_known[points[i]][a] = 1'b1;
        steer_shadow[points[i]][a] = 16'h0;
      end
    end
    foreach (points[i])
      for (int a = 0; a < 6; a++) begin
        transfers_clear();
        transfer_push_read(steer_address(points[i], a));
        bus_run();
        steer_shadow[points[i]][a] = transfer_rdata[0][15:0];
      end

    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step < steps; step++)
        sweep_one(kind[0], kind[1], 0.4 + 2.9 * real'(step), points[step % 8], (step / 8 + step) % 6);
    note($sformatf("sweeps: %0d of %0d writes cut, %0d SCHEDULE writes landed after rst_n",
                   sweep_cut, 4 * steps, sweep_new_after_core_reset));

    // a write in the first cycle after hresetn rises
    for (int i = 0; i < 8; i++) begin
      logic [31:0] gap;
      gap = rand32() & 32'hFFFF;
      hclk_edge();
      #(real'(rand_range(1, 180)) / 10.0);
      hresetn = 1'b0;
      repeat (4) hclk_edge();
      hresetn = 1'b1;
      transfers_clear();
      transfer_push_write(FRAME_GAP, gap);
      transfer_push_read(FRAME_GAP);
      bus_check_label = $sformatf("write in the first cycle after hresetn, %0d", i);
      bus_run(1'b1);
    end
  endtask

  // CORE RESET DURING AN UNLOAD
  // A segment of random beats opens a frame at slot 0 (antenna 0, parity 0,
  // words 0 to W - 1), and rst_n falls at a stepped delay after its seg_end.
  // Every word of the window then holds its old or its new value, and the
  // words beside it keep theirs. The steps start and end with cuts inside
  // the unload, and each is followed by a frame start after reset.
  localparam int CUT_BEATS = 24;
  localparam int CUT_WORDS = 40;

  logic [63:0] cut_data [CUT_BEATS];
  logic [1:0]  cut_signs [CUT_BEATS];

  function automatic int cut_weight(input int pulse);
    if (pulse < 0)
      return 0;
    return cut_signs[pulse / 2][pulse % 2] ? -1 : 1;
  endfunction

  // Window tap value of the segment in cut_data, I or Q.
  function automatic int cut_tap_value(input int offset, input int tap, input logic quadrature);
    int h;
    int j;
    int d;
    int p;
    int sum;
    h = offset / 2;
    j = offset % 2 + tap;
    d = j / 2;
    p = j % 2;
    sum = 0;
    for (int b = 0; b < CUT_BEATS; b++)
      sum = sum + cut_weight(2 * b - h - d) * sample_value(cut_data[b], p, quadrature)
                + cut_weight(2 * b + 1 - h - d) * sample_value(cut_data[b], p + 2, quadrature);
    return sum;
  endfunction

  function automatic int round_shift(input int value, input int shift);
    if (shift == 0)
      return value;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  task automatic cut_window(input int offset, output logic [31:0] words [CUT_WORDS]);
    int values [2 * CUT_WORDS];
    int shift;
    logic fits;
    for (int k = 0; k < window_taps; k++) begin
      values[2 * k] = cut_tap_value(offset, k, 1'b0);
      values[2 * k + 1] = cut_tap_value(offset, k, 1'b1);
    end
    for (shift = 0; shift < 7; shift++) begin
      fits = 1'b1;
      for (int i = 0; i < 2 * window_taps; i++)
        if (round_shift(values[i], shift) > 32767 || round_shift(values[i], shift) < -32768)
          fits = 1'b0;
      if (fits)
        break;
    end
    for (int k = 0; k < window_taps; k++)
      words[k] = {16'(round_shift(values[2 * k], shift)), 16'(round_shift(values[2 * k + 1], shift))};
  endtask

  // Window of antenna 0 at parity 0, then words beside it.
  logic [15:0] cut_addresses [CUT_WORDS + 8];

  task automatic cut_read(output logic [31:0] words [CUT_WORDS + 8]);
    int others [4];
    others = '{window_taps, window_taps + 1, 127, 128};
    transfers_clear();
    for (int k = 0; k < window_taps; k++)
      transfer_push_read(cir_address(0, k));
    foreach (others[i])
      transfer_push_read(cir_address(0, others[i]));
    for (int a = 1; a <= 5; a++)
      transfer_push_read(cir_address(a, a == 1 ? 0 : (a == 5) ? 255 : window_taps - 1));
    bus_run();
    for (int i = 0; i < transfer_count; i++)
      cut_addresses[i] = transfer_addr[i];
    for (int i = 0; i < transfer_count; i++) begin
      checks = checks + 1;
      if (transfer_resp[i] !== 1'b0 || bus_aborted)
        fail($sformatf("CIR read %h after a reset during an unload: ERROR", transfer_addr[i]));
      words[i] = transfer_rdata[i];
    end
  endtask

  task automatic core_reset_pulse();
    logic [31:0] data;
    int          attempts;
    clk_edge();
    #(1.3);
    rst_n = 1'b0;
    repeat (5) hclk_edge();
    rst_n = 1'b1;
    read_when_ready(STATUS, data, attempts);
  endtask

  task automatic unload_cut_step(input int delay, output int kept, output int written);
    logic [31:0] old_words [CUT_WORDS + 8];
    logic [31:0] now_words [CUT_WORDS + 8];
    logic [31:0] new_words [CUT_WORDS];
    logic [95:0] line;
    logic [31:0] data;
    int          offset;
    int          attempts;
    string       label;

    reg_write(CTRL, 32'h1);
    cut_read(old_words);
    offset = rand_range(0, 63);
    for (int b = 0; b < CUT_BEATS; b++) begin
      cut_data[b] = {rand32(), rand32()};
      cut_signs[b] = 2'(rand32());
    end
    cut_window(offset, new_words);
    idle_cycles(300);

    for (int b = 0; b < CUT_BEATS; b++) begin
      line = 96'h0;
      line[79] = (b == 0);
      line[78] = (b == CUT_BEATS - 1);
      line[74:69] = 6'(offset);
      line[68:67] = cut_signs[b];
      line[63:0] = cut_data[b];
      clk_edge();
      pins_beat(line);
    end
    repeat (delay) begin
      clk_edge();
      pins_idle();
    end
    #(1.3);
    rst_n = 1'b0;
    clk_edge();
    pins_idle();
    repeat (5) hclk_edge();
    rst_n = 1'b1;
    read_when_ready(STATUS, data, attempts);
    cut_read(now_words);

    label = $sformatf("rst_n %0d cycles after seg_end", delay);
    kept = 0;
    written = 0;
    for (int k = 0; k < window_taps; k++) begin
      checks = checks + 1;
      if (now_words[k] === new_words[k] && new_words[k] !== old_words[k])
        written = written + 1;
      else if (now_words[k] === old_words[k] && new_words[k] !== old_words[k])
        kept = kept + 1;
      else if (now_words[k] !== new_words[k])
        fail($sformatf("%s: CIR antenna 0 word %0d reads %h, neither old %h nor new %h", label, k, now_words[k],
                       old_words[k], new_words[k]));
    end
    for (int i = window_taps; i < window_taps + 9; i++)
      check_equal($sformatf("%s: CIR word at %h beside the window", label, cut_addresses[i]),
                  64'(now_words[i]), 64'(old_words[i]));
    if (delay >= 64) begin
      checks = checks + 1;
      if (kept > 0)
        fail($sformatf("%s: %0d words of the window not written, the unload should have ended", label, kept));
    end
  endtask

  logic [31:0] unused_words [5];

  task automatic unload_cut_sweep();
    int delays [18] = '{20, 64, 0, 4, 8, 12, 16, 24, 28, 32, 36, 40, 44, 48, 52, 56, 72, 30};
    int kept;
    int written;
    int partial;
    note("resets: rst_n during unloads");
    partial = 0;
    core_reset_pulse();
    shadow_reset();
    foreach (delays[i]) begin
      unload_cut_step(delays[i], kept, written);
      if (kept > 0 && written > 0)
        partial = partial + 1;
      note($sformatf("rst_n %0d cycles after seg_end: %0d window words written, %0d kept", delays[i], written,
                     kept));
    end
    note($sformatf("resets: %0d of %0d cut unloads left part of the window written", partial, 18));

    // a whole frame after the last cut: record, no overrun
    reg_write(CTRL, 32'h1);
    record_total = 1;
    record_mem[0] = ZERO_POWER_RECORD;
    record_next = 0;
    records_accepted = 0;
    record_allow_drop = 1'b0;
    ready_mode = READY_ALWAYS;
    new_frame_data();
    idle_cycles(300);
    send_short_frame(0, 7, 200);
    expect_records(1, "in the frame after a reset during an unload");
    expect_status("after the frame that follows a reset during an unload", 32'h0, 32'h0000_033F);
    expect_read("COUNTS after the frame that follows a reset during an unload", COUNTS, 32'h0000_0001);
    check_slot_words("frame after a reset during an unload", 0, 0, 1'b1, unused_words);
  endtask

  task automatic run_resets();
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "frames";
    load_case(name);
    watchdog_after(8.0e6 + 5.0 * real'(stim_cycles) * clk_period_ns);
    prepare_case();
    fabric_reset_case();
    core_reset_case();
    core_reset_replay();
    unload_cut_sweep();
    reset_sweeps(80);
  endtask
