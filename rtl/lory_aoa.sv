// Angle-of-arrival processor: correlation bank, CIR memories, post-processing and AHB registers.
module lory_aoa #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  // hresetn resets the AHB slave directly and reaches the clk half only through its synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */

  // BEATS, SIGNS AND MARKERS
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [1:0]  sts_sign,
  input  logic        seg_start,
  input  logic        seg_end,
  input  logic [2:0]  seg_antenna,
  input  logic [5:0]  seg_offset,

  // AHB-LITE
  // HTRANS[0], HBURST, HPROT and HMASTLOCK change nothing for a slave of single word transfers.
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // ANGLE RECORD
  output logic        aoa_valid,
  output logic [63:0] aoa_record,
  input  logic        aoa_ready,

  // SCAN
  // The chains are stitched after placement, so scan_in is read and scan_out driven only then.
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // RESETS
  logic rst_early_n;                      // SRAM pin registers
  logic rst_core_n;                       // rest of the clk domain

  lory_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_early_n (rst_early_n),
    .rst_late_n  (rst_core_n)
  );

  assign scan_out = 9'd0;

  // INPUT STAGE
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_sign;
  logic        beat_start;
  logic        beat_end;
  logic [2:0]  beat_antenna;
  logic [5:0]  beat_offset;

  lory_input_stage u_input (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .sts_sign     (sts_sign),
    .seg_start    (seg_start),
    .seg_end      (seg_end),
    .seg_antenna  (seg_antenna),
    .seg_offset   (seg_offset),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_sign    (beat_sign),
    .beat_start   (beat_start),
    .beat_end     (beat_end),
    .beat_antenna (beat_antenna),
    .beat_offset  (beat_offset)
  );

  // CONFIGURATION AND STATUS NETS
  logic        reg_write;
  logic        cfg_enable;
  logic [23:0] cfg_schedule;
  logic [2:0]  cfg_reference;
  logic [2:0]  cfg_mid_slot;
  logic [15:0] cfg_frame_gap;
  logic [7:0]  cfg_scale;
  logic [1:0]  cfg_noise_log2;
  logic [7:0]  cfg_floor;
  logic [2:0]  cfg_az_log2;
  logic [3:0]  cfg_beam_shift;
  logic        event_marker_error;
  logic        event_overrun;
  logic        event_frame_abandoned;
  logic        event_saturated;
  logic        event_schedule_error;
  logic        event_record_overrun;
  logic        event_floor_rejected;
  logic        frame_active;
  logic        post_busy;
  logic [47:0] shift_table;
  logic        record_produced;
  logic        record_dropped;
  logic [63:0] record;

  // FRAME CONTROL
  logic        segment_beat;
  logic        segment_first;
  logic        unload_start;
  logic [2:0]  unload_antenna;
  logic [7:0]  unload_base;
  logic        unload_tap_offset;
  logic        unload_done;
  logic [2:0]  unload_shift;
  logic        unload_saturated;
  logic        post_parity;
  logic [2:0]  post_reference;
  logic [2:0]  post_mid_slot;
  logic [17:0] post_slot;
  logic [17:0] post_shift;
  logic [7:0]  post_scale;
  logic [1:0]  post_noise_log2;
  logic [7:0]  post_floor;
  logic [2:0]  post_az_log2;
  logic [3:0]  post_beam_shift;
  logic        post_saturated;
  logic        finder_start;
  logic        mid_ready;
  logic        last_ready;
  logic        post_abort;

  lory_frame_control #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_frame (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .scan_en               (scan_en),
    .beat_valid            (beat_valid),
    .beat_start            (beat_start),
    .beat_end              (beat_end),
    .beat_antenna          (beat_antenna),
    .beat_odd_offset       (beat_offset[0]),
    .cfg_write             (reg_write),
    .cfg_enable            (cfg_enable),
    .cfg_schedule          (cfg_schedule),
    .cfg_reference         (cfg_reference),
    .cfg_mid_slot          (cfg_mid_slot),
    .cfg_frame_gap         (cfg_frame_gap),
    .cfg_scale             (cfg_scale),
    .cfg_noise_log2        (cfg_noise_log2),
    .cfg_floor             (cfg_floor),
    .cfg_az_log2           (cfg_az_log2),
    .cfg_beam_shift        (cfg_beam_shift),
    .segment_beat          (segment_beat),
    .segment_first         (segment_first),
    .unload_start          (unload_start),
    .unload_antenna        (unload_antenna),
    .unload_base           (unload_base),
    .unload_tap_offset     (unload_tap_offset),
    .unload_done           (unload_done),
    .unload_shift          (unload_shift),
    .unload_saturated      (unload_saturated),
    .post_parity           (post_parity),
    .post_reference        (post_reference),
    .post_mid_slot         (post_mid_slot),
    .post_slot             (post_slot),
    .post_shift            (post_shift),
    .post_scale            (post_scale),
    .post_noise_log2       (post_noise_log2),
    .post_floor            (post_floor),
    .post_az_log2          (post_az_log2),
    .post_beam_shift       (post_beam_shift),
    .post_saturated        (post_saturated),
    .finder_start          (finder_start),
    .mid_ready             (mid_ready),
    .last_ready            (last_ready),
    .post_abort            (post_abort),
    .post_busy             (post_busy),
    .event_marker_error    (event_marker_error),
    .event_overrun         (event_overrun),
    .event_frame_abandoned (event_frame_abandoned),
    .event_saturated       (event_saturated),
    .event_schedule_error  (event_schedule_error),
    .frame_active          (frame_active),
    .shift_table           (shift_table)
  );

  // SIGN HISTORY
  logic [WINDOW_TAPS/2:0][3:0] weight_pair;

  lory_sign_history #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_history (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_start  (beat_start),
    .beat_head   (beat_offset[5:1]),
    .beat_sign   (beat_sign),
    .weight_pair (weight_pair)
  );

  // TAP BANK
  logic        bank_read_request;
  logic [5:0]  bank_read_tap;
  logic [21:0] bank_read_value_i;
  logic [21:0] bank_read_value_q;
  logic        bank_read_saturated;

  lory_tap_bank #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .beat_data      (beat_data),
    .weight_pair    (weight_pair),
    .segment_beat   (segment_beat),
    .segment_first  (segment_first),
    .read_request   (bank_read_request),
    .read_tap       (bank_read_tap),
    .read_value_i   (bank_read_value_i),
    .read_value_q   (bank_read_value_q),
    .read_saturated (bank_read_saturated)
  );

  // UNLOAD
  logic        cir_write_enable;
  logic [2:0]  cir_write_antenna;
  logic [7:0]  cir_write_address;
  logic [31:0] cir_write_data;

  lory_unload #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_unload (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .start             (unload_start),
    .start_antenna     (unload_antenna),
    .start_base        (unload_base),
    .start_tap_offset  (unload_tap_offset),
    .read_request      (bank_read_request),
    .read_tap          (bank_read_tap),
    .read_value_i      (bank_read_value_i),
    .read_value_q      (bank_read_value_q),
    .read_saturated    (bank_read_saturated),
    .cir_write_enable  (cir_write_enable),
    .cir_write_antenna (cir_write_antenna),
    .cir_write_address (cir_write_address),
    .cir_write_data    (cir_write_data),
    .done              (unload_done),
    .shift             (unload_shift),
    .saturated         (unload_saturated)
  );

  // MEMORY ACCESS
  logic             cir_read_request;
  logic [2:0]       cir_read_antenna;
  logic [7:0]       cir_read_address;
  logic             cir_read_grant;
  logic [31:0]      cir_read_data;
  logic             cir_read_valid;
  logic             steer_read_request;
  logic [7:0]       steer_read_address;
  logic             steer_read_grant;
  logic [95:0]      steer_read_data;
  logic             mem_request;
  logic             mem_write;
  logic             mem_steer;
  logic [2:0]       mem_antenna;
  logic [7:0]       mem_address;
  logic [31:0]      mem_write_data;
  logic             mem_done;
  logic [31:0]      mem_read_data;
