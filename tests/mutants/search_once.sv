// The search gives a record only for a search start that no abort, start or record has followed.
module search_once (
  input  logic         clk,
  input  logic         search_start,
  input  logic         post_abort,
  input  logic [107:0] phasor_i,
  input  logic [107:0] phasor_q,
  input  logic [3:0]   post_beam_shift,
  input  logic [2:0]   post_az_log2,
  input  logic         steer_read_grant,
  input  logic [95:0]  steer_read_data
);

  logic started = 1'b0;
  logic record_load;

  always_ff @(posedge clk)
    started <= 1'b1;

  lory_steering u_search (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .search_start (search_start), .post_abort (post_abort),
    .phasor_i (phasor_i), .phasor_q (phasor_q),
    .post_beam_shift (post_beam_shift), .post_az_log2 (post_az_log2), .post_saturated (1'b0),
    .first_path_tap (8'd0), .no_path (1'b0), .align_shift (3'd0),
    .steer_read_request (), .steer_read_address (), .steer_read_grant (steer_read_grant),
    .steer_read_data (steer_read_data), .record_load (record_load), .record_value ()
  );

  // SEARCH IN PROGRESS
  logic search_open = 1'b0;

  always_ff @(posedge clk) begin
    if (post_abort)
      search_open <= 1'b0;
    else if (search_start)
      search_open <= 1'b1;
    else if (u_search.record_ready)
      search_open <= 1'b0;
  end

  always_comb begin
    if (u_search.record_ready)
      assert (search_open);
  end

`ifndef CLAIM_ONLY
  // INVARIANTS
  // Reads taken and grid points finished since the last flush, and the reads still in the
  // pipeline, one stage apart at the least.
  logic [8:0] issued = 9'd0;
  logic [8:0] results = 9'd0;
  logic [3:0] in_flight;
  logic       flush;
  logic       issue_take;

  assign flush = post_abort || search_start;
  assign issue_take = u_search.steer_read_request && steer_read_grant;
  assign in_flight = 4'(u_search.grant_pipe[0]) + 4'(u_search.grant_pipe[1]) + 4'(u_search.grant_pipe[2])
                   + 4'(u_search.pair_pipe[0]) + 4'(u_search.pair_pipe[1]) + 4'(u_search.pair_pipe[2])
                   + 4'(u_search.product_valid && u_search.product_last) + 4'(u_search.beam_done)
                   + 4'(u_search.word_valid) + 4'(u_search.word_second) + 4'(u_search.square_second)
                   + 4'(u_search.power_valid);

  always_ff @(posedge clk) begin
    if (flush) begin
      issued <= 9'd0;
      results <= 9'd0;
    end else begin
      issued <= issued + 9'(issue_take);
      results <= results + 9'(u_search.power_valid);
    end
  end

  always_comb begin
    if (started) begin
      assert (results + 9'(in_flight) == issued);
      assert (issued <= 9'd256);
      assert (u_search.result_index == results[7:0]);
      if (u_search.issuing)
        assert (u_search.issue_index == issued[7:0] && issued != 9'd256);
      else
        assert (issued == 9'd256 || issued == 9'd0);
      if (u_search.finishing)
        assert (results == 9'd256);
      if (u_search.record_ready)
        assert (results == 9'd256 && !u_search.finishing);
      if (u_search.issuing || in_flight != 4'd0 || u_search.finishing || u_search.record_ready)
        assert (search_open);
    end
  end
`endif

endmodule
