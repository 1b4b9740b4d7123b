  // REGISTER MAP
  localparam logic [15:0] CTRL      = 16'h000;
  localparam logic [15:0] STATUS    = 16'h004;
  localparam logic [15:0] SCHEDULE  = 16'h008;
  localparam logic [15:0] REFERENCE = 16'h00C;
  localparam logic [15:0] FRAME_GAP = 16'h010;
  localparam logic [15:0] DETECT    = 16'h014;
  localparam logic [15:0] SEARCH    = 16'h018;
  localparam logic [15:0] SHIFT0    = 16'h01C;
  localparam logic [15:0] SHIFT1    = 16'h020;
  localparam logic [15:0] RECORD_LO = 16'h024;
  localparam logic [15:0] RECORD_HI = 16'h028;
  localparam logic [15:0] COUNTS    = 16'h02C;
  localparam logic [15:0] INFO      = 16'h030;
  localparam int          REGISTER_COUNT = 13;

  localparam logic [31:0] STICKY_MASK = 32'h0000_003F;

  function automatic logic [15:0] cir_address(input int antenna, input int word);
    return 16'h2000 + 16'(antenna * 16'h400) + 16'(word * 4);
  endfunction

  function automatic logic [15:0] steer_address(input int point, input int antenna);
    return 16'h4000 + 16'(point * 32) + 16'(antenna * 4);
  endfunction

  function automatic logic [31:0] reset_value(input logic [15:0] address);
    case (address)
      SCHEDULE:  return 32'h0016_3088;
      REFERENCE: return 32'h0000_0030;
      FRAME_GAP: return 32'h0000_0100;
      DETECT:    return 32'h0000_0240;
      SEARCH:    return 32'h0000_0805;
      default:   return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_mask(input logic [15:0] address);
    case (address)
      CTRL:      return 32'h0000_0001;
      SCHEDULE:  return 32'h00FF_FFFF;
      REFERENCE: return 32'h0000_0077;
      FRAME_GAP: return 32'h0000_FFFF;
      DETECT:    return 32'h0000_03FF;
      SEARCH:    return 32'h0000_0F07;
      default:   return 32'h0;
    endcase
  endfunction

  // Legal: a 32-bit, word-aligned access to a mapped location, and no CIR write.
  function automatic logic transfer_legal(input logic [15:0] address, input logic write, input logic [2:0] size);
    if (size != 3'd2 || address[1:0] != 2'b00)
      return 1'b0;
    if (address <= INFO)
      return 1'b1;
    if (address >= 16'h2000 && address < 16'h3800)
      return !write;
    if (address >= 16'h4000 && address < 16'h6000)
      return address[4:2] < 3'd6;
    return 1'b0;
  endfunction

  // TRANSFER LIST
  localparam int XF_MAX = 64;

  logic        xf_sel        [XF_MAX];
  logic [1:0]  xf_trans      [XF_MAX];
  logic        xf_write      [XF_MAX];
  logic [2:0]  xf_size       [XF_MAX];
  logic [2:0]  xf_burst      [XF_MAX];
  logic [15:0] xf_addr       [XF_MAX];
  logic [31:0] xf_wdata      [XF_MAX];
  int          xf_other_wait [XF_MAX];
  logic [31:0] xf_rdata      [XF_MAX];
  logic        xf_resp       [XF_MAX];
  logic        xf_done       [XF_MAX];
  int          xf_waits      [XF_MAX];
  longint      xf_end_cycle  [XF_MAX];
  real         xf_start_ns   [XF_MAX];   // edge that sampled the address phase
  int          xf_count = 0;
  logic        bus_aborted = 1'b0;
  logic        bus_busy = 1'b0;
  int          bus_transfers = 0;
  int          bus_longest_wait = 0;

  task automatic xf_clear();
    xf_count = 0;
  endtask

  task automatic xf_push(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                         input logic [15:0] address, input logic [31:0] wdata,
                         input logic [2:0] burst = 3'd0, input int other_wait = 0);
    if (xf_count >= XF_MAX) begin
      fail("bench: transfer list full");
      return;
    end
    xf_sel[xf_count] = sel;
    xf_trans[xf_count] = trans;
    xf_write[xf_count] = write;
    xf_size[xf_count] = size;
    xf_burst[xf_count] = burst;
    xf_addr[xf_count] = address;
    xf_wdata[xf_count] = wdata;
    xf_other_wait[xf_count] = other_wait;
    xf_count = xf_count + 1;
  endtask

  task automatic xf_push_read(input logic [15:0] address);
    xf_push(1'b1, 2'b10, 1'b0, 3'd2, address, 32'h0);
  endtask

  task automatic xf_push_write(input logic [15:0] address, input logic [31:0] data);
    xf_push(1'b1, 2'b10, 1'b1, 3'd2, address, data);
  endtask

  // BUS DRIVE
  task automatic drive_address(input int i);
    logic [31:0] noise;
    noise = rand32();
    ahb_sel = xf_sel[i];
    ahb_trans = xf_trans[i];
    ahb_write = xf_write[i];
    ahb_size = xf_size[i];
    ahb_burst = xf_burst[i];
    ahb_addr = xf_addr[i];
    ahb_prot = noise[3:0];
    ahb_mastlock = noise[7];
  endtask

  // Idle cycles carry random address and control so that the slave is seen
  // to ignore them.
  task automatic drive_idle();
    logic [31:0] noise;
    noise = rand32();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = noise[0];
    ahb_size = noise[3:1];
    ahb_burst = noise[6:4];
    ahb_addr = noise[31:16];
    ahb_prot = noise[10:7];
    ahb_mastlock = 1'b0;
  endtask

  // Runs the transfer list as one pipelined sequence. Each address phase
  // overlaps the previous data phase, as on a real AHB-Lite bus. The
  // sequence ends when the last data phase has completed, or at once when
  // hresetn is asserted (the master is reset too).
  task automatic bus_run(input logic start_now = 1'b0);
    int          address_index;
    int          data_index;
    int          other_left;
    int          stall;
    logic        ready_sample;
    logic        resp_sample;
    logic [31:0] rdata_sample;

    if (bus_busy)
      fail("bench: two processes on the AHB master");
    bus_busy = 1'b1;
    bus_aborted = 1'b0;
    for (int i = 0; i < xf_count; i++) begin
      xf_done[i] = 1'b0;
      xf_waits[i] = 0;
      xf_resp[i] = 1'b0;
      xf_rdata[i] = 32'h0;
      xf_end_cycle[i] = 0;
      xf_start_ns[i] = 0.0;
    end
    address_index = 0;
    data_index = -1;
    other_left = 0;
    stall = 0;

    if (!start_now)
      hclk_edge();
    if (xf_count > 0)
      drive_address(0);
    else
      drive_idle();

    forever begin
      @(negedge hclk);
      ready_sample = ahb_ready;
      resp_sample = ahb_resp;
      rdata_sample = ahb_rdata;
      if (hresetn !== 1'b1) begin
        drive_idle();
        data_phase_other = 1'b1;
        other_ready = 1'b1;
        bus_aborted = 1'b1;
        break;
      end

      hclk_edge();
      if (data_index >= 0) begin
        if (ready_sample !== 1'b1) begin
          xf_waits[data_index] = xf_waits[data_index] + 1;
        end else begin
          xf_done[data_index] = 1'b1;
          xf_resp[data_index] = resp_sample;
          xf_rdata[data_index] = rdata_sample;
          xf_end_cycle[data_index] = cycle;
          if (xf_waits[data_index] > bus_longest_wait)
            bus_longest_wait = xf_waits[data_index];
        end
      end

      if (ready_sample === 1'b1) begin
        stall = 0;
        data_index = (address_index < xf_count) ? address_index : -1;
        address_index = address_index + 1;
        if (address_index < xf_count)
          drive_address(address_index);
        else
          drive_idle();
        if (data_index >= 0) begin
          xf_start_ns[data_index] = $realtime;
          bus_transfers = bus_transfers + 1;
          ahb_wdata = xf_write[data_index] ? xf_wdata[data_index] : rand32();
          data_phase_other = !xf_sel[data_index];
          other_left = (!xf_sel[data_index] && xf_trans[data_index][1]) ? xf_other_wait[data_index] : 0;
          other_ready = (other_left == 0);
        end else begin
          data_phase_other = 1'b1;
          other_ready = 1'b1;
          break;
        end
      end else begin
        if (other_left > 0)
          other_left = other_left - 1;
        other_ready = (other_left == 0);
        stall = stall + 1;
        if (stall > 200) begin
          fail($sformatf("AHB transfer to %h never completed", xf_addr[data_index]));
          drive_idle();
          data_phase_other = 1'b1;
          other_ready = 1'b1;
          bus_aborted = 1'b1;
          break;
        end
      end
    end
    bus_busy = 1'b0;
  endtask

  // SINGLE TRANSFERS
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    xf_clear();
    xf_push(1'b1, 2'b10, write, 3'd2, address, wdata);
    bus_run();
    rdata = xf_rdata[0];
    resp = bus_aborted ? 1'b1 : xf_resp[0];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        resp;
    ahb_transfer(1'b1, address, data, unused, resp);
    checks = checks + 1;
    if (resp !== 1'b0)
      fail($sformatf("write %h to %h: expected OKAY, got ERROR", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic resp;
    ahb_transfer(1'b0, address, 32'h0, data, resp);
    checks = checks + 1;
    if (resp !== 1'b0)
      fail($sformatf("read of %h: expected OKAY, got ERROR", address));
  endtask

  task automatic expect_read(input string what, input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    checks = checks + 1;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h): expected %h, actual %h (mask %h)", what, address, expected & mask, data & mask, mask));
  endtask

  // Reads a register until it answers OKAY; used after a core reset.
  task automatic read_when_ready(input logic [15:0] address, output logic [31:0] data, output int attempts);
    logic resp;
    attempts = 0;
    do begin
      ahb_transfer(1'b0, address, 32'h0, data, resp);
      attempts = attempts + 1;
    end while (resp !== 1'b0 && attempts < 20);
    if (resp !== 1'b0)
      fail($sformatf("read of %h still ERROR after %0d attempts", address, attempts));
  endtask

  // STEERING WINDOW
  task automatic steer_write_point(input int point, input logic [95:0] word);
    xf_clear();
    for (int a = 0; a < 6; a++)
      xf_push_write(steer_address(point, a), {16'h0, steer_lane(word, a)});
    bus_run();
    for (int a = 0; a < 6; a++) begin
      checks = checks + 1;
      if (xf_resp[a] !== 1'b0 || bus_aborted)
        fail($sformatf("steering write g %0d a %0d: ERROR", point, a));
    end
  endtask

  function automatic logic [15:0] steer_lane(input logic [95:0] word, input int antenna);
    return word[antenna * 16 +: 16];
  endfunction

  task automatic steer_read_point(input int point, output logic [95:0] word);
    xf_clear();
    for (int a = 0; a < 6; a++)
      xf_push_read(steer_address(point, a));
    bus_run();
    for (int a = 0; a < 6; a++) begin
      checks = checks + 1;
      if (xf_resp[a] !== 1'b0 || bus_aborted)
        fail($sformatf("steering read g %0d a %0d: ERROR", point, a));
      if (xf_rdata[a][31:16] !== 16'h0)
        fail($sformatf("steering read g %0d a %0d: bits 31:16 read %h", point, a, xf_rdata[a][31:16]));
      word[a * 16 +: 16] = xf_rdata[a][15:0];
    end
  endtask
