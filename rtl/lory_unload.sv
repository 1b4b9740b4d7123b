// Window normalization: shift search over the window, then rounded writes to the CIR SRAM.
module lory_unload #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SEGMENT END, PRE-SUM STAGE
  input  logic        start,
  input  logic [2:0]  start_antenna,
  input  logic [7:0]  start_base,         // frame parity * 128 + visit * WINDOW_TAPS
  input  logic        start_tap_offset,   // window tap 0 is physical tap offset mod 2

  // BANK READ PORT
  output logic        read_request,
  output logic [5:0]  read_tap,
  input  logic [21:0] read_value_i,
  input  logic [21:0] read_value_q,
  input  logic        read_saturated,

  // SRAM WRITE PORT
  output logic        cir_write_enable,
  output logic [2:0]  cir_write_antenna,
  output logic [7:0]  cir_write_address,
  output logic [31:0] cir_write_data,

  // RESULT
  output logic        done,               // with the last write
  output logic [2:0]  shift,
  output logic        saturated
);

  localparam int LAST = WINDOW_TAPS - 1;

  logic       armed;                      // bank holds the final values from the next cycle
  logic [2:0] antenna;
  logic [7:0] base;
  logic       tap_offset;
  logic [5:0] read_index;
  logic       read_pass;                  // 0 finds the shift, 1 writes
  logic       read_last;
  logic       tag_valid [2];
  logic       tag_pass  [2];
  logic [5:0] tag_index [2];
  logic [6:0] shift_needed;               // thermometer, bit s set when shift s is too small
  logic       search_value;
  logic       write_value;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic        unload_clk;

  // Bit s is set when the value rounded at shift s does not fit 16 bits.
  function automatic logic [6:0] too_small(input logic [21:0] value);
    logic signed [22:0] extended;
    logic signed [22:0] low;
    logic signed [22:0] high;
    extended = 23'($signed(value));
    for (int s = 0; s < 7; s++) begin
      if (s == 0) begin
        low  = -23'sd32768;
        high = 23'sd32767;
      end else begin
        low  = -(23'sd1 <<< (15 + s)) - (23'sd1 <<< (s - 1));
        high = (23'sd1 <<< (15 + s)) - (23'sd1 <<< (s - 1)) - 23'sd1;
      end
      too_small[s] = (extended < low) || (extended > high);
    end
  endfunction

  // Round half up: floor(value / 2^s) plus the bit below the cut.
  function automatic logic [15:0] round_shift(input logic [21:0] value, input logic [2:0] amount);
    logic [15:0] shifted;
    logic        half;
    shifted = 16'($signed(value) >>> amount);
    half    = (amount != 3'd0) && value[5'(amount) - 5'd1];
    round_shift = shifted + 16'(half);
  endfunction

  // UNLOAD CLOCK
  // Every register here settles two cycles after the last read at the latest, and the write
  // stage one cycle later, so the clock runs from the start to the last write. It also runs during
  // reset, so that a simulation that starts in reset still resets the registers.
  lory_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || armed || read_request || tag_valid[0] || tag_valid[1] || cir_write_enable
                  || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unload_clk)
  );

  // START
  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      antenna    <= '0;
      base       <= '0;
      tap_offset <= 1'b0;
    end else begin
      armed <= start;
      if (start) begin
        antenna    <= start_antenna;
        base       <= start_base;
        tap_offset <= start_tap_offset;
      end
    end
  end

  // READ SEQUENCE
  // Both passes read window taps 0 to WINDOW_TAPS - 1, one a cycle, back to back.
  assign read_last = read_index == 6'(LAST);

  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_pass    <= 1'b0;
      read_index   <= '0;
      read_tap     <= '0;
    end else if (armed) begin
      read_request <= 1'b1;
      read_pass    <= 1'b0;
      read_index   <= '0;
      read_tap     <= {5'd0, tap_offset};
    end else if (read_request) begin
      if (read_last) begin
        read_request <= !read_pass;
        read_pass    <= 1'b1;
        read_index   <= '0;
        read_tap     <= {5'd0, tap_offset};
      end else begin
        read_index <= read_index + 6'd1;
        read_tap   <= read_tap + 6'd1;
      end
    end
  end

  // Tags follow the bank's two-cycle read latency.
  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_pass[0]  <= 1'b0;
      tag_pass[1]  <= 1'b0;
      tag_index[0] <= '0;
      tag_index[1] <= '0;
    end else begin
      tag_valid[0] <= read_request;
      tag_valid[1] <= tag_valid[0];
      tag_pass[0]  <= read_pass;
      tag_pass[1]  <= tag_pass[0];
      tag_index[0] <= read_index;
      tag_index[1] <= tag_index[0];
    end
  end

  assign search_value = tag_valid[1] && !tag_pass[1];
  assign write_value  = tag_valid[1] && tag_pass[1];

  // SHIFT SEARCH
  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_needed <= '0;
      saturated    <= 1'b0;
    end else if (armed) begin
      shift_needed <= '0;
      saturated    <= 1'b0;
    end else if (search_value) begin
      shift_needed <= shift_needed | too_small(read_value_i) | too_small(read_value_q);
      saturated    <= saturated || read_saturated;
    end
  end

  always_comb begin
    shift = 3'd0;
    for (int s = 0; s < 7; s++) begin
      if (shift_needed[s]) begin
        shift = 3'(s + 1);
      end
    end
  end

  // ROUNDING AND WRITE
  assign rounded_i = round_shift(read_value_i, shift);
  assign rounded_q = round_shift(read_value_q, shift);

  always_ff @(posedge unload_clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_write_enable  <= 1'b0;
      cir_write_antenna <= '0;
      cir_write_address <= '0;
      cir_write_data    <= '0;
      done              <= 1'b0;
    end else begin
      cir_write_enable  <= write_value;
      cir_write_antenna <= antenna;
      cir_write_address <= base + 8'(tag_index[1]);
      cir_write_data    <= {rounded_i, rounded_q};
      done              <= write_value && tag_index[1] == 6'(LAST);
    end
  end

endmodule
