module wfp_capture (
  input  logic        dig_clk,
  input  logic        dig_rst_n,
  input  logic        dig_pipe_rst_n,

  input  logic [15:0] dig_data_in,
  input  logic        window_open,
  input  logic [15:0] window_fire_id,
  input  logic [15:0] window_delay,
  input  logic        window_placed,
  input  logic        window_late,
  input  logic [15:0] window_skip_count,
  input  logic [7:0]  dig_latency,

  output logic        raw0_a_men,
  output logic        raw0_a_wen,
  output logic [8:0]  raw0_a_addr,
  output logic [15:0] raw0_a_din,
  output logic [15:0] raw0_a_bm,
  output logic        raw1_a_men,
  output logic        raw1_a_wen,
  output logic [8:0]  raw1_a_addr,
  output logic [15:0] raw1_a_din,
  output logic [15:0] raw1_a_bm,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_pipe_rst_n,

  output logic        raw0_b_men,
  output logic        raw0_b_wen,
  output logic [8:0]  raw0_b_addr,
  output logic [15:0] raw0_b_din,
  output logic [15:0] raw0_b_bm,
  input  logic [15:0] raw0_b_dout,
  output logic        raw1_b_men,
  output logic        raw1_b_wen,
  output logic [8:0]  raw1_b_addr,
  output logic [15:0] raw1_b_din,
  output logic [15:0] raw1_b_bm,
  input  logic [15:0] raw1_b_dout,

  input  logic [3:0]  cfg_tc_shift,
  input  logic [3:0]  cfg_force_shots,

  output logic        shot_valid,
  input  logic        shot_ready,
  output logic        shot_bank,
  output logic [15:0] shot_fire_id,
  output logic [15:0] shot_delay,
  output logic        shot_placed,
  output logic        shot_late,
  output logic        shot_primed,
  output logic [15:0] shot_drop_count,
  output logic [15:0] shot_skip_count,
  output logic [7:0]  shot_bg,
  output logic [11:0] shot_bg_mean_q4,
  output logic [11:0] shot_bg_noise_q4,

  input  logic        fe_raw_read,
  input  logic        fe_raw_bank,
  input  logic [8:0]  fe_raw_addr,
  output logic [15:0] fe_raw_data,
  input  logic        fr_raw_read,
  input  logic        fr_raw_bank,
  input  logic [8:0]  fr_raw_addr,
  output logic [15:0] fr_raw_data,

  input  logic        crossing_valid,
  input  logic        crossing_found,
  input  logic [9:0]  crossing_index,
  input  logic        fe_release,
  output logic        bg_update_valid,
  output logic        bg_updated,

  input  logic        raw_release,
  input  logic        raw_release_bank,

  output logic [1:0]  raw_full,
  output logic [15:0] status_drop_count,
  output logic [15:0] status_skip_count,
  output logic [11:0] bg_mean_q4,
  output logic [11:0] bg_noise_q4,
  output logic        window_dropped_event,
  output logic        gate_suppressed_event
);

  // bank handshake toggles: raw_filled in dig, raw_emptied in core
  logic [1:0]  raw_filled;
  logic [1:0]  raw_emptied;
  logic [1:0]  raw_filled_sync;
  logic [1:0]  raw_emptied_sync;

  // dig side
  logic [15:0] dig_word;
  logic        armed;
  logic [7:0]  countdown;
  logic [15:0] armed_fire_id;
  logic [15:0] armed_delay;
  logic        armed_placed;
  logic        armed_late;
  logic [15:0] armed_skip_count;
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic        writing;
  logic        write_bank;
  logic        fill_bank;
  logic        fill_free;
  logic        window_start;
  logic        window_accept;
  logic        window_last;
  logic        accepted;
  logic        accepted_bank;
  logic [15:0] drop_count;

  logic [15:0] meta_fire_id [2];
  logic [15:0] meta_delay [2];
  logic        meta_placed [2];
  logic        meta_late [2];
  logic [15:0] meta_drop_count [2];
  logic [15:0] meta_skip_count [2];

  // core side
  logic        pipe_alive;
  logic        pipe_running;
  logic        soft_reset_start;
  logic        take_bank;
  logic [1:0]  taken;
  logic        take;
  logic        taken_copy;

  logic        stats_busy;
  logic        stats_held;
  logic        stats_bank;
  logic [6:0]  read_count;
  logic        read_second;
  logic [8:0]  stats_address;
  logic [1:0]  data_valid;
  logic [1:0]  data_second;
  logic [15:0] stats_word;
  logic [13:0] sample_sum;
  logic [11:0] mean_q4;
  logic [12:0] deviation_low;
  logic [12:0] deviation_high;
  logic        deviation_valid;
  logic [17:0] deviation_sum;
  logic        stats_finish;
  logic [11:0] shot_mean_q4;
  logic [11:0] shot_mad_q4;

  logic        primed;
  logic        front_released;
  logic        front_crossed;
  logic [11:0] offered_mean_q4;
  logic [11:0] offered_mad_q4;
  logic        offered_primed;

  logic [19:0] bg_mean_q12;
  logic [19:0] bg_noise_q12;
  logic [3:0]  blocked_count;
  logic        update_passed;
  logic        update_allowed;
  logic        update_shift;
  logic        update_apply;
  logic        update_seen;
  logic [20:0] mean_difference;
  logic [20:0] noise_difference;
  logic [20:0] mean_step;
  logic [20:0] noise_step;

  logic [15:0] raw0_dout_reg;
  logic [15:0] raw1_dout_reg;
  logic [1:0]  fe_bank_delay;
  logic [1:0]  fr_bank_delay;
  logic        fr_hit0;
  logic        fr_hit1;
  logic        stats_hit0;
  logic        stats_hit1;
  logic        fe_hit0;
  logic        fe_hit1;
  logic        stats_reading;

  // dig input register at the pads
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      dig_word <= 16'd0;
    end else begin
      dig_word <= dig_data_in;
    end
  end

  wfp_sync #(
    .WIDTH(2)
  ) u_emptied_sync (
    .clk     (dig_clk),
    .rst_n   (dig_rst_n),
    .data_in (raw_emptied),
    .data_out(raw_emptied_sync)
  );

  // window start, word 0 sampled at edge G + DIG_LATENCY
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      armed <= 1'b0;
      countdown <= 8'd0;
      armed_fire_id <= 16'd0;
      armed_delay <= 16'd0;
      armed_placed <= 1'b0;
      armed_late <= 1'b0;
      armed_skip_count <= 16'd0;
    end else if (window_open) begin
      armed <= 1'b1;
      countdown <= dig_latency - 8'd1;
      armed_fire_id <= window_fire_id;
      armed_delay <= window_delay;
      armed_placed <= window_placed;
      armed_late <= window_late;
      armed_skip_count <= window_skip_count;
    end else if (armed) begin
      countdown <= countdown - 8'd1;
      if (countdown == 8'd1) begin
        armed <= 1'b0;
      end
    end
  end

  // a window may start in the cycle in which the previous one writes its last word; its bank is
  // then the other one, since the previous bank is marked full only at the end of that cycle
  assign window_start = armed && countdown == 8'd1;
  assign window_last = writing && write_address == 9'd511;
  assign fill_bank = window_last ? !write_bank : raw_filled[0] ^ raw_filled[1];
  assign fill_free = raw_filled[fill_bank] == raw_emptied_sync[fill_bank];
  assign window_accept = window_start && fill_free && (!writing || window_last);

  // write_enable drives the macros, writing is its copy for the window logic
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      write_enable <= 2'b00;
      writing <= 1'b0;
      write_address <= 9'd0;
      write_bank <= 1'b0;
    end else if (window_accept) begin
      write_enable <= fill_bank ? 2'b10 : 2'b01;
      writing <= 1'b1;
      write_address <= 9'd0;
      write_bank <= fill_bank;
    end else if (window_last) begin
      write_enable <= 2'b00;
      writing <= 1'b0;
    end else if (writing) begin
      write_address <= write_address + 9'd1;
    end
  end

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      drop_count <= 16'd0;
    end else if (window_start && !window_accept && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // a partly written bank is never marked full, so a dig reset discards it
  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      raw_filled <= 2'b00;
    end else if (window_last) begin
      raw_filled[write_bank] <= !raw_filled[write_bank];
    end
  end

  // Metadata held while the bank is full. It is written in the cycle after the accept, so that
  // its enable comes from a register, and the armed values and the drop count stay unchanged
  // until then because windows start at least 512 cycles apart.
  always_ff @(posedge dig_clk or negedge dig_pipe_rst_n) begin
    if (!dig_pipe_rst_n) begin
      accepted <= 1'b0;
      accepted_bank <= 1'b0;
    end else begin
      accepted <= window_accept;
      accepted_bank <= fill_bank;
    end
  end

  always_ff @(posedge dig_clk or negedge dig_rst_n) begin
    if (!dig_rst_n) begin
      for (int b = 0; b < 2; b++) begin
        meta_fire_id[b] <= 16'd0;
        meta_delay[b] <= 16'd0;
        meta_placed[b] <= 1'b0;
        meta_late[b] <= 1'b0;
        meta_drop_count[b] <= 16'd0;
        meta_skip_count[b] <= 16'd0;
      end
    end else if (accepted) begin
      meta_fire_id[accepted_bank] <= armed_fire_id;
      meta_delay[accepted_bank] <= armed_delay;
      meta_placed[accepted_bank] <= armed_placed;
      meta_late[accepted_bank] <= armed_late;
      meta_drop_count[accepted_bank] <= drop_count;
      meta_skip_count[accepted_bank] <= armed_skip_count;
    end
  end

  assign raw0_a_men = write_enable[0];
  assign raw0_a_wen = 1'b1;
  assign raw0_a_addr = write_address;
  assign raw0_a_din = dig_word;
  assign raw0_a_bm = 16'hFFFF;
  assign raw1_a_men = write_enable[1];
  assign raw1_a_wen = 1'b1;
  assign raw1_a_addr = write_address;
  assign raw1_a_din = dig_word;
  assign raw1_a_bm = 16'hFFFF;

  // core side: bank state
  wfp_sync #(
    .WIDTH(2)
  ) u_filled_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (raw_filled),
    .data_out(raw_filled_sync)
  );

  assign raw_full = raw_filled_sync ^ raw_emptied;

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      pipe_alive <= 1'b0;
    end else begin
      pipe_alive <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_running <= 1'b0;
    end else begin
      pipe_running <= pipe_alive;
    end
  end

  // a core soft reset empties every full bank once, in its first cycle
  assign soft_reset_start = pipe_running && !pipe_alive;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      raw_emptied <= 2'b00;
      take_bank <= 1'b0;
    end else if (soft_reset_start) begin
      raw_emptied <= raw_filled_sync;
      take_bank <= raw_filled_sync[0] ^ raw_filled_sync[1];
    end else begin
      if (raw_release) begin
        raw_emptied[raw_release_bank] <= !raw_emptied[raw_release_bank];
      end
      if (take) begin
        take_bank <= !take_bank;
      end
    end
  end

  assign take = pipe_alive && !stats_busy && !stats_held && raw_full[take_bank] && !taken[take_bank];

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      taken <= 2'b00;
    end else begin
      if (take) begin
        taken[take_bank] <= 1'b1;
      end
      if (raw_release) begin
        taken[raw_release_bank] <= 1'b0;
      end
    end
  end

  // shot metadata, copied from the dig side in the cycle after the take
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      taken_copy <= 1'b0;
      shot_fire_id <= 16'd0;
      shot_delay <= 16'd0;
      shot_placed <= 1'b0;
      shot_late <= 1'b0;
      shot_drop_count <= 16'd0;
      shot_skip_count <= 16'd0;
    end else begin
      taken_copy <= take;
      if (taken_copy) begin
        shot_fire_id <= meta_fire_id[stats_bank];
        shot_delay <= meta_delay[stats_bank];
        shot_placed <= meta_placed[stats_bank];
        shot_late <= meta_late[stats_bank];
        shot_drop_count <= meta_drop_count[stats_bank];
        shot_skip_count <= meta_skip_count[stats_bank];
      end
    end
  end

  assign shot_bank = stats_bank;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_drop_count <= 16'd0;
      status_skip_count <= 16'd0;
      window_dropped_event <= 1'b0;
      gate_suppressed_event <= 1'b0;
    end else begin
      window_dropped_event <= taken_copy && meta_drop_count[stats_bank] != status_drop_count;
      gate_suppressed_event <= taken_copy && meta_skip_count[stats_bank] != status_skip_count;
      if (taken_copy) begin
        status_drop_count <= meta_drop_count[stats_bank];
        status_skip_count <= meta_skip_count[stats_bank];
      end
    end
  end

  // two passes over raw words 32 to 63
  assign stats_reading = stats_busy && !read_count[6];
  assign read_second = read_count[5];
  assign stats_address = {4'b0001, read_count[4:0]};
  assign stats_word = stats_bank ? raw1_dout_reg : raw0_dout_reg;
  assign mean_q4 = sample_sum[13:2];

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      stats_busy <= 1'b0;
      stats_bank <= 1'b0;
      read_count <= 7'd0;
      data_valid <= 2'b00;
      data_second <= 2'b00;
    end else begin
      if (take) begin
        stats_busy <= 1'b1;
        stats_bank <= take_bank;
        read_count <= 7'd0;
      end else if (stats_finish) begin
        stats_busy <= 1'b0;
      end else if (stats_reading) begin
        read_count <= read_count + 7'd1;
      end
      data_valid <= {data_valid[0], stats_reading};
      data_second <= {data_second[0], read_second};
    end
  end

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      sample_sum <= 14'd0;
      deviation_low <= 13'd0;
      deviation_high <= 13'd0;
      deviation_valid <= 1'b0;
      deviation_sum <= 18'd0;
    end else begin
      if (take) begin
        sample_sum <= 14'd0;
      end else if (data_valid[1] && !data_second[1]) begin
        sample_sum <= sample_sum + {6'd0, stats_word[7:0]} + {6'd0, stats_word[15:8]};
      end

      deviation_valid <= data_valid[1] && data_second[1];
      deviation_low <= {1'b0, stats_word[7:0], 4'd0} - {1'b0, mean_q4};
      deviation_high <= {1'b0, stats_word[15:8], 4'd0} - {1'b0, mean_q4};

      if (take) begin
        deviation_sum <= 18'd0;
      end else if (deviation_valid) begin
        deviation_sum <= deviation_sum + magnitude(deviation_low) + magnitude(deviation_high);
      end
    end
  end

  function automatic logic [17:0] magnitude(input logic [12:0] value);
    logic [12:0] absolute;
    absolute = value[12] ? -value : value;
    return {5'd0, absolute};
  endfunction

  assign stats_finish = stats_busy && read_count[6] && data_valid == 2'b00 && !deviation_valid;
  assign shot_mean_q4 = mean_q4;
  assign shot_mad_q4 = deviation_sum[17:6];

  // A shot is offered only after the search of the previous one, so that its filter uses the updated averages.
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      stats_held <= 1'b0;
      shot_primed <= 1'b0;
      primed <= 1'b0;
      front_released <= 1'b1;
      front_crossed <= 1'b1;
      offered_mean_q4 <= 12'd0;
      offered_mad_q4 <= 12'd0;
      offered_primed <= 1'b0;
    end else begin
      if (stats_finish) begin
        stats_held <= 1'b1;
        shot_primed <= !primed;
        primed <= 1'b1;
      end else if (shot_valid && shot_ready) begin
        stats_held <= 1'b0;
        offered_mean_q4 <= shot_mean_q4;
        offered_mad_q4 <= shot_mad_q4;
        offered_primed <= shot_primed;
      end

      if (shot_valid && shot_ready) begin
        front_released <= 1'b0;
      end else if (fe_release) begin
        front_released <= 1'b1;
      end

      if (shot_valid && shot_ready) begin
        front_crossed <= 1'b0;
      end else if (bg_update_valid) begin
        front_crossed <= 1'b1;
      end
    end
  end

  assign shot_valid = stats_held && front_released && front_crossed;

  // background averages
  assign update_passed = !crossing_found || crossing_index > 10'd72;
  assign update_allowed = update_passed || blocked_count >= cfg_force_shots;

  // The difference, its shift and the sum take a cycle each, and bg_update_valid follows the sum,
  // so that the next shot is offered only with the updated averages.
  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      bg_mean_q12 <= 20'd0;
      bg_noise_q12 <= 20'd0;
      blocked_count <= 4'd0;
      update_seen <= 1'b0;
      bg_update_valid <= 1'b0;
      bg_updated <= 1'b0;
      update_shift <= 1'b0;
      update_apply <= 1'b0;
      mean_difference <= 21'd0;
      noise_difference <= 21'd0;
      mean_step <= 21'd0;
      noise_step <= 21'd0;
    end else begin
      update_seen <= crossing_valid;
      bg_update_valid <= update_seen;
      update_shift <= crossing_valid && !offered_primed && update_allowed;
      update_apply <= update_shift;
      mean_step <= $signed(mean_difference) >>> cfg_tc_shift;
      noise_step <= $signed(noise_difference) >>> cfg_tc_shift;
      if (crossing_valid) begin
        bg_updated <= !offered_primed && update_allowed;
        mean_difference <= {1'b0, offered_mean_q4, 8'd0} - {1'b0, bg_mean_q12};
        noise_difference <= {1'b0, offered_mad_q4, 8'd0} - {1'b0, bg_noise_q12};
        // a forced update leaves the blocked count, so every later shot updates until one passes
        if (!offered_primed) begin
          if (update_passed) begin
            blocked_count <= 4'd0;
          end else if (!update_allowed && blocked_count != 4'd15) begin
            blocked_count <= blocked_count + 4'd1;
          end
        end
      end

      if (stats_finish && !primed) begin
        bg_mean_q12 <= {shot_mean_q4, 8'd0};
        bg_noise_q12 <= {shot_mad_q4, 8'd0};
      end else if (update_apply) begin
        bg_mean_q12 <= bg_mean_q12 + mean_step[19:0];
        bg_noise_q12 <= bg_noise_q12 + noise_step[19:0];
      end
    end
  end

  assign bg_mean_q4 = bg_mean_q12[19:8];
  assign bg_noise_q4 = bg_noise_q12[19:8];
  assign shot_bg_mean_q4 = bg_mean_q4;
  assign shot_bg_noise_q4 = bg_noise_q4;
  assign shot_bg = 8'(({1'b0, bg_mean_q4} + 13'd8) >> 4);

  // read ports, framer first
  assign fr_hit0 = fr_raw_read && !fr_raw_bank;
  assign fr_hit1 = fr_raw_read && fr_raw_bank;
  assign stats_hit0 = stats_reading && !stats_bank;
  assign stats_hit1 = stats_reading && stats_bank;
  assign fe_hit0 = fe_raw_read && !fe_raw_bank;
  assign fe_hit1 = fe_raw_read && fe_raw_bank;

  assign raw0_b_men = fr_hit0 || stats_hit0 || fe_hit0;
  assign raw0_b_wen = 1'b0;
  assign raw0_b_addr = fr_hit0 ? fr_raw_addr : (stats_hit0 ? stats_address : fe_raw_addr);
  assign raw0_b_din = 16'd0;
  assign raw0_b_bm = 16'd0;
  assign raw1_b_men = fr_hit1 || stats_hit1 || fe_hit1;
  assign raw1_b_wen = 1'b0;
  assign raw1_b_addr = fr_hit1 ? fr_raw_addr : (stats_hit1 ? stats_address : fe_raw_addr);
  assign raw1_b_din = 16'd0;
  assign raw1_b_bm = 16'd0;

  always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
    if (!core_pipe_rst_n) begin
      raw0_dout_reg <= 16'd0;
      raw1_dout_reg <= 16'd0;
      fe_bank_delay <= 2'b00;
      fr_bank_delay <= 2'b00;
    end else begin
      raw0_dout_reg <= raw0_b_dout;
      raw1_dout_reg <= raw1_b_dout;
      fe_bank_delay <= {fe_bank_delay[0], fe_raw_bank};
      fr_bank_delay <= {fr_bank_delay[0], fr_raw_bank};
    end
  end

  assign fe_raw_data = fe_bank_delay[1] ? raw1_dout_reg : raw0_dout_reg;
  assign fr_raw_data = fr_bank_delay[1] ? raw1_dout_reg : raw0_dout_reg;

endmodule
