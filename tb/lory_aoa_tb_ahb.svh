  // EXPECTED STATE FOR AHB SEQUENCES
  logic [15:0] steer_shadow [256][6];
  logic        steer_shadow_known [256][6];

  function automatic string register_name(input logic [15:0] address);
    case (address)
      CTRL:      return "CTRL";
      STATUS:    return "STATUS";
      SCHEDULE:  return "SCHEDULE";
      REFERENCE: return "REFERENCE";
      FRAME_GAP: return "FRAME_GAP";
      DETECT:    return "DETECT";
      SEARCH:    return "SEARCH";
      SHIFT0:    return "SHIFT0";
      SHIFT1:    return "SHIFT1";
      RECORD_LO: return "RECORD_LO";
      RECORD_HI: return "RECORD_HI";
      COUNTS:    return "COUNTS";
      INFO:      return "INFO";
      default:   return $sformatf("%h", address);
    endcase
  endfunction

  // Walks a finished sequence in bus order: response and wait states of
  // every transfer, write effects applied to the expected state, and read
  // data compared where the value is known.
  task automatic check_sequence(input string label);
    logic [15:0] address;
    logic [31:0] expected;
    logic        known;
    if (bus_aborted)
      fail({label, ": sequence aborted"});
    for (int i = 0; i < transfer_count; i++) begin
      address = transfer_addr[i];
      checks = checks + 1;
      if (!transfer_sel[i])
        continue;
      if (!transfer_trans[i][1]) begin
        if (transfer_waits[i] != 0 || transfer_resp[i] !== 1'b0)
          fail($sformatf("%s #%0d: IDLE/BUSY got %0d waits, resp %b", label, i, transfer_waits[i], transfer_resp[i]));
        continue;
      end
      if (!transfer_legal(address, transfer_write[i], transfer_size[i])) begin
        if (transfer_resp[i] !== 1'b1 || transfer_waits[i] != 1)
          fail($sformatf("%s #%0d: illegal %s of %h size %0d: expected ERROR after 1 wait, got resp %b after %0d",
                         label, i, transfer_write[i] ? "write" : "read", address, transfer_size[i], transfer_resp[i], transfer_waits[i]));
        continue;
      end
      if (transfer_resp[i] !== 1'b0 || transfer_waits[i] < 1) begin
        fail($sformatf("%s #%0d: %s of %h: expected OKAY after wait states, got resp %b after %0d waits",
                       label, i, transfer_write[i] ? "write" : "read", address, transfer_resp[i], transfer_waits[i]));
        continue;
      end
      if (transfer_write[i]) begin
        if (address <= INFO)
          track_register_write(address, transfer_wdata[i]);
        else if (address >= 16'h4000) begin
          steer_shadow[address[12:5]][address[4:2]] = transfer_wdata[i][15:0];
          steer_shadow_known[address[12:5]][address[4:2]] = 1'b1;
        end
        continue;
      end
      known = 1'b0;
      expected = 32'h0;
      if (address <= INFO && (writable_mask(address) != 32'h0)) begin
        known = 1'b1;
        expected = reg_shadow[address / 4];
      end else if (address == INFO) begin
        known = 1'b1;
        expected = 32'(window_taps);
      end else if (address >= 16'h4000 && steer_shadow_known[address[12:5]][address[4:2]]) begin
        known = 1'b1;
        expected = {16'h0, steer_shadow[address[12:5]][address[4:2]]};
      end
      if (known && transfer_rdata[i] !== expected)
        fail($sformatf("%s #%0d: read of %h: expected %h, actual %h", label, i, address, expected, transfer_rdata[i]));
    end
  endtask

  task automatic run_single(input string label, input logic write, input logic [15:0] address,
                            input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    transfers_clear();
    transfer_push(1'b1, 2'b10, write, size, address, wdata);
    run_checked(label);
  endtask

  // RESET VALUES
  task automatic ahb_reset_values();
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (16'(i * 4) == INFO)
        continue;
      expect_read({"reset value of ", register_name(16'(i * 4))}, 16'(i * 4), reset_value(16'(i * 4)));
    end
    shadow_reset();
  endtask

  // READ-WRITE AND READ-ONLY REGISTERS
  task automatic write_and_check(input logic [15:0] address, input logic [31:0] data);
    transfers_clear();
    transfer_push_write(address, data);
    transfer_push_read(address);
    run_checked({"register ", register_name(address)});
  endtask

  task automatic ahb_register_access();
    logic [15:0] rw_registers [6] = '{CTRL, SCHEDULE, REFERENCE, FRAME_GAP, DETECT, SEARCH};
    logic [15:0] ro_registers [7] = '{STATUS, SHIFT0, SHIFT1, RECORD_LO, RECORD_HI, COUNTS, INFO};
    logic [31:0] previous;

    foreach (rw_registers[i]) begin
      write_and_check(rw_registers[i], 32'hFFFF_FFFF);
      write_and_check(rw_registers[i], 32'h0000_0000);
      write_and_check(rw_registers[i], 32'hA5A5_5A5A);
      write_and_check(rw_registers[i], rand32());
      write_and_check(rw_registers[i], rand32());
    end

    // midway slot: 0 and 7 leave the field unchanged
    write_and_check(REFERENCE, 32'h0000_0055);
    write_and_check(REFERENCE, 32'h0000_0072);
    write_and_check(REFERENCE, 32'h0000_0004);
    write_and_check(REFERENCE, 32'hFFFF_FF81);
    write_and_check(REFERENCE, 32'h0000_0016);
    write_and_check(REFERENCE, 32'h0000_0063);
    expect_read("REFERENCE after midway writes of 0 and 7", REFERENCE, 32'h0000_0063);

    foreach (ro_registers[i]) begin
      reg_read(ro_registers[i], previous);
      reg_write(ro_registers[i], 32'hFFFF_FFFF);
      expect_read({"read-only ", register_name(ro_registers[i]), " after writing ones"}, ro_registers[i], previous);
      reg_write(ro_registers[i], rand32() & 32'hFFFF_F8C0);
      expect_read({"read-only ", register_name(ro_registers[i]), " after writing noise"}, ro_registers[i], previous);
    end

    foreach (rw_registers[i])
      write_and_check(rw_registers[i], reset_value(rw_registers[i]));
  endtask

  // ILLEGAL TRANSFERS
  localparam int ILLEGAL_MAX = 48;

  logic [15:0] illegal_address [ILLEGAL_MAX];
  logic        illegal_write   [ILLEGAL_MAX];
  logic [2:0]  illegal_size    [ILLEGAL_MAX];
  int          illegal_count = 0;

  task automatic add_illegal(input logic [15:0] address, input logic write, input logic [2:0] size = 3'd2);
    illegal_address[illegal_count] = address;
    illegal_write[illegal_count] = write;
    illegal_size[illegal_count] = size;
    illegal_count = illegal_count + 1;
  endtask

  task automatic ahb_illegal_transfers();
    logic [31:0] cir_before [3];
    logic [95:0] point_before [4];
    logic [95:0] after;
    int          points [4];

    points = '{0, 3, 128, 255};
    write_and_check(CTRL, 32'h0);
    write_and_check(FRAME_GAP, 32'h0000_1234);
    write_and_check(SCHEDULE, 32'h0016_3088);
    foreach (points[i]) begin
      steer_write_point(points[i], {rand32(), rand32(), rand32()});
      steer_read_point(points[i], point_before[i]);
    end
    reg_read(cir_address(0, 0), cir_before[0]);
    reg_read(cir_address(5, 255), cir_before[1]);
    reg_read(cir_address(3, 128), cir_before[2]);

    // size
    illegal_count = 0;
    add_illegal(CTRL, 1'b1, 3'd0);
    add_illegal(CTRL, 1'b1, 3'd1);
    add_illegal(STATUS, 1'b0, 3'd3);
    add_illegal(FRAME_GAP, 1'b1, 3'd1);
    add_illegal(SCHEDULE, 1'b0, 3'd0);
    add_illegal(steer_address(3, 1), 1'b1, 3'd1);
    add_illegal(cir_address(2, 5), 1'b0, 3'd0);
    add_illegal(SEARCH, 1'b1, 3'd4);
    add_illegal(DETECT, 1'b0, 3'd7);
    add_illegal(FRAME_GAP, 1'b1, 3'd0);
    // alignment
    add_illegal(16'h0001, 1'b1);
    add_illegal(16'h0002, 1'b0);
    add_illegal(16'h000B, 1'b1);
    add_illegal(16'h2002, 1'b0);
    add_illegal(16'h4001, 1'b1);
    add_illegal(16'h4006, 1'b0);
    add_illegal(16'h0013, 1'b1);
    // unmapped
    add_illegal(16'h0034, 1'b0);
    add_illegal(16'h0034, 1'b1);
    add_illegal(16'h0038, 1'b0);
    add_illegal(16'h0100, 1'b1);
    add_illegal(16'h1FFC, 1'b0);
    add_illegal(16'h3800, 1'b0);
    add_illegal(16'h3BFC, 1'b1);
    add_illegal(16'h3C00, 1'b1);
    add_illegal(16'h3FFC, 1'b0);
    add_illegal(16'h6000, 1'b0);
    add_illegal(16'h6000, 1'b1);
    add_illegal(16'h8000, 1'b1);
    add_illegal(16'hFFFC, 1'b0);
    add_illegal(16'hFFFC, 1'b1);
    // CIR writes, steering antennas 6 and 7
    add_illegal(cir_address(0, 0), 1'b1);
    add_illegal(cir_address(5, 255), 1'b1);
    add_illegal(cir_address(3, 128), 1'b1);
    add_illegal(16'h4018, 1'b0);
    add_illegal(16'h4018, 1'b1);
    add_illegal(16'h401C, 1'b0);
    add_illegal(16'h401C, 1'b1);
    add_illegal(steer_address(255, 6), 1'b1);
    add_illegal(steer_address(128, 7), 1'b0);
    add_illegal(steer_address(3, 6), 1'b1);

    for (int i = 0; i < illegal_count; i++)
      run_single($sformatf("illegal transfer %0d", i), illegal_write[i], illegal_address[i], 32'hFFFF_FFFF,
                 illegal_size[i]);

    // the same transfers back to back, legal reads in between
    transfers_clear();
    for (int i = 0; i < illegal_count && transfer_count < TRANSFER_MAX - 2; i += 3) begin
      transfer_push(1'b1, 2'b10, illegal_write[i], illegal_size[i], illegal_address[i], 32'hFFFF_FFFF);
      transfer_push_read(FRAME_GAP);
    end
    run_checked("illegal transfers back to back");

    // nothing was changed by them
    expect_read("CTRL after illegal writes", CTRL, 32'h0);
    expect_read("FRAME_GAP after illegal writes", FRAME_GAP, 32'h0000_1234);
    expect_read("SCHEDULE after illegal writes", SCHEDULE, 32'h0016_3088);
    expect_read("CIR a0 w0 after illegal writes", cir_address(0, 0), cir_before[0]);
    expect_read("CIR a5 w255 after illegal writes", cir_address(5, 255), cir_before[1]);
    expect_read("CIR a3 w128 after illegal writes", cir_address(3, 128), cir_before[2]);
    foreach (points[i]) begin
      steer_read_point(points[i], after);
      check_equal($sformatf("steering point %0d after illegal writes", points[i]), 64'(after[63:0]),
                  64'(point_before[i][63:0]));
      check_equal($sformatf("steering point %0d after illegal writes (antennas 4, 5)", points[i]),
                  64'(after[95:64]), 64'(point_before[i][95:64]));
    end
    write_and_check(FRAME_GAP, reset_value(FRAME_GAP));
  endtask

  // PIPELINED SEQUENCES
  task automatic ahb_sequences();
    logic [31:0] value;

    // read after write, back to back
    transfers_clear();
    transfer_push_write(SCHEDULE, 32'h00AB_CDEF);
    transfer_push_read(SCHEDULE);
    transfer_push_write(FRAME_GAP, 32'h0000_0777);
    transfer_push_read(FRAME_GAP);
    transfer_push_read(SCHEDULE);
    transfer_push(1'b1, 2'b00, 1'b0, 3'd2, FRAME_GAP, 32'h0);
    transfer_push_read(FRAME_GAP);
    transfer_push_write(DETECT, 32'h0000_0123);
    transfer_push_write(DETECT, 32'h0000_0321);
    transfer_push_read(DETECT);
    run_checked("read after write");

    // INCR4 write burst with a BUSY beat, then an INCR read burst
    transfers_clear();
    transfer_push(1'b1, 2'b10, 1'b1, 3'd2, SCHEDULE, 32'h0012_3456, 3'd3);
    transfer_push(1'b1, 2'b01, 1'b1, 3'd2, REFERENCE, 32'h0000_0000, 3'd3);
    transfer_push(1'b1, 2'b11, 1'b1, 3'd2, REFERENCE, 32'h0000_0052, 3'd3);
    transfer_push(1'b1, 2'b11, 1'b1, 3'd2, FRAME_GAP, 32'h0000_4321, 3'd3);
    transfer_push(1'b1, 2'b11, 1'b1, 3'd2, DETECT, 32'h0000_02F0, 3'd3);
    transfer_push(1'b1, 2'b10, 1'b0, 3'd2, SCHEDULE, 32'h0, 3'd1);
    transfer_push(1'b1, 2'b11, 1'b0, 3'd2, REFERENCE, 32'h0, 3'd1);
    transfer_push(1'b1, 2'b01, 1'b0, 3'd2, FRAME_GAP, 32'h0, 3'd1);
    transfer_push(1'b1, 2'b11, 1'b0, 3'd2, FRAME_GAP, 32'h0, 3'd1);
    transfer_push(1'b1, 2'b11, 1'b0, 3'd2, DETECT, 32'h0, 3'd1);
    transfer_push(1'b1, 2'b11, 1'b0, 3'd2, SEARCH, 32'h0, 3'd1);
    transfer_push(1'b1, 2'b11, 1'b0, 3'd2, SHIFT0, 32'h0, 3'd1);
    run_checked("bursts");

    // legal and illegal transfers interleaved
    transfers_clear();
    transfer_push_read(STATUS);
    transfer_push(1'b1, 2'b10, 1'b1, 3'd0, CTRL, 32'hFFFF_FFFF);
    transfer_push_read(FRAME_GAP);
    transfer_push_write(16'h6000, 32'hFFFF_FFFF);
    transfer_push_write(FRAME_GAP, 32'h0000_0099);
    transfer_push_write(cir_address(1, 7), 32'h1234_5678);
    transfer_push_read(FRAME_GAP);
    transfer_push_read(16'h4000 + 16'h001C);
    transfer_push_read(CTRL);
    run_checked("legal and illegal interleaved");

    // transfers to another slave, which inserts its own wait states: this
    // slave stays at zero-wait OKAY and holds our next address phase
    transfers_clear();
    transfer_push(1'b0, 2'b10, 1'b1, 3'd2, CTRL, 32'h1, 3'd0, 3);
    transfer_push_read(FRAME_GAP);
    transfer_push(1'b0, 2'b00, 1'b1, 3'd2, FRAME_GAP, 32'hFFFF_FFFF);
    transfer_push(1'b0, 2'b10, 1'b0, 3'd2, SCHEDULE, 32'h0, 3'd0, 0);
    transfer_push_write(FRAME_GAP, 32'h0000_0456);
    transfer_push(1'b1, 2'b00, 1'b0, 3'd2, STATUS, 32'h0);
    transfer_push(1'b0, 2'b10, 1'b1, 3'd2, FRAME_GAP, 32'hFFFF_FFFF, 3'd0, 5);
    transfer_push_read(FRAME_GAP);
    transfer_push(1'b0, 2'b10, 1'b1, 3'd2, CTRL, 32'h1, 3'd0, 2);
    transfer_push_read(CTRL);
    run_checked("another slave on the bus");
    expect_read("CTRL after writes addressed to another slave", CTRL, 32'h0);

    value = rand32();
    write_and_check(SEARCH, value);
    foreach (reg_shadow[i])
      if (writable_mask(16'(i * 4)) != 32'h0)
        write_and_check(16'(i * 4), reset_value(16'(i * 4)));
  endtask

  // STEERING WINDOW
  task automatic steer_fill(input int order);
    int lanes [6];
    logic [31:0] noise;
    case (order)
      0: lanes = '{0, 1, 2, 3, 4, 5};
      1: lanes = '{5, 4, 3, 2, 1, 0};
      2: lanes = '{3, 4, 5, 0, 1, 2};
      default: lanes = '{5, 0, 4, 1, 3, 2};
    endcase
    for (int g = order; g < 256; g += 4) begin
      transfers_clear();
      foreach (lanes[i]) begin
        noise = rand32();
        transfer_push_write(steer_address(g, lanes[i]), noise);
      end
      run_checked($sformatf("steering fill, point %0d", g));
    end
  endtask

  task automatic steer_check_point(input string label, input int point);
    transfers_clear();
    for (int a = 0; a < 6; a++)
      transfer_push_read(steer_address(point, a));
    run_checked(label);
  endtask

  task automatic steer_check_neighbours(input string label, input int point);
    for (int p = point - 1; p <= point + 1; p++)
      if (p >= 0 && p < 256)
        steer_check_point($sformatf("%s, point %0d", label, p), p);
  endtask

  task automatic ahb_steering_window();
    int g;
    int a;
    for (int order = 0; order < 4; order++)
      steer_fill(order);
    for (int p = 0; p < 256; p++)
      steer_check_point($sformatf("steering read-back, point %0d", p), p);

    // one antenna alone: the other five lanes of the word and the points on
    // either side are untouched
    run_single("steering point 10 antenna 2", 1'b1, steer_address(10, 2), 32'hDEAD_7E57);
    steer_check_neighbours("steering point 10 after antenna 2 alone", 10);
    for (int i = 0; i < 24; i++) begin
      g = (i < 6) ? 11 : (i < 12) ? 254 - i : rand_range(0, 255);
      a = (i < 12) ? (i * 5) % 6 : rand_range(0, 5);
      run_single($sformatf("steering point %0d antenna %0d", g, a), 1'b1, steer_address(g, a), rand32());
      steer_check_neighbours($sformatf("steering point %0d after antenna %0d alone", g, a), g);
    end

    // the two SRAM halves of a point, in either order
    transfers_clear();
    for (int k = 3; k < 6; k++)
      transfer_push_write(steer_address(20, k), rand32());
    for (int k = 0; k < 3; k++)
      transfer_push_write(steer_address(20, k), rand32());
    for (int k = 0; k < 3; k++)
      transfer_push_write(steer_address(21, k), rand32());
    for (int k = 3; k < 6; k++)
      transfer_push_write(steer_address(21, k), rand32());
    for (int k = 0; k < 6; k++)
      transfer_push_read(steer_address(20, k));
    for (int k = 0; k < 6; k++)
      transfer_push_read(steer_address(21, k));
    run_checked("steering halves in either order");

    // an INCR8 read burst across two points
    transfers_clear();
    for (int k = 0; k < 8; k++)
      transfer_push(1'b1, k == 0 ? 2'b10 : 2'b11, 1'b0, 3'd2, 16'h4000 + 16'(30 * 32 + k * 4), 32'h0, 3'd5);
    transfer_push(1'b1, 2'b10, 1'b0, 3'd2, steer_address(31, 0), 32'h0, 3'd5);
    run_checked("steering INCR8 burst");
  endtask

  // CIR WINDOW
  task automatic ahb_cir_window();
    int words [6] = '{0, 1, 127, 128, 254, 255};
    for (int a = 0; a < 6; a++) begin
      transfers_clear();
      foreach (words[i])
        transfer_push_read(cir_address(a, words[i]));
      run_checked($sformatf("CIR window antenna %0d", a));
    end
    transfers_clear();
    for (int k = 0; k < 6; k++)
      transfer_push(1'b1, k == 0 ? 2'b10 : 2'b11, 1'b0, 3'd2, cir_address(5, 252) + 16'(k * 4), 32'h0, 3'd1);
    run_checked("CIR burst into the unmapped antenna 6");
  endtask

  // STATUS EVENTS AND W1C
  task automatic send_beat(input logic first, input logic last, input int antenna, input int offset,
                           input logic [1:0] signs, input logic [63:0] data);
    logic [95:0] line;
    line = 96'h0;
    line[79] = first;
    line[78] = last;
    line[77:75] = 3'(antenna);
    line[74:69] = 6'(offset);
    line[68:67] = signs;
    line[63:0] = data;
    clk_edge();
    pins_beat(line);
    clk_edge();
    pins_idle();
  endtask

  task automatic send_long_segment(input int antenna, input int beats, input logic [63:0] data);
    logic [95:0] line;
    for (int b = 0; b < beats; b++) begin
      line = 96'h0;
      line[79] = (b == 0);
      line[78] = (b == beats - 1);
      line[77:75] = 3'(antenna);
      line[63:0] = data;
      clk_edge();
      pins_beat(line);
    end
    clk_edge();
    pins_idle();
  endtask

  task automatic expect_status(input string label, input logic [31:0] expected, input logic [31:0] mask);
    expect_read({"STATUS ", label}, STATUS, expected, mask);
  endtask

  task automatic ahb_status_events();
    logic [31:0] sticky;
    write_and_check(FRAME_GAP, 32'd300);

    // disabled: a frame start is dropped without a trace
    idle_cycles(400);
    send_beat(1'b1, 1'b1, 0, 0, 2'b00, 64'h0102_0304_0506_0708);
    expect_status("with CTRL.enable low", 32'h0, 32'h0000_013F);

    write_and_check(CTRL, 32'h1);
    idle_cycles(400);
    send_beat(1'b1, 1'b1, 0, 0, 2'b00, 64'h0102_0304_0506_0708);
    expect_status("in a frame", 32'h0000_0100, 32'h0000_013F);

    idle_cycles(400);
    send_beat(1'b1, 1'b1, 0, 0, 2'b00, 64'h0102_0304_0506_0708);
    expect_status("after an abandoned frame", 32'h0000_0108, 32'h0000_013F);

    idle_cycles(200);
    send_beat(1'b1, 1'b1, 2, 0, 2'b00, 64'h0102_0304_0506_0708);
    expect_status("after a wrong antenna", 32'h0000_0009, 32'h0000_013F);

    idle_cycles(400);
    send_beat(1'b1, 1'b1, 0, 0, 2'b00, 64'h0102_0304_0506_0708);
    idle_cycles(3);
    send_beat(1'b1, 1'b1, 1, 0, 2'b00, 64'h0102_0304_0506_0708);
    expect_status("after a segment during the unload", 32'h0000_000B, 32'h0000_003F);

    // Even taps see -256 in I and +254 in Q on every beat, odd taps +254 and
    // -256, so I and Q clamp at both ends (-2^21 after 8192 beats, 2^21 - 1
    // after 8257).
    idle_cycles(400);
    send_long_segment(0, 8300, 64'h7F80_807F_7F80_807F);
    idle_cycles(200);
    expect_status("after a saturating segment", 32'h0000_001B, 32'h0000_003F);

    write_and_check(SCHEDULE, 32'h0);
    idle_cycles(400);
    send_beat(1'b1, 1'b1, 0, 0, 2'b00, 64'h0102_0304_0506_0708);
    expect_status("after an invalid schedule", 32'h0000_003B, 32'h0000_003F);
    write_and_check(SCHEDULE, reset_value(SCHEDULE));

    // write one to clear, sticky bits one at a time
    sticky = 32'h0000_003B;
    reg_write(STATUS, 32'h0000_0000);
    expect_status("after writing 0", sticky, 32'h0000_003F);
    reg_write(STATUS, 32'hFFFF_FFC4);
    expect_status("after writing read-only and clear bits", sticky, 32'h0000_003F);
    for (int k = 0; k < 6; k++) begin
      if (!sticky[k])
        continue;
      reg_write(STATUS, 32'h1 << k);
      sticky[k] = 1'b0;
      expect_status($sformatf("after clearing bit %0d", k), sticky, 32'h0000_003F);
    end
  endtask

  // TWO RECORDED FRAMES
  // One-beat segments give windows with only taps 0 and 1 set, so every
  // CIR word follows from the beat alone, and the record is fixed: no path
  // (first tap N = 4, zero power), shift 0, grid index 0.
  localparam logic [63:0] ZERO_POWER_RECORD = 64'h0104_0000_0000_0000;

  function automatic int sample_value(input logic [63:0] data, input int k, input logic quadrature);
    logic [7:0] b;
    b = quadrature ? data[16 * k +: 8] : data[16 * k + 8 +: 8];
    return int'($signed(b));
  endfunction

  function automatic logic [31:0] one_beat_word(input logic [63:0] data, input logic [1:0] signs, input int offset,
                                                input int tap);
    int h;
    int j;
    int d;
    int p;
    int q0;
    int q1;
    int w0;
    int w1;
    int vi;
    int vq;
    h = offset / 2;
    j = offset % 2 + tap;
    d = j / 2;
    p = j % 2;
    q0 = -h - d;
    q1 = 1 - h - d;
    w0 = (q0 == 0) ? (signs[0] ? -1 : 1) : (q0 == 1) ? (signs[1] ? -1 : 1) : 0;
    w1 = (q1 == 0) ? (signs[0] ? -1 : 1) : (q1 == 1) ? (signs[1] ? -1 : 1) : 0;
    vi = w0 * sample_value(data, p, 1'b0) + w1 * sample_value(data, p + 2, 1'b0);
    vq = w0 * sample_value(data, p, 1'b1) + w1 * sample_value(data, p + 2, 1'b1);
    return {16'(vi), 16'(vq)};
  endfunction

  task automatic ahb_record_frames();
    int          antennas [8] = '{0, 1, 2, 0, 3, 4, 5, 0};
    int          offsets [8] = '{0, 1, 2, 3, 1, 0, 2, 63};
    int          visits [8] = '{0, 0, 0, 1, 0, 0, 0, 2};
    logic [63:0] data [8];
    logic [1:0]  signs [8];
    logic [31:0] value;
    int          waited;

    foreach (data[s]) begin
      data[s] = {rand32(), rand32()};
      signs[s] = 2'(s);
    end

    // core reset alone, so that the first frame has parity 0
    #(2.3);
    rst_n = 1'b0;
    #(150.0);
    rst_n = 1'b1;
    read_when_ready(STATUS, value, waited);
    shadow_reset();
    expect_status("after the core reset", 32'h0, 32'hFFFF_FFFF);
    write_and_check(CTRL, 32'h1);
    write_and_check(FRAME_GAP, 32'd300);

    record_total = 2;
    record_mem[0] = ZERO_POWER_RECORD;
    record_mem[1] = ZERO_POWER_RECORD;
    record_next = 0;
    records_accepted = 0;
    records_skipped = 0;
    record_allow_drop = 1'b1;
    ready_mode = READY_LOW;

    for (int frame = 0; frame < 2; frame++) begin
      idle_cycles(400);
      for (int s = 0; s < 8; s++) begin
        send_beat(1'b1, 1'b1, antennas[s], offsets[s], signs[s], data[s]);
        if (s < 7)
          idle_cycles(200);
      end
      expect_status($sformatf("after slot 7 of frame %0d", frame), 32'h0000_0200, 32'h0000_0300);
      waited = 0;
      do begin
        reg_read(COUNTS, value);
        waited = waited + 1;
      end while (value[15:0] != 16'(frame + 1) && waited < 200);
      check_equal($sformatf("COUNTS after frame %0d", frame), 64'(value), 64'({16'(frame), 16'(frame + 1)}));
      check_equal($sformatf("held record after frame %0d", frame), aoa_record, ZERO_POWER_RECORD);
      check_equal($sformatf("aoa_valid after frame %0d", frame), 64'(aoa_valid), 64'h1);
      expect_read("RECORD_LO", RECORD_LO, ZERO_POWER_RECORD[31:0]);
      expect_read("RECORD_HI", RECORD_HI, ZERO_POWER_RECORD[63:32]);
      expect_status($sformatf("with a record held after frame %0d", frame),
                    frame == 0 ? 32'h0000_0400 : 32'h0000_0404, 32'h0000_073F);
    end

    ready_mode = READY_ALWAYS;
    idle_cycles(10);
    check_equal("records delivered after ready", 64'(records_accepted), 64'h1);
    expect_status("after the held record left", 32'h0000_0004, 32'h0000_073F);
    reg_write(STATUS, 32'h0000_0004);
    expect_status("after clearing record_overrun", 32'h0, 32'h0000_003F);
    expect_read("SHIFT0 after unshifted frames", SHIFT0, 32'h0);
    expect_read("SHIFT1 after unshifted frames", SHIFT1, 32'h0);

    for (int frame = 0; frame < 2; frame++)
      for (int s = 0; s < 8; s++) begin
        transfers_clear();
        for (int k = 0; k < window_taps; k++)
          if (k < 4 || k == window_taps - 1 || (frame == 1 && s == 3))
            transfer_push_read(cir_address(antennas[s], frame * 128 + visits[s] * window_taps + k));
        bus_run();
        for (int i = 0; i < transfer_count; i++) begin
          int k;
          k = int'(transfer_addr[i][9:2]) - frame * 128 - visits[s] * window_taps;
          check_equal($sformatf("CIR of frame %0d slot %0d (antenna %0d, offset %0d) tap %0d", frame, s,
                                antennas[s], offsets[s], k),
                      64'(transfer_rdata[i]), 64'(one_beat_word(data[s], signs[s], offsets[s], k)));
        end
      end
    record_allow_drop = 1'b0;
  endtask

  // OVERRUNS WITH ONE-BEAT FRAMES
  // Segments 70 cycles apart are clear of the unload (54 cycles), and a frame
  // takes about 560 cycles, well under the angle latency.
  localparam int SHORT_SPACING = 70;

  int          frame_antennas [8] = '{0, 1, 2, 0, 3, 4, 5, 0};
  int          frame_offsets [8] = '{0, 1, 2, 3, 1, 0, 2, 63};
  int          frame_visits [8] = '{0, 0, 0, 1, 0, 0, 0, 2};
  logic [63:0] frame_data [8];
  logic [1:0]  frame_signs [8];
  int          frame_parity = 0;      // parity of the next frame start

  task automatic new_frame_data();
    foreach (frame_data[s]) begin
      frame_data[s] = {rand32(), rand32()};
      frame_signs[s] = 2'(rand32());
    end
  endtask

  function automatic logic [15:0] frame_word_address(input int slot, input int parity, input int tap);
    return cir_address(frame_antennas[slot], parity * 128 + frame_visits[slot] * window_taps + tap);
  endfunction

  // Slots first to last of one frame, with the given cycles from each
  // seg_end to the next seg_start.
  // Beats after the first carry zero samples, so a longer segment gives the
  // same window as its first beat alone.
  int frame_beats [8] = '{1, 1, 1, 1, 1, 1, 1, 1};

  task automatic send_short_frame(input int first, input int last, input int spacing);
    for (int s = first; s <= last; s++) begin
      if (s > first)
        idle_cycles(spacing - 2);
      for (int b = 0; b < frame_beats[s]; b++) begin
        clk_edge();
        pins_beat({16'h0, b == 0, b == frame_beats[s] - 1, 3'(frame_antennas[s]), 6'(frame_offsets[s]),
                   b == 0 ? frame_signs[s] : 2'(rand32()), 3'b000, b == 0 ? frame_data[s] : 64'h0});
      end
      clk_edge();
      pins_idle();
    end
  endtask

  // Taps 0 to 3 and W - 1 of a slot's window: the unloaded one-beat word, or
  // the words read earlier.
  task automatic check_slot_words(input string label, input int slot, input int parity, input logic written,
                                  input logic [31:0] earlier [5]);
    int taps [5];
    taps = '{0, 1, 2, 3, window_taps - 1};
    transfers_clear();
    foreach (taps[i])
      transfer_push_read(frame_word_address(slot, parity, taps[i]));
    bus_run();
    foreach (taps[i])
      check_equal($sformatf("%s: slot %0d (antenna %0d, parity %0d) tap %0d", label, slot, frame_antennas[slot],
                            parity, taps[i]), 64'(transfer_rdata[i]),
                  written ? 64'(one_beat_word(frame_data[slot], frame_signs[slot], frame_offsets[slot], taps[i]))
                          : 64'(earlier[i]));
  endtask

  task automatic read_slot_words(input int slot, input int parity, output logic [31:0] words [5]);
    int taps [5];
    taps = '{0, 1, 2, 3, window_taps - 1};
    transfers_clear();
    foreach (taps[i])
      transfer_push_read(frame_word_address(slot, parity, taps[i]));
    bus_run();
    foreach (taps[i])
      words[i] = transfer_rdata[i];
  endtask

  task automatic expect_records(input int count, input string label);
    int waited;
    waited = 0;
    while (record_next < count && waited < 3000) begin
      clk_edge();
      pins_idle();
      waited = waited + 1;
    end
    check_equal({"records delivered ", label}, 64'(record_next), 64'(count));
  endtask

  // POST-PROCESSING OVERRUN AT THE RECORD
  // Frame Q, then a frame whose slot 6 (one beat) is on the pins k cycles
  // before the first cycle of Q's record (k > 0) or after it (k <= 0). The
  // latency of Q is measured first on a frame of the same shape.
  task automatic send_timed_slot(input int slot, input longint at_cycle);
    while (cycle < at_cycle - 1) begin
      clk_edge();
      pins_idle();
    end
    clk_edge();
    pins_beat({16'h0, 1'b1, 1'b1, 3'(frame_antennas[slot]), 6'(frame_offsets[slot]), frame_signs[slot], 3'b000,
               frame_data[slot]});
    checks = checks + 1;
    if (cycle != at_cycle)
      fail($sformatf("bench: slot %0d on the pins in cycle %0d, wanted %0d", slot, cycle, at_cycle));
    clk_edge();
    pins_idle();
  endtask

  task automatic post_edge_pair(input int latency, input int k, output logic overrun, output logic recorded);
    longint      last_end;
    longint      target;
    logic [31:0] status;
    int          delivered;
    reg_write(STATUS, STICKY_MASK);
    idle_cycles(400);
    new_frame_data();
    send_short_frame(0, 7, SHORT_SPACING);
    last_end = cycle - 1;
    target = last_end + latency - k;
    delivered = record_next;
    for (int s = 0; s <= 7; s++)
      send_timed_slot(s, target + (s - 6) * SHORT_SPACING);
    idle_cycles(1200);
    reg_read(STATUS, status);
    overrun = status[1];
    recorded = (record_next - delivered) == 2;
  endtask

  // POST-PROCESSING STOPPED OR KEPT
  // A ninth segment and a wrong antenna in slot 7 stop the running
  // post-processing, so the frame gives no record. A seg_start with
  // CTRL.enable low leaves a completed frame its record. A normal frame
  // follows each of them.
  task automatic ahb_post_stops();
    int     delays [3] = '{40, 62, 90};
    int     delivered;
    longint last_end;
    foreach (record_mem[i])
      if (i < 64)
        record_mem[i] = ZERO_POWER_RECORD;
    record_total = 64;
    record_next = 0;
    write_and_check(FRAME_GAP, 32'd100);
    for (int kind = 0; kind < 3; kind++) begin
      reg_write(STATUS, STICKY_MASK);
      idle_cycles(400);
      new_frame_data();
      delivered = record_next;
      if (kind == 2)
        frame_antennas[7] = 3;
      send_short_frame(0, 7, SHORT_SPACING);
      frame_antennas[7] = 0;
      case (kind)
        0: begin
          idle_cycles(SHORT_SPACING - 2);
          send_short_frame(0, 0, SHORT_SPACING);
        end
        1: begin
          reg_write(CTRL, 32'h0);
          send_short_frame(0, 0, SHORT_SPACING);
          reg_write(CTRL, 32'h1);
        end
        default: ;
      endcase
      idle_cycles(1500);
      check_equal($sformatf("records of the frame with %s", kind == 0 ? "a ninth segment" :
                            kind == 1 ? "a seg_start while disabled" : "a wrong antenna in slot 7"),
                  64'(record_next - delivered), kind == 1 ? 64'd1 : 64'd0);
      expect_status($sformatf("after post-processing case %0d", kind), kind == 1 ? 32'h0 : 32'h1, 32'h0000_033F);
      reg_write(STATUS, STICKY_MASK);
      idle_cycles(400);
      new_frame_data();
      delivered = record_next;
      send_short_frame(0, 7, SHORT_SPACING);
      idle_cycles(1500);
      check_equal($sformatf("records of the frame after post-processing case %0d", kind), 64'(record_next - delivered),
                  64'd1);
      expect_status($sformatf("after the frame that follows post-processing case %0d", kind), 32'h0, 32'h0000_033F);
    end

    // a frame abandoned in the unload of slot 6, before its finder starts,
    // and just after: its post-processing must not run on
    foreach (delays[i]) begin
      reg_write(STATUS, STICKY_MASK);
      idle_cycles(400);
      new_frame_data();
      delivered = record_next;
      send_short_frame(0, 6, SHORT_SPACING);
      last_end = cycle - 1;
      reg_write(FRAME_GAP, 32'd10);
      while (cycle < last_end + delays[i] - 1) begin
        clk_edge();
        pins_idle();
      end
      send_short_frame(0, 0, SHORT_SPACING);
      reg_write(FRAME_GAP, 32'd100);
      idle_cycles(1500);
      check_equal($sformatf("records after a frame abandoned %0d cycles after slot 6", delays[i]),
                  64'(record_next - delivered), 64'd0);
      expect_status($sformatf("after a frame abandoned %0d cycles after slot 6", delays[i]),
                    delays[i] < 54 ? 32'h0000_000A : 32'h0000_0108, 32'h0000_033F);
      reg_write(STATUS, STICKY_MASK);
      idle_cycles(400);
      new_frame_data();
      delivered = record_next;
      send_short_frame(0, 7, SHORT_SPACING);
      idle_cycles(1500);
      check_equal($sformatf("records of the frame after one abandoned %0d cycles after slot 6", delays[i]),
                  64'(record_next - delivered), 64'd1);
      expect_status($sformatf("after the frame that follows one abandoned %0d cycles after slot 6", delays[i]),
                    delays[i] < 54 ? 32'h0 : 32'h0000_0008, 32'h0000_033F);
    end

    // post_busy from the finder's start, through the wait for slot 7, to the
    // record
    write_and_check(FRAME_GAP, 32'd2000);
    reg_write(STATUS, STICKY_MASK);
    idle_cycles(2100);
    new_frame_data();
    delivered = record_next;
    send_short_frame(0, 5, SHORT_SPACING);
    expect_status("before slot 6", 32'h0000_0100, 32'h0000_033F);
    idle_cycles(SHORT_SPACING);
    send_short_frame(6, 6, SHORT_SPACING);
    last_end = cycle - 1;
    while (cycle < last_end + 1400) begin
      expect_status($sformatf("%0d cycles after slot 6, waiting for slot 7", cycle - last_end),
                    cycle - last_end < 60 ? 32'h0000_0100 : 32'h0000_0300,
                    (cycle - last_end > 40 && cycle - last_end < 80) ? 32'h0000_013F : 32'h0000_033F);
      idle_cycles(90);
    end
    send_short_frame(7, 7, SHORT_SPACING);
    idle_cycles(1500);
    check_equal("records of the frame with a late slot 7", 64'(record_next - delivered), 64'd1);
    expect_status("after the frame with a late slot 7", 32'h0, 32'h0000_033F);
    write_and_check(FRAME_GAP, 32'd100);
    record_total = record_next;
  endtask

  task automatic ahb_post_edge();
    longint last_end;
    int     latency;
    logic   overrun;
    logic   recorded;
    int     ks [10] = '{6, 3, 2, 1, 0, -1, -2, -4, 12, 40};
    foreach (record_mem[i])
      if (i < 64)
        record_mem[i] = ZERO_POWER_RECORD;
    record_total = 64;
    record_next = 0;
    write_and_check(FRAME_GAP, 32'd100);
    idle_cycles(400);
    new_frame_data();
    send_short_frame(0, 7, SHORT_SPACING);
    last_end = cycle - 1;
    wait (valid_rise_cycle > last_end);
    latency = int'(valid_rise_cycle - last_end);
    idle_cycles(200);
    note($sformatf("post edge: record %0d cycles after slot 7", latency));
    foreach (ks[i]) begin
      post_edge_pair(latency, ks[i], overrun, recorded);
      note($sformatf("post edge: slot 6 %0d cycles before the record: overrun %b, record %b", ks[i], overrun,
                     recorded));
      // One cycle before the record the outcome depends on how late post_busy
      // falls against the output register, which the specification leaves open.
      checks = checks + 1;
      if (ks[i] >= 2 && (overrun !== 1'b1 || recorded !== 1'b0))
        fail($sformatf("slot 6 ended %0d cycles before the previous record: overrun %b, record %b, expected an overrun",
                       ks[i], overrun, recorded));
      if (ks[i] <= 0 && (overrun !== 1'b0 || recorded !== 1'b1))
        fail($sformatf("slot 6 ended %0d cycles after the previous record: overrun %b, record %b, expected a record",
                       -ks[i], overrun, recorded));
    end
    record_total = record_next;
  endtask

  task automatic ahb_overrun_frames();
    logic [31:0] earlier [5];
    logic [31:0] unused [5];
    logic [31:0] counts;
    int          records;
    int          beats;

    reg_read(COUNTS, counts);
    records = int'(counts[15:0]);
    foreach (record_mem[i])
      if (i < 8)
        record_mem[i] = ZERO_POWER_RECORD;
    record_total = 8;
    record_next = 0;
    records_accepted = 0;
    record_allow_drop = 1'b0;
    ready_mode = READY_ALWAYS;
    frame_parity = 0;
    write_and_check(FRAME_GAP, 32'd100);
    reg_write(STATUS, STICKY_MASK);

    // frame A, then frame B, whose slot 6 ends while A is still processed
    idle_cycles(400);
    new_frame_data();
    send_short_frame(0, 7, SHORT_SPACING);
    frame_parity = frame_parity ^ 1;
    read_slot_words(7, frame_parity, earlier);
    idle_cycles(118);
    new_frame_data();
    frame_beats[6] = 12;
    send_short_frame(0, 6, SHORT_SPACING);
    frame_beats[6] = 1;
    checks = checks + 1;
    if (aoa_valid === 1'b1 || record_next > 0)
      fail("overrun frames: frame A's record came before frame B's slot 6, so no overrun is tested");
    idle_cycles(SHORT_SPACING - 2);
    send_short_frame(7, 7, SHORT_SPACING);
    expect_records(1, "after frame A");
    idle_cycles(1500);
    check_equal("records after the frame that ended in a post-processing overrun", 64'(record_next), 64'd1);
    expect_status("after a post-processing overrun", 32'h0000_0002, 32'h0000_033F);
    expect_read("COUNTS after a post-processing overrun", COUNTS, {counts[31:16], 16'(records + 1)});
    check_slot_words("frame B, unloaded before the overrun", 0, frame_parity, 1'b1, unused);
    check_slot_words("frame B, slot 6 unloaded at the overrun", 6, frame_parity, 1'b1, unused);
    check_slot_words("frame B, slot 7 dropped after the overrun", 7, frame_parity, 1'b0, earlier);
    frame_parity = frame_parity ^ 1;

    // frame C, clear of any post-processing
    reg_write(STATUS, STICKY_MASK);
    idle_cycles(400);
    new_frame_data();
    send_short_frame(0, 7, SHORT_SPACING);
    frame_parity = frame_parity ^ 1;
    expect_records(2, "after frame C");
    expect_status("after frame C", 32'h0, 32'h0000_033F);

    // frame D, then frame E, whose slot 6 starts while D is processed and
    // ends once D's record is out: E is no overrun
    idle_cycles(400);
    new_frame_data();
    send_short_frame(0, 7, SHORT_SPACING);
    frame_parity = frame_parity ^ 1;
    idle_cycles(118);
    new_frame_data();
    frame_data[6] = 64'h0;
    send_short_frame(0, 5, SHORT_SPACING);
    idle_cycles(SHORT_SPACING - 2);
    checks = checks + 1;
    if (aoa_valid === 1'b1 || record_next > 2)
      fail("overrun frames: frame D's record came before frame E's slot 6 started");
    beats = 0;
    while ((record_next < 3 && beats < 3000) || beats < 2) begin
      clk_edge();
      pins_beat({16'h0, beats == 0, 1'b0, 3'(frame_antennas[6]), 6'(frame_offsets[6]), 2'b00, 3'b000, 64'h0});
      beats = beats + 1;
    end
    for (int b = 0; b < 30; b++) begin
      clk_edge();
      pins_beat({16'h0, 1'b0, b == 29, 3'(frame_antennas[6]), 6'(frame_offsets[6]), 2'b00, 3'b000, 64'h0});
    end
    clk_edge();
    pins_idle();
    idle_cycles(SHORT_SPACING - 2);
    send_short_frame(7, 7, SHORT_SPACING);
    frame_parity = frame_parity ^ 1;
    expect_records(4, "after frame E, whose slot 6 outlasted frame D's post-processing");
    expect_status("after frame E", 32'h0, 32'h0000_033F);
    check_slot_words("frame E, last slot", 7, frame_parity ^ 1, 1'b1, unused);

    // a frame start while the unload of the segment before runs: with
    // FRAME_GAP at 10 the segment 30 cycles later starts a frame (F abandoned),
    // which fails with an overrun, and the running unload completes
    write_and_check(FRAME_GAP, 32'd10);
    idle_cycles(400);
    new_frame_data();
    read_slot_words(0, frame_parity ^ 1, earlier);
    send_short_frame(0, 0, SHORT_SPACING);
    frame_parity = frame_parity ^ 1;
    idle_cycles(28);
    send_beat(1'b1, 1'b1, frame_antennas[0], frame_offsets[1], frame_signs[1], frame_data[1]);
    frame_parity = frame_parity ^ 1;
    idle_cycles(200);
    expect_status("after a frame start during an unload", 32'h0000_000A, 32'h0000_033F);
    check_slot_words("frame F, slot 0 unloaded", 0, frame_parity, 1'b1, unused);
    check_slot_words("frame G, slot 0 dropped by the overrun", 0, frame_parity ^ 1, 1'b0, earlier);

    // frame H after the failed one, in the parity that follows
    write_and_check(FRAME_GAP, 32'd100);
    reg_write(STATUS, STICKY_MASK);
    idle_cycles(400);
    new_frame_data();
    send_short_frame(0, 7, SHORT_SPACING);
    expect_records(5, "after frame H");
    expect_status("after frame H", 32'h0, 32'h0000_033F);
    check_slot_words("frame H, midway slot", 3, frame_parity, 1'b1, unused);
    check_slot_words("frame H, last slot", 7, frame_parity, 1'b1, unused);
    expect_read("COUNTS after the overrun frames", COUNTS, {counts[31:16], 16'(records + 5)});
    record_total = 5;
    check_records_complete();
  endtask

  // The same overrun with midway slot 6, where slot 5 is the last
  // non-reference slot: a one-beat slot 5, a long one, and a frame that
  // stops after slot 6.
  task automatic ahb_overrun_m6();
    int delivered;
    frame_antennas = '{0, 1, 2, 3, 4, 5, 0, 0};
    frame_visits = '{0, 0, 0, 0, 0, 0, 1, 2};
    write_and_check(SCHEDULE, 32'({3'd0, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}));
    write_and_check(REFERENCE, 32'h0000_0060);
    write_and_check(FRAME_GAP, 32'd100);
    foreach (record_mem[i])
      if (i < 64)
        record_mem[i] = ZERO_POWER_RECORD;
    record_total = 64;
    record_next = 0;
    for (int kind = 0; kind < 3; kind++) begin
      reg_write(STATUS, STICKY_MASK);
      idle_cycles(400);
      new_frame_data();
      send_short_frame(0, 7, SHORT_SPACING);
      delivered = record_next;
      idle_cycles(118);
      new_frame_data();
      if (kind == 1)
        frame_beats[5] = 12;
      send_short_frame(0, 5, SHORT_SPACING);
      frame_beats[5] = 1;
      idle_cycles(SHORT_SPACING - 2);
      send_short_frame(6, kind == 2 ? 6 : 7, SHORT_SPACING);
      idle_cycles(1500);
      check_equal($sformatf("records after an overrun in slot 5 with midway slot 6, case %0d", kind),
                  64'(record_next - delivered), 64'd1);
      expect_status($sformatf("after an overrun in slot 5 with midway slot 6, case %0d", kind), 32'h0000_0002,
                    32'h0000_033F);
    end
    record_total = record_next;
  endtask

  task automatic run_ahb();
    watchdog_after(6.0e6);
    reset_both();
    ahb_check_on = 1'b1;
    record_check_on = 1'b1;
    shadow_reset();
    foreach (steer_shadow_known[i, j])
      steer_shadow_known[i][j] = 1'b0;
    read_window_taps();
    ahb_reset_values();
    ahb_register_access();
    ahb_illegal_transfers();
    ahb_sequences();
    ahb_steering_window();
    ahb_cir_window();
    ahb_status_events();
    ahb_record_frames();
    ahb_overrun_frames();
    ahb_post_edge();
    ahb_post_stops();
    ahb_overrun_m6();
  endtask
