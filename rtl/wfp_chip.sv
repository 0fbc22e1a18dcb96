module wfp_chip #(
  parameter int FIT_LANES = 2
) (
  input  wire  [15:0] dig_data,
  input  wire         dig_clk,
  output wire         dig_gate,
  output wire  [15:0] out_data,
  output wire         out_clk,
  output wire         out_valid,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         laser_fire,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         mbist_en,
  output wire         mbist_done,
  output wire         mbist_fail,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq
);

  // core side of the pads
  logic [15:0] dig_data_in;
  logic        dig_clk_in;
  logic        dig_gate_out;
  logic [15:0] out_data_out;
  logic        out_clk_out;
  logic        out_valid_out;
  logic        core_clk_in;
  logic        rst_n_in;
  logic        laser_fire_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        mbist_en_in;
  logic        mbist_done_out;
  logic        mbist_fail_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        irq_out;

  // clock roots and resets
  logic core_root;
  logic dig_root;
  logic spi_root;
  logic core_rst_n;
  logic core_pipe_rst_n;
  logic dig_rst_n;
  logic dig_pipe_rst_n;
  logic spi_rst_n;
  logic spi_frame_rst_n;
  logic core_soft_reset;
  logic dig_soft_reset;

  // spi request and register file
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic        ack_toggle;
  logic [15:0] read_data;
  logic        cfg_toggle;
  logic        cfg_enable;
  logic        cfg_track;
  logic [14:0] cfg_fire_period;
  logic [15:0] cfg_gate_delay;
  logic [7:0]  cfg_dig_latency;
  logic [15:0] cfg_search_step;
  logic [9:0]  cfg_ground_target;
  logic [9:0]  cfg_gate_tol;
  logic [7:0]  cfg_alpha;
  logic [7:0]  cfg_beta;
  logic [3:0]  cfg_hold_shots;
  logic [3:0]  cfg_miss_limit;
  logic [3:0]  cfg_tc_shift;
  logic [3:0]  cfg_force_shots;
  logic [7:0]  cfg_thr_gain;
  logic [14:0] cfg_thr_min;
  logic [2:0]  cfg_filt_shift;
  logic [5:0]  cfg_sweeps;
  logic [3:0]  cfg_lambda_shift;
  logic [12:0] cfg_sigma_init;

  // gate timer to capture
  logic        window_open;
  logic [15:0] window_fire_id;
  logic [15:0] window_delay;
  logic        window_placed;
  logic        window_late;
  logic [15:0] window_skip_count;
  logic [7:0]  dig_latency;

  // tracker to gate timer
  logic        next_toggle;
  logic [15:0] next_fire_id;
  logic [15:0] next_delay;
  logic        next_placed;

  // capture to matched filter
  logic        shot_valid;
  logic        shot_ready;
  logic        shot_bank;
  logic [15:0] shot_fire_id;
  logic [15:0] shot_delay;
  logic        shot_placed;
  logic        shot_late;
  logic        shot_primed;
  logic [15:0] shot_drop_count;
  logic [15:0] shot_skip_count;
  logic [7:0]  shot_bg;
  logic [11:0] shot_bg_mean_q4;
  logic [11:0] shot_bg_noise_q4;

  // raw bank read ports and release
  logic        fe_raw_read;
  logic        fe_raw_bank;
  logic [8:0]  fe_raw_addr;
  logic [15:0] fe_raw_data;
  logic        fr_raw_read;
  logic        fr_raw_bank;
  logic [8:0]  fr_raw_addr;
  logic [15:0] fr_raw_data;
  logic        raw_release;
  logic        raw_release_bank;

  // capture status
  logic [1:0]  raw_full;
  logic [15:0] status_drop_count;
  logic [15:0] status_skip_count;
  logic [11:0] bg_mean_q4;
  logic [11:0] bg_noise_q4;
  logic        window_dropped_event;
  logic        gate_suppressed_event;

  // matched filter to fit control
  logic        filt_free;
  logic        filt_free_bank;
  logic        fw_valid;
  logic        fw_bank;
  logic [7:0]  fw_addr;
  logic [63:0] fw_data;
  logic        fw_done;
  logic        fe_valid;
  logic        fe_ready;
  logic        fe_bank;
  logic        fe_raw_index;
  logic [15:0] fe_fire_id;
  logic [15:0] fe_delay;
  logic        fe_placed;
  logic        fe_late;
  logic        fe_primed;
  logic [15:0] fe_drop_count;
  logic [15:0] fe_skip_count;
  logic [11:0] fe_bg_mean_q4;
  logic [11:0] fe_bg_noise_q4;
  logic [15:0] fe_threshold;

  // peak finder
  logic             pf_start;
  logic [15:0]      pf_threshold;
  logic             pf_read;
  logic [7:0]       pf_addr;
  logic [63:0]      pf_data;
  logic             pf_done;
  logic             canopy_found;
  logic [9:0]       canopy_index;
  logic [2:0]       seed_count;
  logic [5:0][14:0] seed_amp;
  logic [5:0][9:0]  seed_pos;
  logic             crossing_valid;
  logic             crossing_found;
  logic [9:0]       crossing_index;
  logic             fe_release;
  logic             bg_update_valid;
  logic             bg_updated;

  // fit lanes and solver
  logic [FIT_LANES-1:0]          lane_load;
  logic [14:0]                   lane_amp;
  logic [15:0]                   lane_mu;
  logic [12:0]                   lane_s;
  logic [FIT_LANES-1:0]          lane_accumulate;
  logic [FIT_LANES-1:0]          lane_clear;
  logic [FIT_LANES-1:0]          lane_valid;
  logic [FIT_LANES-1:0][9:0]     lane_n;
  logic [FIT_LANES-1:0][15:0]    lane_y;
  logic [FIT_LANES-1:0][15:0]    lane_m;
  logic [FIT_LANES-1:0]          wb_valid;
  logic [FIT_LANES-1:0][9:0]     wb_n;
  logic [FIT_LANES-1:0][15:0]    wb_m;
  logic [FIT_LANES-1:0][39:0]    acc_h00;
  logic [FIT_LANES-1:0][39:0]    acc_h01;
  logic [FIT_LANES-1:0][39:0]    acc_h02;
  logic [FIT_LANES-1:0][39:0]    acc_h11;
  logic [FIT_LANES-1:0][39:0]    acc_h12;
  logic [FIT_LANES-1:0][39:0]    acc_h22;
  logic [FIT_LANES-1:0][39:0]    acc_b0;
  logic [FIT_LANES-1:0][39:0]    acc_b1;
  logic [FIT_LANES-1:0][39:0]    acc_b2;
  logic                          solve_start;
  logic [14:0]                   solve_amp;
  logic [15:0]                   solve_mu;
  logic [12:0]                   solve_s;
  logic [3:0]                    solve_lambda_shift;
  logic                          solve_done;
  logic [14:0]                   solve_new_amp;
  logic [15:0]                   solve_new_mu;
  logic [12:0]                   solve_new_s;
  logic                          backend_busy;

  // shot results
  logic             res_valid;
  logic             res_ready;
  logic [15:0]      res_fire_id;
  logic [15:0]      res_delay;
  logic             res_placed;
  logic             res_late;
  logic             res_primed;
  logic             res_bg_updated;
  logic [15:0]      res_drop_count;
  logic [15:0]      res_skip_count;
  logic [11:0]      res_bg_mean_q4;
  logic [11:0]      res_bg_noise_q4;
  logic [15:0]      res_threshold;
  logic             res_canopy_found;
  logic [9:0]       res_canopy_index;
  logic [2:0]       res_count;
  logic [5:0][14:0] res_amp;
  logic [5:0][15:0] res_mu;
  logic [5:0][12:0] res_s;
  logic [5:0]       res_significant;
  logic             res_ground_found;
  logic [2:0]       res_ground_index;
  logic             res_raw_bank;
  logic [15:0]      res_shot_cycles;

  // tracker and framer
  logic        trk_done;
  logic [1:0]  trk_state;
  logic [15:0] trk_range;
  logic [15:0] trk_velocity;
  logic [15:0] trk_next_delay;
  logic        track_acquired;
  logic        track_lost;
  logic [1:0]  frame_full_toggle;
  logic [1:0]  frame_done_toggle;
  logic [1:0]  frame_full;
  logic        record_written;

  // raw bank ports
  logic        raw0_a_men;
  logic        raw0_a_wen;
  logic [8:0]  raw0_a_addr;
  logic [15:0] raw0_a_din;
  logic [15:0] raw0_a_bm;
  logic        raw1_a_men;
  logic        raw1_a_wen;
  logic [8:0]  raw1_a_addr;
  logic [15:0] raw1_a_din;
  logic [15:0] raw1_a_bm;
  logic        raw0_b_men;
  logic        raw0_b_wen;
  logic [8:0]  raw0_b_addr;
  logic [15:0] raw0_b_din;
  logic [15:0] raw0_b_bm;
  logic [15:0] raw0_b_dout;
  logic        raw1_b_men;
  logic        raw1_b_wen;
  logic [8:0]  raw1_b_addr;
  logic [15:0] raw1_b_din;
  logic [15:0] raw1_b_bm;
  logic [15:0] raw1_b_dout;

  // filtered bank ports
  logic        filt0_men;
  logic        filt0_wen;
  logic [7:0]  filt0_addr;
  logic [63:0] filt0_din;
  logic [63:0] filt0_bm;
  logic [63:0] filt0_dout;
  logic        filt1_men;
  logic        filt1_wen;
  logic [7:0]  filt1_addr;
  logic [63:0] filt1_din;
  logic [63:0] filt1_bm;
  logic [63:0] filt1_dout;

  // model bank ports
  logic        model0_a_men;
  logic        model0_a_wen;
  logic [7:0]  model0_a_addr;
  logic [31:0] model0_a_din;
  logic [31:0] model0_a_bm;
  logic        model0_b_men;
  logic        model0_b_wen;
  logic [7:0]  model0_b_addr;
  logic [31:0] model0_b_din;
  logic [31:0] model0_b_bm;
  logic [31:0] model0_b_dout;
  logic        model1_a_men;
  logic        model1_a_wen;
  logic [7:0]  model1_a_addr;
  logic [31:0] model1_a_din;
  logic [31:0] model1_a_bm;
  logic        model1_b_men;
  logic        model1_b_wen;
  logic [7:0]  model1_b_addr;
  logic [31:0] model1_b_din;
  logic [31:0] model1_b_bm;
  logic [31:0] model1_b_dout;

  // frame bank ports
  logic        frame0_a_men;
  logic        frame0_a_wen;
  logic [7:0]  frame0_a_addr;
  logic [31:0] frame0_a_din;
  logic [31:0] frame0_a_bm;
  logic        frame1_a_men;
  logic        frame1_a_wen;
  logic [7:0]  frame1_a_addr;
  logic [31:0] frame1_a_din;
  logic [31:0] frame1_a_bm;
  logic        frame0_b_men;
  logic        frame0_b_wen;
  logic [7:0]  frame0_b_addr;
  logic [31:0] frame0_b_din;
  logic [31:0] frame0_b_bm;
  logic [31:0] frame0_b_dout;
  logic        frame1_b_men;
  logic        frame1_b_wen;
  logic [7:0]  frame1_b_addr;
  logic [31:0] frame1_b_din;
  logic [31:0] frame1_b_bm;
  logic [31:0] frame1_b_dout;

  // memory bist
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_even;
  logic        bist_odd;
  logic        bist_write_512;
  logic        bist_read_512;
  logic        bist_write_256;
  logic        bist_read_256;
  logic [7:0]  raw0_bist_flags;
  logic [7:0]  raw1_bist_flags;
  logic [7:0]  filt0_bist_flags;
  logic [7:0]  filt1_bist_flags;
  logic [7:0]  model0_bist_flags;
  logic [7:0]  model1_bist_flags;
  logic [7:0]  frame0_bist_flags;
  logic [7:0]  frame1_bist_flags;
  logic [7:0]  macro_fail;

  // pads
  wfp_pad_ring u_pad_ring (
    .dig_data      (dig_data),
    .dig_clk       (dig_clk),
    .dig_gate      (dig_gate),
    .out_data      (out_data),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .laser_fire    (laser_fire),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .dig_data_in   (dig_data_in),
    .dig_clk_in    (dig_clk_in),
    .dig_gate_out  (dig_gate_out),
    .out_data_out  (out_data_out),
    .out_clk_out   (out_clk_out),
    .out_valid_out (out_valid_out),
    .core_clk_in   (core_clk_in),
    .rst_n_in      (rst_n_in),
    .laser_fire_in (laser_fire_in),
    .test_mode_in  (test_mode_in),
    .scan_en_in    (scan_en_in),
    .mbist_en_in   (mbist_en_in),
    .mbist_done_out(mbist_done_out),
    .mbist_fail_out(mbist_fail_out),
    .spi_sclk_in   (spi_sclk_in),
    .spi_cs_n_in   (spi_cs_n_in),
    .spi_mosi_in   (spi_mosi_in),
    .spi_miso_out  (spi_miso_out),
    .irq_out       (irq_out)
  );

  // clocks and resets
  wfp_clocking u_clocking (
    .core_clk_in    (core_clk_in),
    .dig_clk_in     (dig_clk_in),
    .spi_sclk_in    (spi_sclk_in),
    .spi_cs_n_in    (spi_cs_n_in),
    .chip_rst_n     (rst_n_in),
    .test_mode      (test_mode_in),
    .mbist_en       (mbist_en_in),
    .core_soft_reset(core_soft_reset),
    .dig_soft_reset (dig_soft_reset),
    .core_root      (core_root),
    .dig_root       (dig_root),
    .spi_root       (spi_root),
    .out_clk_out    (out_clk_out),
    .core_rst_n     (core_rst_n),
    .core_pipe_rst_n(core_pipe_rst_n),
    .dig_rst_n      (dig_rst_n),
    .dig_pipe_rst_n (dig_pipe_rst_n),
    .spi_rst_n      (spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n)
  );

  // spi port and registers
  wfp_spi u_spi (
    .spi_clk        (spi_root),
    .spi_rst_n      (spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .spi_mosi       (spi_mosi_in),
    .spi_miso       (spi_miso_out),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .ack_toggle     (ack_toggle),
    .read_data      (read_data)
  );

  wfp_regs u_regs (
    .core_clk             (core_root),
    .core_rst_n           (core_rst_n),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .ack_toggle           (ack_toggle),
    .read_data            (read_data),
    .cfg_enable           (cfg_enable),
    .cfg_track            (cfg_track),
    .core_soft_reset      (core_soft_reset),
    .dig_soft_reset       (dig_soft_reset),
    .cfg_toggle           (cfg_toggle),
    .cfg_fire_period      (cfg_fire_period),
    .cfg_gate_delay       (cfg_gate_delay),
    .cfg_dig_latency      (cfg_dig_latency),
    .cfg_search_step      (cfg_search_step),
    .cfg_ground_target    (cfg_ground_target),
    .cfg_gate_tol         (cfg_gate_tol),
    .cfg_alpha            (cfg_alpha),
    .cfg_beta             (cfg_beta),
    .cfg_hold_shots       (cfg_hold_shots),
    .cfg_miss_limit       (cfg_miss_limit),
    .cfg_tc_shift         (cfg_tc_shift),
    .cfg_force_shots      (cfg_force_shots),
    .cfg_thr_gain         (cfg_thr_gain),
    .cfg_thr_min          (cfg_thr_min),
    .cfg_filt_shift       (cfg_filt_shift),
    .cfg_sweeps           (cfg_sweeps),
    .cfg_lambda_shift     (cfg_lambda_shift),
    .cfg_sigma_init       (cfg_sigma_init),
    .trk_state            (trk_state),
    .raw_full             (raw_full),
    .frame_full           (frame_full),
    .backend_busy         (backend_busy),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_ground_found     (res_ground_found),
    .res_ground_index     (res_ground_index),
    .res_mu               (res_mu),
    .record_written       (record_written),
    .window_dropped_event (window_dropped_event),
    .gate_suppressed_event(gate_suppressed_event),
    .track_acquired       (track_acquired),
    .track_lost           (track_lost),
    .status_drop_count    (status_drop_count),
    .status_skip_count    (status_skip_count),
    .trk_range            (trk_range),
    .bg_mean_q4           (bg_mean_q4),
    .bg_noise_q4          (bg_noise_q4),
    .mbist_done           (mbist_done_out),
    .mbist_fail           (mbist_fail_out),
    .macro_fail           (macro_fail),
    .irq                  (irq_out)
  );

  // range gate timing
  wfp_gate_timer u_gate_timer (
    .dig_clk          (dig_root),
    .dig_rst_n        (dig_rst_n),
    .dig_pipe_rst_n   (dig_pipe_rst_n),
    .laser_fire       (laser_fire_in),
    .cfg_toggle       (cfg_toggle),
    .cfg_enable       (cfg_enable),
    .cfg_track        (cfg_track),
    .cfg_gate_delay   (cfg_gate_delay),
    .cfg_dig_latency  (cfg_dig_latency),
    .next_toggle      (next_toggle),
    .next_fire_id     (next_fire_id),
    .next_delay       (next_delay),
    .next_placed      (next_placed),
    .dig_gate_out     (dig_gate_out),
    .window_open      (window_open),
    .window_fire_id   (window_fire_id),
    .window_delay     (window_delay),
    .window_placed    (window_placed),
    .window_late      (window_late),
    .window_skip_count(window_skip_count),
    .dig_latency      (dig_latency)
  );

  // capture and background
  wfp_capture u_capture (
    .dig_clk              (dig_root),
    .dig_rst_n            (dig_rst_n),
    .dig_pipe_rst_n       (dig_pipe_rst_n),
    .dig_data_in          (dig_data_in),
    .window_open          (window_open),
    .window_fire_id       (window_fire_id),
    .window_delay         (window_delay),
    .window_placed        (window_placed),
    .window_late          (window_late),
    .window_skip_count    (window_skip_count),
    .dig_latency          (dig_latency),
    .raw0_a_men           (raw0_a_men),
    .raw0_a_wen           (raw0_a_wen),
    .raw0_a_addr          (raw0_a_addr),
    .raw0_a_din           (raw0_a_din),
    .raw0_a_bm            (raw0_a_bm),
    .raw1_a_men           (raw1_a_men),
    .raw1_a_wen           (raw1_a_wen),
    .raw1_a_addr          (raw1_a_addr),
    .raw1_a_din           (raw1_a_din),
    .raw1_a_bm            (raw1_a_bm),
    .core_clk             (core_root),
    .core_rst_n           (core_rst_n),
    .core_pipe_rst_n      (core_pipe_rst_n),
    .raw0_b_men           (raw0_b_men),
    .raw0_b_wen           (raw0_b_wen),
    .raw0_b_addr          (raw0_b_addr),
    .raw0_b_din           (raw0_b_din),
    .raw0_b_bm            (raw0_b_bm),
    .raw0_b_dout          (raw0_b_dout),
    .raw1_b_men           (raw1_b_men),
    .raw1_b_wen           (raw1_b_wen),
    .raw1_b_addr          (raw1_b_addr),
    .raw1_b_din           (raw1_b_din),
    .raw1_b_bm            (raw1_b_bm),
    .raw1_b_dout          (raw1_b_dout),
    .cfg_tc_shift         (cfg_tc_shift),
    .cfg_force_shots      (cfg_force_shots),
    .shot_valid           (shot_valid),
    .shot_ready           (shot_ready),
    .shot_bank            (shot_bank),
    .shot_fire_id         (shot_fire_id),
    .shot_delay           (shot_delay),
    .shot_placed          (shot_placed),
    .shot_late            (shot_late),
    .shot_primed          (shot_primed),
    .shot_drop_count      (shot_drop_count),
    .shot_skip_count      (shot_skip_count),
    .shot_bg              (shot_bg),
    .shot_bg_mean_q4      (shot_bg_mean_q4),
    .shot_bg_noise_q4     (shot_bg_noise_q4),
    .fe_raw_read          (fe_raw_read),
    .fe_raw_bank          (fe_raw_bank),
    .fe_raw_addr          (fe_raw_addr),
    .fe_raw_data          (fe_raw_data),
    .fr_raw_read          (fr_raw_read),
    .fr_raw_bank          (fr_raw_bank),
    .fr_raw_addr          (fr_raw_addr),
    .fr_raw_data          (fr_raw_data),
    .crossing_valid       (crossing_valid),
    .crossing_found       (crossing_found),
    .crossing_index       (crossing_index),
    .fe_release           (fe_release),
    .bg_update_valid      (bg_update_valid),
    .bg_updated           (bg_updated),
    .raw_release          (raw_release),
    .raw_release_bank     (raw_release_bank),
    .raw_full             (raw_full),
    .status_drop_count    (status_drop_count),
    .status_skip_count    (status_skip_count),
    .bg_mean_q4           (bg_mean_q4),
    .bg_noise_q4          (bg_noise_q4),
    .window_dropped_event (window_dropped_event),
    .gate_suppressed_event(gate_suppressed_event)
  );

  // matched filter
  wfp_matched_filter u_matched_filter (
    .core_clk        (core_root),
    .core_pipe_rst_n (core_pipe_rst_n),
    .cfg_filt_shift  (cfg_filt_shift),
    .cfg_thr_gain    (cfg_thr_gain),
    .cfg_thr_min     (cfg_thr_min),
    .shot_valid      (shot_valid),
    .shot_ready      (shot_ready),
    .shot_bank       (shot_bank),
    .shot_fire_id    (shot_fire_id),
    .shot_delay      (shot_delay),
    .shot_placed     (shot_placed),
    .shot_late       (shot_late),
    .shot_primed     (shot_primed),
    .shot_drop_count (shot_drop_count),
    .shot_skip_count (shot_skip_count),
    .shot_bg         (shot_bg),
    .shot_bg_mean_q4 (shot_bg_mean_q4),
    .shot_bg_noise_q4(shot_bg_noise_q4),
    .fe_raw_read     (fe_raw_read),
    .fe_raw_bank     (fe_raw_bank),
    .fe_raw_addr     (fe_raw_addr),
    .fe_raw_data     (fe_raw_data),
    .filt_free       (filt_free),
    .filt_free_bank  (filt_free_bank),
    .fw_valid        (fw_valid),
    .fw_bank         (fw_bank),
    .fw_addr         (fw_addr),
    .fw_data         (fw_data),
    .fw_done         (fw_done),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .fe_bank         (fe_bank),
    .fe_raw_index    (fe_raw_index),
    .fe_fire_id      (fe_fire_id),
    .fe_delay        (fe_delay),
    .fe_placed       (fe_placed),
    .fe_late         (fe_late),
    .fe_primed       (fe_primed),
    .fe_drop_count   (fe_drop_count),
    .fe_skip_count   (fe_skip_count),
    .fe_bg_mean_q4   (fe_bg_mean_q4),
    .fe_bg_noise_q4  (fe_bg_noise_q4),
    .fe_threshold    (fe_threshold)
  );

  // peak finder
  wfp_peak_finder u_peak_finder (
    .core_clk       (core_root),
    .core_pipe_rst_n(core_pipe_rst_n),
    .pf_start       (pf_start),
    .pf_threshold   (pf_threshold),
    .pf_read        (pf_read),
    .pf_addr        (pf_addr),
    .pf_data        (pf_data),
    .pf_done        (pf_done),
    .canopy_found   (canopy_found),
    .canopy_index   (canopy_index),
    .seed_count     (seed_count),
    .seed_amp       (seed_amp),
    .seed_pos       (seed_pos),
    .crossing_valid (crossing_valid),
    .crossing_found (crossing_found),
    .crossing_index (crossing_index),
    .fe_release     (fe_release)
  );

  // fit sequencer and bank access
  wfp_fit_control #(
    .FIT_LANES(FIT_LANES)
  ) u_fit_control (
    .core_clk          (core_root),
    .core_pipe_rst_n   (core_pipe_rst_n),
    .cfg_sweeps        (cfg_sweeps),
    .cfg_lambda_shift  (cfg_lambda_shift),
    .cfg_sigma_init    (cfg_sigma_init),
    .filt_free         (filt_free),
    .filt_free_bank    (filt_free_bank),
    .fw_valid          (fw_valid),
    .fw_bank           (fw_bank),
    .fw_addr           (fw_addr),
    .fw_data           (fw_data),
    .fw_done           (fw_done),
    .fe_valid          (fe_valid),
    .fe_ready          (fe_ready),
    .fe_bank           (fe_bank),
    .fe_raw_index      (fe_raw_index),
    .fe_fire_id        (fe_fire_id),
    .fe_delay          (fe_delay),
    .fe_placed         (fe_placed),
    .fe_late           (fe_late),
    .fe_primed         (fe_primed),
    .fe_drop_count     (fe_drop_count),
    .fe_skip_count     (fe_skip_count),
    .fe_bg_mean_q4     (fe_bg_mean_q4),
    .fe_bg_noise_q4    (fe_bg_noise_q4),
    .fe_threshold      (fe_threshold),
    .pf_start          (pf_start),
    .pf_threshold      (pf_threshold),
    .pf_read           (pf_read),
    .pf_addr           (pf_addr),
    .pf_data           (pf_data),
    .pf_done           (pf_done),
    .canopy_found      (canopy_found),
    .canopy_index      (canopy_index),
    .seed_count        (seed_count),
    .seed_amp          (seed_amp),
    .seed_pos          (seed_pos),
    .bg_update_valid   (bg_update_valid),
    .bg_updated        (bg_updated),
    .filt0_men         (filt0_men),
    .filt0_wen         (filt0_wen),
    .filt0_addr        (filt0_addr),
    .filt0_din         (filt0_din),
    .filt0_bm          (filt0_bm),
    .filt0_dout        (filt0_dout),
    .filt1_men         (filt1_men),
    .filt1_wen         (filt1_wen),
    .filt1_addr        (filt1_addr),
    .filt1_din         (filt1_din),
    .filt1_bm          (filt1_bm),
    .filt1_dout        (filt1_dout),
    .model0_a_men      (model0_a_men),
    .model0_a_wen      (model0_a_wen),
    .model0_a_addr     (model0_a_addr),
    .model0_a_din      (model0_a_din),
    .model0_a_bm       (model0_a_bm),
    .model0_b_men      (model0_b_men),
    .model0_b_wen      (model0_b_wen),
    .model0_b_addr     (model0_b_addr),
    .model0_b_din      (model0_b_din),
    .model0_b_bm       (model0_b_bm),
    .model0_b_dout     (model0_b_dout),
    .model1_a_men      (model1_a_men),
    .model1_a_wen      (model1_a_wen),
    .model1_a_addr     (model1_a_addr),
    .model1_a_din      (model1_a_din),
    .model1_a_bm       (model1_a_bm),
    .model1_b_men      (model1_b_men),
    .model1_b_wen      (model1_b_wen),
    .model1_b_addr     (model1_b_addr),
    .model1_b_din      (model1_b_din),
    .model1_b_bm       (model1_b_bm),
    .model1_b_dout     (model1_b_dout),
    .lane_load         (lane_load),
    .lane_amp          (lane_amp),
    .lane_mu           (lane_mu),
    .lane_s            (lane_s),
    .lane_accumulate   (lane_accumulate),
    .lane_clear        (lane_clear),
    .lane_valid        (lane_valid),
    .lane_n            (lane_n),
    .lane_y            (lane_y),
    .lane_m            (lane_m),
    .wb_valid          (wb_valid),
    .wb_n              (wb_n),
    .wb_m              (wb_m),
    .solve_start       (solve_start),
    .solve_amp         (solve_amp),
    .solve_mu          (solve_mu),
    .solve_s           (solve_s),
    .solve_lambda_shift(solve_lambda_shift),
    .solve_done        (solve_done),
    .solve_new_amp     (solve_new_amp),
    .solve_new_mu      (solve_new_mu),
    .solve_new_s       (solve_new_s),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_fire_id       (res_fire_id),
    .res_delay         (res_delay),
    .res_placed        (res_placed),
    .res_late          (res_late),
    .res_primed        (res_primed),
    .res_bg_updated    (res_bg_updated),
    .res_drop_count    (res_drop_count),
    .res_skip_count    (res_skip_count),
    .res_bg_mean_q4    (res_bg_mean_q4),
    .res_bg_noise_q4   (res_bg_noise_q4),
    .res_threshold     (res_threshold),
    .res_canopy_found  (res_canopy_found),
    .res_canopy_index  (res_canopy_index),
    .res_count         (res_count),
    .res_amp           (res_amp),
    .res_mu            (res_mu),
    .res_s             (res_s),
    .res_significant   (res_significant),
    .res_ground_found  (res_ground_found),
    .res_ground_index  (res_ground_index),
    .res_raw_bank      (res_raw_bank),
    .res_shot_cycles   (res_shot_cycles),
    .backend_busy      (backend_busy)
  );

  // fit lanes
  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : gen_lane
    wfp_fit_lane u_fit_lane (
      .core_clk       (core_root),
      .core_pipe_rst_n(core_pipe_rst_n),
      .lane_load      (lane_load[lane]),
      .lane_amp       (lane_amp),
      .lane_mu        (lane_mu),
      .lane_s         (lane_s),
      .lane_accumulate(lane_accumulate[lane]),
      .lane_clear     (lane_clear[lane]),
      .lane_valid     (lane_valid[lane]),
      .lane_n         (lane_n[lane]),
      .lane_y         (lane_y[lane]),
      .lane_m         (lane_m[lane]),
      .wb_valid       (wb_valid[lane]),
      .wb_n           (wb_n[lane]),
      .wb_m           (wb_m[lane]),
      .acc_h00        (acc_h00[lane]),
      .acc_h01        (acc_h01[lane]),
      .acc_h02        (acc_h02[lane]),
      .acc_h11        (acc_h11[lane]),
      .acc_h12        (acc_h12[lane]),
      .acc_h22        (acc_h22[lane]),
      .acc_b0         (acc_b0[lane]),
      .acc_b1         (acc_b1[lane]),
      .acc_b2         (acc_b2[lane])
    );
  end

  // fit solver
  wfp_fit_solver #(
    .FIT_LANES(FIT_LANES)
  ) u_fit_solver (
    .core_clk       (core_root),
    .core_pipe_rst_n(core_pipe_rst_n),
    .solve_start    (solve_start),
    .acc_h00        (acc_h00),
    .acc_h01        (acc_h01),
    .acc_h02        (acc_h02),
    .acc_h11        (acc_h11),
    .acc_h12        (acc_h12),
    .acc_h22        (acc_h22),
    .acc_b0         (acc_b0),
    .acc_b1         (acc_b1),
    .acc_b2         (acc_b2),
    .amp            (solve_amp),
    .mu             (solve_mu),
    .s              (solve_s),
    .lambda_shift   (solve_lambda_shift),
    .solve_done     (solve_done),
    .new_amp        (solve_new_amp),
    .new_mu         (solve_new_mu),
    .new_s          (solve_new_s)
  );

  // range-gate tracker
  wfp_gate_tracker u_gate_tracker (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_n),
    .core_pipe_rst_n  (core_pipe_rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_fire_id      (res_fire_id),
    .res_delay        (res_delay),
    .res_placed       (res_placed),
    .res_ground_found (res_ground_found),
    .res_ground_index (res_ground_index),
    .res_mu           (res_mu),
    .cfg_fire_period  (cfg_fire_period),
    .cfg_gate_delay   (cfg_gate_delay),
    .cfg_search_step  (cfg_search_step),
    .cfg_ground_target(cfg_ground_target),
    .cfg_gate_tol     (cfg_gate_tol),
    .cfg_alpha        (cfg_alpha),
    .cfg_beta         (cfg_beta),
    .cfg_hold_shots   (cfg_hold_shots),
    .cfg_miss_limit   (cfg_miss_limit),
    .trk_done         (trk_done),
    .trk_state        (trk_state),
    .trk_range        (trk_range),
    .trk_velocity     (trk_velocity),
    .trk_next_delay   (trk_next_delay),
    .next_toggle      (next_toggle),
    .next_fire_id     (next_fire_id),
    .next_delay       (next_delay),
    .next_placed      (next_placed),
    .track_acquired   (track_acquired),
    .track_lost       (track_lost)
  );

  // output framer and port
  wfp_framer u_framer (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_n),
    .core_pipe_rst_n  (core_pipe_rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_fire_id      (res_fire_id),
    .res_delay        (res_delay),
    .res_placed       (res_placed),
    .res_late         (res_late),
    .res_drop_count   (res_drop_count),
    .res_skip_count   (res_skip_count),
    .res_bg_mean_q4   (res_bg_mean_q4),
    .res_bg_noise_q4  (res_bg_noise_q4),
    .res_primed       (res_primed),
    .res_bg_updated   (res_bg_updated),
    .res_threshold    (res_threshold),
    .res_canopy_found (res_canopy_found),
    .res_canopy_index (res_canopy_index),
    .res_count        (res_count),
    .res_amp          (res_amp),
    .res_mu           (res_mu),
    .res_s            (res_s),
    .res_significant  (res_significant),
    .res_ground_found (res_ground_found),
    .res_ground_index (res_ground_index),
    .res_raw_bank     (res_raw_bank),
    .res_shot_cycles  (res_shot_cycles),
    .trk_done         (trk_done),
    .trk_state        (trk_state),
    .trk_range        (trk_range),
    .trk_velocity     (trk_velocity),
    .trk_next_delay   (trk_next_delay),
    .frame0_a_men     (frame0_a_men),
    .frame0_a_wen     (frame0_a_wen),
    .frame0_a_addr    (frame0_a_addr),
    .frame0_a_din     (frame0_a_din),
    .frame0_a_bm      (frame0_a_bm),
    .frame1_a_men     (frame1_a_men),
    .frame1_a_wen     (frame1_a_wen),
    .frame1_a_addr    (frame1_a_addr),
    .frame1_a_din     (frame1_a_din),
    .frame1_a_bm      (frame1_a_bm),
    .fr_raw_read      (fr_raw_read),
    .fr_raw_bank      (fr_raw_bank),
    .fr_raw_addr      (fr_raw_addr),
    .fr_raw_data      (fr_raw_data),
    .raw_release      (raw_release),
    .raw_release_bank (raw_release_bank),
    .frame_full_toggle(frame_full_toggle),
    .frame_done_toggle(frame_done_toggle),
    .frame_full       (frame_full),
    .record_written   (record_written)
  );

  wfp_out_port u_out_port (
    .dig_clk          (dig_root),
    .dig_rst_n        (dig_rst_n),
    .dig_pipe_rst_n   (dig_pipe_rst_n),
    .frame_full_toggle(frame_full_toggle),
    .frame_done_toggle(frame_done_toggle),
    .frame0_b_men     (frame0_b_men),
    .frame0_b_wen     (frame0_b_wen),
    .frame0_b_addr    (frame0_b_addr),
    .frame0_b_din     (frame0_b_din),
    .frame0_b_bm      (frame0_b_bm),
    .frame0_b_dout    (frame0_b_dout),
    .frame1_b_men     (frame1_b_men),
    .frame1_b_wen     (frame1_b_wen),
    .frame1_b_addr    (frame1_b_addr),
    .frame1_b_din     (frame1_b_din),
    .frame1_b_bm      (frame1_b_bm),
    .frame1_b_dout    (frame1_b_dout),
    .out_valid_out    (out_valid_out),
    .out_data_out     (out_data_out)
  );

  // memory bist
  wfp_mbist u_mbist (
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n),
    .mbist_en       (mbist_en_in),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_even      (bist_even),
    .bist_odd       (bist_odd),
    .bist_write_512 (bist_write_512),
    .bist_read_512  (bist_read_512),
    .bist_write_256 (bist_write_256),
    .bist_read_256  (bist_read_256),
    .pattern        ({frame1_bist_flags, frame0_bist_flags, model1_bist_flags, model0_bist_flags,
                      filt1_bist_flags, filt0_bist_flags, raw1_bist_flags, raw0_bist_flags}),
    .mbist_done     (mbist_done_out),
    .mbist_fail     (mbist_fail_out),
    .macro_fail     (macro_fail)
  );

  // raw banks
  wfp_sram_2p_512x16 raw_bank0 (
    .a_clk      (dig_root),
    .a_men      (raw0_a_men),
    .a_wen      (raw0_a_wen),
    .a_addr     (raw0_a_addr),
    .a_din      (raw0_a_din),
    .a_bm       (raw0_a_bm),
    .a_dout     (),
    .b_clk      (core_root),
    .b_men      (raw0_b_men),
    .b_wen      (raw0_b_wen),
    .b_addr     (raw0_b_addr),
    .b_din      (raw0_b_din),
    .b_bm       (raw0_b_bm),
    .b_dout     (raw0_b_dout),
    .bist_clk   (core_root),
    .bist_rst_n (core_rst_n),
    .scan_en    (scan_en_in),
    .bist_en    (bist_en),
    .bist_write (bist_write_512),
    .bist_read  (bist_read_512),
    .bist_addr  (bist_addr),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd),
    .bist_flags (raw0_bist_flags)
  );

  wfp_sram_2p_512x16 raw_bank1 (
    .a_clk      (dig_root),
    .a_men      (raw1_a_men),
    .a_wen      (raw1_a_wen),
    .a_addr     (raw1_a_addr),
    .a_din      (raw1_a_din),
    .a_bm       (raw1_a_bm),
    .a_dout     (),
    .b_clk      (core_root),
    .b_men      (raw1_b_men),
    .b_wen      (raw1_b_wen),
    .b_addr     (raw1_b_addr),
    .b_din      (raw1_b_din),
    .b_bm       (raw1_b_bm),
    .b_dout     (raw1_b_dout),
    .bist_clk   (core_root),
    .bist_rst_n (core_rst_n),
    .scan_en    (scan_en_in),
    .bist_en    (bist_en),
    .bist_write (bist_write_512),
    .bist_read  (bist_read_512),
    .bist_addr  (bist_addr),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd),
    .bist_flags (raw1_bist_flags)
  );

  // filtered banks
  wfp_sram_1p_256x64 filt_bank0 (
    .clk      (core_root),
    .men      (filt0_men),
    .wen      (filt0_wen),
    .addr     (filt0_addr),
    .din      (filt0_din),
    .bm       (filt0_bm),
    .dout     (filt0_dout),
    .bist_rst_n(core_rst_n),
    .scan_en  (scan_en_in),
    .bist_en  (bist_en),
    .bist_write(bist_write_256),
    .bist_read(bist_read_256),
    .bist_addr(bist_addr[7:0]),
    .bist_even(bist_even),
    .bist_odd (bist_odd),
    .bist_flags(filt0_bist_flags)
  );

  wfp_sram_1p_256x64 filt_bank1 (
    .clk      (core_root),
    .men      (filt1_men),
    .wen      (filt1_wen),
    .addr     (filt1_addr),
    .din      (filt1_din),
    .bm       (filt1_bm),
    .dout     (filt1_dout),
    .bist_rst_n(core_rst_n),
    .scan_en  (scan_en_in),
    .bist_en  (bist_en),
    .bist_write(bist_write_256),
    .bist_read(bist_read_256),
    .bist_addr(bist_addr[7:0]),
    .bist_even(bist_even),
    .bist_odd (bist_odd),
    .bist_flags(filt1_bist_flags)
  );

  // model banks
  wfp_sram_2p_256x32 model_bank0 (
    .a_clk      (core_root),
    .a_men      (model0_a_men),
    .a_wen      (model0_a_wen),
    .a_addr     (model0_a_addr),
    .a_din      (model0_a_din),
    .a_bm       (model0_a_bm),
    .a_dout     (),
    .b_clk      (core_root),
    .b_men      (model0_b_men),
    .b_wen      (model0_b_wen),
    .b_addr     (model0_b_addr),
    .b_din      (model0_b_din),
    .b_bm       (model0_b_bm),
    .b_dout     (model0_b_dout),
    .bist_clk   (core_root),
    .bist_rst_n (core_rst_n),
    .scan_en    (scan_en_in),
    .bist_en    (bist_en),
    .bist_write (bist_write_256),
    .bist_read  (bist_read_256),
    .bist_addr  (bist_addr[7:0]),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd),
    .bist_flags (model0_bist_flags)
  );

  wfp_sram_2p_256x32 model_bank1 (
    .a_clk      (core_root),
    .a_men      (model1_a_men),
    .a_wen      (model1_a_wen),
    .a_addr     (model1_a_addr),
    .a_din      (model1_a_din),
    .a_bm       (model1_a_bm),
    .a_dout     (),
    .b_clk      (core_root),
    .b_men      (model1_b_men),
    .b_wen      (model1_b_wen),
    .b_addr     (model1_b_addr),
    .b_din      (model1_b_din),
    .b_bm       (model1_b_bm),
    .b_dout     (model1_b_dout),
    .bist_clk   (core_root),
    .bist_rst_n (core_rst_n),
    .scan_en    (scan_en_in),
    .bist_en    (bist_en),
    .bist_write (bist_write_256),
    .bist_read  (bist_read_256),
    .bist_addr  (bist_addr[7:0]),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd),
    .bist_flags (model1_bist_flags)
  );

  // frame banks
  wfp_sram_2p_256x32 frame_bank0 (
    .a_clk      (core_root),
    .a_men      (frame0_a_men),
    .a_wen      (frame0_a_wen),
    .a_addr     (frame0_a_addr),
    .a_din      (frame0_a_din),
    .a_bm       (frame0_a_bm),
    .a_dout     (),
    .b_clk      (dig_root),
    .b_men      (frame0_b_men),
    .b_wen      (frame0_b_wen),
    .b_addr     (frame0_b_addr),
    .b_din      (frame0_b_din),
    .b_bm       (frame0_b_bm),
    .b_dout     (frame0_b_dout),
    .bist_clk   (core_root),
    .bist_rst_n (core_rst_n),
    .scan_en    (scan_en_in),
    .bist_en    (bist_en),
    .bist_write (bist_write_256),
    .bist_read  (bist_read_256),
    .bist_addr  (bist_addr[7:0]),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd),
    .bist_flags (frame0_bist_flags)
  );

  wfp_sram_2p_256x32 frame_bank1 (
    .a_clk      (core_root),
    .a_men      (frame1_a_men),
    .a_wen      (frame1_a_wen),
    .a_addr     (frame1_a_addr),
    .a_din      (frame1_a_din),
    .a_bm       (frame1_a_bm),
    .a_dout     (),
    .b_clk      (dig_root),
    .b_men      (frame1_b_men),
    .b_wen      (frame1_b_wen),
    .b_addr     (frame1_b_addr),
    .b_din      (frame1_b_din),
    .b_bm       (frame1_b_bm),
    .b_dout     (frame1_b_dout),
    .bist_clk   (core_root),
    .bist_rst_n (core_rst_n),
    .scan_en    (scan_en_in),
    .bist_en    (bist_en),
    .bist_write (bist_write_256),
    .bist_read  (bist_read_256),
    .bist_addr  (bist_addr[7:0]),
    .bist_even  (bist_even),
    .bist_odd   (bist_odd),
    .bist_flags (frame1_bist_flags)
  );

endmodule
