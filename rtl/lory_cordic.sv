// Iterative CORDIC of the drift corrector, one micro-rotation per cycle.
module lory_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               rotate,      // 0 vectoring, 1 rotation
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic        [15:0] angle_in,
  output logic               done,
  output logic               busy,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic        [15:0] angle_out
);

  logic signed [17:0] x_reg;
  logic signed [17:0] y_reg;
  logic        [15:0] z_reg;
  logic        [3:0]  step;
  logic        [3:0]  step_x;                // copies of step for the two shifters
  logic        [3:0]  step_y;
  logic               rotate_reg;

  // QUADRANT PRE-ROTATION
  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;
  logic signed [17:0] x_negated;
  logic signed [17:0] y_negated;
  logic        [1:0]  quadrant;
  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic        [15:0] z_start;

  assign x_wide = {{2{x_in[15]}}, x_in};
  assign y_wide = {{2{y_in[15]}}, y_in};
  assign x_negated = -x_wide;
  assign y_negated = -y_wide;

  // Nearest multiple of 90 degrees; the residual is angle_in[13:0] taken as signed
  assign quadrant = angle_in[15:14] + {1'b0, angle_in[13]};

  always_comb begin
    if (!rotate) begin
      x_start = x_in[15] ? x_negated : x_wide;
      y_start = x_in[15] ? y_negated : y_wide;
      z_start = x_in[15] ? 16'h8000 : 16'h0000;
    end else begin
      z_start = {{2{angle_in[13]}}, angle_in[13:0]};
      case (quadrant)
        2'd0: begin
          x_start = x_wide;
          y_start = y_wide;
        end
        2'd1: begin
          x_start = y_negated;
          y_start = x_wide;
        end
        2'd2: begin
          x_start = x_negated;
          y_start = y_negated;
        end
        default: begin
          x_start = y_wide;
          y_start = x_negated;
        end
      endcase
    end
  end

  // ARC TABLE
  logic [13:0] arc;

  always_comb begin
    case (step)
      4'd0:    arc = 14'd8192;
      4'd1:    arc = 14'd4836;
      4'd2:    arc = 14'd2555;
      4'd3:    arc = 14'd1297;
      4'd4:    arc = 14'd651;
      4'd5:    arc = 14'd326;
      4'd6:    arc = 14'd163;
      4'd7:    arc = 14'd81;
      4'd8:    arc = 14'd41;
      4'd9:    arc = 14'd20;
      4'd10:   arc = 14'd10;
      4'd11:   arc = 14'd5;
      4'd12:   arc = 14'd3;
      4'd13:   arc = 14'd1;
      4'd14:   arc = 14'd1;
      default: arc = 14'd0;
    endcase
  end

  // MICRO-ROTATION
  // The direction is registered with the operands that give it, one copy for each adder, so
  // that the wide add and subtract selects start at a flop.
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic               turn_x;
  logic               turn_y;
  logic               turn_z;
  logic               turn_start;
  logic               turn_next;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic        [15:0] z_next;

  assign x_shifted = x_reg >>> step_x;
  assign y_shifted = y_reg >>> step_y;
  assign x_next = turn_x ? x_reg - y_shifted : x_reg + y_shifted;
  assign y_next = turn_y ? y_reg + x_shifted : y_reg - x_shifted;
  assign z_next = turn_z ? z_reg - {2'b00, arc} : z_reg + {2'b00, arc};

  // Positive for a residual angle at or above zero, or in vectoring for y below zero
  assign turn_start = rotate ? ~z_start[15] : y_start[17];
  assign turn_next = rotate_reg ? ~z_next[15] : y_next[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_reg <= '0;
      y_reg <= '0;
      z_reg <= '0;
      step <= '0;
      step_x <= '0;
      step_y <= '0;
      busy <= 1'b0;
      rotate_reg <= 1'b0;
      turn_x <= 1'b0;
      turn_y <= 1'b0;
      turn_z <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == 4'd15) && !start;
      if (start) begin
        x_reg <= x_start;
        y_reg <= y_start;
        z_reg <= z_start;
        step <= '0;
        step_x <= '0;
        step_y <= '0;
        busy <= 1'b1;
        rotate_reg <= rotate;
        turn_x <= turn_start;
        turn_y <= turn_start;
        turn_z <= turn_start;
      end else if (busy) begin
        x_reg <= x_next;
        y_reg <= y_next;
        z_reg <= z_next;
        step <= step + 4'd1;
        step_x <= step + 4'd1;
        step_y <= step + 4'd1;
        turn_x <= turn_next;
        turn_y <= turn_next;
        turn_z <= turn_next;
        busy <= (step != 4'd15);
      end
    end
  end

  assign x_out = x_reg;
  assign y_out = y_reg;
  assign angle_out = z_reg;

endmodule
