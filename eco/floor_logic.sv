// Logic of STATUS.floor_rejected, built from spare cells on release 1.2's netlist.
module lory_floor_logic (
  input  logic [7:0] power_high,         // tap_power[33:26]
  input  logic       power_low_any,      // OR of tap_power[25:0]
  input  logic [7:0] floor_value,        // post_floor
  input  logic       threshold_early,    // compare cone, first OR input of candidate_above's load
  input  logic       threshold_late,     // compare cone, second OR input
  input  logic       compare_on,         // tap_valid && searching && !flush
  input  logic       noise_compare,      // tap_valid && noise_tap
  input  logic       status_write,
  input  logic       write_bit,          // reg_write_data[6]
  input  logic       status_read,        // reg_index == STATUS
  input  logic       read_other,         // reg_read_data[6] of 1.2
  input  logic       rejected,           // the new register
  output logic       candidate_early,    // new first OR input of candidate_above's load
  output logic       rejected_next,
  output logic       read_bit            // reg_read_data[6]
);

  logic above_floor;
  logic set;

  // The floor compare leaves the cone, whose floor pins are tied low, so the cone gives the
  // threshold compare alone. The floor joins at the early input, off the cone's late path.
  assign above_floor = {power_high, power_low_any} > {floor_value, 1'b0};

  assign candidate_early = threshold_early || !above_floor;
  assign set = compare_on && !noise_compare && !(threshold_early || threshold_late) && !above_floor;
  assign rejected_next = set || (rejected && !(status_write && write_bit));
  assign read_bit = read_other || (status_read && rejected);

endmodule
