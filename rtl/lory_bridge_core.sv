// Core clock half of the register bridge.
module lory_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,              // AHB reset pin
  input  logic        scan_mode,
  input  logic        scan_en,

  // BRIDGE
  input  logic        bridge_request,
  input  logic [14:2] bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,

  // REGISTER FILE
  output logic        reg_write,
  output logic [3:0]  reg_index,
  output logic [23:0] reg_write_data,
  input  logic [31:0] reg_read_data,

  // SRAM PORT
  output logic        mem_request,
  output logic        mem_write,
  output logic        mem_steer,
  output logic [2:0]  mem_antenna,
  output logic [7:0]  mem_address,
  output logic [31:0] mem_write_data,
  input  logic        mem_done,
  input  logic [31:0] mem_read_data
);

  logic        fabric_ready;
  logic        handshake_rst_n;
  logic        request_sync;
  logic        busy;
  logic        cancelled;
  logic        start;
  logic        finish;
  logic        copy_register;              // access goes to the register file
  logic        copy_steer;
  logic [2:0]  copy_antenna;
  logic [7:0]  copy_address;
  logic        copy_write;
  logic [31:0] copy_data;
  logic        copy_clk;
  logic        read_clk;

  // FABRIC RESET COPY
  // Only the handshake flops take it, and they need no later stage.
  lory_reset_sync u_fabric_reset (
    .clk         (clk),
    .rst_n       (hresetn),
    .scan_mode   (scan_mode),
    .rst_early_n (fabric_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_late_n  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign handshake_rst_n = rst_n & fabric_ready;

  lory_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (bridge_request),
    .q     (request_sync)
  );

  // ACCESS CONTROL
  assign start  = request_sync && !bridge_acknowledge && !busy;
  assign finish = busy && (copy_register || mem_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      if (start) begin
        busy      <= 1'b1;
        cancelled <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (busy && !request_sync) begin
        cancelled <= 1'b1;
      end
    end
  end

  // ACKNOWLEDGE
  // An access whose request fell on the way (AHB reset) completes without acknowledge.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (!request_sync) begin
      bridge_acknowledge <= 1'b0;
    end else if (finish && !cancelled) begin
      bridge_acknowledge <= 1'b1;
    end
  end

  // OWN COPY OF THE TRANSFER
  // Taken once the synchronized request is seen. Later accesses run from it, so that an AHB
  // reset that lets the hclk half capture a new transfer cannot change one in progress.
  lory_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (start) begin
      copy_register <= (bridge_address[14:13] == 2'b00);
      copy_steer    <= bridge_address[14];
      copy_write    <= bridge_write;
      copy_data     <= bridge_write_data;
      if (bridge_address[14]) begin
        copy_antenna <= bridge_address[4:2];
        copy_address <= bridge_address[12:5];
      end else if (bridge_address[13]) begin
        copy_antenna <= bridge_address[12:10];
        copy_address <= bridge_address[9:2];
      end else begin
        copy_antenna <= 3'd0;
        copy_address <= {4'd0, bridge_address[5:2]};
      end
    end
  end

  // REGISTER AND SRAM PORTS
  assign reg_write      = busy && copy_register && copy_write;
  assign reg_index      = copy_address[3:0];
  assign reg_write_data = copy_data[23:0];

  assign mem_request    = busy && !copy_register;
  assign mem_write      = copy_write;
  assign mem_steer      = copy_steer;
  assign mem_antenna    = copy_antenna;
  assign mem_address    = copy_address;
  assign mem_write_data = copy_data;

  // READ DATA HOLDING
  lory_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (finish) begin
      bridge_read_data <= copy_register ? reg_read_data : mem_read_data;
    end
  end

endmodule
