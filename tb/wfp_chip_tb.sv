module wfp_chip_tb;

  localparam int MAX_SETUP = 64;
  localparam int MAX_FIRES = 512;
  localparam int MAX_WINDOWS = 256;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_FINAL = 64;
  localparam int MAX_EVENTS = 32;

  // register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] GATE_DELAY = 7'h06;
  localparam logic [6:0] DIG_LATENCY = 7'h07;
  localparam logic [6:0] FIT_CONTROL = 7'h11;
  localparam logic [6:0] SHOT_COUNT = 7'h13;
  localparam logic [6:0] DROP_COUNT = 7'h14;
  localparam logic [6:0] SKIP_COUNT = 7'h15;
  localparam logic [6:0] MBIST_STATUS = 7'h1A;
  localparam logic [6:0] LAST_REGISTER = 7'h1A;

  localparam logic [15:0] CORE_RESET = 16'h0004;
  localparam logic [15:0] DIG_RESET = 16'h0008;

  localparam int PULSE_EDGES = 4;

  // mbist_done after the core reset's release, whose synchronizer adds two core_clk edges to rst_n
  localparam int BIST_CYCLES = 10251;

  // pins
  logic        core_clk = 1'b0;
  logic        dig_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        laser_fire = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b0;
  logic [15:0] dig_data;
  logic        dig_gate;
  logic [15:0] out_data;
  logic        out_clk;
  logic        out_valid;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        mbist_done;
  logic        mbist_fail;

  // bench state
  string       test = "workload";
  string       cases [$];
  string       failures = "";
  real         case_start_ns = 0.0;
  bit          clocks_running = 1'b1;
  bit          core_clock_held = 1'b0;
  real         core_half_ns = 8.333 / 2.0;
  longint      dig_edge = 0;
  longint      core_edge = 0;
  longint      origin = 64'sd1 << 40;
  logic        armed = 1'b0;
  logic        reset_applied = 1'b0;
  logic [15:0] control = '0;
  int          errors = 0;
  real         deadline_ns = 5.0e6;
  logic [15:0] irq_enable = '0;
  bit          quiet_outputs = 1'b0;
  bit          dig_clock_held = 1'b0;

  // peak-load window, from the case or the plusargs
  int          peak_first = 0;
  int          peak_shots = 0;
  longint      peak_from_edge = 0;
  longint      peak_to_edge = 0;
  real         peak_from_ns = 0.0;
  real         peak_to_ns = 0.0;
  longint      peak_cycles = 0;
  longint      peak_valid_cycles = 0;

  wfp_chip dut (
    .dig_data   (dig_data),
    .dig_clk    (dig_clk),
    .dig_gate   (dig_gate),
    .out_data   (out_data),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .laser_fire (laser_fire),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  wfp_spi_host spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  wfp_digitizer #(.MAX_FIRES(MAX_FIRES), .MAX_WINDOWS(MAX_WINDOWS)) digitizer (
    .dig_clk  (dig_clk),
    .dig_gate (dig_gate),
    .dig_data (dig_data),
    .now      (dig_edge - origin),
    .armed    (armed)
  );

  wfp_out_receiver #(.MAX_RECORDS(MAX_RECORDS)) receiver (
    .dig_clk       (dig_clk),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .now           (dig_edge - origin),
    .armed         (armed),
    .reset_applied (reset_applied)
  );

  // clocks, parked low between cases and started again in the phase of the run's start
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever begin
      wait (clocks_running && !core_clock_held);
      while ((clocks_running && !core_clock_held) || core_clk)
        #(core_half_ns) core_clk = ~core_clk;
    end
  end

  // dig_clk starts apart from core_clk, or later where the case holds it
  initial begin
    forever begin
      wait (clocks_running);
      #1.3;
      wait (!dig_clock_held);
      while (clocks_running || dig_clk)
        #5.0 dig_clk = ~dig_clk;
    end
  end

  always @(posedge dig_clk)
    dig_edge++;

  always @(posedge core_clk)
    core_edge++;

  initial begin
    forever begin
      #10000.0;
      if ($realtime - case_start_ns > deadline_ns) begin
        $display("ERROR watchdog: run %s still going at %0.0f ns", test, $realtime - case_start_ns);
        stop_run("watchdog");
      end
    end
  end

  // outputs quiet outside BIST
  always @(negedge dig_clk) begin
    if (armed && quiet_outputs && rst_n) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        error("mbist_done or mbist_fail high outside BIST mode");
      if (irq_enable == 0 && irq !== 1'b0)
        error("irq high with IRQ_ENABLE 0");
    end
  end

  // the window opens and closes half a cycle after its edges
  always @(negedge dig_clk) begin
    if (armed && peak_shots > 0) begin
      if (dig_edge - origin == peak_from_edge)
        peak_from_ns = $realtime;
      if (dig_edge - origin == peak_to_edge)
        peak_to_ns = $realtime;
      if (dig_edge - origin >= peak_from_edge && dig_edge - origin < peak_to_edge) begin
        peak_cycles++;
        if (out_valid)
          peak_valid_cycles++;
      end
    end
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %s at edge %0d: %s", test, dig_edge - origin, text);
  endtask

  // half a cycle after a run edge
  task automatic wait_edge(input longint edge_number);
    while (dig_edge - origin < edge_number)
      @(negedge dig_clk);
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    spi.write(address, data);
    if (address == CONTROL)
      control = data;
    if (address == IRQ_ENABLE)
      irq_enable = data;
    if (address == DIG_LATENCY)
      digitizer.latency = data[7:0];
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] data;
    spi.read(address, data);
    if ((data & mask) != (value & mask))
      error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, data, value & mask, mask));
  endtask

  // write ending on a run edge
  task automatic write_at(input logic [6:0] address, input logic [15:0] data, input longint edge_number);
    if (dig_edge - origin > edge_number - 95)
      error($sformatf("case: a write to 0x%02h planned for edge %0d cannot be made in time", address, edge_number));
    wait_edge(edge_number - 95);
    #5.0;
    write(address, data);
  endtask

  task automatic fire_at(input longint edge_number, input longint length = PULSE_EDGES);
    if (dig_edge - origin >= edge_number)
      error($sformatf("case: the fire at edge %0d is late", edge_number));
    wait_edge(edge_number - 1);
    laser_fire = 1'b1;
    wait_edge(edge_number + length - 1);
    laser_fire = 1'b0;
  endtask

  // the failing cases so far and this one's reason
  task automatic stop_run(input string reason);
    $display("BENCH FAIL %s%s: %s", failures, test, reason);
    $finish;
  endtask

  task automatic end_case();
    int total;
    total = errors + spi.errors + digitizer.errors + receiver.errors;
    $display("run %s: %0d records received, %0d gates, %0d SPI frames, %0d errors", test, receiver.received,
             digitizer.gates, spi.frames, total);
    if (total != 0)
      failures = {failures, $sformatf("%s: %0d errors; ", test, total)};
  endtask

  task automatic finish_run();
    if (failures == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", failures.substr(0, failures.len() - 3));
    $finish;
  endtask

  // comma-separated case names
  task automatic split_cases(input string list);
    int first;
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        cases.push_back(list.substr(first, position - 1));
        first = position + 1;
      end
    end
  endtask

  // The chip is held in reset while both clocks run out and stop low, and every state of the bench is
  // set back, so that the next case starts from the state and clock phases of a run's start.
  task automatic return_to_start();
    armed = 1'b0;
    quiet_outputs = 1'b0;
    reset_applied = 1'b0;
    rst_n = 1'b0;
    laser_fire = 1'b0;
    digitizer.clear();
    #200.0;
    clocks_running = 1'b0;
    dig_clock_held = 1'b0;
    core_clock_held = 1'b0;
    #100.0;

    mbist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    receiver.clear();
    spi.clear();
    dig_edge = 0;
    core_edge = 0;
    origin = 64'sd1 << 40;
    control = '0;
    errors = 0;
    deadline_ns = 5.0e6;
    irq_enable = '0;
    peak_first = 0;
    peak_shots = 0;
    peak_from_edge = 0;
    peak_to_edge = 0;
    peak_from_ns = 0.0;
    peak_to_ns = 0.0;
    peak_cycles = 0;
    peak_valid_cycles = 0;

    case_start_ns = $realtime;
    clocks_running = 1'b1;
  endtask

  // case files
  logic [31:0] run_word [16];
  logic [23:0] setup_write [MAX_SETUP];
  logic [31:0] fire_time [MAX_FIRES];
  logic [31:0] fire_gate [MAX_FIRES];
  logic [31:0] record_flag [MAX_RECORDS];
  logic [31:0] record_mask [MAX_RECORDS];
  logic [39:0] final_check [MAX_FINAL];
  logic [63:0] event_word [MAX_EVENTS];
  longint      pulse_length [MAX_FIRES];

  function automatic longint gate_edge_of(input int fire);
    return longint'(fire_time[fire]) + 4 + longint'(fire_gate[fire][15:0]);
  endfunction

  function automatic longint word_edge_of(input int fire, input int word);
    return gate_edge_of(fire) + digitizer.latency + word;
  endfunction

  task automatic load_case(input string directory);
    int handle;

    // $readmemh only warns about a missing file, which would leave an empty case that passes
    handle = $fopen({directory, "run.hex"}, "r");
    if (handle == 0) begin
      $display("ERROR case %s: no run.hex", directory);
      stop_run("no case");
    end
    $fclose(handle);

    for (int index = 0; index < 16; index++)
      run_word[index] = '0;
    $readmemh({directory, "run.hex"}, run_word);
    if (run_word[0] > MAX_SETUP || run_word[1] > MAX_FIRES || run_word[2] > MAX_WINDOWS || run_word[3] > MAX_RECORDS
        || run_word[4] > MAX_FINAL || run_word[5] > MAX_EVENTS) begin
      $display("ERROR case %s: a count in run.hex is over the bench's limit", directory);
      stop_run("case too large");
    end
    if (run_word[0] > 0)
      $readmemh({directory, "setup.hex"}, setup_write, 0, run_word[0] - 1);
    if (run_word[1] > 0) begin
      $readmemh({directory, "fire_time.hex"}, fire_time, 0, run_word[1] - 1);
      $readmemh({directory, "fire_gate.hex"}, fire_gate, 0, run_word[1] - 1);
    end
    if (run_word[2] > 0)
      $readmemh({directory, "windows.hex"}, digitizer.windows, 0, run_word[2] * 512 - 1);
    if (run_word[3] > 0) begin
      $readmemh({directory, "records.hex"}, receiver.expected, 0, run_word[3] * 304 - 1);
      $readmemh({directory, "record_flags.hex"}, record_flag, 0, run_word[3] - 1);
      $readmemh({directory, "record_mask.hex"}, record_mask, 0, run_word[3] - 1);
    end
    if (run_word[4] > 0)
      $readmemh({directory, "final.hex"}, final_check, 0, run_word[4] - 1);
    if (run_word[5] > 0)
      $readmemh({directory, "events.hex"}, event_word, 0, run_word[5] - 1);
  endtask

  // reset, setup and start
  task automatic start_chip(input int setup_count, input logic [15:0] start_control);
    rst_n = 1'b0;
    repeat (20) @(negedge dig_clk);
    rst_n = 1'b1;
    for (int index = 0; index < setup_count; index++)
      write(setup_write[index][22:16], setup_write[index][15:0]);
    write(CONTROL, start_control);
  endtask

  task automatic fire_schedule(input int count);
    for (int fire = 0; fire < count; fire++)
      fire_at(fire_time[fire], pulse_length[fire]);
  endtask

  // pulses longer than PULSE_EDGES come from events of kind 6
  task automatic load_pulses(input int fires, input int events);
    for (int fire = 0; fire < fires; fire++)
      pulse_length[fire] = PULSE_EDGES;
    for (int index = 0; index < events; index++)
      if (event_word[index][63:56] == 6)
        pulse_length[event_word[index][55:40]] = longint'(event_word[index][31:0]);
  endtask

  // the case's dig_clk does not run yet, so rst_n is timed on core_clk and given an edge, which resets the
  // dig side without a dig_clk edge
  task automatic start_before_dig_clock(input int setup_count, input logic [15:0] start_control);
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    repeat (24) @(negedge core_clk);
    rst_n = 1'b1;
    for (int index = 0; index < setup_count; index++)
      write(setup_write[index][22:16], setup_write[index][15:0]);
    write(CONTROL, start_control);
    for (int index = 0; index < setup_count; index++)
      expect_read(setup_write[index][22:16], 16'hFFFF, setup_write[index][15:0], "written before dig_clk runs");
    expect_read(CONTROL, 16'hFFFF, start_control, "written before dig_clk runs");
  endtask

  // run edges count from the first rising edge of dig_clk
  task automatic start_dig_clock(input real delay_ns);
    origin = dig_edge;
    #(delay_ns);
    dig_clock_held = 1'b0;
  endtask

  // soft reset write ending argument[15:0] edges before the pulse rises, release write argument[31:16] after
  task automatic dig_reset_across(input int fire, input logic [31:0] argument);
    longint rise_edge;
    rise_edge = longint'(fire_time[fire]);
    write_at(CONTROL, control | DIG_RESET, rise_edge - longint'(argument[15:0]));
    write_at(CONTROL, control & ~DIG_RESET, rise_edge + longint'(argument[31:16]));
  endtask

  // rst_n low from argument[15:0] edges before the pulse rises to argument[31:16] after, then the start's writes
  task automatic chip_reset_across(input int fire, input logic [31:0] argument);
    longint rise_edge;
    longint release_edge;
    rise_edge = longint'(fire_time[fire]);
    release_edge = rise_edge + longint'(argument[31:16]);
    for (int later = fire + 1; later < run_word[1]; later++)
      if (longint'(fire_time[later]) < release_edge + 4000)
        error($sformatf("case: fire %0d comes less than 4,000 edges after the chip reset", later));
    wait_edge(rise_edge - longint'(argument[15:0]));
    rst_n = 1'b0;
    wait_edge(release_edge);
    rst_n = 1'b1;
    for (int member = 0; member < run_word[0]; member++)
      write(setup_write[member][22:16], setup_write[member][15:0]);
    write(CONTROL, run_word[6][15:0]);
  endtask

  // windows completing during a core reset
  task automatic check_quiet(input longint from_edge, input longint to_edge, input int allowed);
    for (int fire = 0; fire < run_word[1]; fire++) begin
      int code;
      code = fire_gate[fire][19:16];
      if ((code <= 2 || code == 6) && fire != allowed && word_edge_of(fire, 511) > from_edge && word_edge_of(fire, 511) < to_edge)
        error($sformatf("case: window of fire %0d completes while the core reset is held", fire));
    end
  endtask

  task automatic apply_events(input int count);
    int index;
    index = 0;
    while (index < count) begin
      int kind;
      int fire;
      logic [31:0] argument;
      kind = event_word[index][63:56];
      fire = event_word[index][55:40];
      argument = event_word[index][31:0];
      case (kind)
        1: begin
          int group;
          longint first_edge;
          group = 1;
          while (index + group < count && event_word[index + group][63:56] == 1 && event_word[index + group][55:40] == fire)
            group++;
          first_edge = longint'(fire_time[fire]) - 300 - 102 * (group - 1);
          for (int member = 0; member < group; member++)
            write_at(event_word[index + member][22:16], event_word[index + member][15:0], first_edge + 102 * member);
          index += group - 1;
        end
        2: begin
          longint assert_edge;
          longint release_edge;
          assert_edge = word_edge_of(fire, 511) + 64;
          release_edge = word_edge_of(argument[15:0], 511) - 4;
          check_quiet(assert_edge, release_edge, argument[15:0]);
          write_at(CONTROL, control | CORE_RESET, assert_edge);
          write_at(CONTROL, control & ~CORE_RESET, release_edge);
        end
        3: begin
          longint assert_edge;
          assert_edge = word_edge_of(fire, 256);
          wait_edge(assert_edge - 100);
          reset_applied = 1'b1;
          write_at(CONTROL, control | DIG_RESET, assert_edge);
          write_at(CONTROL, control & ~DIG_RESET, longint'(fire_time[argument[15:0]]) - 16);
          wait_edge(dig_edge - origin + 64);
          reset_applied = 1'b0;
        end
        4: begin
          longint reset_edge;
          reset_edge = word_edge_of(fire, 256);
          for (int later = fire + 1; later < run_word[1]; later++)
            if (longint'(fire_time[later]) < reset_edge + 4000)
              error($sformatf("case: fire %0d comes less than 4,000 edges after the chip reset", later));
          wait_edge(reset_edge);
          reset_applied = 1'b1;
          rst_n = 1'b0;
          repeat (20) @(negedge dig_clk);
          rst_n = 1'b1;
          for (int member = 0; member < run_word[0]; member++)
            write(setup_write[member][22:16], setup_write[member][15:0]);
          write(CONTROL, run_word[6][15:0]);
          wait_edge(dig_edge - origin + 64);
          reset_applied = 1'b0;
        end
        5: begin
          longint assert_edge;
          longint limit;
          logic [15:0] status;
          assert_edge = word_edge_of(fire, 511) + 64;
          limit = assert_edge + argument[23:0];
          wait_edge(assert_edge - 100);
          reset_applied = 1'b1;
          write_at(CONTROL, control | DIG_RESET, assert_edge);
          status = '0;
          while (status[5:4] != 2'b11 && dig_edge - origin < limit) begin
            read(STATUS, status);
            repeat (100) @(negedge dig_clk);
          end
          if (status[5:4] != 2'b11)
            error("both frame banks never became full while the dig side was held in reset");
          write(CONTROL, control & ~DIG_RESET);
          wait_edge(dig_edge - origin + 64);
          reset_applied = 1'b0;
        end
        6: ;
        7: dig_reset_across(fire, argument);
        8: chip_reset_across(fire, argument);
        default: error($sformatf("case: unknown event kind %0d", kind));
      endcase
      index++;
    end
  endtask

  // every unit's work on a shot of the window lies inside it, since the shot's filter starts after its
  // own window is captured and its fit ends before its record is sent
  task automatic check_peak();
    longint fit_cycles;
    longint word_cycles;
    longint idle_cycles;
    real core_cycles;
    fit_cycles = 0;
    word_cycles = 0;
    idle_cycles = 0;
    if (peak_shots < 8)
      error($sformatf("peak window: %0d shots, fewer than 8", peak_shots));
    if (peak_to_ns <= peak_from_ns) begin
      error("peak window: the run never reached its end");
      return;
    end
    for (int shot = peak_first; shot < peak_first + peak_shots; shot++) begin
      int found;
      logic [15:0] flags;
      found = -1;
      for (int record = 0; record < receiver.received && record < MAX_RECORDS; record++)
        if (receiver.got_fire[record] == shot)
          found = record;
      if (found < 0) begin
        error($sformatf("peak window: no record of shot %0d", shot));
        continue;
      end
      flags = receiver.got_flags[found];
      if (flags[8:6] != 3'd6)
        error($sformatf("peak window: shot %0d has %0d components, not six", shot, flags[8:6]));
      if (flags[5:4] != 2'd2 || !flags[3] || flags[2])
        error($sformatf("peak window: shot %0d is not tracked (flags 0x%04h)", shot, flags));
      if (receiver.got_first[found] < peak_from_edge || receiver.got_last[found] >= peak_to_edge)
        error($sformatf("peak window: the record of shot %0d is sent at edges %0d to %0d, outside %0d to %0d",
                        shot, receiver.got_first[found], receiver.got_last[found], peak_from_edge, peak_to_edge));
      if (!digitizer.gate_seen[shot + 1])
        error($sformatf("peak window: no window of shot %0d after shot %0d", shot + 1, shot));
      fit_cycles += receiver.got_cycles[found];
      // no shot is in the core from this record's last word until the next window is complete
      if (word_edge_of(shot + 1, 511) > receiver.got_last[found])
        idle_cycles += word_edge_of(shot + 1, 511) - receiver.got_last[found];
    end
    for (int fire = 0; fire < run_word[1]; fire++) begin
      longint first_word;
      longint last_word;
      if (!digitizer.gate_seen[fire])
        continue;
      first_word = word_edge_of(fire, 0) > peak_from_edge ? word_edge_of(fire, 0) : peak_from_edge;
      last_word = word_edge_of(fire, 511) < peak_to_edge - 1 ? word_edge_of(fire, 511) : peak_to_edge - 1;
      if (last_word >= first_word)
        word_cycles += last_word - first_word + 1;
    end
    core_cycles = (peak_to_ns - peak_from_ns) / (2.0 * core_half_ns);
    $display("FIGURE peak_from_ns %0.1f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.1f", peak_to_ns);
    $display("FIGURE peak_shots %0d", peak_shots);
    $display("FIGURE peak_fit_busy_pct %0.2f", 100.0 * real'(fit_cycles) / core_cycles);
    $display("FIGURE peak_capture_busy_pct %0.2f", 100.0 * real'(word_cycles) / real'(peak_cycles));
    $display("FIGURE peak_drain_busy_pct %0.2f", 100.0 * real'(peak_valid_cycles) / real'(peak_cycles));
    $display("FIGURE peak_core_idle_pct %0.2f", 100.0 * real'(idle_cycles) / real'(peak_cycles));
  endtask

  task automatic run_case();
    string directory;
    int fires;
    longint last_fire;
    longint end_edge;
    logic [15:0] data;
    directory = {"tests/cases/", test, "/"};
    load_case(directory);
    fires = run_word[1];
    peak_first = run_word[8];
    peak_shots = run_word[9];
    void'($value$plusargs("peak_first=%d", peak_first));
    void'($value$plusargs("peak_shots=%d", peak_shots));
    if (peak_shots > 0) begin
      if (peak_first + peak_shots >= fires) begin
        $display("ERROR case %s: the peak window ends after the last fire", directory);
        stop_run("peak window");
      end
    end
    last_fire = fires > 0 ? longint'(fire_time[fires - 1]) : 0;
    end_edge = run_word[7] != 0 ? longint'(run_word[7]) : last_fire + 25000;
    deadline_ns = 2.0e6 + 10.0 * real'(end_edge + 50000);

    for (int fire = 0; fire < fires; fire++)
      digitizer.expect_fire(fire, gate_edge_of(fire), fire_gate[fire][19:16], fire_gate[fire][31:21]);
    digitizer.check_gates = 1'b1;
    for (int record = 0; record < run_word[3]; record++) begin
      receiver.optional[record] = record_flag[record][0];
      receiver.compared[record] = record_mask[record];
    end
    receiver.records = run_word[3];
    receiver.check_records = 1'b1;
    receiver.run = test;
    load_pulses(fires, run_word[5]);

    dig_clock_held = run_word[10] != 0;
    if (dig_clock_held)
      start_before_dig_clock(run_word[0], run_word[6][15:0]);
    else
      start_chip(run_word[0], run_word[6][15:0]);
    if (peak_shots > 0) begin
      peak_from_edge = word_edge_of(peak_first, 511);
      peak_to_edge = word_edge_of(peak_first + peak_shots, 511);
    end
    armed = 1'b1;
    quiet_outputs = 1'b1;
    origin = dig_edge + 64;
    if (dig_clock_held)
      start_dig_clock(real'(run_word[10]));

    fork
      fire_schedule(fires);
    join_none
    apply_events(run_word[5]);
    wait_edge(end_edge);

    receiver.check_complete();
    digitizer.check_missing(end_edge);
    for (int check = 0; check < run_word[4]; check++)
      expect_read(final_check[check][38:32], final_check[check][31:16], final_check[check][15:0], "final check");

    if (test == "workload") begin
      int dropped;
      read(DROP_COUNT, data);
      dropped = data > receiver.worst_drop_count ? data : receiver.worst_drop_count;
      $display("FIGURE shot_cycles %0d", receiver.worst_shot_cycles);
      $display("FIGURE dropped_shots %0d", dropped);
      if (dropped != 0)
        error($sformatf("%0d windows dropped in the workload", dropped));
      if (receiver.received == 0)
        error("no record received");
    end
    if (peak_shots > 0) begin
      expect_read(FIT_CONTROL, 16'h003F, 16'd10, "peak window: sweeps");
      check_peak();
    end
    if (receiver.out_clk_edges < end_edge / 2)
      error($sformatf("out_clk toggled only %0d times", receiver.out_clk_edges));

    // a fire or event still waiting would reach into the next case
    disable fork;
  endtask

  // register map
  logic [15:0] reset_value [LAST_REGISTER + 1];
  logic [15:0] rw_mask [LAST_REGISTER + 1];

  initial begin
    for (int address = 0; address <= LAST_REGISTER; address++) begin
      reset_value[address] = '0;
      rw_mask[address] = '0;
    end
    reset_value[7'h00] = 16'h5701;
    rw_mask[7'h01] = 16'h000F;
    rw_mask[7'h04] = 16'h003F;
    reset_value[7'h05] = 16'd10000;
    rw_mask[7'h05] = 16'h7FFF;
    rw_mask[7'h06] = 16'hFFFF;
    reset_value[7'h07] = 16'd16;
    rw_mask[7'h07] = 16'h00FF;
    reset_value[7'h08] = 16'd448;
    rw_mask[7'h08] = 16'hFFFF;
    reset_value[7'h09] = 16'd480;
    rw_mask[7'h09] = 16'h03FF;
    reset_value[7'h0A] = 16'd128;
    rw_mask[7'h0A] = 16'h03FF;
    reset_value[7'h0B] = 16'h2080;
    rw_mask[7'h0B] = 16'hFFFF;
    reset_value[7'h0C] = 16'h0043;
    rw_mask[7'h0C] = 16'h00FF;
    reset_value[7'h0D] = 16'h0804;
    rw_mask[7'h0D] = 16'h0F0F;
    reset_value[7'h0E] = 16'h0040;
    rw_mask[7'h0E] = 16'h00FF;
    reset_value[7'h0F] = 16'd64;
    rw_mask[7'h0F] = 16'h7FFF;
    reset_value[7'h10] = 16'd3;
    rw_mask[7'h10] = 16'h0007;
    reset_value[7'h11] = 16'h040A;
    rw_mask[7'h11] = 16'h0F3F;
    reset_value[7'h12] = 16'd1024;
    rw_mask[7'h12] = 16'h1FFF;
  end

  function automatic logic [15:0] pattern_of(input int address);
    return 16'(address * 16'h1357) ^ 16'hA5C3;
  endfunction

  // CONTROL is tested apart, since its bits start and reset the pipeline
  function automatic bit plain_rw(input int address);
    return rw_mask[address] != 0 && address != CONTROL;
  endfunction

  task automatic check_all(input logic [15:0] value [LAST_REGISTER + 1], input string what);
    for (int address = 0; address <= LAST_REGISTER; address++)
      expect_read(7'(address), 16'hFFFF, value[address], what);
  endtask

  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] value [LAST_REGISTER + 1];
    deadline_ns = 4.0e6;

    // first frame after rst_n
    rst_n = 1'b0;
    repeat (20) @(negedge dig_clk);
    rst_n = 1'b1;
    expect_read(ID, 16'hFFFF, 16'h5701, "first frame after rst_n");
    armed = 1'b1;
    origin = dig_edge;
    if (irq !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0 || out_valid !== 1'b0 || dig_gate !== 1'b0)
      error("an output is not low after reset");

    // reset values and unused addresses
    check_all(reset_value, "reset value");
    for (int address = LAST_REGISTER + 1; address < 128; address++)
      expect_read(7'(address), 16'hFFFF, 16'h0000, "unused address");

    // RW read-back
    for (int address = 0; address <= LAST_REGISTER; address++)
      if (plain_rw(address))
        write(7'(address), 16'hFFFF);
    for (int address = 0; address <= LAST_REGISTER; address++)
      value[address] = plain_rw(address) ? rw_mask[address] : reset_value[address];
    check_all(value, "all ones written");
    for (int address = 0; address <= LAST_REGISTER; address++)
      if (plain_rw(address))
        write(7'(address), 16'h0000);
    for (int address = 0; address <= LAST_REGISTER; address++)
      value[address] = plain_rw(address) ? 16'h0000 : reset_value[address];
    check_all(value, "zero written");
    for (int address = 0; address <= LAST_REGISTER; address++)
      if (plain_rw(address))
        write(7'(address), pattern_of(address));
    for (int address = 0; address <= LAST_REGISTER; address++)
      value[address] = plain_rw(address) ? pattern_of(address) & rw_mask[address] : reset_value[address];
    check_all(value, "pattern written");

    // writes to RO and unused addresses
    write(ID, 16'hFFFF);
    write(STATUS, 16'hFFFF);
    for (int address = SHOT_COUNT; address <= MBIST_STATUS; address++)
      write(7'(address), 16'hFFFF);
    for (int address = LAST_REGISTER + 1; address < 128; address++)
      write(7'(address), 16'hFFFF);
    check_all(value, "after writes to RO and unused addresses");
    for (int address = LAST_REGISTER + 1; address < 128; address += 7)
      expect_read(7'(address), 16'hFFFF, 16'h0000, "unused address after a write");
    expect_read(7'h7F, 16'hFFFF, 16'h0000, "unused address after a write");

    // CONTROL and soft resets
    write(CONTROL, 16'hFFFF);
    expect_read(CONTROL, 16'hFFFF, 16'h000F, "CONTROL all ones");
    write(GATE_DELAY, 16'h1234);
    expect_read(GATE_DELAY, 16'hFFFF, 16'h1234, "write during soft resets");
    expect_read(ID, 16'hFFFF, 16'h5701, "read during soft resets");
    write(CONTROL, 16'h0000);
    expect_read(CONTROL, 16'hFFFF, 16'h0000, "CONTROL zero");
    for (int address = 0; address <= LAST_REGISTER; address++)
      if (plain_rw(address))
        write(7'(address), reset_value[address]);
    check_all(reset_value, "reset values written back");

    // cut frames
    spi.cut(1'b0, GATE_DELAY, 16'h5555, 23);
    spi.cut(1'b0, GATE_DELAY, 16'h6666, 9);
    spi.cut(1'b0, CONTROL, 16'h0001, 1);
    spi.cut(1'b1, ID, 16'h0000, 20);
    expect_read(GATE_DELAY, 16'hFFFF, 16'h0000, "after cut writes");
    expect_read(CONTROL, 16'hFFFF, 16'h0000, "after a cut write");
    spi.cut(1'b1, ID, 16'h0000, 31);
    expect_read(ID, 16'hFFFF, 16'h5701, "after cut reads");

    // record, drop and suppressed gate
    write(CONTROL, 16'h0001);
    origin = dig_edge + 64;
    fire_at(0);
    fire_at(520);
    fire_at(1040);
    fire_at(1560);
    fire_at(1700);
    fire_at(8000);
    wait_edge(30000);
    expect_read(IRQ_STATUS, 16'hFFFF, 16'h0007, "IRQ_STATUS after traffic");
    expect_read(SKIP_COUNT, 16'hFFFF, 16'h0001, "one gate suppressed");
    read(DROP_COUNT, data);
    if (data < 1 || data > 2)
      error($sformatf("DROP_COUNT is %0d, expected 1 or 2", data));
    if (receiver.received < 3 || receiver.received > 4)
      error($sformatf("%0d records, expected 3 or 4", receiver.received));
    expect_read(SHOT_COUNT, 16'hFFFF, 16'(receiver.received), "SHOT_COUNT");

    // RW1C and irq
    if (irq !== 1'b0)
      error("irq high with IRQ_ENABLE 0");
    write(IRQ_ENABLE, 16'h0001);
    #100.0;
    if (irq !== 1'b1)
      error("irq low with IRQ_STATUS bit 0 and its enable set");
    write(IRQ_STATUS, 16'h0001);
    expect_read(IRQ_STATUS, 16'hFFFF, 16'h0006, "bit 0 cleared");
    #100.0;
    if (irq !== 1'b0)
      error("irq high after its status bit was cleared");
    write(IRQ_ENABLE, 16'h0004);
    write(IRQ_STATUS, 16'h0000);
    write(IRQ_STATUS, 16'h0002);
    expect_read(IRQ_STATUS, 16'hFFFF, 16'h0004, "bit 1 cleared");
    #100.0;
    if (irq !== 1'b1)
      error("irq low with IRQ_STATUS bit 2 and its enable set");
    write(IRQ_STATUS, 16'hFFFF);
    expect_read(IRQ_STATUS, 16'hFFFF, 16'h0000, "all cleared");
    #100.0;
    if (irq !== 1'b0)
      error("irq high after every status bit was cleared");

    // access during and after rst_n
    // the two rounds differ in the parity of whole frames since the last release, because a request
    // toggle that rst_n fails to clear shows at one parity only
    write(7'h0F, 16'h0123);
    armed = 1'b0;
    for (int round = 0; round < 2; round++) begin
      rst_n = 1'b0;
      repeat (20) @(negedge dig_clk);
      expect_read(ID, 16'hFFFF, 16'h0000, "read while rst_n is low");
      write(7'h0E, 16'h0077);
      repeat (20) @(negedge dig_clk);
      rst_n = 1'b1;
      write(GATE_DELAY, 16'h0ABC + 16'(round));
      expect_read(GATE_DELAY, 16'hFFFF, 16'h0ABC + 16'(round), "first frame after rst_n a write");
      expect_read(7'h0E, 16'hFFFF, reset_value[7'h0E], "THR_GAIN written while rst_n is low");
      expect_read(7'h0F, 16'hFFFF, reset_value[7'h0F], "THR_MIN after rst_n");
      expect_read(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after rst_n");
      expect_read(SHOT_COUNT, 16'hFFFF, 16'h0000, "SHOT_COUNT after rst_n");
      expect_read(IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after rst_n");
    end
  endtask

  task automatic run_mbist();
    longint start;
    longint release_edge;
    deadline_ns = 4.0e6;
    mbist_en = 1'b1;
    rst_n = 1'b0;
    repeat (20) @(negedge dig_clk);
    rst_n = 1'b1;

    // rst_n in the descending elements of the solid pass starts the BIST again from its first access
    repeat (4000) @(negedge core_clk);
    if (mbist_done !== 1'b0)
      error("mbist_done high in mid-run");
    rst_n = 1'b0;
    repeat (20) @(negedge dig_clk);
    rst_n = 1'b1;
    release_edge = core_edge;
    repeat (10) @(negedge core_clk);
    armed = 1'b1;
    origin = dig_edge;
    if (mbist_done !== 1'b0)
      error("mbist_done high right after reset");
    start = dig_edge;
    while (mbist_done !== 1'b1 && dig_edge - start < 300000) begin
      @(negedge core_clk);
      if (out_valid !== 1'b0 || dig_gate !== 1'b0)
        error("output port or gate active in BIST mode");
    end
    if (mbist_done !== 1'b1) begin
      error("mbist_done never rose");
    end else begin
      $display("BIST done after %0d dig cycles", dig_edge - start);
      if (core_edge - release_edge != BIST_CYCLES + 2)
        error($sformatf("mbist_done rose at core_clk edge %0d after rst_n, expected %0d", core_edge - release_edge, BIST_CYCLES + 2));
      if (mbist_fail !== 1'b0)
        error("mbist_fail is high");
      expect_read(MBIST_STATUS, 16'hFFFF, 16'h0100, "MBIST_STATUS");
      expect_read(STATUS, 16'h00C0, 16'h0040, "STATUS BIST bits");
      expect_read(IRQ_STATUS, 16'h0020, 16'h0020, "IRQ_STATUS BIST done");
      write(IRQ_ENABLE, 16'h0020);
      #100.0;
      if (irq !== 1'b1)
        error("irq low with BIST done enabled");
      repeat (100) @(negedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
        error("mbist_done or mbist_fail changed after the end");
    end
  endtask

  // core_clk stopped from before rst_n rises, so that the core registers wait in reset through a write, a
  // read and a write; an odd count of frames, since an even one leaves the request toggle as reset
  task automatic run_late_core_clock();
    deadline_ns = 1.0e6;
    rst_n = 1'b0;
    repeat (20) @(negedge dig_clk);
    core_clock_held = 1'b1;
    #20.0;
    rst_n = 1'b1;
    armed = 1'b1;
    quiet_outputs = 1'b1;
    origin = dig_edge;
    write(GATE_DELAY, 16'h1234);
    expect_read(ID, 16'hFFFF, 16'h0000, "read while core_clk is held after rst_n");
    write(GATE_DELAY, 16'h4321);
    #500.0;

    // the core reset synchronizer releases about three core_clk cycles after the clock starts
    core_clock_held = 1'b0;
    repeat (10) @(negedge core_clk);
    expect_read(GATE_DELAY, 16'hFFFF, 16'h0000, "GATE_DELAY written while the core registers waited in reset");
    expect_read(ID, 16'hFFFF, 16'h5701, "first read after the core reset's release");
    write(GATE_DELAY, 16'h0ABC);
    expect_read(GATE_DELAY, 16'hFFFF, 16'h0ABC, "first write after the core reset's release");
    expect_read(CONTROL, 16'hFFFF, 16'h0000, "CONTROL after the core reset's release");
    if (dig_gate !== 1'b0 || out_valid !== 1'b0 || irq !== 1'b0)
      error("an output is not low after the core reset's release");
  endtask

  initial begin
    string list;
    list = test;
    void'($value$plusargs("test=%s", list));
    split_cases(list);
    foreach (cases[index]) begin
      if (index > 0)
        return_to_start();
      test = cases[index];
      $display("run %s", test);
      case (test)
        "spi": run_spi();
        "late_core_clock": run_late_core_clock();
        "mbist": run_mbist();
        default: run_case();
      endcase
      end_case();
    end
    finish_run();
  end

endmodule
