// Logic of STATUS.floor_rejected, built from spare cells on release 1.2's netlist.
module lory_floor_logic (
  input  logic [7:0] power_high,         // tap_power[33:26]
  input  logic [3:0] power_low_none,     // NORs that together cover tap_power[25:0]
  input  logic [7:1] floor_high,         // post_floor[7:1]
  input  logic       floor_low_n,        // inverse of post_floor[0]
  input  logic       threshold_early,    // compare cone, first OR input of candidate_above's load
  input  logic       threshold_late,     // compare cone, second OR input
  input  logic       compare_on,         // tap_valid && searching && !flush
  input  logic       noise_compare,      // tap_valid && noise_tap
  input  logic       status_write,
  input  logic       write_bit,          // reg_write_data[6]
  input  logic       status_read_n,      // reg_index != STATUS
  input  logic       read_part,          // one active-low term of reg_read_data[6]
  input  logic       rejected,           // the new register
  output logic       candidate_early,    // new first OR input of candidate_above's load
  output logic       rejected_next,
  output logic       read_part_next      // the same term, with the new bit in it
);

  logic       power_low_any;
  logic [7:0] floor_value;
  logic       above_floor;
  logic       set;

  assign power_low_any = !(&power_low_none);
  assign floor_value = {floor_high, !floor_low_n};

  // The floor compare leaves the cone, whose floor pins are tied low, so the cone gives the
  // threshold compare alone. The floor joins at the early input, off the cone's late path.
  assign above_floor = {power_high, power_low_any} > {floor_value, 1'b0};

  assign candidate_early = threshold_early || !above_floor;
  assign set = compare_on && !noise_compare && !(threshold_early || threshold_late) && !above_floor;
  assign rejected_next = set || (rejected && !(status_write && write_bit));
  assign read_part_next = read_part && (status_read_n || !rejected);

endmodule
