module wfp_gate_timer (
  input  logic        dig_clk,
  input  logic        dig_rst_n,
  input  logic        dig_pipe_rst_n,

  input  logic        laser_fire,

  input  logic        cfg_toggle,
  input  logic        cfg_enable,
  input  logic        cfg_track,
  input  logic [15:0] cfg_gate_delay,
  input  logic [7:0]  cfg_dig_latency,

  input  logic        next_toggle,
  input  logic [15:0] next_fire_id,
  input  logic [15:0] next_delay,
  input  logic        next_placed,

  output logic        dig_gate_out,
  output logic        window_open,
  output logic [15:0] window_fire_id,
  output logic [15:0] window_delay,
  output logic        window_placed,
  output logic        window_late,
  output logic [15:0] window_skip_count,
  output logic [7:0]  dig_latency
);

  // gate slot A is the older pending gate, slot B the newer one
  logic        slot_a_valid;
  logic [16:0] slot_a_remaining;
  logic        slot_a_zero;
  logic        slot_a_two;
  logic [15:0] slot_a_fire_id;
  logic [15:0] slot_a_delay;
  logic        slot_a_placed;
  logic        slot_a_late;
  logic [15:0] slot_a_skip_count;
  logic        slot_b_valid;
  logic [16:0] slot_b_remaining;
  logic [15:0] slot_b_fire_id;
  logic [15:0] slot_b_delay;
  logic        slot_b_placed;
  logic        slot_b_late;
  logic [15:0] slot_b_skip_count;

  logic        fire_level;
  logic        fire_previous;
  logic        fire_detect;
  logic [15:0] fire_id;
  logic        fire_valid;
  logic [15:0] fire_number;
  logic [15:0] fire_delay;
  logic        fire_placed;
  logic        fire_late;
  logic        fire_own;
  logic        fire_suppress;

  logic        toggle_valid;
  logic        toggle_valid_previous;
  logic        cfg_toggle_sync;
  logic        cfg_toggle_previous;
  logic        cfg_start;
  logic        cfg_load;
  logic        next_toggle_sync;
  logic        next_toggle_previous;
  logic        next_load;

  logic        enable;
  logic        track;
  logic [15:0] gate_delay;

  logic        issued_valid;
  logic [15:0] issued_fire_id;
  logic [15:0] issued_delay;
  logic        issued_placed;
  logic        older_valid;
  logic [15:0] older_fire_id;
  logic [15:0] older_delay;
  logic        older_placed;
  logic        repeat_valid;
  logic [15:0] repeat_delay;
  logic        repeat_placed;

  logic [16:0] hold_ahead;
  logic [15:0] skip_count;
  logic [2:0]  gate_count;

  logic        match_issued;
  logic        match_older;
  logic [15:0] chosen_delay;
  logic        chosen_placed;
  logic        chosen_late;
  logic        two_pending;
  logic        suppress;
  logic        schedule;
  logic        slot_a_frees;
  logic        slot_a_rises;
  logic [16:0] scheduled_remaining;

  // The pin is sampled from the dig reset's release on and through a dig soft reset, so that a
  // pulse already high when the pipeline leaves reset shows no rising edge.
  wfp_sync #(
    .WIDTH(1)
  ) u_fire_sync (
    .clk     (dig_clk),
    .rst_n   (dig_rst_n),
    .data_in (laser_fire),
    .data_out(fire_level)
  );

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      fire_previous <= 1'b0;
    end else begin
      fire_previous <= fire_level;
    end
  end

  assign fire_detect = fire_level && !fire_previous;

  // configuration and issued delays arrive as held data, the constant bit marks the output valid
  wfp_sync #(
    .WIDTH(3)
  ) u_toggle_sync (
    .clk     (dig_clk),
    .rst_n   (dig_rst_n),
    .data_in ({1'b1, next_toggle, cfg_toggle}),
    .data_out({toggle_valid, next_toggle_sync, cfg_toggle_sync})
  );

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      toggle_valid_previous <= 1'b0;
      cfg_toggle_previous <= 1'b0;
      next_toggle_previous <= 1'b0;
    end else begin
      toggle_valid_previous <= toggle_valid;
      cfg_toggle_previous <= cfg_toggle_sync;
      next_toggle_previous <= next_toggle_sync;
    end
  end

  // Writes made while the dig side waited in reset cross only as the toggle's parity, so the
  // configuration is also loaded in the first cycle of valid synchronizer output. A later write
  // toggles again and is loaded on that change.
  assign cfg_start = toggle_valid && !toggle_valid_previous;
  assign cfg_load = cfg_start || cfg_toggle_sync != cfg_toggle_previous;
  assign next_load = next_toggle_sync != next_toggle_previous;

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      enable <= 1'b0;
      track <= 1'b0;
      gate_delay <= 16'd0;
      dig_latency <= 8'd16;
    end else if (cfg_load) begin
      enable <= cfg_enable;
      track <= cfg_track;
      gate_delay <= cfg_gate_delay;
      dig_latency <= cfg_dig_latency;
    end
  end

  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      issued_valid <= 1'b0;
      issued_fire_id <= 16'd0;
      issued_delay <= 16'd0;
      issued_placed <= 1'b0;
      older_valid <= 1'b0;
      older_fire_id <= 16'd0;
      older_delay <= 16'd0;
      older_placed <= 1'b0;
    end else if (next_load) begin
      issued_valid <= 1'b1;
      issued_fire_id <= next_fire_id;
      issued_delay <= next_delay;
      issued_placed <= next_placed;
      older_valid <= issued_valid;
      older_fire_id <= issued_fire_id;
      older_delay <= issued_delay;
      older_placed <= issued_placed;
    end
  end

  // late fallback, the last fire that had its own delay
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      repeat_valid <= 1'b0;
      repeat_delay <= 16'd0;
      repeat_placed <= 1'b0;
    end else if (cfg_load) begin
      repeat_valid <= 1'b0;
    end else if (fire_valid && !two_pending && fire_own) begin
      repeat_valid <= 1'b1;
      repeat_delay <= fire_delay;
      repeat_placed <= fire_placed;
    end
  end

  // delay of the detected fire
  assign match_issued = issued_valid && issued_fire_id == fire_id;
  assign match_older = older_valid && older_fire_id == fire_id;

  always_comb begin
    chosen_delay = gate_delay;
    chosen_placed = 1'b0;
    chosen_late = 1'b0;
    if (track) begin
      if (match_issued) begin
        chosen_delay = issued_delay;
        chosen_placed = issued_placed;
      end else if (match_older) begin
        chosen_delay = older_delay;
        chosen_placed = older_placed;
      end else begin
        chosen_late = 1'b1;
        if (repeat_valid) begin
          chosen_delay = repeat_delay;
          chosen_placed = repeat_placed;
        end
      end
    end
  end

  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      fire_id <= 16'd0;
      fire_valid <= 1'b0;
      fire_number <= 16'd0;
      fire_delay <= 16'd0;
      fire_placed <= 1'b0;
      fire_late <= 1'b0;
      fire_own <= 1'b0;
      fire_suppress <= 1'b0;
    end else begin
      fire_valid <= fire_detect && enable;
      if (fire_detect) begin
        fire_id <= fire_id + 16'd1;
        fire_number <= fire_id;
        fire_delay <= chosen_delay;
        fire_placed <= chosen_placed;
        fire_late <= chosen_late;
        fire_own <= track && !chosen_late;
        fire_suppress <= {1'b0, chosen_delay} < hold_ahead;
      end
    end
  end

  // scheduling, in the cycle after edge F + 2
  assign two_pending = slot_a_valid && slot_b_valid;
  assign suppress = fire_suppress;
  assign schedule = fire_valid && !two_pending && !suppress;
  assign scheduled_remaining = {1'b0, fire_delay} + 17'd2;

  // The next gate must lie at least 512 cycles after the last scheduled one. The hold-off is kept a
  // cycle ahead, as it will stand in the scheduling cycle, so that the fire's suppress compare is
  // made and registered with its delay. No fire is scheduled in the cycle before that.
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      hold_ahead <= 17'd0;
    end else if (schedule) begin
      hold_ahead <= {1'b0, fire_delay} + 17'd510;
    end else if (hold_ahead != 17'd0) begin
      hold_ahead <= hold_ahead - 17'd1;
    end
  end

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      skip_count <= 16'd0;
    end else if (fire_valid && !two_pending && suppress && skip_count != 16'hFFFF) begin
      skip_count <= skip_count + 16'd1;
    end
  end

  // A slot counts G - E + 1 after edge E and stays valid for one cycle after its gate rises.
  // A fire at edge F then sees every gate with G > F as pending.
  // The zero and two counts of slot A are registered flags, taken from the count that is loaded.
  assign slot_a_frees = slot_a_valid && slot_a_zero;
  assign slot_a_rises = slot_a_valid && slot_a_two;

  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      slot_a_valid <= 1'b0;
      slot_a_remaining <= 17'd0;
      slot_a_zero <= 1'b1;
      slot_a_two <= 1'b0;
      slot_a_fire_id <= 16'd0;
      slot_a_delay <= 16'd0;
      slot_a_placed <= 1'b0;
      slot_a_late <= 1'b0;
      slot_a_skip_count <= 16'd0;
      slot_b_valid <= 1'b0;
      slot_b_remaining <= 17'd0;
      slot_b_fire_id <= 16'd0;
      slot_b_delay <= 16'd0;
      slot_b_placed <= 1'b0;
      slot_b_late <= 1'b0;
      slot_b_skip_count <= 16'd0;
    end else begin
      if (slot_a_valid && !slot_a_frees) begin
        slot_a_remaining <= slot_a_remaining - 17'd1;
        slot_a_zero <= slot_a_remaining == 17'd1;
        slot_a_two <= slot_a_remaining == 17'd3;
      end else if (slot_b_valid) begin
        slot_a_valid <= 1'b1;
        slot_a_remaining <= slot_b_remaining - 17'd1;
        slot_a_zero <= slot_b_remaining == 17'd1;
        slot_a_two <= slot_b_remaining == 17'd3;
        slot_a_fire_id <= slot_b_fire_id;
        slot_a_delay <= slot_b_delay;
        slot_a_placed <= slot_b_placed;
        slot_a_late <= slot_b_late;
        slot_a_skip_count <= slot_b_skip_count;
      end else if (schedule) begin
        slot_a_valid <= 1'b1;
        slot_a_remaining <= scheduled_remaining;
        slot_a_zero <= 1'b0;
        slot_a_two <= fire_delay == 16'd0;
        slot_a_fire_id <= fire_number;
        slot_a_delay <= fire_delay;
        slot_a_placed <= fire_placed;
        slot_a_late <= fire_late;
        slot_a_skip_count <= skip_count;
      end else begin
        slot_a_valid <= 1'b0;
      end

      if (slot_b_valid) begin
        slot_b_remaining <= slot_b_remaining - 17'd1;
      end
      if (slot_b_valid && slot_a_frees) begin
        slot_b_valid <= 1'b0;
      end else if (schedule && slot_a_valid && !slot_a_frees) begin
        slot_b_valid <= 1'b1;
        slot_b_remaining <= scheduled_remaining;
        slot_b_fire_id <= fire_number;
        slot_b_delay <= fire_delay;
        slot_b_placed <= fire_placed;
        slot_b_late <= fire_late;
        slot_b_skip_count <= skip_count;
      end
    end
  end

  // gate strobe and window start, launched by edge G
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      dig_gate_out <= 1'b0;
      gate_count <= 3'd0;
      window_open <= 1'b0;
      window_fire_id <= 16'd0;
      window_delay <= 16'd0;
      window_placed <= 1'b0;
      window_late <= 1'b0;
      window_skip_count <= 16'd0;
    end else begin
      window_open <= slot_a_rises;
      if (slot_a_rises) begin
        dig_gate_out <= 1'b1;
        gate_count <= 3'd0;
        window_fire_id <= slot_a_fire_id;
        window_delay <= slot_a_delay;
        window_placed <= slot_a_placed;
        window_late <= slot_a_late;
        window_skip_count <= slot_a_skip_count;
      end else if (dig_gate_out) begin
        gate_count <= gate_count + 3'd1;
        if (gate_count == 3'd7) begin
          dig_gate_out <= 1'b0;
        end
      end
    end
  end

endmodule
