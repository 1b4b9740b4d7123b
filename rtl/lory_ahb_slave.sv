// AHB-Lite slave and the hclk half of the register bridge.
module lory_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,                // core reset pin
  input  logic        scan_mode,

  // AHB-LITE
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic        ahb_transfer,         // HTRANS[1], NONSEQ or SEQ
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // BRIDGE
  output logic        bridge_request,
  output logic [14:2] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [1:0] {
    STATE_OPEN,                           // readyout high, address phase taken here
    STATE_PENDING,                        // accepted, waiting for the previous acknowledge to fall
    STATE_WAIT,                           // request raised
    STATE_ERROR                           // first cycle of the ERROR response
  } state_t;

  state_t      state;
  logic        core_ready;
  logic        handshake_rst_n;
  logic        acknowledge_sync;
  logic        take;
  logic        region_registers;
  logic        region_cir;
  logic        region_steer;
  logic        illegal;
  logic        refuse;
  logic        raise;
  logic        complete;

  // CORE RESET COPY
  // The handshake flops and the refusal of transfers both follow the early output.
  lory_reset_sync u_core_reset (
    .clk         (hclk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_early_n (core_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_late_n  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign handshake_rst_n = hresetn & core_ready;

  lory_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (bridge_acknowledge),
    .q     (acknowledge_sync)
  );

  // ADDRESS DECODE
  // Straight from the address phase inputs into the response registers, so that a wait
  // state or an ERROR starts in the first data phase cycle.
  assign take = ahb_sel && ahb_ready && ahb_transfer;

  assign region_registers = (ahb_addr[15:13] == 3'b000)
                         && (ahb_addr[12:6] == 7'd0)
                         && !(ahb_addr[5] && ahb_addr[4] && (ahb_addr[3] || ahb_addr[2]));
  assign region_cir   = (ahb_addr[15:13] == 3'b001) && !(ahb_addr[12] && ahb_addr[11]);
  assign region_steer = (ahb_addr[15:13] == 3'b010) && !(ahb_addr[4] && ahb_addr[3]);

  assign illegal = (ahb_size != 3'b010)
                || (ahb_addr[1:0] != 2'b00)
                || !(region_registers || region_cir || region_steer)
                || (region_cir && ahb_write);

  assign refuse = illegal || !core_ready;

  // HANDSHAKE STEPS
  // The acknowledge synchronizer and the request flop are held in reset with the core, so
  // neither step needs the core reset copy of its own.
  assign raise    = (state == STATE_PENDING) && !acknowledge_sync;
  assign complete = (state == STATE_WAIT) && acknowledge_sync;

  // TRANSFER STATE AND RESPONSE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state        <= STATE_OPEN;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else begin
      case (state)
        STATE_OPEN: begin
          ahb_readyout <= !take;
          ahb_resp     <= take && refuse;
          if (take && refuse) begin
            state <= STATE_ERROR;
          end else if (take) begin
            state <= STATE_PENDING;
          end
        end
        STATE_PENDING,
        STATE_WAIT: begin
          if (!core_ready) begin
            ahb_resp <= 1'b1;
            state    <= STATE_ERROR;
          end else if (raise) begin
            state <= STATE_WAIT;
          end else if (complete) begin
            ahb_readyout <= 1'b1;
            state        <= STATE_OPEN;
          end
        end
        default: begin
          ahb_readyout <= 1'b1;
          state        <= STATE_OPEN;
        end
      endcase
    end
  end

  // REQUEST
  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bridge_request <= 1'b0;
    end else if (raise) begin
      bridge_request <= 1'b1;
    end else if (complete) begin
      bridge_request <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  // No reset: the clk half copies them only while the request is high.
  always_ff @(posedge hclk) begin
    if ((state == STATE_OPEN) && take) begin
      bridge_address <= ahb_addr[14:2];
      bridge_write   <= ahb_write;
    end
    if (raise) begin
      bridge_write_data <= ahb_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_rdata <= 32'd0;
    end else if (complete) begin
      ahb_rdata <= bridge_read_data;
    end
  end

endmodule
