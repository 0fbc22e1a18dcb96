module wfp_gate_tracker (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_pipe_rst_n,

  input  logic             res_valid,
  input  logic             res_ready,
  input  logic [15:0]      res_fire_id,
  input  logic [15:0]      res_delay,
  input  logic             res_placed,
  input  logic             res_ground_found,
  input  logic [2:0]       res_ground_index,
  input  logic [5:0][15:0] res_mu,

  input  logic [14:0]      cfg_fire_period,
  input  logic [15:0]      cfg_gate_delay,
  input  logic [15:0]      cfg_search_step,
  input  logic [9:0]       cfg_ground_target,
  input  logic [9:0]       cfg_gate_tol,
  input  logic [7:0]       cfg_alpha,
  input  logic [7:0]       cfg_beta,
  input  logic [3:0]       cfg_hold_shots,
  input  logic [3:0]       cfg_miss_limit,

  output logic             trk_done,
  output logic [1:0]       trk_state,
  output logic [15:0]      trk_range,
  output logic [15:0]      trk_velocity,
  output logic [15:0]      trk_next_delay,

  output logic             next_toggle,
  output logic [15:0]      next_fire_id,
  output logic [15:0]      next_delay,
  output logic             next_placed,

  output logic             track_acquired,
  output logic             track_lost
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] ACQUIRE = 2'd1;
  localparam logic [1:0] TRACK = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    MEASURE,
    PREDICT,
    COMPARE,
    WRAP,
    WEIGH,
    BLEND,
    LIMIT,
    UPDATE,
    PLACE,
    START,
    ISSUE,
    FINISH,
    DONE
  } step_t;

  step_t       step;

  // tracker state
  logic [1:0]  state;
  logic [19:0] range_q4;
  logic [15:0] velocity;
  logic [3:0]  hold_count;
  logic [3:0]  miss_count;
  logic [15:0] last_fire;
  logic        last_fire_valid;
  logic [15:0] last_delay;
  logic        last_delay_valid;
  logic        return_flag;

  // per-shot values
  logic [1:0]  steps;
  logic [19:0] measured;
  logic [19:0] predicted;
  logic [20:0] difference;
  logic [19:0] error;
  logic        hit;
  logic [20:0] alpha_term;
  logic [20:0] beta_term;
  logic [21:0] filtered_sum;

  // serial remainder
  logic        remainder_busy;
  logic        sign_step;
  logic        dividend_signed;
  logic [4:0]  remainder_count;
  logic [21:0] dividend;
  logic        dividend_negative;
  logic [19:0] modulus;
  logic [19:0] remainder;
  logic [20:0] remainder_trial;
  logic [20:0] remainder_less;
  logic [19:0] remainder_result;
  logic        remainder_start;
  logic [21:0] remainder_input;
  logic        remainder_input_signed;
  logic [19:0] remainder_modulus;

  logic [19:0] range_modulus;
  logic [18:0] range_half;
  logic [15:0] fire_step;
  logic [1:0]  steps_next;
  logic [15:0] ground_center;
  logic [21:0] measure_input;
  logic [21:0] predict_input;
  logic [21:0] predict_operand;
  logic [17:0] velocity_steps;
  logic [20:0] wrapped;
  logic [7:0]  alpha_gain;
  logic [7:0]  beta_gain;
  logic [2:0]  gain_bit;
  logic [21:0] alpha_sum;
  logic [21:0] beta_sum;
  logic [19:0] filtered_range;
  logic [19:0] range_next;
  logic [15:0] velocity_next;
  logic [21:0] velocity_sum;
  logic [15:0] filtered_velocity;
  logic [21:0] place_sum;
  logic [21:0] place_input;
  logic [15:0] search_start;
  logic [16:0] ascend_delay;
  logic [17:0] return_delay;
  logic        ascend;
  logic        hop;
  logic [21:0] search_operand;
  logic [21:0] place_operand;
  logic        return_hop;
  logic [15:0] issued;

  assign range_modulus = {cfg_fire_period, 5'd0};
  assign range_half = {cfg_fire_period, 4'd0};

  // fire steps since the last shot that was not ignored
  assign fire_step = res_fire_id - last_fire;
  assign steps_next = !last_fire_valid || fire_step == 16'd0 ? 2'd1 : (fire_step > 16'd3 ? 2'd3 : fire_step[1:0]);

  // the ground center is taken into a register in the cycle the results arrive
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      ground_center <= 16'd0;
    end else if (step == IDLE) begin
      ground_center <= res_mu[res_ground_index];
    end
  end

  assign measure_input = {1'b0, res_delay, 5'd0} + {8'd0, ground_center[15:2]};
  assign velocity_steps = steps == 2'd1 ? {{2{velocity[15]}}, velocity} :
                          steps == 2'd2 ? {velocity[15], velocity, 1'b0} :
                          {{2{velocity[15]}}, velocity} + {velocity[15], velocity, 1'b0};
  assign predict_input = {2'd0, range_q4} + {{4{velocity_steps[17]}}, velocity_steps};

  // serial remainder of the magnitude, one bit a cycle after a cycle that takes the sign
  // The measurement is unsigned and can pass 2^21, so its sign step leaves it as it is.
  assign remainder_trial = {remainder, dividend[21]};
  assign remainder_less = remainder_trial - {1'b0, modulus};

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      remainder_busy <= 1'b0;
      sign_step <= 1'b0;
      dividend_signed <= 1'b0;
      remainder_count <= 5'd0;
      dividend <= 22'd0;
      dividend_negative <= 1'b0;
      modulus <= 20'd0;
      remainder <= 20'd0;
    end else if (remainder_start) begin
      remainder_busy <= 1'b1;
      sign_step <= 1'b1;
      dividend_signed <= remainder_input_signed;
      remainder_count <= 5'd21;
      dividend <= remainder_input;
      modulus <= remainder_modulus;
      remainder <= 20'd0;
    end else if (sign_step) begin
      sign_step <= 1'b0;
      dividend <= dividend_signed && dividend[21] ? -dividend : dividend;
      dividend_negative <= dividend_signed && dividend[21];
    end else if (remainder_busy) begin
      dividend <= {dividend[20:0], 1'b0};
      remainder <= remainder_less[20] ? remainder_trial[19:0] : remainder_less[19:0];
      remainder_count <= remainder_count - 5'd1;
      if (remainder_count == 5'd0) begin
        remainder_busy <= 1'b0;
      end
    end
  end

  assign remainder_result = dividend_negative && remainder != 20'd0 ? modulus - remainder : remainder;

  // filter update
  always_comb begin
    wrapped = difference;
    if ($signed(difference) >= $signed({2'b00, range_half})) begin
      wrapped = difference - {1'b0, range_modulus};
    end else if ($signed(difference) < -$signed({2'b00, range_half})) begin
      wrapped = difference + {1'b0, range_modulus};
    end
  end

  // both gain products, one gain bit a cycle with the partial product shifted right, so that
  // the terms hold (gain * error) >>> 8 after eight cycles
  assign alpha_sum = {alpha_term[20], alpha_term} + (alpha_gain[0] ? {{2{error[19]}}, error} : 22'd0);
  assign beta_sum = {beta_term[20], beta_term} + (beta_gain[0] ? {{2{error[19]}}, error} : 22'd0);

  always_comb begin
    filtered_range = filtered_sum[19:0];
    if (filtered_sum[21]) begin
      filtered_range = filtered_sum[19:0] + range_modulus;
    end else if (filtered_sum >= {2'd0, range_modulus}) begin
      filtered_range = filtered_sum[19:0] - range_modulus;
    end
  end

  assign velocity_sum = {{6{velocity[15]}}, velocity} + {beta_term[20], beta_term};

  always_comb begin
    filtered_velocity = velocity_sum[15:0];
    if ($signed(velocity_sum) > 22'sd32767) begin
      filtered_velocity = 16'h7FFF;
    end else if ($signed(velocity_sum) < -22'sd32768) begin
      filtered_velocity = 16'h8000;
    end
  end

  // next gate delay
  assign place_sum = {2'd0, range_q4} + {{5{velocity[15]}}, velocity, 1'b0} - {8'd0, cfg_ground_target, 4'd0};
  assign place_input = {{5{place_sum[21]}}, place_sum[21:5]};

  // search candidates
  // A return hop goes back FIRE_PERIOD - 544 cycles, which keeps its gate at least 512 cycles after
  // the previous one even when a fire interval comes 32 cycles short.
  assign search_start = last_delay_valid ? last_delay : cfg_gate_delay;

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      ascend_delay <= 17'd0;
      return_delay <= 18'd0;
    end else begin
      ascend_delay <= {1'b0, search_start} + {1'b0, cfg_search_step};
      return_delay <= {2'd0, search_start} + 18'd544 - {3'd0, cfg_fire_period};
    end
  end

  assign ascend = !return_flag && ascend_delay < {2'd0, cfg_fire_period};
  assign hop = cfg_fire_period > 15'd544 && !return_delay[17] && return_delay != 18'd0;

  always_comb begin
    search_operand = 22'd0;
    if (ascend) begin
      search_operand = {5'd0, ascend_delay};
    end else if (hop) begin
      search_operand = {5'd0, return_delay[16:0]};
    end
  end

  // remainder operands, registered ahead of the step that starts the remainder
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      predict_operand <= 22'd0;
    end else begin
      predict_operand <= predict_input;
    end
  end

  // next gate operand and search decision
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      place_operand <= 22'd0;
      return_hop <= 1'b0;
    end else if (step == PLACE) begin
      place_operand <= state == SEARCH ? search_operand : place_input;
      return_hop <= state == SEARCH && !ascend && hop;
    end
  end

  // The remainder starts in TAKE when the shot is measured, in MEASURE once the measurement is
  // done, and in START. The start is decoded a cycle ahead, so that it comes from a register.
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      remainder_start <= 1'b0;
    end else begin
      remainder_start <= ((step == IDLE) && res_valid && (state == SEARCH || res_placed))
                         || ((step == MEASURE) && remainder_busy && !sign_step && remainder_count == 5'd0)
                         || (step == PLACE);
    end
  end

  always_comb begin
    remainder_input = measure_input;
    remainder_input_signed = 1'b0;
    remainder_modulus = range_modulus;
    case (step)
      MEASURE: begin
        remainder_input = predict_operand;
        remainder_input_signed = 1'b1;
      end
      START: begin
        remainder_input = place_operand;
        remainder_input_signed = 1'b1;
        remainder_modulus = {5'd0, cfg_fire_period};
      end
      default: begin
      end
    endcase
  end

  assign issued = remainder_result[15:0];

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      step <= IDLE;
      steps <= 2'd1;
      measured <= 20'd0;
      predicted <= 20'd0;
      difference <= 21'd0;
      error <= 20'd0;
      filtered_sum <= 22'd0;
      range_next <= 20'd0;
      velocity_next <= 16'd0;
      hit <= 1'b0;
      alpha_gain <= 8'd0;
      beta_gain <= 8'd0;
      gain_bit <= 3'd0;
      alpha_term <= 21'd0;
      beta_term <= 21'd0;
      trk_done <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (res_valid) begin
            step <= TAKE;
          end
        end
        TAKE: begin
          steps <= steps_next;
          if (state != SEARCH && !res_placed) begin
            step <= PLACE;
          end else begin
            step <= MEASURE;
          end
        end
        MEASURE: begin
          if (!remainder_busy) begin
            measured <= remainder_result;
            step <= PREDICT;
          end
        end
        PREDICT: begin
          if (!remainder_busy) begin
            predicted <= remainder_result;
            step <= COMPARE;
          end
        end
        COMPARE: begin
          difference <= {1'b0, measured} - {1'b0, predicted};
          step <= WRAP;
        end
        WRAP: begin
          error <= wrapped[19:0];
          alpha_gain <= cfg_alpha;
          beta_gain <= cfg_beta;
          gain_bit <= 3'd0;
          alpha_term <= 21'd0;
          beta_term <= 21'd0;
          step <= WEIGH;
        end
        WEIGH: begin
          hit <= res_ground_found && (state == SEARCH || magnitude_of(error) <= {6'd0, cfg_gate_tol, 4'd0});
          alpha_term <= alpha_sum[21:1];
          beta_term <= beta_sum[21:1];
          alpha_gain <= {1'b0, alpha_gain[7:1]};
          beta_gain <= {1'b0, beta_gain[7:1]};
          gain_bit <= gain_bit + 3'd1;
          if (gain_bit == 3'd7) begin
            step <= BLEND;
          end
        end
        BLEND: begin
          filtered_sum <= {2'd0, predicted} + {alpha_term[20], alpha_term};
          step <= LIMIT;
        end
        LIMIT: begin
          range_next <= filtered_range;
          velocity_next <= filtered_velocity;
          step <= UPDATE;
        end
        UPDATE: begin
          step <= PLACE;
        end
        PLACE: begin
          step <= START;
        end
        START: begin
          step <= ISSUE;
        end
        ISSUE: begin
          if (!remainder_busy) begin
            step <= FINISH;
          end
        end
        FINISH: begin
          trk_done <= 1'b1;
          step <= DONE;
        end
        DONE: begin
          if (res_valid && res_ready) begin
            trk_done <= 1'b0;
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  function automatic logic [19:0] magnitude_of(input logic [19:0] value);
    return value[19] ? -value : value;
  endfunction

  // state update after the measurement
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      state <= SEARCH;
      range_q4 <= 20'd0;
      velocity <= 16'd0;
      hold_count <= 4'd0;
      miss_count <= 4'd0;
      last_fire <= 16'd0;
      last_fire_valid <= 1'b0;
      track_acquired <= 1'b0;
      track_lost <= 1'b0;
    end else begin
      track_acquired <= 1'b0;
      track_lost <= 1'b0;
      if (step == UPDATE) begin
        last_fire <= res_fire_id;
        last_fire_valid <= 1'b1;
        case (state)
          ACQUIRE: begin
            if (hit) begin
              range_q4 <= range_next;
              velocity <= velocity_next;
              hold_count <= hold_count + 4'd1;
              if (hold_count + 4'd1 >= cfg_hold_shots) begin
                state <= TRACK;
                miss_count <= 4'd0;
                track_acquired <= 1'b1;
              end
            end else begin
              state <= SEARCH;
            end
          end
          TRACK: begin
            if (hit) begin
              range_q4 <= range_next;
              velocity <= velocity_next;
              miss_count <= 4'd0;
            end else begin
              range_q4 <= predicted;
              miss_count <= miss_count + 4'd1;
              if (miss_count + 4'd1 >= cfg_miss_limit) begin
                state <= SEARCH;
                track_lost <= 1'b1;
              end
            end
          end
          default: begin
            if (hit) begin
              range_q4 <= measured;
              velocity <= 16'd0;
              hold_count <= 4'd1;
              state <= ACQUIRE;
            end
          end
        endcase
      end
    end
  end

  // issued delay, held for the gate timer
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      last_delay <= 16'd0;
      last_delay_valid <= 1'b0;
      return_flag <= 1'b0;
      trk_next_delay <= 16'd0;
    end else if (step == ISSUE && !remainder_busy) begin
      last_delay <= issued;
      last_delay_valid <= 1'b1;
      return_flag <= return_hop;
      trk_next_delay <= issued;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_toggle <= 1'b0;
      next_fire_id <= 16'd0;
      next_delay <= 16'd0;
      next_placed <= 1'b0;
    end else if (step == ISSUE && !remainder_busy) begin
      next_toggle <= !next_toggle;
      next_fire_id <= res_fire_id + 16'd2;
      next_delay <= issued;
      next_placed <= state != SEARCH;
    end
  end

  assign trk_state = state;
  assign trk_range = range_q4[19:4];
  assign trk_velocity = velocity;

endmodule
