// Drift corrector: reference phases, interpolated slot phases and the six corrected phasors.
module lory_drift #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         finder_start,
  input  logic         mid_ready,
  input  logic         last_ready,
  input  logic         post_abort,
  output logic         post_busy,
  input  logic         post_parity,
  input  logic [2:0]   post_reference,
  input  logic [2:0]   post_mid_slot,
  input  logic [17:0]  post_slot,
  input  logic [17:0]  post_shift,
  input  logic         finder_done,
  input  logic [7:0]   first_path_tap,
  input  logic [2:0]   align_shift,
  input  logic         finder_read_request,
  input  logic [2:0]   finder_read_antenna,
  input  logic [7:0]   finder_read_address,
  output logic         finder_read_grant,
  output logic         cir_read_request,
  output logic [2:0]   cir_read_antenna,
  output logic [7:0]   cir_read_address,
  input  logic         cir_read_grant,
  input  logic [31:0]  cir_read_data,
  input  logic         cir_read_valid,
  output logic         search_start,
  input  logic         record_load,
  output logic [107:0] phasor_i,
  output logic [107:0] phasor_q
);

  typedef enum logic [3:0] {
    IDLE,
    FIND,
    WAIT_MID,
    READ,
    THETA_ZERO,
    SCALE,
    ROTATE,
    WAIT_LAST,
    SEARCH
  } state_t;

  typedef enum logic [1:0] {
    PREPARE_ADVANCE,
    PREPARE_SELECT,
    PREPARE_READY,
    PREPARE_NONE
  } prepare_t;

  state_t state;
  logic   phase_b;

  // Decodes of the state, loaded with it, so that the CORDIC operand selects start at a flop
  logic   operand_read;                 // READ
  logic   operand_theta;                // THETA_ZERO
  logic   operand_rotate;               // ROTATE
  logic   operand_phasor;               // THETA_ZERO or ROTATE

  // TRIGGERS ON THE FREE CLOCK
  logic mid_seen;
  logic last_seen;
  logic mid_take;
  logic last_take;

  assign mid_take = (state == WAIT_MID) && mid_seen && !finder_start && !post_abort;
  assign last_take = (state == WAIT_LAST) && last_seen && !finder_start && !post_abort;

  // Slot m can be unloaded while the post-processing clock is stopped, so the pulses are caught here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_busy <= 1'b0;
      mid_seen <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      if (post_abort) begin
        post_busy <= 1'b0;
      end else if (finder_start) begin
        post_busy <= 1'b1;
      end else if (record_load) begin
        post_busy <= 1'b0;
      end

      if (post_abort) begin
        mid_seen <= 1'b0;
      end else if (mid_ready) begin
        mid_seen <= 1'b1;
      end else if (mid_take) begin
        mid_seen <= 1'b0;
      end

      if (post_abort || finder_start) begin
        last_seen <= 1'b0;
      end else if (last_ready) begin
        last_seen <= 1'b1;
      end else if (last_take) begin
        last_seen <= 1'b0;
      end
    end
  end

  // CIR READS
  localparam logic [6:0] VISIT_STRIDE = 7'(WINDOW_TAPS);

  logic       drift_request;
  logic       drift_take;
  logic [2:0] issue_index;
  logic [2:0] return_index;
  logic [2:0] read_count;
  logic [2:0] issue_antenna;
  logic [6:0] visit_offset;
  logic [2:0] grant_pipe;
  logic       word_arrives;
  logic       reads_complete;

  // Phase A reads the reference's visit 1 first and then the six visit-0 words, phase B visit 2 only
  assign read_count = phase_b ? 3'd1 : 3'd7;
  assign drift_request = (state == READ) && (issue_index != read_count);
  assign issue_antenna = (issue_index == 3'd0) ? post_reference : issue_index - 3'd1;

  always_comb begin
    if (issue_index != 3'd0) begin
      visit_offset = 7'd0;
    end else if (phase_b) begin
      visit_offset = {VISIT_STRIDE[5:0], 1'b0};
    end else begin
      visit_offset = VISIT_STRIDE;
    end
  end

  // Parity half plus visit plus tap; the sum stays below 128
  logic [7:0] read_address;

  assign read_address = {post_parity, 7'd0} + first_path_tap + {1'b0, visit_offset};
  assign cir_read_request = drift_request || finder_read_request;
  assign cir_read_antenna = drift_request ? issue_antenna : finder_read_antenna;
  assign cir_read_address = drift_request ? read_address : finder_read_address;
  assign finder_read_grant = cir_read_grant && !drift_request;
  assign drift_take = drift_request && cir_read_grant;
  assign word_arrives = grant_pipe[2] && cir_read_valid;
  assign reads_complete = (return_index == read_count);

  // SLOT OWNER AND ALIGNMENT
  logic [2:0]         slot;
  logic [2:0]         slot_owner;
  logic [2:0]         next_antenna;
  logic [2:0]         next_align;
  logic [15:0]        next_angle;
  logic [2:0]         rotate_antenna;
  logic [2:0]         owner_shift;
  logic signed [15:0] selected_x;
  logic signed [15:0] selected_y;

  always_comb begin
    slot_owner = post_reference;
    for (int a = 0; a < 6; a++) begin
      if (post_slot[3*a +: 3] == slot) begin
        slot_owner = 3'(a);
      end
    end
  end

  // One phasor mux serves the theta_0 vectoring and the rotations
  always_comb begin
    case (next_antenna)
      3'd0: begin
        selected_x = phasor_i[0 +: 16];
        selected_y = phasor_q[0 +: 16];
      end
      3'd1: begin
        selected_x = phasor_i[18 +: 16];
        selected_y = phasor_q[18 +: 16];
      end
      3'd2: begin
        selected_x = phasor_i[36 +: 16];
        selected_y = phasor_q[36 +: 16];
      end
      3'd3: begin
        selected_x = phasor_i[54 +: 16];
        selected_y = phasor_q[54 +: 16];
      end
      3'd4: begin
        selected_x = phasor_i[72 +: 16];
        selected_y = phasor_q[72 +: 16];
      end
      default: begin
        selected_x = phasor_i[90 +: 16];
        selected_y = phasor_q[90 +: 16];
      end
    endcase
  end

  // Frame shift of the slot's owner
  always_comb begin
    case (slot_owner)
      3'd0:    owner_shift = post_shift[2:0];
      3'd1:    owner_shift = post_shift[5:3];
      3'd2:    owner_shift = post_shift[8:6];
      3'd3:    owner_shift = post_shift[11:9];
      3'd4:    owner_shift = post_shift[14:12];
      default: owner_shift = post_shift[17:15];
    endcase
  end

  // INTERPOLATION
  logic [2:0]  span;
  logic [17:0] reciprocal;
  logic        last_slot;

  assign span = phase_b ? 3'd7 - post_mid_slot : post_mid_slot;

  always_comb begin
    case (span)
      3'd1:    reciprocal = 18'd65536;
      3'd2:    reciprocal = 18'd32768;
      3'd3:    reciprocal = 18'd21845;
      3'd4:    reciprocal = 18'd16384;
      3'd5:    reciprocal = 18'd13107;
      default: reciprocal = 18'd10923;
    endcase
  end

  assign last_slot = phase_b ? (slot == 3'd6) : (slot + 3'd1 == post_mid_slot);

  // CORDIC
  prepare_t           prepare;
  logic               rotate_running;
  logic               rotate_start;
  logic               theta_zero_start;
  logic               cordic_start;
  logic               cordic_rotate;
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic signed [15:0] aligned_x;
  logic signed [15:0] aligned_y;
  logic               cordic_done;
  logic signed [17:0] cordic_x_out;
  logic signed [17:0] cordic_y_out;
  logic        [15:0] cordic_angle_out;

  // A rotation starts in the cycle that the previous one delivers its result
  assign rotate_start = operand_rotate && (prepare == PREPARE_READY) && (!rotate_running || cordic_done);

  assign cordic_start = (operand_read && word_arrives && (return_index == 3'd0))
                     || (operand_theta && theta_zero_start) || rotate_start;
  assign cordic_rotate = operand_rotate;

  // A rotation takes its phasor aligned to the frame shift
  assign aligned_x = selected_x >>> next_align;
  assign aligned_y = selected_y >>> next_align;
  assign cordic_x = operand_phasor ? aligned_x : cir_read_data[31:16];
  assign cordic_y = operand_phasor ? aligned_y : cir_read_data[15:0];

  // DRIFT CLOCK
  // The clock runs during reset, in the working states, for each step out of a waiting state,
  // and until the CORDIC and the start pulses have settled, which can outlast an abort.
  logic drift_clk;
  logic drift_active;
  logic cordic_busy;
  logic working;

  assign working = (state == READ) || (state == THETA_ZERO) || (state == SCALE) || (state == ROTATE);
  assign drift_active = !rst_n || finder_start || post_abort || finder_done || mid_take || last_take
                     || record_load || working || theta_zero_start || search_start || (|grant_pipe)
                     || cordic_busy || cordic_done;

  lory_clock_gate u_gate (
    .clk         (clk),
    .enable      (drift_active),
    .test_enable (scan_en),
    .gated_clk   (drift_clk)
  );

  lory_cordic u_cordic (
    .clk       (drift_clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .rotate    (cordic_rotate),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .angle_in  (next_angle),
    .done      (cordic_done),
    .busy      (cordic_busy),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .angle_out (cordic_angle_out)
  );

  // SEQUENCE
  logic [15:0] theta;
  logic [15:0] drift_first;
  logic [15:0] multiplicand;
  logic [31:0] multiplicand_wide;
  logic [31:0] product;
  logic [3:0]  multiply_step;
  logic [17:0] reciprocal_bits;         // reciprocal, shifted up two bits a step
  logic [1:0]  reciprocal_pair;
  logic [31:0] phase_sum;
  logic [15:0] angle_base;
  logic        theta_ready;

  assign multiplicand_wide = {{16{multiplicand[15]}}, multiplicand};

  assign reciprocal_pair = reciprocal_bits[17:16];

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      operand_read <= 1'b0;
      operand_theta <= 1'b0;
      operand_rotate <= 1'b0;
      operand_phasor <= 1'b0;
      phase_b <= 1'b0;
      prepare <= PREPARE_NONE;
      issue_index <= '0;
      return_index <= '0;
      grant_pipe <= '0;
      phasor_i <= '0;
      phasor_q <= '0;
      slot <= '0;
      next_antenna <= '0;
      next_align <= '0;
      next_angle <= '0;
      rotate_antenna <= '0;
      rotate_running <= 1'b0;
      theta_zero_start <= 1'b0;
      theta_ready <= 1'b0;
      theta <= '0;
      drift_first <= '0;
      multiplicand <= '0;
      product <= '0;
      multiply_step <= '0;
      reciprocal_bits <= '0;
      phase_sum <= '0;
      angle_base <= '0;
      search_start <= 1'b0;
    end else begin
      theta_zero_start <= 1'b0;
      search_start <= 1'b0;
      grant_pipe <= {grant_pipe[1:0], drift_take};

      // Returned words
      if (word_arrives && state == READ) begin
        return_index <= return_index + 3'd1;
        for (int a = 0; a < 6; a++) begin
          if (return_index == 3'(a + 1)) begin
            phasor_i[18*a +: 18] <= {{2{cir_read_data[31]}}, cir_read_data[31:16]};
            phasor_q[18*a +: 18] <= {{2{cir_read_data[15]}}, cir_read_data[15:0]};
          end
        end
      end

      if (drift_take) begin
        issue_index <= issue_index + 3'd1;
      end

      // Vectoring of visit 1 or 2, started by the first returned word
      if (state == READ && cordic_done) begin
        theta_ready <= 1'b1;
        if (phase_b) begin
          multiplicand <= cordic_angle_out - theta;
        end else begin
          theta <= cordic_angle_out;
        end
      end

      // Rotation results
      if (state == ROTATE && cordic_done) begin
        for (int a = 0; a < 6; a++) begin
          if (rotate_antenna == 3'(a)) begin
            phasor_i[18*a +: 18] <= cordic_x_out;
            phasor_q[18*a +: 18] <= cordic_y_out;
          end
        end
        rotate_running <= 1'b0;
      end
      if (rotate_start) begin
        rotate_running <= 1'b1;
        rotate_antenna <= next_antenna;
      end

      if (post_abort || finder_start) begin
        operand_read <= 1'b0;
        operand_theta <= 1'b0;
        operand_rotate <= 1'b0;
        operand_phasor <= 1'b0;
      end

      if (post_abort) begin
        state <= IDLE;
        grant_pipe <= '0;
        rotate_running <= 1'b0;
      end else if (finder_start) begin
        state <= FIND;
        grant_pipe <= '0;
        rotate_running <= 1'b0;
      end else begin
        case (state)
          FIND: begin
            if (finder_done) begin
              state <= WAIT_MID;
            end
          end

          WAIT_MID: begin
            if (mid_seen) begin
              state <= READ;
              operand_read <= 1'b1;
              phase_b <= 1'b0;
              issue_index <= '0;
              return_index <= '0;
              theta_ready <= 1'b0;
            end
          end

          WAIT_LAST: begin
            if (last_seen) begin
              state <= READ;
              operand_read <= 1'b1;
              phase_b <= 1'b1;
              issue_index <= '0;
              return_index <= '0;
              theta_ready <= 1'b0;
            end
          end

          READ: begin
            if (reads_complete && (theta_ready || cordic_done)) begin
              product <= '0;
              multiply_step <= 4'd8;
              reciprocal_bits <= reciprocal;
              operand_read <= 1'b0;
              if (phase_b) begin
                state <= SCALE;
              end else begin
                state <= THETA_ZERO;
                operand_theta <= 1'b1;
                operand_phasor <= 1'b1;
                // theta_0 takes the reference's raw word, unaligned
                next_antenna <= post_reference;
                next_align <= 3'd0;
                theta_zero_start <= 1'b1;
              end
            end
          end

          // theta_1 is kept for phase B
          THETA_ZERO: begin
            if (cordic_done) begin
              state <= SCALE;
              operand_theta <= 1'b0;
              operand_phasor <= 1'b0;
              multiplicand <= theta - cordic_angle_out;
              drift_first <= theta - cordic_angle_out;
            end
          end

          // Slope times the reciprocal table entry, two bits a step, most significant first
          SCALE: begin
            product <= {product[29:0], 2'b00}
                     + (reciprocal_pair[1] ? {multiplicand_wide[30:0], 1'b0} : 32'd0)
                     + (reciprocal_pair[0] ? multiplicand_wide : 32'd0);
            multiply_step <= multiply_step - 4'd1;
            reciprocal_bits <= {reciprocal_bits[15:0], 2'b00};
            if (multiply_step == 4'd0) begin
              state <= ROTATE;
              operand_rotate <= 1'b1;
              operand_phasor <= 1'b1;
              phase_sum <= 32'h0000_8000;
              if (phase_b) begin
                slot <= post_mid_slot;
                angle_base <= 16'd0 - drift_first;
                prepare <= PREPARE_ADVANCE;
              end else begin
                slot <= 3'd0;
                angle_base <= 16'd0;
                prepare <= PREPARE_SELECT;
              end
            end
          end

          // The next slot is prepared while the current rotation runs
          ROTATE: begin
            case (prepare)
              PREPARE_ADVANCE: begin
                if (last_slot) begin
                  prepare <= PREPARE_NONE;
                end else begin
                  slot <= slot + 3'd1;
                  phase_sum <= phase_sum + product;
                  prepare <= PREPARE_SELECT;
                end
              end
              PREPARE_SELECT: begin
                next_antenna <= slot_owner;
                next_align <= align_shift - owner_shift;
                next_angle <= angle_base - phase_sum[31:16];
                prepare <= PREPARE_READY;
              end
              PREPARE_READY: begin
                if (rotate_start) begin
                  prepare <= PREPARE_ADVANCE;
                end
              end
              default: begin
                if (!rotate_running) begin
                  operand_rotate <= 1'b0;
                  operand_phasor <= 1'b0;
                  if (phase_b) begin
                    state <= SEARCH;
                    search_start <= 1'b1;
                  end else begin
                    state <= WAIT_LAST;
                  end
                end
              end
            endcase
          end

          SEARCH: begin
            if (record_load) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
