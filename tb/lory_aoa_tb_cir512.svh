  // CIR SRAM PAIRS
  // A bridge read of a CIR word waits while an unload writes the word's SRAM
  // or post-processing asks it for a word, and the read data follows 3 cycles
  // after the grant. The longest wait is W + 4 cycles, when an unload starts
  // writing just after the finder has read both antennas of the SRAM: those
  // two reads, the W writes and the two reads that the writes refused.
  localparam int CIR_CLOSES_MAX = 16;
  localparam int CIR_WAIT_OVER_WINDOW = 4;

  longint cir_close_cycle [CIR_CLOSES_MAX];
  int     cir_close_antenna [CIR_CLOSES_MAX];
  int     cir_close_total = 0;
  longint cir_read_access [TRANSFER_MAX];      // -1 where the handshake leaves it open
  longint cir_grant_low [TRANSFER_MAX];
  longint cir_grant_high [TRANSFER_MAX];
  int     cir_reads_timed = 0;
  int     cir_reads_untimed = 0;
  int     cir_wait_longest = 0;
  int     cir_reads_aimed = 0;
  int     cir_reads_waited = 0;

  // The last closes of accepted segments, oldest overwritten first.
  task automatic cir_segment_closes(input longint beat_cycle, input int antenna);
    cir_close_cycle[cir_close_total % CIR_CLOSES_MAX] = beat_cycle;
    cir_close_antenna[cir_close_total % CIR_CLOSES_MAX] = antenna;
    cir_close_total = cir_close_total + 1;
  endtask

  function automatic logic cir_sram_written(input int sram, input longint at);
    for (int i = 0; i < cir_close_total && i < CIR_CLOSES_MAX; i++)
      if (cir_sram_of(cir_close_antenna[i]) == sram && at >= cir_close_cycle[i] + window_taps + 7
          && at <= cir_close_cycle[i] + 2 * window_taps + 6)
        return 1'b1;
    return 1'b0;
  endfunction

  // Finder reads are known for a search that the floor expectation plans.
  function automatic logic cir_sram_busy(input int sram, input longint at);
    if (cir_sram_written(sram, at))
      return 1'b1;
    if (floor_search_start < 0)
      return 1'b0;
    for (int r = 0; r < 6 * window_taps && r < 6 * FLOOR_SETS_MAX; r++)
      if (cir_sram_of(r % 6) == sram && at >= floor_read_asked[r] && at <= floor_read_granted[r])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint cir_expected_grant(input int antenna, input longint access);
    longint at;
    at = access;
    while (cir_sram_busy(cir_sram_of(antenna), at))
      at = at + 1;
    return at;
  endfunction

  // SRAM GRANT FROM THE HANDSHAKE
  // A CIR read is a register access whose acknowledge comes 3 cycles after
  // the SRAM grant, so the hclk edge that ends it gives the grant to within
  // the clk cycles that share that edge. 0: found, 1: an edge of the other
  // clock meets a clk edge that decides it, 2: no grant from the access
  // cycle to 3W cycles after it fits.
  function automatic int cir_grant_range(input longint access, input realtime closed, output longint low,
                                         output longint high);
    realtime closing;
    low = -1;
    high = -1;
    for (longint done = access + 3; done + 2 <= cycle && done <= access + 3 * window_taps; done++) begin
      closing = hclk_edge_after(clk_edge_at[(done + 1) % EDGE_LOG], 3);
      if (closing > closed)
        break;
      if (closing == closed) begin
        if (low < 0)
          low = done - 3;
        high = done - 3;
      end
    end
    if (low < 0)
      return 2;
    for (longint done = low + 2; done <= high + 4; done++)
      if (hclk_edge_at_time(clk_edge_at[(done + 1) % EDGE_LOG]))
        return 1;
    return 0;
  endfunction

  task automatic cir_read_timed(input int i);
    longint access;
    longint low;
    longint high;
    int     found;
    cir_read_access[i] = -1;
    access = bridge_access_cycle(transfer_address_at[i], bridge_closed_at);
    found = (access < 0) ? 1 : cir_grant_range(access, transfer_closed_at[i], low, high);
    if (found == 1) begin
      cir_reads_untimed = cir_reads_untimed + 1;
      return;
    end
    checks = checks + 1;
    if (found == 2) begin
      fail($sformatf("CIR read of %h with its access in cycle %0d: no SRAM grant within 3W cycles fits the hclk edge of %0.3f ns that ended it",
                     transfer_addr[i], access, transfer_closed_at[i]));
      return;
    end
    cir_read_access[i] = access;
    cir_grant_low[i] = low;
    cir_grant_high[i] = high;
    cir_reads_timed = cir_reads_timed + 1;
    if (low - access > cir_wait_longest)
      cir_wait_longest = int'(low - access);
    if (low - access > window_taps + CIR_WAIT_OVER_WINDOW)
      fail($sformatf("CIR read of %h with its access in cycle %0d got its SRAM in cycle %0d or later, over W + %0d cycles",
                     transfer_addr[i], access, low, CIR_WAIT_OVER_WINDOW));
  endtask

  task automatic cir_report();
    $display("CIR reads: %0d timed, %0d at meeting edges, longest wait at least %0d cycles (bound W + %0d); %0d aimed at a busy SRAM, %0d of them waited",
             cir_reads_timed, cir_reads_untimed, cir_wait_longest, CIR_WAIT_OVER_WINDOW, cir_reads_aimed,
             cir_reads_waited);
  endtask

  // READBACK WHILE THE DATAPATH HOLDS THE SRAM
  // The case plays again with no other AHB traffic. Once an unload has
  // started writing, one word of its pair's window is read, with the access
  // aimed into the writes. While the finder runs, each antenna is read with
  // the access aimed at a cycle in which the finder asks for a word of its
  // SRAM. Each read must return the case's word and get its SRAM in the first
  // cycle that the unloads and the finder leave free.
  // At 150 MHz an hclk period is close to three clk cycles, so the access
  // cycles of one play keep one residue modulo 3 and reach two of the three
  // SRAMs, and the edges that aim_transfer passes over drift past slowly. The
  // plays therefore start one cycle apart and repeat until every read is in.
  localparam int CIR_READBACK_PLAYS = 6;

  logic cir_unload_wanted [CIR_CLOSES_MAX];
  logic cir_unload_read [CIR_CLOSES_MAX];
  logic cir_finder_read [6];

  // The first access from earliest that finds the SRAM of a wanted antenna
  // busy, or none up to latest.
  task automatic cir_aim(input logic [5:0] wanted, input longint earliest, input longint latest,
                         output realtime address_edge, output longint access, output int antenna);
    longint target;
    antenna = -1;
    target = earliest;
    forever begin
      aim_transfer(target, address_edge, access);
      if (access > latest)
        return;
      for (int a = 0; a < 6; a++)
        if (wanted[a] && cir_sram_busy(cir_sram_of(a), access)) begin
          antenna = a;
          return;
        end
      target = access + 1;
    end
  endtask

  task automatic cir_aimed_read(input string label, input int antenna, input int word, input realtime address_edge,
                                input longint base, output logic timed);
    longint access;
    longint expected;
    timed = 1'b0;
    #(address_edge - hclk_period_seen + DRIVE_DELAY_NS - $realtime);
    cir_read_access[0] = -1;
    transfers_clear();
    transfer_push_read(cir_address(antenna, word));
    bus_run(1'b1);
    cir_reads_aimed = cir_reads_aimed + 1;
    checks = checks + 1;
    if (transfer_resp[0] !== 1'b0 || bus_aborted) begin
      fail($sformatf("%s: CIR read of antenna %0d word %0d: ERROR", label, antenna, word));
      return;
    end
    check_equal($sformatf("%s: CIR antenna %0d word %0d", label, antenna, word), 64'(transfer_rdata[0]),
                64'(cir_expect[antenna][word]));
    if (cir_read_access[0] < 0)
      return;
    timed = 1'b1;
    access = cir_read_access[0];
    expected = cir_expected_grant(antenna, access);
    if (expected > access)
      cir_reads_waited = cir_reads_waited + 1;
    note($sformatf("%s: antenna %0d word %0d, access in cycle %0d, SRAM granted in %0d to %0d, expected %0d",
                   label, antenna, word, access - base, cir_grant_low[0] - base, cir_grant_high[0] - base,
                   expected - base));
    checks = checks + 1;
    if (expected < cir_grant_low[0] || expected > cir_grant_high[0])
      fail($sformatf("%s: CIR read of antenna %0d word %0d with its access in cycle %0d got its SRAM in cycle %0d to %0d, expected %0d",
                     label, antenna, word, access, cir_grant_low[0], cir_grant_high[0], expected));
  endtask

  // One word of the pair's window that a finished unload of this play wrote.
  function automatic int cir_final_word(input int antenna, input int parity, input int pick);
    int word;
    for (int v = 0; v < 3; v++)
      for (int k = 0; k < window_taps; k++) begin
        word = parity * 128 + v * window_taps + (k + pick) % window_taps;
        if (cir_touched[antenna][word] && cir_known[antenna][word])
          return word;
      end
    return -1;
  endfunction

  // Tap of the finder's read of the SRAM at that cycle.
  function automatic int cir_finder_tap(input int sram, input longint at);
    for (int r = 0; r < 6 * window_taps && r < 6 * FLOOR_SETS_MAX; r++)
      if (cir_sram_of(r % 6) == sram && at >= floor_read_asked[r] && at <= floor_read_granted[r])
        return r / 6;
    return 0;
  endfunction

  task automatic cir_unload_pair_read(input string name, input int index);
    longint  close;
    longint  access;
    realtime address_edge;
    int      pair;
    int      word;
    int      antenna;
    logic    timed;
    close = cir_close_cycle[index % CIR_CLOSES_MAX];
    pair = cir_close_antenna[index % CIR_CLOSES_MAX] ^ 1;
    word = cir_final_word(pair, (track_frames - 1) % 2, index * 7);
    if (word < 0 || index >= CIR_CLOSES_MAX || cir_unload_read[index])
      return;
    cir_unload_wanted[index] = 1'b1;
    repeat (2) hclk_edge();
    cir_aim(6'b1 << pair, close + window_taps + 9, close + 2 * window_taps + 3, address_edge, access, antenna);
    if (antenna < 0)
      return;
    cir_aimed_read($sformatf("%s, cycles after the seg_end of antenna %0d", name, pair ^ 1), pair, word, address_edge,
                   close, timed);
    if (!timed)
      return;
    cir_unload_read[index] = 1'b1;
    checks = checks + 1;
    if (cir_grant_high[0] < close + 2 * window_taps + 7)
      fail($sformatf("%s: CIR read of antenna %0d got its SRAM in cycle %0d, during the unload of antenna %0d that writes until cycle %0d",
                     name, pair, cir_grant_high[0], pair ^ 1, close + 2 * window_taps + 6));
  endtask

  task automatic cir_finder_pass_read(input string name, input longint last_ask);
    realtime     address_edge;
    longint      access;
    logic [5:0]  wanted;
    int          antenna;
    int          word;
    logic        timed;
    for (int a = 0; a < 6; a++)
      wanted[a] = !cir_finder_read[a];
    repeat (2) hclk_edge();
    cir_aim(wanted, floor_search_start + 2 * window_taps + 10, last_ask, address_edge, access, antenna);
    if (antenna < 0)
      return;
    word = ((track_frames - 1) % 2) * 128 + cir_finder_tap(cir_sram_of(antenna), access);
    cir_aimed_read($sformatf("%s, cycles after the seg_end of slot %0d", name, floor_last_slot()), antenna, word,
                   address_edge, floor_search_start, timed);
    if (timed && cir_expected_grant(antenna, cir_read_access[0]) > cir_read_access[0])
      cir_finder_read[antenna] = 1'b1;
  endtask

  task automatic cir_readback_play(input string name, input int delay);
    int     seen;
    longint last_ask;
    prepare_case(1'b0);
    cir_close_total = 0;
    seen = 0;
    idle_cycles(delay);
    start_stim();
    while (!stim_done) begin
      last_ask = floor_search_start + 2 * window_taps + 10 + 6 * (window_taps - 1);
      if (seen < cir_close_total) begin
        cir_unload_pair_read(name, seen);
        seen = seen + 1;
      end else if (floor_search_start >= 0 && cycle < last_ask
                   && !(cir_finder_read[0] && cir_finder_read[1] && cir_finder_read[2] && cir_finder_read[3]
                        && cir_finder_read[4] && cir_finder_read[5])) begin
        cir_finder_pass_read(name, last_ask);
      end else begin
        hclk_edge();
      end
    end
    wait_stim();
    wait_for_records(6000, 200);
    check_records_complete();
  endtask

  task automatic cir_readback(input string name);
    int plays;
    int finder_done;
    int unload_wanted;
    int unload_done;
    foreach (cir_unload_wanted[i]) begin
      cir_unload_wanted[i] = 1'b0;
      cir_unload_read[i] = 1'b0;
    end
    foreach (cir_finder_read[a])
      cir_finder_read[a] = 1'b0;
    plays = 0;
    do begin
      cir_readback_play(name, plays);
      plays = plays + 1;
      finder_done = 0;
      unload_wanted = 0;
      unload_done = 0;
      foreach (cir_finder_read[a])
        finder_done = finder_done + int'(cir_finder_read[a]);
      foreach (cir_unload_wanted[i]) begin
        unload_wanted = unload_wanted + int'(cir_unload_wanted[i]);
        unload_done = unload_done + int'(cir_unload_read[i]);
      end
    end while ((finder_done < 6 || unload_done < unload_wanted) && plays < CIR_READBACK_PLAYS);
    note($sformatf("%s: CIR readback in %0d plays, %0d antennas read while the finder asked for their SRAM, %0d of %0d pair windows read during an unload",
                   name, plays, finder_done, unload_done, unload_wanted));
    check_equal({name, ": antennas read while the finder held their SRAM"}, 64'(finder_done), 64'd6);
    check_equal({name, ": pair windows read during an unload"}, 64'(unload_done), 64'(unload_wanted));
    checks = checks + 1;
    if (unload_wanted == 0)
      fail({name, ": no unload had a written pair window to read"});
  endtask
