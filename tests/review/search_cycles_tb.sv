`timescale 1ns/1ps

// Cycles of the steering search from its start to the record, and the record, on random phasors
// and coefficients, with the steering SRAMs' three-cycle read path modelled at the unit's port.
module search_cycles_tb;

  localparam int SEARCHES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.3335 clk = ~clk;

  logic         search_start = 1'b0;
  logic [107:0] phasor_i;
  logic [107:0] phasor_q;
  logic [3:0]   beam_shift;
  logic         steer_read_request;
  logic [7:0]   steer_read_address;
  logic [95:0]  steer_read_data;
  logic         record_load;
  logic [63:0]  record_value;

  lory_steering u_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .search_start       (search_start),
    .post_abort         (1'b0),
    .phasor_i           (phasor_i),
    .phasor_q           (phasor_q),
    .post_beam_shift    (beam_shift),
    .post_az_log2       (3'd5),
    .post_saturated     (1'b0),
    .first_path_tap     (8'd9),
    .no_path            (1'b0),
    .align_shift        (3'd2),
    .steer_read_request (steer_read_request),
    .steer_read_address (steer_read_address),
    .steer_read_grant   (steer_read_request),
    .steer_read_data    (steer_read_data),
    .record_load        (record_load),
    .record_value       (record_value)
  );

  // STEERING SRAMS
  // A request in cycle 0 is at the pins after edge 1, the macro reads at edge 2 and the read
  // data register loads at edge 3, as in the wrappers and the memory access.
  logic [95:0] table_words [256];
  logic        pin_valid;
  logic [7:0]  pin_address;
  logic        macro_valid;
  logic [7:0]  macro_address;

  always_ff @(posedge clk) begin
    pin_valid <= steer_read_request;
    pin_address <= steer_read_address;
    macro_valid <= pin_valid;
    macro_address <= pin_address;
    if (macro_valid)
      steer_read_data <= table_words[macro_address];
  end

  // SEARCHES
  longint cycle = 0;
  longint start_cycle;

  always @(posedge clk) cycle++;

  initial begin
    void'($urandom(32'd7));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int search = 0; search < SEARCHES; search++) begin
      for (int g = 0; g < 256; g++)
        table_words[g] = {$urandom, $urandom, $urandom};
      for (int a = 0; a < 6; a++) begin
        phasor_i[18*a +: 18] = 18'($signed(17'($urandom)));
        phasor_q[18*a +: 18] = 18'($signed(17'($urandom)));
      end
      beam_shift = 4'(search + 11);
      repeat (5) @(posedge clk);
      #1 search_start = 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      #1 search_start = 1'b0;
      while (!record_load) begin
        @(posedge clk);
        #1;
      end
      $display("SEARCH CYCLES: search %0d, record %h after %0d cycles", search, record_value,
               cycle - start_cycle);
      @(posedge clk);
    end
    $display("SEARCH CYCLES DONE");
    $finish;
  end

endmodule
