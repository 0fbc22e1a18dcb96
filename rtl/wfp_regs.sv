module wfp_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [15:0] request_data,
  output logic        ack_toggle,
  output logic [15:0] read_data,

  output logic        cfg_enable,
  output logic        cfg_track,
  output logic        core_soft_reset,
  output logic        dig_soft_reset,
  output logic        cfg_toggle,
  output logic [14:0] cfg_fire_period,
  output logic [15:0] cfg_gate_delay,
  output logic [7:0]  cfg_dig_latency,
  output logic [15:0] cfg_search_step,
  output logic [9:0]  cfg_ground_target,
  output logic [9:0]  cfg_gate_tol,
  output logic [7:0]  cfg_alpha,
  output logic [7:0]  cfg_beta,
  output logic [3:0]  cfg_hold_shots,
  output logic [3:0]  cfg_miss_limit,
  output logic [3:0]  cfg_tc_shift,
  output logic [3:0]  cfg_force_shots,
  output logic [7:0]  cfg_thr_gain,
  output logic [14:0] cfg_thr_min,
  output logic [2:0]  cfg_filt_shift,
  output logic [5:0]  cfg_sweeps,
  output logic [3:0]  cfg_lambda_shift,
  output logic [12:0] cfg_sigma_init,

  input  logic [1:0]  trk_state,
  input  logic [1:0]  raw_full,
  input  logic [1:0]  frame_full,
  input  logic        backend_busy,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        res_ground_found,
  input  logic [2:0]  res_ground_index,
  input  logic [5:0][15:0] res_mu,
  input  logic        record_written,
  input  logic        window_dropped_event,
  input  logic        gate_suppressed_event,
  input  logic        track_acquired,
  input  logic        track_lost,
  input  logic [15:0] status_drop_count,
  input  logic [15:0] status_skip_count,
  input  logic [15:0] trk_range,
  input  logic [11:0] bg_mean_q4,
  input  logic [11:0] bg_noise_q4,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [7:0]  macro_fail,

  output logic        irq
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_FIRE_PERIOD = 7'h05;
  localparam logic [6:0] ADDR_GATE_DELAY = 7'h06;
  localparam logic [6:0] ADDR_DIG_LATENCY = 7'h07;
  localparam logic [6:0] ADDR_SEARCH_STEP = 7'h08;
  localparam logic [6:0] ADDR_GROUND_TARGET = 7'h09;
  localparam logic [6:0] ADDR_GATE_TOL = 7'h0A;
  localparam logic [6:0] ADDR_TRACK_GAINS = 7'h0B;
  localparam logic [6:0] ADDR_TRACK_COUNTS = 7'h0C;
  localparam logic [6:0] ADDR_BG_CONTROL = 7'h0D;
  localparam logic [6:0] ADDR_THR_GAIN = 7'h0E;
  localparam logic [6:0] ADDR_THR_MIN = 7'h0F;
  localparam logic [6:0] ADDR_FILT_SHIFT = 7'h10;
  localparam logic [6:0] ADDR_FIT_CONTROL = 7'h11;
  localparam logic [6:0] ADDR_SIGMA_INIT = 7'h12;
  localparam logic [6:0] ADDR_SHOT_COUNT = 7'h13;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h14;
  localparam logic [6:0] ADDR_SKIP_COUNT = 7'h15;
  localparam logic [6:0] ADDR_TRACK_RANGE = 7'h16;
  localparam logic [6:0] ADDR_LAST_GROUND = 7'h17;
  localparam logic [6:0] ADDR_BG_MEAN = 7'h18;
  localparam logic [6:0] ADDR_BG_NOISE = 7'h19;
  localparam logic [6:0] ADDR_MBIST_STATUS = 7'h1A;

  localparam logic [15:0] CHIP_ID = 16'h5701;

  logic        request_valid;
  logic        request_started;
  logic        request_start;
  logic        request_sync;
  logic        pending;
  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] register_value;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_events;
  logic [5:0]  irq_clear;
  logic        mbist_done_seen;
  logic        handover;
  logic [15:0] shot_count;
  logic [15:0] last_ground;
  logic        config_changed;

  // the constant bit marks the synchronizer's output valid
  wfp_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in ({1'b1, request_toggle}),
    .data_out({request_valid, request_sync})
  );

  // A request made while the core registers waited in reset is acknowledged unanswered in the
  // first cycle of valid synchronizer output, so that it is dropped and not taken late.
  assign request_start = request_valid && !request_started;

  // request from the spi domain, address and data held since its toggle
  assign pending = request_started && (request_sync != ack_toggle);
  assign write_strobe = pending && request_write;
  assign read_strobe = pending && !request_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_started <= 1'b0;
      ack_toggle <= 1'b0;
      read_data <= 16'd0;
    end else begin
      request_started <= request_valid;
      if (request_start || pending) begin
        ack_toggle <= request_sync;
      end
      if (read_strobe) begin
        read_data <= register_value;
      end
    end
  end

  // the dig side loads its copy of these four fields on every edge of cfg_toggle
  always_comb begin
    case (request_address)
      ADDR_CONTROL: config_changed = (request_data[1:0] != {cfg_track, cfg_enable});
      ADDR_GATE_DELAY: config_changed = (request_data != cfg_gate_delay);
      ADDR_DIG_LATENCY: config_changed = (request_data[7:0] != cfg_dig_latency);
      default: config_changed = 1'b0;
    endcase
  end

  // control and configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_track <= 1'b0;
      core_soft_reset <= 1'b0;
      dig_soft_reset <= 1'b0;
      cfg_toggle <= 1'b0;
      irq_enable <= 6'd0;
      cfg_fire_period <= 15'd10000;
      cfg_gate_delay <= 16'd0;
      cfg_dig_latency <= 8'd16;
      cfg_search_step <= 16'd448;
      cfg_ground_target <= 10'd480;
      cfg_gate_tol <= 10'd128;
      cfg_alpha <= 8'h80;
      cfg_beta <= 8'h20;
      cfg_hold_shots <= 4'd3;
      cfg_miss_limit <= 4'd4;
      cfg_tc_shift <= 4'd4;
      cfg_force_shots <= 4'd8;
      cfg_thr_gain <= 8'h40;
      cfg_thr_min <= 15'd64;
      cfg_filt_shift <= 3'd3;
      cfg_sweeps <= 6'd10;
      cfg_lambda_shift <= 4'd4;
      cfg_sigma_init <= 13'd1024;
    end else if (write_strobe) begin
      case (request_address)
        ADDR_CONTROL: begin
          cfg_enable <= request_data[0];
          cfg_track <= request_data[1];
          core_soft_reset <= request_data[2];
          dig_soft_reset <= request_data[3];
        end
        ADDR_IRQ_ENABLE: irq_enable <= request_data[5:0];
        ADDR_FIRE_PERIOD: cfg_fire_period <= request_data[14:0];
        ADDR_GATE_DELAY: cfg_gate_delay <= request_data;
        ADDR_DIG_LATENCY: cfg_dig_latency <= request_data[7:0];
        ADDR_SEARCH_STEP: cfg_search_step <= request_data;
        ADDR_GROUND_TARGET: cfg_ground_target <= request_data[9:0];
        ADDR_GATE_TOL: cfg_gate_tol <= request_data[9:0];
        ADDR_TRACK_GAINS: begin
          cfg_alpha <= request_data[7:0];
          cfg_beta <= request_data[15:8];
        end
        ADDR_TRACK_COUNTS: begin
          cfg_hold_shots <= request_data[3:0];
          cfg_miss_limit <= request_data[7:4];
        end
        ADDR_BG_CONTROL: begin
          cfg_tc_shift <= request_data[3:0];
          cfg_force_shots <= request_data[11:8];
        end
        ADDR_THR_GAIN: cfg_thr_gain <= request_data[7:0];
        ADDR_THR_MIN: cfg_thr_min <= request_data[14:0];
        ADDR_FILT_SHIFT: cfg_filt_shift <= request_data[2:0];
        ADDR_FIT_CONTROL: begin
          cfg_sweeps <= request_data[5:0];
          cfg_lambda_shift <= request_data[11:8];
        end
        ADDR_SIGMA_INIT: cfg_sigma_init <= request_data[12:0];
      endcase

      if (config_changed) begin
        cfg_toggle <= !cfg_toggle;
      end
    end
  end

  // interrupts
  assign irq_events = {mbist_done && !mbist_done_seen, track_lost, track_acquired, gate_suppressed_event, window_dropped_event, record_written};
  assign irq_clear = (write_strobe && request_address == ADDR_IRQ_STATUS) ? request_data[5:0] : 6'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= 6'd0;
      mbist_done_seen <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      mbist_done_seen <= mbist_done;
      irq <= |(irq_status & irq_enable);
    end
  end

  // results handed to the framer
  assign handover = res_valid && res_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_count <= 16'd0;
      last_ground <= 16'd0;
    end else if (handover) begin
      shot_count <= shot_count + 16'd1;
      if (res_ground_found) begin
        last_ground <= res_mu[res_ground_index];
      end
    end
  end

  // read selection
  always_comb begin
    case (request_address)
      ADDR_ID: register_value = CHIP_ID;
      ADDR_CONTROL: register_value = {12'd0, dig_soft_reset, core_soft_reset, cfg_track, cfg_enable};
      ADDR_STATUS: register_value = {7'd0, backend_busy, mbist_fail, mbist_done, frame_full, raw_full, trk_state};
      ADDR_IRQ_STATUS: register_value = {10'd0, irq_status};
      ADDR_IRQ_ENABLE: register_value = {10'd0, irq_enable};
      ADDR_FIRE_PERIOD: register_value = {1'b0, cfg_fire_period};
      ADDR_GATE_DELAY: register_value = cfg_gate_delay;
      ADDR_DIG_LATENCY: register_value = {8'd0, cfg_dig_latency};
      ADDR_SEARCH_STEP: register_value = cfg_search_step;
      ADDR_GROUND_TARGET: register_value = {6'd0, cfg_ground_target};
      ADDR_GATE_TOL: register_value = {6'd0, cfg_gate_tol};
      ADDR_TRACK_GAINS: register_value = {cfg_beta, cfg_alpha};
      ADDR_TRACK_COUNTS: register_value = {8'd0, cfg_miss_limit, cfg_hold_shots};
      ADDR_BG_CONTROL: register_value = {4'd0, cfg_force_shots, 4'd0, cfg_tc_shift};
      ADDR_THR_GAIN: register_value = {8'd0, cfg_thr_gain};
      ADDR_THR_MIN: register_value = {1'b0, cfg_thr_min};
      ADDR_FILT_SHIFT: register_value = {13'd0, cfg_filt_shift};
      ADDR_FIT_CONTROL: register_value = {4'd0, cfg_lambda_shift, 2'd0, cfg_sweeps};
      ADDR_SIGMA_INIT: register_value = {3'd0, cfg_sigma_init};
      ADDR_SHOT_COUNT: register_value = shot_count;
      ADDR_DROP_COUNT: register_value = status_drop_count;
      ADDR_SKIP_COUNT: register_value = status_skip_count;
      ADDR_TRACK_RANGE: register_value = trk_range;
      ADDR_LAST_GROUND: register_value = last_ground;
      ADDR_BG_MEAN: register_value = {4'd0, bg_mean_q4};
      ADDR_BG_NOISE: register_value = {4'd0, bg_noise_q4};
      ADDR_MBIST_STATUS: register_value = {6'd0, mbist_fail, mbist_done, macro_fail};
      default: register_value = 16'd0;
    endcase
  end

endmodule
