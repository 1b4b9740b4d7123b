// Register file of the core, written and read through the bridge.
module lory_registers #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BRIDGE ACCESS
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [23:0] reg_write_data,
  output logic [31:0] reg_read_data,

  // STATUS EVENTS AND LIVE STATE
  input  logic        event_marker_error,
  input  logic        event_overrun,
  input  logic        event_record_overrun,
  input  logic        event_frame_abandoned,
  input  logic        event_saturated,
  input  logic        event_schedule_error,
  input  logic        event_floor_rejected,
  input  logic        frame_active,
  input  logic        post_busy,
  input  logic        aoa_valid,
  input  logic [47:0] shift_table,
  input  logic        record_produced,
  input  logic [63:0] record,
  input  logic        record_dropped,

  // CONFIGURATION
  output logic        cfg_enable,
  output logic [23:0] cfg_schedule,
  output logic [2:0]  cfg_reference,
  output logic [2:0]  cfg_mid_slot,
  output logic [15:0] cfg_frame_gap,
  output logic [7:0]  cfg_scale,
  output logic [1:0]  cfg_noise_log2,
  output logic [7:0]  cfg_floor,
  output logic [2:0]  cfg_az_log2,
  output logic [3:0]  cfg_beam_shift
);

  // REGISTER MAP
  localparam logic [3:0] INDEX_CTRL      = 4'd0;
  localparam logic [3:0] INDEX_STATUS    = 4'd1;
  localparam logic [3:0] INDEX_SCHEDULE  = 4'd2;
  localparam logic [3:0] INDEX_REFERENCE = 4'd3;
  localparam logic [3:0] INDEX_FRAME_GAP = 4'd4;
  localparam logic [3:0] INDEX_DETECT    = 4'd5;
  localparam logic [3:0] INDEX_SEARCH    = 4'd6;
  localparam logic [3:0] INDEX_SHIFT0    = 4'd7;
  localparam logic [3:0] INDEX_SHIFT1    = 4'd8;
  localparam logic [3:0] INDEX_RECORD_LO = 4'd9;
  localparam logic [3:0] INDEX_RECORD_HI = 4'd10;
  localparam logic [3:0] INDEX_COUNTS    = 4'd11;

  localparam logic [7:0] WINDOW_SIZE = 8'(WINDOW_TAPS);

  logic [5:0]  sticky;                  // STATUS[5:0]
  logic [5:0]  sticky_events;
  logic [5:0]  sticky_clear;
  logic        floor_rejected;          // STATUS[6]
  logic        floor_rejected_clear;
  logic [63:0] last_record;
  logic [15:0] records_produced;
  logic [15:0] records_dropped;
  logic        write_ctrl;
  logic        write_schedule;
  logic        write_reference;
  logic        write_frame_gap;
  logic        write_detect;
  logic        write_search;
  logic        mid_slot_allowed;
  logic        write_clk;
  logic        record_clk;

  // WRITE DECODE
  assign write_ctrl      = reg_write && (reg_index == INDEX_CTRL);
  assign write_schedule  = reg_write && (reg_index == INDEX_SCHEDULE);
  assign write_reference = reg_write && (reg_index == INDEX_REFERENCE);
  assign write_frame_gap = reg_write && (reg_index == INDEX_FRAME_GAP);
  assign write_detect    = reg_write && (reg_index == INDEX_DETECT);
  assign write_search    = reg_write && (reg_index == INDEX_SEARCH);

  // Slots 0 and 7 always hold the reference, so a midway slot of 0 or 7 is refused.
  assign mid_slot_allowed = (reg_write_data[6:4] != 3'd0) && (reg_write_data[6:4] != 3'd7);

  // CONFIGURATION REGISTERS
  // One gate for all of them: the bare write strobe is shallower than any index decode, and
  // writes are rare enough that finer gates would save nothing. The gates here stay open during
  // reset, so that the registers behind them take their reset values at a clock edge too, since a
  // simulation that starts in reset sees no edge of the reset net.
  lory_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (reg_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_schedule   <= 24'h163088;
      cfg_reference  <= 3'd0;
      cfg_mid_slot   <= 3'd3;
      cfg_frame_gap  <= 16'd256;
      cfg_scale      <= 8'h40;
      cfg_noise_log2 <= 2'd2;
      cfg_floor      <= 8'd0;
      cfg_az_log2    <= 3'd5;
      cfg_beam_shift <= 4'd8;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= reg_write_data[0];
      end
      if (write_schedule) begin
        cfg_schedule <= reg_write_data[23:0];
      end
      if (write_reference) begin
        cfg_reference <= reg_write_data[2:0];
      end
      if (write_reference && mid_slot_allowed) begin
        cfg_mid_slot <= reg_write_data[6:4];
      end
      if (write_frame_gap) begin
        cfg_frame_gap <= reg_write_data[15:0];
      end
      if (write_detect) begin
        cfg_scale      <= reg_write_data[7:0];
        cfg_noise_log2 <= reg_write_data[9:8];
        cfg_floor      <= reg_write_data[23:16];
      end
      if (write_search) begin
        cfg_az_log2    <= reg_write_data[2:0];
        cfg_beam_shift <= reg_write_data[11:8];
      end
    end
  end

  // STICKY STATUS
  // An event in the same cycle as a clear wins, so that no event is lost.
  assign sticky_events = {event_schedule_error,
                          event_saturated,
                          event_frame_abandoned,
                          event_record_overrun,
                          event_overrun,
                          event_marker_error};

  assign sticky_clear = (reg_write && (reg_index == INDEX_STATUS)) ? reg_write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
    end
  end

  // FLOOR REJECTION
  // Sticky like the bits above, and set the same way: a set in the cycle of a clear wins.
  assign floor_rejected_clear = reg_write && (reg_index == INDEX_STATUS) && reg_write_data[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_rejected <= 1'b0;
    end else begin
      floor_rejected <= (floor_rejected && !floor_rejected_clear) || event_floor_rejected;
    end
  end

  // LAST RECORD AND COUNTS
  lory_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_produced || record_dropped || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_record      <= 64'd0;
      records_produced <= 16'd0;
      records_dropped  <= 16'd0;
    end else begin
      if (record_produced) begin
        last_record      <= record;
        records_produced <= records_produced + 16'd1;
      end
      if (record_dropped) begin
        records_dropped <= records_dropped + 16'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (reg_index)
      INDEX_CTRL:      reg_read_data = {31'd0, cfg_enable};
      INDEX_STATUS:    reg_read_data = {21'd0, aoa_valid, post_busy, frame_active, 1'b0, floor_rejected, sticky};
      INDEX_SCHEDULE:  reg_read_data = {8'd0, cfg_schedule};
      INDEX_REFERENCE: reg_read_data = {25'd0, cfg_mid_slot, 1'b0, cfg_reference};
      INDEX_FRAME_GAP: reg_read_data = {16'd0, cfg_frame_gap};
      INDEX_DETECT:    reg_read_data = {8'd0, cfg_floor, 6'd0, cfg_noise_log2, cfg_scale};
      INDEX_SEARCH:    reg_read_data = {20'd0, cfg_beam_shift, 5'd0, cfg_az_log2};
      INDEX_SHIFT0:    reg_read_data = {8'd0, shift_table[23:0]};
      INDEX_SHIFT1:    reg_read_data = {8'd0, shift_table[47:24]};
      INDEX_RECORD_LO: reg_read_data = last_record[31:0];
      INDEX_RECORD_HI: reg_read_data = last_record[63:32];
      INDEX_COUNTS:    reg_read_data = {records_dropped, records_produced};
      // INFO, also for indices 13 to 15, which the slave refuses
      default:         reg_read_data = {24'd0, WINDOW_SIZE};
    endcase
  end

endmodule