`ifdef LORY_CIR512
  logic [2:0]       cir_sram_enable;
  logic [2:0]       cir_sram_write;
  logic [2:0][8:0]  cir_sram_address;
  logic [31:0]      cir_sram_write_data;
  logic [2:0][31:0] cir_sram_read_data;
`else
  logic [5:0]       cir_sram_enable;
  logic [5:0]       cir_sram_write;
  logic [5:0][7:0]  cir_sram_address;
  logic [31:0]      cir_sram_write_data;
  logic [5:0][31:0] cir_sram_read_data;
`endif
  logic [1:0]       steer_sram_enable;
  logic             steer_sram_write;
  logic [7:0]       steer_sram_address;
  logic [47:0]      steer_sram_write_data;
  logic [2:0]       steer_sram_lane_mask;
  logic [1:0][47:0] steer_sram_read_data;

  lory_memory_access u_mem (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .cir_write_enable      (cir_write_enable),
    .cir_write_antenna     (cir_write_antenna),
    .cir_write_address     (cir_write_address),
    .cir_write_data        (cir_write_data),
    .cir_read_request      (cir_read_request),
    .cir_read_antenna      (cir_read_antenna),
    .cir_read_address      (cir_read_address),
    .cir_read_grant        (cir_read_grant),
    .cir_read_data         (cir_read_data),
    .cir_read_valid        (cir_read_valid),
    .steer_read_request    (steer_read_request),
    .steer_read_address    (steer_read_address),
    .steer_read_grant      (steer_read_grant),
    .steer_read_data       (steer_read_data),
    .mem_request           (mem_request),
    .mem_write             (mem_write),
    .mem_steer             (mem_steer),
    .mem_antenna           (mem_antenna),
    .mem_address           (mem_address),
    .mem_write_data        (mem_write_data),
    .mem_done              (mem_done),
    .mem_read_data         (mem_read_data),
    .cir_sram_enable       (cir_sram_enable),
    .cir_sram_write        (cir_sram_write),
    .cir_sram_address      (cir_sram_address),
    .cir_sram_write_data   (cir_sram_write_data),
    .cir_sram_read_data    (cir_sram_read_data),
    .steer_sram_enable     (steer_sram_enable),
    .steer_sram_write      (steer_sram_write),
    .steer_sram_address    (steer_sram_address),
    .steer_sram_write_data (steer_sram_write_data),
    .steer_sram_lane_mask  (steer_sram_lane_mask),
    .steer_sram_read_data  (steer_sram_read_data)
  );

  // CIR SRAMS
`ifdef LORY_CIR512
  lory_sram_512x32 u_cir01 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[0]),
    .write       (cir_sram_write[0]),
    .address     (cir_sram_address[0]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[0])
  );

  lory_sram_512x32 u_cir23 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[1]),
    .write       (cir_sram_write[1]),
    .address     (cir_sram_address[1]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[1])
  );

  lory_sram_512x32 u_cir45 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[2]),
    .write       (cir_sram_write[2]),
    .address     (cir_sram_address[2]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[2])
  );
