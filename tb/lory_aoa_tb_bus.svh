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
  localparam logic [31:0] FLOOR_REJECTED = 32'h0000_0040;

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
      DETECT:    return 32'h00FF_03FF;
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
  localparam int TRANSFER_MAX = 64;

  logic        transfer_sel        [TRANSFER_MAX];
  logic [1:0]  transfer_trans      [TRANSFER_MAX];
  logic        transfer_write      [TRANSFER_MAX];
  logic [2:0]  transfer_size       [TRANSFER_MAX];
  logic [2:0]  transfer_burst      [TRANSFER_MAX];
  logic [15:0] transfer_addr       [TRANSFER_MAX];
  logic [31:0] transfer_wdata      [TRANSFER_MAX];
  int          transfer_other_wait [TRANSFER_MAX];
  logic [31:0] transfer_rdata      [TRANSFER_MAX];
  logic        transfer_resp       [TRANSFER_MAX];
  logic        transfer_done       [TRANSFER_MAX];
  int          transfer_waits      [TRANSFER_MAX];
  longint      transfer_end_cycle  [TRANSFER_MAX];
  realtime     transfer_address_at [TRANSFER_MAX];     // hclk edge that sampled the address phase
  realtime     transfer_closed_at  [TRANSFER_MAX];     // hclk edge that raised ahb_readyout to end it
  longint      transfer_access     [TRANSFER_MAX];     // clk cycle of the register access, -1 if not told
  int          transfer_count = 0;
  logic        bus_aborted = 1'b0;
  int          bus_transfers = 0;

  // Steering table as the cases loaded it
  logic [95:0] steer_loaded [256];
  logic        steer_loaded_known = 1'b0;

  task automatic transfers_clear();
    transfer_count = 0;
  endtask

  task automatic transfer_push(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                         input logic [15:0] address, input logic [31:0] wdata,
                         input logic [2:0] burst = 3'd0, input int other_wait = 0);
    if (transfer_count >= TRANSFER_MAX) begin
      fail("bench: transfer list full");
      return;
    end
    transfer_sel[transfer_count] = sel;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_burst[transfer_count] = burst;
    transfer_addr[transfer_count] = address;
    transfer_wdata[transfer_count] = wdata;
    transfer_other_wait[transfer_count] = other_wait;
    transfer_count = transfer_count + 1;
    if (write && address >= 16'h4000)
      steer_loaded_known = 1'b0;
  endtask

  task automatic transfer_push_read(input logic [15:0] address);
    transfer_push(1'b1, 2'b10, 1'b0, 3'd2, address, 32'h0);
  endtask

  task automatic transfer_push_write(input logic [15:0] address, input logic [31:0] data);
    transfer_push(1'b1, 2'b10, 1'b1, 3'd2, address, data);
  endtask

  // BUS DRIVE
  task automatic drive_address(input int i);
    logic [31:0] noise;
    noise = rand32();
    ahb_sel = transfer_sel[i];
    ahb_trans = transfer_trans[i];
    ahb_write = transfer_write[i];
    ahb_size = transfer_size[i];
    ahb_burst = transfer_burst[i];
    ahb_addr = transfer_addr[i];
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
  // hresetn is asserted (the master is reset too). With start_now the first
  // address phase goes out at once, for a caller just past a driving edge.
  // The master is one process, so that its code exists once however many
  // places start a sequence.
  logic  bus_request = 1'b0;
  logic  bus_start_now = 1'b0;
  string bus_check_label = "";

  task automatic bus_run(input logic start_now = 1'b0);
    if (bus_request)
      fail("bench: two processes on the AHB master");
    bus_start_now = start_now;
    bus_request = 1'b1;
    wait (bus_request == 1'b0);
  endtask

  // Runs the list and checks it with check_sequence.
  task automatic run_checked(input string label);
    bus_check_label = label;
    bus_run();
  endtask

  always begin : master
    int          address_index;
    int          data_index;
    int          other_left;
    int          stall;
    logic        ready_sample;
    logic        resp_sample;
    logic [31:0] rdata_sample;
    realtime     sample_edge;

    wait (bus_request == 1'b1);
    bus_aborted = 1'b0;
    for (int i = 0; i < transfer_count; i++) begin
      transfer_done[i] = 1'b0;
      transfer_waits[i] = 0;
      transfer_resp[i] = 1'b0;
      transfer_rdata[i] = 32'h0;
      transfer_end_cycle[i] = 0;
      transfer_access[i] = -1;
    end
    address_index = 0;
    data_index = -1;
    other_left = 0;
    stall = 0;

    if (!bus_start_now)
      hclk_edge();
    if (transfer_count > 0)
      drive_address(0);
    else
      drive_idle();

    forever begin
      @(negedge hclk);
      ready_sample = ahb_ready;
      resp_sample = ahb_resp;
      rdata_sample = ahb_rdata;
      sample_edge = hclk_last_edge();
      if (hresetn !== 1'b1) begin
        drive_idle();
        data_phase_other = 1'b1;
        other_ready = 1'b1;
        bus_aborted = 1'b1;
        floor_transfers_cut(data_index);
        break;
      end

      hclk_edge();
      if (data_index >= 0) begin
        if (ready_sample !== 1'b1) begin
          transfer_waits[data_index] = transfer_waits[data_index] + 1;
        end else begin
          transfer_done[data_index] = 1'b1;
          transfer_resp[data_index] = resp_sample;
          transfer_rdata[data_index] = rdata_sample;
          transfer_end_cycle[data_index] = cycle;
          transfer_closed_at[data_index] = sample_edge;
          bridge_transfer_done(data_index);
          floor_transfer_done(data_index);
        end
      end

      if (ready_sample === 1'b1) begin
        stall = 0;
        data_index = (address_index < transfer_count) ? address_index : -1;
        if (data_index >= 0)
          transfer_address_at[data_index] = hclk_last_edge();
        address_index = address_index + 1;
        if (address_index < transfer_count)
          drive_address(address_index);
        else
          drive_idle();
        if (data_index >= 0) begin
          bus_transfers = bus_transfers + 1;
          ahb_wdata = transfer_write[data_index] ? transfer_wdata[data_index] : rand32();
          data_phase_other = !transfer_sel[data_index];
          other_left = (!transfer_sel[data_index] && transfer_trans[data_index][1]) ? transfer_other_wait[data_index] : 0;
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
          fail($sformatf("AHB transfer to %h never completed", transfer_addr[data_index]));
          drive_idle();
          data_phase_other = 1'b1;
          other_ready = 1'b1;
          bus_aborted = 1'b1;
          break;
        end
      end
    end

    if (bus_check_label != "") begin
      check_sequence(bus_check_label);
      bus_check_label = "";
    end
    bus_request = 1'b0;
  end

  // SINGLE TRANSFERS
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    transfers_clear();
    transfer_push(1'b1, 2'b10, write, 3'd2, address, wdata);
    bus_run();
    rdata = transfer_rdata[0];
    resp = bus_aborted ? 1'b1 : transfer_resp[0];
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
    transfers_clear();
    for (int a = 0; a < 6; a++)
      transfer_push_write(steer_address(point, a), {16'h0, steer_lane(word, a)});
    bus_run();
    for (int a = 0; a < 6; a++) begin
      checks = checks + 1;
      if (transfer_resp[a] !== 1'b0 || bus_aborted)
        fail($sformatf("steering write g %0d a %0d: ERROR", point, a));
    end
  endtask

  function automatic logic [15:0] steer_lane(input logic [95:0] word, input int antenna);
    return word[antenna * 16 +: 16];
  endfunction

  task automatic steer_read_point(input int point, output logic [95:0] word);
    transfers_clear();
    for (int a = 0; a < 6; a++)
      transfer_push_read(steer_address(point, a));
    bus_run();
    for (int a = 0; a < 6; a++) begin
      checks = checks + 1;
      if (transfer_resp[a] !== 1'b0 || bus_aborted)
        fail($sformatf("steering read g %0d a %0d: ERROR", point, a));
      if (transfer_rdata[a][31:16] !== 16'h0)
        fail($sformatf("steering read g %0d a %0d: bits 31:16 read %h", point, a, transfer_rdata[a][31:16]));
      word[a * 16 +: 16] = transfer_rdata[a][15:0];
    end
  endtask
