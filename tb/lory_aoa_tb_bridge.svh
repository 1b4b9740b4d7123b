  // EDGE LOG
  // Times of the recent clk and hclk edges as the simulator gave them. clk edge n is the one after
  // which cycle holds n. The simulator rounds each half period to its time step, so edge times are
  // read here rather than computed from clk_period_ns.
  localparam int EDGE_LOG = 8192;

  realtime clk_edge_at  [EDGE_LOG];
  realtime hclk_edge_at [EDGE_LOG];
  logic    valid_in_cycle [EDGE_LOG];        // aoa_valid in cycle n
  longint  hclk_edges = 0;
  realtime clk_period_seen = 0.0;
  realtime hclk_period_seen = 0.0;

  always @(posedge clk) begin
    clk_edge_at[(cycle + 1) % EDGE_LOG] = $realtime;
    if (cycle > 0)
      clk_period_seen = $realtime - clk_edge_at[cycle % EDGE_LOG];
  end

  always @(posedge hclk) begin
    if (hclk_edges > 0)
      hclk_period_seen = $realtime - hclk_edge_at[hclk_edges % EDGE_LOG];
    hclk_edges = hclk_edges + 1;
    hclk_edge_at[hclk_edges % EDGE_LOG] = $realtime;
  end

  always @(negedge clk)
    valid_in_cycle[cycle % EDGE_LOG] = (aoa_valid === 1'b1);

  function automatic realtime hclk_last_edge();
    return hclk_edge_at[hclk_edges % EDGE_LOG];
  endfunction

  // Number of the k-th clk edge after time t, or -1 if it has not come yet. An edge at t itself
  // does not count, since a flop on it samples the value from before t.
  function automatic longint clk_edge_after(input realtime t, input int k);
    longint n;
    n = cycle;
    if (n < 1 || clk_edge_at[n % EDGE_LOG] <= t)
      return -1;
    while (n > 1 && n > cycle - EDGE_LOG + 2 && clk_edge_at[(n - 1) % EDGE_LOG] > t)
      n = n - 1;
    n = n + k - 1;
    return (n <= cycle) ? n : -1;
  endfunction

  function automatic realtime hclk_edge_after(input realtime t, input int k);
    longint n;
    n = hclk_edges;
    if (n < 1 || hclk_edge_at[n % EDGE_LOG] <= t)
      return -1.0;
    while (n > 1 && n > hclk_edges - EDGE_LOG + 2 && hclk_edge_at[(n - 1) % EDGE_LOG] > t)
      n = n - 1;
    n = n + k - 1;
    return (n <= hclk_edges) ? hclk_edge_at[n % EDGE_LOG] : -1.0;
  endfunction

  function automatic logic clk_edge_at_time(input realtime t);
    longint n;
    n = clk_edge_after(t, 1);
    return n > 1 && clk_edge_at[(n - 1) % EDGE_LOG] == t;
  endfunction

  function automatic logic hclk_edge_at_time(input realtime t);
    realtime after;
    after = hclk_edge_after(t - 0.001, 1);
    return after == t;
  endfunction

  // BRIDGE ACCESS CYCLE
  // The handshake applied to the edges seen. The request rises at the hclk edge after the address
  // phase, or at the third hclk edge after the clk half dropped the previous acknowledge, which it
  // does at the third clk edge after the previous transfer's last data phase began. The register
  // access is the clk cycle that begins at the third clk edge after the request rises. Its
  // acknowledge rises at the end of that cycle, and ahb_readyout at the third hclk edge after.
  logic    bridge_timing_known = 1'b0;     // no reset since the last handshake
  realtime bridge_closed_at = -1.0;
  int      bridge_timed = 0;
  int      bridge_untimed = 0;
  int      bridge_coincident = 0;
  int      status_valid_checked = 0;
  int      status_valid_edges = 0;

  always @(negedge rst_n or negedge hresetn)
    bridge_timing_known = 1'b0;

  // -1 where an edge that decides the cycle meets an edge of the other clock. A met edge on the
  // closing side can only make the raise earlier, so it decides nothing when the raise is not late.
  function automatic longint bridge_access_cycle(input realtime address_edge, input realtime closed_edge);
    realtime request_edge;
    realtime raise_edge;
    longint  dropped;
    request_edge = hclk_edge_after(address_edge, 1);
    if (closed_edge >= 0.0) begin
      dropped = clk_edge_after(closed_edge, 3);
      if (dropped < 0)
        return -1;
      raise_edge = hclk_edge_after(clk_edge_at[dropped % EDGE_LOG], 3);
      if (raise_edge > request_edge) begin
        if (clk_edge_at_time(closed_edge) || hclk_edge_at_time(clk_edge_at[dropped % EDGE_LOG]))
          return -1;
        request_edge = raise_edge;
      end
    end
    if (request_edge < 0.0 || clk_edge_at_time(request_edge))
      return -1;
    return clk_edge_after(request_edge, 3);
  endfunction

  task automatic bridge_transfer_done(input int i);
    longint  access;
    realtime closing;
    transfer_access[i] = -1;

    // a transfer that the slave answered itself, with no handshake
    if (!transfer_sel[i] || !transfer_trans[i][1] || transfer_resp[i] !== 1'b0 || transfer_waits[i] == 0)
      return;

    // SRAM accesses wait for a free SRAM cycle, so only register accesses are timed
    if (!bridge_timing_known) begin
      bridge_untimed = bridge_untimed + 1;
    end else if (transfer_addr[i] < 16'h2000) begin
      access = bridge_access_cycle(transfer_address_at[i], bridge_closed_at);
      if (access < 0 || hclk_edge_at_time(clk_edge_at[(access + 1) % EDGE_LOG])) begin
        bridge_coincident = bridge_coincident + 1;
      end else begin
        closing = hclk_edge_after(clk_edge_at[(access + 1) % EDGE_LOG], 3);
        checks = checks + 1;
        bridge_timed = bridge_timed + 1;
        if (closing != transfer_closed_at[i])
          fail($sformatf("bridge: %s of %h with its register access in cycle %0d completed at the hclk edge of %0.3f ns, the handshake gives %0.3f ns",
                         transfer_write[i] ? "write" : "read", transfer_addr[i], access, transfer_closed_at[i], closing));
        else
          transfer_access[i] = access;
      end
`ifdef LORY_CIR512
    end else if (!transfer_write[i] && transfer_addr[i] < 16'h3800) begin
      cir_read_timed(i);
`endif
    end
    bridge_closed_at = transfer_closed_at[i];
    bridge_timing_known = 1'b1;

    // STATUS.aoa_valid is the port in the access cycle
    if (transfer_access[i] >= 0 && !transfer_write[i] && transfer_addr[i] == STATUS) begin
      access = transfer_access[i];
      checks = checks + 1;
      status_valid_checked = status_valid_checked + 1;
      if (valid_in_cycle[(access - 1) % EDGE_LOG] != valid_in_cycle[access % EDGE_LOG]
          || valid_in_cycle[(access + 1) % EDGE_LOG] != valid_in_cycle[access % EDGE_LOG])
        status_valid_edges = status_valid_edges + 1;
      if (transfer_rdata[i][10] !== valid_in_cycle[access % EDGE_LOG])
        fail($sformatf("STATUS reads %h with its access in cycle %0d: aoa_valid %b, the port was %b", transfer_rdata[i],
                       access, transfer_rdata[i][10], valid_in_cycle[access % EDGE_LOG]));
    end
  endtask

  task automatic bridge_report();
    $display("bridge: %0d register transfers timed, %0d untimed after a reset, %0d at meeting edges; %0d STATUS reads compared for aoa_valid, %0d of them next to an edge of aoa_valid; clk period seen %0.3f ns",
             bridge_timed, bridge_untimed, bridge_coincident, status_valid_checked, status_valid_edges, clk_period_seen);
  endtask

  // AIMED TRANSFER
  // The next hclk edge, at least one hclk cycle ahead, whose register access would fall in cycle
  // `earliest` or later, for a transfer after an idle bus. An edge is passed over where the request
  // edge or the end of the access cycle comes within 5% of a clk period of an edge of the other
  // clock. Future edges are extrapolated from the last ones seen and the periods seen.
  task automatic aim_transfer(input longint earliest, output realtime address_edge, output longint access);
    realtime last_clk;
    realtime request_edge;
    realtime access_end;
    realtime offset;
    realtime clear_of_hclk;
    longint  first_after;
    last_clk = clk_edge_at[cycle % EDGE_LOG];
    address_edge = hclk_last_edge() + 2.0 * hclk_period_seen;
    forever begin
      request_edge = address_edge + hclk_period_seen;
      first_after = cycle + longint'($floor((request_edge - last_clk) / clk_period_seen)) + 1;
      offset = request_edge - (last_clk + real'(first_after - 1 - cycle) * clk_period_seen);
      access_end = last_clk + real'(first_after + 3 - cycle) * clk_period_seen;
      clear_of_hclk = (access_end - address_edge) - hclk_period_seen * $floor((access_end - address_edge) / hclk_period_seen);
      if (offset > 0.05 * clk_period_seen && offset < 0.95 * clk_period_seen
          && clear_of_hclk > 0.05 * clk_period_seen && clear_of_hclk < hclk_period_seen - 0.05 * clk_period_seen
          && first_after + 2 >= earliest)
        break;
      address_edge = address_edge + hclk_period_seen;
    end
    access = first_after + 2;
  endtask

  // Drives one STATUS transfer so that its address phase is sampled at address_edge.
  task automatic aimed_status_transfer(input logic write, input realtime address_edge);
    #(address_edge - hclk_period_seen + DRIVE_DELAY_NS - $realtime);
    transfers_clear();
    if (write)
      transfer_push_write(STATUS, FLOOR_REJECTED);
    else
      transfer_push_read(STATUS);
    bus_run(1'b1);
    checks = checks + 1;
    if (transfer_resp[0] !== 1'b0 || bus_aborted)
      fail($sformatf("STATUS %s aimed at the hclk edge of %0.3f ns: ERROR", write ? "write" : "read", address_edge));
  endtask