`else
  lory_sram_256x32 u_cir0 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[0]),
    .write       (cir_sram_write[0]),
    .address     (cir_sram_address[0]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[0])
  );

  lory_sram_256x32 u_cir1 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[1]),
    .write       (cir_sram_write[1]),
    .address     (cir_sram_address[1]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[1])
  );

  lory_sram_256x32 u_cir2 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[2]),
    .write       (cir_sram_write[2]),
    .address     (cir_sram_address[2]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[2])
  );

  lory_sram_256x32 u_cir3 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[3]),
    .write       (cir_sram_write[3]),
    .address     (cir_sram_address[3]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[3])
  );

  lory_sram_256x32 u_cir4 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[4]),
    .write       (cir_sram_write[4]),
    .address     (cir_sram_address[4]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[4])
  );

  lory_sram_256x32 u_cir5 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (cir_sram_enable[5]),
    .write       (cir_sram_write[5]),
    .address     (cir_sram_address[5]),
    .write_data  (cir_sram_write_data),
    .read_data   (cir_sram_read_data[5])
  );
`endif

  // STEERING SRAMS
  lory_sram_256x48 u_steer0 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (steer_sram_enable[0]),
    .write       (steer_sram_write),
    .address     (steer_sram_address),
    .write_data  (steer_sram_write_data),
    .lane_mask   (steer_sram_lane_mask),
    .read_data   (steer_sram_read_data[0])
  );

  lory_sram_256x48 u_steer1 (
    .clk         (clk),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .enable      (steer_sram_enable[1]),
    .write       (steer_sram_write),
    .address     (steer_sram_address),
    .write_data  (steer_sram_write_data),
    .lane_mask   (steer_sram_lane_mask),
    .read_data   (steer_sram_read_data[1])
  );

  // POST-PROCESSING
  logic         finder_read_request;
  logic [2:0]   finder_read_antenna;
  logic [7:0]   finder_read_address;
  logic         finder_read_grant;
  logic         finder_done;
  logic [7:0]   first_path_tap;
  logic         no_path;
  logic [2:0]   align_shift;
  logic         search_start;
  logic [107:0] phasor_i;
  logic [107:0] phasor_q;
  logic         record_load;
  logic [63:0]  record_value;

  lory_first_path #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_finder (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .finder_start    (finder_start),
    .post_abort      (post_abort),
    .post_parity     (post_parity),
    .post_shift      (post_shift),
    .post_scale      (post_scale),
    .post_noise_log2 (post_noise_log2),
    .post_floor      (post_floor),
    .read_request    (finder_read_request),
    .read_antenna    (finder_read_antenna),
    .read_address    (finder_read_address),
    .read_grant      (finder_read_grant),
    .read_data       (cir_read_data),
    .read_valid      (cir_read_valid),
    .finder_done     (finder_done),
    .first_path_tap  (first_path_tap),
    .no_path         (no_path),
    .align_shift     (align_shift),
    .floor_rejected  (event_floor_rejected)
  );

  lory_drift #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_drift (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .finder_start        (finder_start),
    .mid_ready           (mid_ready),
    .last_ready          (last_ready),
    .post_abort          (post_abort),
    .post_busy           (post_busy),
    .post_parity         (post_parity),
    .post_reference      (post_reference),
    .post_mid_slot       (post_mid_slot),
    .post_slot           (post_slot),
    .post_shift          (post_shift),
    .finder_done         (finder_done),
    .first_path_tap      (first_path_tap),
    .align_shift         (align_shift),
    .finder_read_request (finder_read_request),
    .finder_read_antenna (finder_read_antenna),
    .finder_read_address (finder_read_address),
    .finder_read_grant   (finder_read_grant),
    .cir_read_request    (cir_read_request),
    .cir_read_antenna    (cir_read_antenna),
    .cir_read_address    (cir_read_address),
    .cir_read_grant      (cir_read_grant),
    .cir_read_data       (cir_read_data),
    .cir_read_valid      (cir_read_valid),
    .search_start        (search_start),
    .record_load         (record_load),
    .phasor_i            (phasor_i),
    .phasor_q            (phasor_q)
  );

  lory_steering u_search (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .search_start       (search_start),
    .post_abort         (post_abort),
    .phasor_i           (phasor_i),
    .phasor_q           (phasor_q),
    .post_beam_shift    (post_beam_shift),
    .post_az_log2       (post_az_log2),
    .post_saturated     (post_saturated),
    .first_path_tap     (first_path_tap),
    .no_path            (no_path),
    .align_shift        (align_shift),
    .steer_read_request (steer_read_request),
    .steer_read_address (steer_read_address),
    .steer_read_grant   (steer_read_grant),
    .steer_read_data    (steer_read_data),
    .record_load        (record_load),
    .record_value       (record_value)
  );

  // RECORD OUTPUT
  lory_record u_record (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .record_load          (record_load),
    .record_value         (record_value),
    .aoa_ready            (aoa_ready),
    .aoa_valid            (aoa_valid),
    .aoa_record           (aoa_record),
    .record_produced      (record_produced),
    .record_dropped       (record_dropped),
    .event_record_overrun (event_record_overrun),
    .record               (record)
  );

  // REGISTERS
  logic [3:0]  reg_index;
  logic [23:0] reg_write_data;
  logic [31:0] reg_read_data;

  lory_registers #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_regs (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .scan_en               (scan_en),
    .reg_write             (reg_write),
    .reg_index             (reg_index),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .event_marker_error    (event_marker_error),
    .event_overrun         (event_overrun),
    .event_record_overrun  (event_record_overrun),
    .event_frame_abandoned (event_frame_abandoned),
    .event_saturated       (event_saturated),
    .event_schedule_error  (event_schedule_error),
    .event_floor_rejected  (event_floor_rejected),
    .frame_active          (frame_active),
    .post_busy             (post_busy),
    .aoa_valid             (aoa_valid),
    .shift_table           (shift_table),
    .record_produced       (record_produced),
    .record                (record),
    .record_dropped        (record_dropped),
    .cfg_enable            (cfg_enable),
    .cfg_schedule          (cfg_schedule),
    .cfg_reference         (cfg_reference),
    .cfg_mid_slot          (cfg_mid_slot),
    .cfg_frame_gap         (cfg_frame_gap),
    .cfg_scale             (cfg_scale),
    .cfg_noise_log2        (cfg_noise_log2),
    .cfg_floor             (cfg_floor),
    .cfg_az_log2           (cfg_az_log2),
    .cfg_beam_shift        (cfg_beam_shift)
  );

  // AHB SLAVE AND BRIDGE
  logic        bridge_request;
  logic [14:2] bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;

  lory_ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_transfer       (ahb_trans[1]),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_rdata          (ahb_rdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

  lory_bridge_core u_bridge (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .hresetn            (hresetn),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .reg_write          (reg_write),
    .reg_index          (reg_index),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .mem_request        (mem_request),
    .mem_write          (mem_write),
    .mem_steer          (mem_steer),
    .mem_antenna        (mem_antenna),
    .mem_address        (mem_address),
    .mem_write_data     (mem_write_data),
    .mem_done           (mem_done),
    .mem_read_data      (mem_read_data)
  );

endmodule
