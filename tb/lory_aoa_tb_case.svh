  // CASE FILES
  localparam int STIM_MAX   = 1 << 20;
  localparam int RECORD_MAX = 4096;
  localparam int CIR_MAX    = 6 * 256 + 1;
  localparam int REGS_MAX   = 1024;

  localparam logic [95:0] STIM_END   = {96{1'b1}};
  localparam logic [95:0] STIM_UNSET = {24{4'hA}};
  localparam logic [63:0] RECORD_END = {64{1'b1}};
  localparam logic [47:0] CIR_END    = {48{1'b1}};
  localparam logic [31:0] REGS_END   = 32'hFFFF_FFFF;
  localparam logic [63:0] REJECTED_END = {64{1'b1}};

  string       case_name = "";
  logic [95:0] stim_mem   [STIM_MAX];
  logic [63:0] record_mem [RECORD_MAX];
  logic [47:0] cir_mem    [CIR_MAX];
  logic [31:0] regs_mem   [REGS_MAX];
  logic [95:0] steer_mem  [256];
  logic [31:0] final_mem  [4];
  logic [63:0] rejected_mem [RECORD_MAX];
  int          rejected_total = 0;
  int          stim_lines = 0;
  int          record_total = 0;
  int          cir_total = 0;
  int          regs_total = 0;
  longint      stim_cycles = 0;

  logic [31:0] cir_expect [6][256];
  logic        cir_known  [6][256];

  string       case_file_names [7] = '{"stim.hex", "records.hex", "cir.hex", "regs.hex", "steer.hex", "final.hex",
                                        "rejected.hex"};
  int          window_taps = 32;
  logic [31:0] shadow_frame_gap = 32'd256;
  int          shadow_mid_slot = 3;
  logic [31:0] reg_shadow [REGISTER_COUNT];

  // STIMULUS STATE
  logic   stim_stop = 1'b0;
  logic   stim_done = 1'b0;
  int     stim_line_now = 0;
  logic   beat_slot7_end = 1'b0;       // travels with the beat, for the latency figure
  logic   beat_measured_end = 1'b0;    // seg_end of a segment whose unload is timed
  logic   stim_request = 1'b0;
  logic   idle_noise_on = 1'b1;

  // Frame and slot tracking from the stimulus alone (gap rule of the
  // frame control), used for the figures only.
  int     track_gap = 65535;
  int     track_slot = -1;
  int     track_frames = 0;
  int     track_antenna = 0;
  logic   track_open = 1'b0;
  logic   cir_touched [6][256];     // words a played segment may have written

  // FLOOR REJECTED STATE
  // What STATUS.floor_rejected holds, as of the access cycle of the last
  // STATUS transfer taken into account, and the cycles of the compares that
  // set it in the current search, from the taps of rejected.hex. floor_window
  // is high from the seg_end beat of slot L of a frame whose search sets the
  // bit until its record is accepted.
  localparam int FLOOR_SETS_MAX = 64;
  localparam int FLOOR_CLOSES_MAX = 8;

  logic   floor_known = 1'b1;
  logic   floor_value = 1'b0;
  logic   floor_window = 1'b0;
  longint floor_search_start = -1;      // cycle of slot L's seg_end beat
  logic [63:0] floor_search_taps = '0;
  int     floor_set_total = 0;
  int     floor_set_next = 0;
  longint floor_set_cycle [FLOOR_SETS_MAX];
  longint floor_set_fixed [FLOOR_SETS_MAX];   // the cycle without refused reads
  longint floor_read_asked [6 * FLOOR_SETS_MAX];     // finder reads, antenna a of tap t at 6t + a
  longint floor_read_granted [6 * FLOOR_SETS_MAX];
  int     floor_close_total = 0;
  longint floor_close_cycle [FLOOR_CLOSES_MAX];
  int     floor_close_antenna [FLOOR_CLOSES_MAX];
  int     floor_clears = 0;             // in the current case
  int     floor_clears_all = 0;
  int     floor_reads_checked = 0;
  int     floor_reads_search = 0;
  int     floor_reads_open = 0;
  int     floor_windows = 0;
  int     floor_sets = 0;
  int     floor_sets_moved = 0;
  int     floor_clears_search = 0;
  int     floor_clears_on_set = 0;

  // The seg_end of the last non-reference slot can be held back to a set
  // cycle, for the runs that meet the set with one transfer.
  logic   floor_hold_on = 1'b0;
  logic   floor_hold_waiting = 1'b0;
  longint floor_hold_cycle = -1;
  longint floor_hold_beat = -1;

  // RECORD MONITOR STATE
  logic        record_check_on = 1'b0;
  logic        record_allow_drop = 1'b0;
  int          record_next = 0;
  int          records_accepted = 0;
  int          records_skipped = 0;
  logic        record_held = 1'b0;
  logic [63:0] record_held_value = 64'h0;
  logic        valid_before = 1'b0;
  int          rst_low_cycles = 0;
  int          rst_high_cycles = 0;
  longint      slot7_end_cycle = -1;
  int          latency_worst = -1;
  int          latency_count = 0;
  int          latency_limit = 1200;

  // UNLOAD TIMING STATE
  localparam int MEASURE_MAX = 64;

  logic        unload_measure_on = 1'b0;
  int          measure_line    [MEASURE_MAX];
  int          measure_antenna [MEASURE_MAX];
  int          measure_word    [MEASURE_MAX];
  int          measure_total = 0;
  int          measure_next = 0;
  logic        measuring_segment = 1'b0;
  int          measure_state = 0;          // 0 none, 1 old value wanted, 2 old value held, 3 ended, 4 missed
  int          measure_index = 0;
  logic [31:0] measure_old = 32'h0;
  longint      measure_end_cycle = 0;
  int          unload_worst = -1;
  int          unload_count = 0;
  int          unload_missed = 0;

  localparam int MEASURE_NONE   = 0;
  localparam int MEASURE_WANT   = 1;
  localparam int MEASURE_HELD   = 2;
  localparam int MEASURE_ENDED  = 3;
  localparam int MEASURE_MISSED = 4;

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // The cases are found from this file's own path, two folders up, because
  // the bench runs from the project's root while a copy of the tree, such as
  // a metal-only change's, must read the cases of that copy.
  function automatic string case_root();
    string here;
    int    slashes;
    here = `__FILE__;
    slashes = 0;
    for (int i = here.len() - 1; i >= 0; i--)
      if (here[i] == "/") begin
        slashes = slashes + 1;
        if (slashes == 2)
          return {here.substr(0, i), "tests/cases/"};
      end
    return "tests/cases/";
  endfunction

  task automatic load_case(input string name);
    string directory;
    logic  found;
    directory = {case_root(), name, "/"};
    case_name = name;
    foreach (stim_mem[i]) stim_mem[i] = STIM_UNSET;
    foreach (record_mem[i]) record_mem[i] = 64'h0;
    foreach (cir_mem[i]) cir_mem[i] = 48'h0;
    foreach (regs_mem[i]) regs_mem[i] = 32'h0;
    foreach (steer_mem[i]) steer_mem[i] = 96'h0;
    foreach (final_mem[i]) final_mem[i] = 32'h0;
    foreach (rejected_mem[i]) rejected_mem[i] = 64'h0;

    found = 1'b1;
    foreach (case_file_names[i])
      if (!file_exists({directory, case_file_names[i]})) begin
        fail($sformatf("case %s: file %s%s is missing", name, directory, case_file_names[i]));
        found = 1'b0;
      end
    if (!found)
      finish_run();

    // a file without its end line is caught below, since the unread part
    // of each memory keeps a fill value that is not the end line
    $readmemh({directory, "stim.hex"}, stim_mem);
    $readmemh({directory, "records.hex"}, record_mem);
    $readmemh({directory, "cir.hex"}, cir_mem);
    $readmemh({directory, "regs.hex"}, regs_mem);
    $readmemh({directory, "steer.hex"}, steer_mem);
    $readmemh({directory, "final.hex"}, final_mem);
    $readmemh({directory, "rejected.hex"}, rejected_mem);

    stim_lines = -1;
    stim_cycles = 0;
    for (int i = 0; i < STIM_MAX; i++) begin
      if (stim_mem[i] === STIM_END) begin
        stim_lines = i;
        break;
      end
      if (stim_mem[i] === STIM_UNSET) begin
        fail($sformatf("case %s: stim.hex has no end line", name));
        finish_run();
      end
      stim_cycles = stim_cycles + stim_mem[i][95:80] + (stim_mem[i][66] ? 0 : 1);
    end
    if (stim_lines < 0) begin
      fail($sformatf("case %s: stim.hex longer than %0d lines", name, STIM_MAX));
      finish_run();
    end

    record_total = -1;
    for (int i = 0; i < RECORD_MAX; i++)
      if (record_mem[i] === RECORD_END) begin
        record_total = i;
        break;
      end
    cir_total = -1;
    for (int i = 0; i < CIR_MAX; i++)
      if (cir_mem[i] === CIR_END) begin
        cir_total = i;
        break;
      end
    rejected_total = -1;
    for (int i = 0; i < RECORD_MAX; i++)
      if (rejected_mem[i] === REJECTED_END) begin
        rejected_total = i;
        break;
      end else if ($isunknown(rejected_mem[i]) || rejected_mem[i][0]) begin
        break;
      end
    regs_total = -1;
    for (int i = 0; i < REGS_MAX; i += 2)
      if (regs_mem[i] === REGS_END) begin
        regs_total = i / 2;
        break;
      end
    if (record_total < 0 || cir_total < 0 || regs_total < 0 || rejected_total < 0) begin
      fail($sformatf("case %s: an end line is missing (records %0d, cir %0d, regs %0d, rejected %0d)",
                     name, record_total, cir_total, regs_total, rejected_total));
      finish_run();
    end

    foreach (cir_known[a, w]) begin
      cir_known[a][w] = 1'b0;
      cir_expect[a][w] = 32'h0;
    end
    for (int i = 0; i < cir_total; i++) begin
      if (cir_mem[i][47:44] > 4'd5 || cir_mem[i][43:32] > 12'd255) begin
        fail($sformatf("case %s: cir.hex line %0d out of range: %h", name, i, cir_mem[i]));
        continue;
      end
      cir_known[cir_mem[i][47:44]][cir_mem[i][39:32]] = 1'b1;
      cir_expect[cir_mem[i][47:44]][cir_mem[i][39:32]] = cir_mem[i][31:0];
    end
    note($sformatf("case %s: %0d stimulus lines (%0d cycles), %0d records, %0d CIR words, %0d register writes from %s",
                   name, stim_lines, stim_cycles, record_total, cir_total, regs_total, directory));
  endtask

  // RESETS
  // Both resets at once, with clocks running throughout.
  task automatic reset_both();
    bus_idle_for_reset();
    #(1.7);
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (6) hclk_edge();
    hresetn = 1'b1;
    #(4.1);
    rst_n = 1'b1;
    repeat (8) hclk_edge();
  endtask

  task automatic bus_idle_for_reset();
    hclk_edge();
    drive_idle();
    data_phase_other = 1'b1;
    other_ready = 1'b1;
  endtask

  // CASE SET-UP
  task automatic read_window_taps();
    logic [31:0] info;
    reg_read(INFO, info);
    if (info[31:8] !== 24'h0 || info[7:0] < 8'd24 || info[7:0] > 8'd40)
      fail($sformatf("INFO reads %h, expected WINDOW_TAPS in 24..40", info));
    else
      window_taps = int'(info[7:0]);
  endtask

  // The SRAMs keep their words through a reset, so a case writes only the
  // points in which its table differs from the one that the previous case
  // left. Any other steering write makes the whole table unknown again.
  task automatic load_steering_from_case();
    int written;
    written = 0;
    for (int g = 0; g < 256; g++)
      if (!steer_loaded_known || steer_loaded[g] !== steer_mem[g]) begin
        steer_write_point(g, steer_mem[g]);
        steer_loaded[g] = steer_mem[g];
        written = written + 1;
      end
    steer_loaded_known = 1'b1;
    note($sformatf("case %s: %0d steering points written, %0d kept from the previous case", case_name, written,
                   256 - written));
  endtask

  task automatic shadow_reset();
    for (int i = 0; i < REGISTER_COUNT; i++)
      reg_shadow[i] = reset_value(16'(i * 4));
    shadow_frame_gap = 32'd256;
    shadow_mid_slot = 3;
  endtask

  // Keeps the expected value of every read-write register.
  task automatic track_register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    if (address > INFO || writable_mask(address) == 32'h0)
      return;
    value = data & writable_mask(address);
    if (address == REFERENCE && (data[6:4] == 3'd0 || data[6:4] == 3'd7))
      value[6:4] = reg_shadow[REFERENCE / 4][6:4];
    reg_shadow[address / 4] = value;
    if (address == FRAME_GAP)
      shadow_frame_gap = value;
    if (address == REFERENCE)
      shadow_mid_slot = int'(value[6:4]);
  endtask

  // The last pair of every case sets CTRL.enable.
  task automatic write_case_registers();
    shadow_reset();
    for (int i = 0; i < regs_total; i++) begin
      reg_write(regs_mem[2 * i][15:0], regs_mem[2 * i + 1]);
      track_register_write(regs_mem[2 * i][15:0], regs_mem[2 * i + 1]);
    end
  endtask

  // Reset, steering table, registers: the state every case starts from.
  task automatic prepare_case(input logic load_steering = 1'b1);
    reset_both();
    ahb_check_on = 1'b1;
    record_check_on = 1'b1;
    read_window_taps();
    if (load_steering)
      load_steering_from_case();
    write_case_registers();
    plan_unload_measurements();
    record_next = 0;
    records_accepted = 0;
    records_skipped = 0;
  endtask

  // STIMULUS
  // Between beats the other inputs carry noise, which the design must
  // ignore. The workload holds them instead, so that its activity is that
  // of a real front end.
  task automatic pins_idle();
    logic [31:0] noise;
    rx_valid = 1'b0;
    beat_slot7_end = 1'b0;
    beat_measured_end = 1'b0;
    if (!idle_noise_on)
      return;
    noise = rand32();
    rx_data = {noise, noise ^ 32'h5A5A_C3C3};
    sts_sign = noise[1:0];
    seg_start = noise[2];
    seg_end = noise[3];
    seg_antenna = noise[6:4];
    seg_offset = noise[12:7];
  endtask

  task automatic pins_beat(input logic [95:0] line);
    rx_valid = 1'b1;
    rx_data = line[63:0];
    sts_sign = line[68:67];
    seg_start = line[79];
    seg_end = line[78];
    seg_antenna = line[77:75];
    seg_offset = line[74:69];
  endtask

  task automatic track_reset();
    track_gap = 65535;
    track_slot = -1;
    track_frames = 0;
    track_open = 1'b0;
  endtask

  task automatic track_idle(input int cycles);
    if (!track_open)
      track_gap = (track_gap + cycles > 65535) ? 65535 : track_gap + cycles;
  endtask

  task automatic track_beat(input logic [95:0] line, output logic slot7_end);
    slot7_end = 1'b0;
    if (line[79]) begin
      if (track_gap > int'(shadow_frame_gap)) begin
        track_slot = 0;
        track_frames = track_frames + 1;
      end else if (track_slot >= 0 && track_slot < 7) begin
        track_slot = track_slot + 1;
      end else begin
        track_slot = -1;
      end
      track_open = 1'b1;
      track_antenna = int'(line[77:75]);
    end
    if (line[78]) begin
      if (track_open && track_slot == 7)
        slot7_end = 1'b1;
      if (track_open && track_slot >= 0)
        mark_touched();
      track_open = 1'b0;
    end
    if (line[79] || line[78])
      track_gap = 0;
    else
      track_idle(1);
  endtask

  task automatic mark_touched();
    int base;
    if (track_antenna > 5)
      return;
    base = ((track_frames - 1) % 2) * 128
           + ((track_slot == 7) ? 2 : (track_slot == shadow_mid_slot) ? 1 : 0) * window_taps;
    for (int k = 0; k < window_taps && base + k < 256; k++)
      cir_touched[track_antenna][base + k] = 1'b1;
  endtask

  task automatic play_stim();
    logic [95:0] line;
    logic        slot7_end;
    logic        was_open;
    logic        search_begins;
    int          idle;
    track_reset();
    foreach (cir_touched[a, w])
      cir_touched[a][w] = 1'b0;
    for (int i = 0; i < stim_lines && !stim_stop; i++) begin
      line = stim_mem[i];
      stim_line_now = i;
      idle = int'(line[95:80]);
      for (int k = 0; k < idle && !stim_stop; k++) begin
        clk_edge();
        pins_idle();
      end
      track_idle(idle);
      if (line[66] || stim_stop)
        continue;
      was_open = track_open || line[79];
      track_beat(line, slot7_end);
      if (line[79])
        unload_segment_started(i);
      search_begins = line[78] && was_open && track_slot == floor_last_slot();
      if (search_begins)
        floor_hold_end();
      clk_edge();
      pins_beat(line);
      if (search_begins)
        floor_search_starts(track_frames - 1, cycle);
      else if (line[78] && was_open && track_slot >= 0)
        floor_segment_closes(cycle, track_antenna);
`ifdef LORY_CIR512
      if (line[78] && was_open && track_slot >= 0)
        cir_segment_closes(cycle, track_antenna);
`endif
      beat_slot7_end = slot7_end;
      beat_measured_end = line[78] && measuring_segment;
      if (line[78])
        measuring_segment = 1'b0;
    end
    clk_edge();
    pins_idle();
    stim_done = 1'b1;
  endtask

  // The stimulus plays in a process of its own, beside whatever the run
  // does on AHB meanwhile.
  always begin : player
    wait (stim_request == 1'b1);
    play_stim();
    stim_request = 1'b0;
  end

  task automatic start_stim();
    floor_clears = 0;
    stim_done = 1'b0;
    stim_stop = 1'b0;
    stim_line_now = 0;
    stim_request = 1'b1;
  endtask

  task automatic wait_stim();
    wait (stim_request == 1'b0);
  endtask

  task automatic idle_cycles(input int count);
    for (int k = 0; k < count; k++) begin
      clk_edge();
      pins_idle();
    end
  endtask

  // RECORD MONITOR
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low_cycles = rst_low_cycles + 1;
      rst_high_cycles = 0;
    end else begin
      rst_high_cycles = rst_high_cycles + 1;
      rst_low_cycles = 0;
    end

    if (rx_valid === 1'b1 && seg_end === 1'b1) begin
      if (beat_slot7_end)
        slot7_end_cycle = cycle;
      if (beat_measured_end)
        unload_segment_ended(cycle);
    end

    if (record_check_on) begin
      if (rst_low_cycles > 0) begin
        // aoa_valid must be low once the reset has passed the synchronizer
        if (rst_low_cycles > 3 && aoa_valid !== 1'b0)
          fail($sformatf("aoa_valid is %b with rst_n low for %0d cycles", aoa_valid, rst_low_cycles));
        record_held = 1'b0;
        valid_before = 1'b0;
      end else if (rst_high_cycles > 1) begin
        if ($isunknown(aoa_valid) || (aoa_valid === 1'b1 && $isunknown(aoa_record)))
          fail($sformatf("record output unknown: valid %b record %h", aoa_valid, aoa_record));
        if (record_held && (aoa_valid !== 1'b1 || aoa_record !== record_held_value))
          fail($sformatf("record not held until accepted: held %h, now valid %b record %h",
                         record_held_value, aoa_valid, aoa_record));
        if (aoa_valid === 1'b1 && !valid_before && slot7_end_cycle >= 0) begin
          record_latency(int'(cycle - slot7_end_cycle));
          slot7_end_cycle = -1;
        end
        if (aoa_valid === 1'b1 && aoa_ready === 1'b1)
          record_accepted(aoa_record);
        record_held = (aoa_valid === 1'b1) && (aoa_ready !== 1'b1);
        record_held_value = aoa_record;
        valid_before = (aoa_valid === 1'b1);
      end
    end
  end

  task automatic record_latency(input int latency);
    note($sformatf("record %0d cycles after slot 7", latency));
    latency_count = latency_count + 1;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > latency_limit)
      fail($sformatf("angle latency %0d cycles exceeds %0d", latency, latency_limit));
  endtask

  task automatic record_accepted(input logic [63:0] value);
    int match;
    floor_search_ended(cycle);
    checks = checks + 1;
    records_accepted = records_accepted + 1;
    if (record_next >= record_total) begin
      fail($sformatf("unexpected record %h (all %0d expected records already seen)", value, record_total));
      return;
    end
    if (!record_allow_drop) begin
      if (value !== record_mem[record_next])
        fail($sformatf("record %0d: expected %h, actual %h", record_next, record_mem[record_next], value));
      record_next = record_next + 1;
      return;
    end
    // with drops allowed the delivered records must be an ordered subsequence
    match = -1;
    for (int i = record_next; i < record_total; i++)
      if (record_mem[i] === value) begin
        match = i;
        break;
      end
    if (match < 0) begin
      fail($sformatf("record %h is not among the expected records from index %0d (next expected %h)",
                     value, record_next, record_mem[record_next]));
      return;
    end
    records_skipped = records_skipped + (match - record_next);
    record_next = match + 1;
  endtask

  // Waits for every expected record, then for a quiet time in which no
  // further record may appear.
  task automatic wait_for_records(input int timeout_cycles, input int quiet_cycles);
    int waited;
    waited = 0;
    while (record_next < record_total && waited < timeout_cycles) begin
      clk_edge();
      pins_idle();
      waited = waited + 1;
    end
    if (record_next < record_total && !record_allow_drop)
      fail($sformatf("case %s: only %0d of %0d records after %0d cycles", case_name, record_next, record_total,
                     timeout_cycles));
    idle_cycles(quiet_cycles);
  endtask

  // CHECKS AFTER A CASE
  task automatic check_cir_contents();
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < cir_total; i += 16) begin
      transfers_clear();
      for (int k = i; k < i + 16 && k < cir_total; k++)
        transfer_push_read(cir_address(int'(cir_mem[k][47:44]), int'(cir_mem[k][39:32])));
      bus_run();
      for (int k = 0; k < transfer_count; k++) begin
        checks = checks + 1;
        if (transfer_resp[k] !== 1'b0 || bus_aborted)
          fail($sformatf("CIR read %h: ERROR", transfer_addr[k]));
        else if (transfer_rdata[k] !== cir_mem[i + k][31:0]) begin
          mismatches = mismatches + 1;
          fail($sformatf("CIR antenna %0d word %0d: expected %h, actual %h", cir_mem[i + k][47:44],
                         cir_mem[i + k][39:32], cir_mem[i + k][31:0], transfer_rdata[k]));
        end
      end
    end
    note($sformatf("case %s: %0d CIR words compared, %0d mismatches", case_name, cir_total, mismatches));
  endtask

  task automatic check_final_registers(input int dropped = 0);
    logic [31:0] status_expected;
    logic [31:0] counts_expected;
    logic [63:0] last_record;
    status_expected = final_mem[2] & STICKY_MASK;
    counts_expected = final_mem[3];
    if (dropped > 0) begin
      status_expected[2] = 1'b1;
      counts_expected[31:16] = counts_expected[31:16] + 16'(dropped);
    end
    expect_read({case_name, " SHIFT0"}, SHIFT0, final_mem[0]);
    expect_read({case_name, " SHIFT1"}, SHIFT1, final_mem[1]);
    expect_read({case_name, " STATUS sticky bits"}, STATUS, status_expected, STICKY_MASK);
    expect_read({case_name, " COUNTS"}, COUNTS, counts_expected);
    last_record = (record_total > 0) ? record_mem[record_total - 1] : 64'h0;
    expect_read({case_name, " RECORD_LO"}, RECORD_LO, last_record[31:0]);
    expect_read({case_name, " RECORD_HI"}, RECORD_HI, last_record[63:32]);
    expect_read({case_name, " STATUS post_busy and aoa_valid"}, STATUS, 32'h0, 32'h0000_0600);
    floor_check_final();
  endtask

  task automatic check_records_complete();
    checks = checks + 1;
    if (record_next != record_total)
      fail($sformatf("case %s: %0d of %0d records delivered", case_name, record_next, record_total));
  endtask

  // UNLOAD TIMING
  // The last SRAM write of an unload is not visible at the pins. The bench
  // takes the last window word (tap W-1) of a segment whose final CIR value
  // is known, reads its old value while the segment runs, and after seg_end
  // reads it until the new value returns. unload_cycles counts from the clk
  // cycle with the seg_end beat on the pins to the clk cycle in which that
  // read completes on AHB, so it includes the bridge's return path and is an
  // upper bound of the time to the last write (exact when the unload writes
  // in ascending tap order).
  task automatic plan_unload_measurements();
    int          last_writer [6][256];
    logic [95:0] line;
    logic        slot7_end;
    int          antenna;
    int          parity;
    int          visit;
    int          word;
    int          position;
    measure_total = 0;
    measure_next = 0;
    measure_state = MEASURE_NONE;
    measuring_segment = 1'b0;
    if (!unload_measure_on)
      return;
    foreach (last_writer[a, w])
      last_writer[a][w] = -1;
    track_reset();
    for (int i = 0; i < stim_lines; i++) begin
      line = stim_mem[i];
      track_idle(int'(line[95:80]));
      if (line[66])
        continue;
      track_beat(line, slot7_end);
      if (line[79] && track_slot >= 0 && line[77:75] < 3'd6) begin
        antenna = int'(line[77:75]);
        parity = (track_frames - 1) % 2;
        visit = (track_slot == 7) ? 2 : (track_slot == shadow_mid_slot) ? 1 : 0;
        word = parity * 128 + visit * window_taps + window_taps - 1;
        if (word < 256)
          last_writer[antenna][word] = i;
      end
    end
    // timed segments in stimulus order
    for (int a = 0; a < 6; a++)
      for (int w = 0; w < 256; w++)
        if (last_writer[a][w] >= 0 && cir_known[a][w] && measure_total < MEASURE_MAX) begin
          position = measure_total;
          while (position > 0 && measure_line[position - 1] > last_writer[a][w]) begin
            measure_line[position] = measure_line[position - 1];
            measure_antenna[position] = measure_antenna[position - 1];
            measure_word[position] = measure_word[position - 1];
            position = position - 1;
          end
          measure_line[position] = last_writer[a][w];
          measure_antenna[position] = a;
          measure_word[position] = w;
          measure_total = measure_total + 1;
        end
    note($sformatf("unload timing planned on %0d segments", measure_total));
  endtask

  task automatic unload_segment_started(input int line_index);
    measuring_segment = 1'b0;
    if (!unload_measure_on || measure_next >= measure_total)
      return;
    if (measure_line[measure_next] != line_index)
      return;
    if (measure_state == MEASURE_NONE) begin
      measure_index = measure_next;
      measure_state = MEASURE_WANT;
      measuring_segment = 1'b1;
    end else begin
      unload_missed = unload_missed + 1;
    end
    measure_next = measure_next + 1;
  endtask

  task automatic unload_segment_ended(input longint end_cycle);
    if (measure_state == MEASURE_HELD) begin
      measure_end_cycle = end_cycle;
      measure_state = MEASURE_ENDED;
    end else if (measure_state == MEASURE_WANT) begin
      measure_state = MEASURE_MISSED;
    end
  endtask
