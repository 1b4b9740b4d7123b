// Arbitration of the CIR and steering SRAM ports between unload, post-processing and bridge.
module lory_memory_access (
  input  logic                  clk,
  input  logic                  rst_n,

  // UNLOAD WRITE PORT
  input  logic                  cir_write_enable,
  input  logic [2:0]            cir_write_antenna,
  input  logic [7:0]            cir_write_address,
  input  logic [31:0]           cir_write_data,

  // CIR READ PORT
  input  logic                  cir_read_request,
  input  logic [2:0]            cir_read_antenna,
  input  logic [7:0]            cir_read_address,
  output logic                  cir_read_grant,
  output logic [31:0]           cir_read_data,
  output logic                  cir_read_valid,

  // STEERING READ PORT
  input  logic                  steer_read_request,
  input  logic [7:0]            steer_read_address,
  output logic                  steer_read_grant,
  output logic [95:0]           steer_read_data,

  // BRIDGE PORT
  input  logic                  mem_request,
  input  logic                  mem_write,
  input  logic                  mem_steer,
  input  logic [2:0]            mem_antenna,
  input  logic [7:0]            mem_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           mem_write_data,    // CIR windows are read-only, steering uses 15:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  mem_done,
  output logic [31:0]           mem_read_data,

  // CIR SRAMS
`ifdef LORY_CIR512
  output logic [2:0]            cir_sram_enable,
  output logic [2:0]            cir_sram_write,
  output logic [2:0][8:0]       cir_sram_address,
  output logic [31:0]           cir_sram_write_data,
  input  logic [2:0][31:0]      cir_sram_read_data,
`else
  output logic [5:0]            cir_sram_enable,
  output logic [5:0]            cir_sram_write,
  output logic [5:0][7:0]       cir_sram_address,
  output logic [31:0]           cir_sram_write_data,
  input  logic [5:0][31:0]      cir_sram_read_data,
`endif

  // STEERING SRAMS
  output logic [1:0]            steer_sram_enable,
  output logic                  steer_sram_write,
  output logic [7:0]            steer_sram_address,
  output logic [47:0]           steer_sram_write_data,
  output logic [2:0]            steer_sram_lane_mask,
  input  logic [1:0][47:0]      steer_sram_read_data
);

`ifdef LORY_CIR512
  logic [2:0] unload_hit;
  logic [2:0] post_hit;
  logic [2:0] bridge_hit;
  logic [2:0] bridge_cir_grant;
`else
  logic [5:0] unload_hit;
  logic [5:0] post_hit;
  logic [5:0] bridge_hit;
  logic [5:0] bridge_cir_grant;
`endif
  logic [1:0] bridge_steer_hit;
  logic       bridge_ready;
  logic       bridge_issue;
  logic       bridge_wait_low;             // done, until the bridge drops its request
  logic [2:0] bridge_stage;
  logic [2:0] post_stage;
  logic [2:0] post_antenna [3];
  logic       bridge_steer [3];
  logic [2:0] bridge_antenna [3];
  logic [1:0] lane;
  logic [1:0] done_lane;
  logic [47:0] done_steer_word;

  // Lane of an antenna in its steering word.
  function automatic logic [1:0] lane_of(input logic [2:0] antenna);
    case (antenna)
      3'd1, 3'd4: lane_of = 2'd1;
      3'd2, 3'd5: lane_of = 2'd2;
      default:    lane_of = 2'd0;
    endcase
  endfunction

  // BRIDGE ADMISSION
  // One access per request level: after mem_done the request must fall before the next.
  assign bridge_ready = mem_request && !bridge_wait_low && bridge_stage == 3'b000;

  // CIR ARBITRATION
  // Unload writes are never refused, post-processing reads come next, the bridge takes what is left.
`ifdef LORY_CIR512
  // Antennas 2m and 2m+1 share SRAM m, at words 0 to 255 and 256 to 511. An unload of either
  // antenna holds the macro, so it refuses post-processing reads and bridge accesses of both.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      unload_hit[m]       = cir_write_enable && cir_write_antenna[2:1] == 2'(m);
      post_hit[m]         = cir_read_request && cir_read_antenna[2:1] == 2'(m);
      bridge_hit[m]       = bridge_ready && !mem_steer && mem_antenna[2:1] == 2'(m);
      bridge_cir_grant[m] = bridge_hit[m] && !unload_hit[m] && !post_hit[m];
      cir_sram_enable[m]  = unload_hit[m] || post_hit[m] || bridge_hit[m];
      cir_sram_write[m]   = unload_hit[m];
      if (unload_hit[m]) begin
        cir_sram_address[m] = {cir_write_antenna[0], cir_write_address};
      end else if (post_hit[m]) begin
        cir_sram_address[m] = {cir_read_antenna[0], cir_read_address};
      end else begin
        cir_sram_address[m] = {mem_antenna[0], mem_address};
      end
    end
  end

  assign cir_sram_write_data = cir_write_data;
  assign cir_read_grant      = cir_read_request && !(cir_write_enable && cir_write_antenna[2:1] == cir_read_antenna[2:1]);
`else
  always_comb begin
    for (int a = 0; a < 6; a++) begin
      unload_hit[a]       = cir_write_enable && cir_write_antenna == 3'(a);
      post_hit[a]         = cir_read_request && cir_read_antenna == 3'(a);
      bridge_hit[a]       = bridge_ready && !mem_steer && mem_antenna == 3'(a);
      bridge_cir_grant[a] = bridge_hit[a] && !unload_hit[a] && !post_hit[a];
      cir_sram_enable[a]  = unload_hit[a] || post_hit[a] || bridge_hit[a];
      cir_sram_write[a]   = unload_hit[a];
      if (unload_hit[a]) begin
        cir_sram_address[a] = cir_write_address;
      end else if (post_hit[a]) begin
        cir_sram_address[a] = cir_read_address;
      end else begin
        cir_sram_address[a] = mem_address;
      end
    end
  end

  assign cir_sram_write_data = cir_write_data;
  assign cir_read_grant      = cir_read_request && !(cir_write_enable && cir_write_antenna == cir_read_antenna);
`endif

  // STEERING ARBITRATION
  // Bridge reads and writes of the steering table address one antenna lane.
  assign lane                  = lane_of(mem_antenna);
  assign bridge_steer_hit[0]   = bridge_ready && mem_steer && mem_antenna < 3'd3 && !steer_read_request;
  assign bridge_steer_hit[1]   = bridge_ready && mem_steer && mem_antenna >= 3'd3 && !steer_read_request;
  assign steer_read_grant      = steer_read_request;
  assign steer_sram_enable[0]  = steer_read_request || bridge_steer_hit[0];
  assign steer_sram_enable[1]  = steer_read_request || bridge_steer_hit[1];
  assign steer_sram_write      = !steer_read_request && mem_write;
  assign steer_sram_address    = steer_read_request ? steer_read_address : mem_address;
  assign steer_sram_write_data = {3{mem_write_data[15:0]}};
  assign steer_sram_lane_mask  = 3'b001 << lane;

  assign bridge_issue = (|bridge_cir_grant) || (|bridge_steer_hit);

  // READ RETURN, THREE CYCLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_stage      <= '0;
      bridge_stage    <= '0;
      bridge_wait_low <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        post_antenna[i]   <= '0;
        bridge_steer[i]   <= 1'b0;
        bridge_antenna[i] <= '0;
      end
    end else begin
      post_stage      <= {post_stage[1:0], cir_read_grant};
      bridge_stage    <= {bridge_stage[1:0], bridge_issue};
      post_antenna[0] <= cir_read_antenna;
      post_antenna[1] <= post_antenna[0];
      post_antenna[2] <= post_antenna[1];
      bridge_steer[0] <= mem_steer;
      bridge_steer[1] <= bridge_steer[0];
      bridge_steer[2] <= bridge_steer[1];
      bridge_antenna[0] <= mem_antenna;
      bridge_antenna[1] <= bridge_antenna[0];
      bridge_antenna[2] <= bridge_antenna[1];
      if (bridge_issue) begin
        bridge_wait_low <= 1'b1;
      end else if (!mem_request) begin
        bridge_wait_low <= 1'b0;
      end
    end
  end

  assign cir_read_valid  = post_stage[2];
`ifdef LORY_CIR512
  assign cir_read_data   = cir_sram_read_data[post_antenna[2][2:1]];
`else
  assign cir_read_data   = cir_sram_read_data[post_antenna[2]];
`endif
  assign steer_read_data = {steer_sram_read_data[1], steer_sram_read_data[0]};

  assign mem_done        = bridge_stage[2];
  assign done_lane       = lane_of(bridge_antenna[2]);
  assign done_steer_word = steer_sram_read_data[bridge_antenna[2] >= 3'd3];

  always_comb begin
    if (bridge_steer[2]) begin
      mem_read_data = {16'd0, done_steer_word[16*done_lane+:16]};
    end else begin
`ifdef LORY_CIR512
      mem_read_data = cir_sram_read_data[bridge_antenna[2][2:1]];
`else
      mem_read_data = cir_sram_read_data[bridge_antenna[2]];
`endif
    end
  end

endmodule
