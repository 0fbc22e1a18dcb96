`timescale 1ns/1ps

module wfp_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 2048;
  localparam int BIST_CYCLES = 12000;
  localparam int REPORT_LIMIT = 8;

  // pins
  logic        core_clk = 1'b0;
  logic        dig_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        laser_fire = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_en = 1'b0;
  logic [15:0] dig_data = 16'h0000;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         dig_gate;
  wire  [15:0] out_data;
  wire         out_clk;
  wire         out_valid;
  wire         mbist_done;
  wire         mbist_fail;
  wire         spi_miso;
  wire         irq;

  // check state
  string       mode = "func";
  logic [15:0] data_mask = 16'hFFFF;
  logic        checking = 1'b0;
  int          edges = 0;
  int          unknown_edges = 0;
  real         first_unknown_ns = 0.0;
  logic [7:0]  unknown_seen = '0;

  wfp_chip dut (
    .dig_data  (dig_data),
    .dig_clk   (dig_clk),
    .dig_gate  (dig_gate),
    .out_data  (out_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .laser_fire(laser_fire),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .mbist_en  (mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq)
  );

  // clocks
  always begin
    #4.166 core_clk = 1'b1;
    #4.167 core_clk = 1'b0;
  end

  always #5 dig_clk = !dig_clk;

  // output check, 1 ns after every dig_clk edge
  always @(dig_clk) begin
    #1;
    if (checking) begin
      check_outputs();
    end
  end

  task automatic check_outputs();
    logic [7:0] unknown;
    unknown[0] = $isunknown(dig_gate);
    unknown[1] = $isunknown(out_valid);
    unknown[2] = $isunknown(out_clk);
    unknown[3] = $isunknown(mbist_done);
    unknown[4] = $isunknown(mbist_fail);
    unknown[5] = spi_cs_n && $isunknown(spi_miso);
    unknown[6] = $isunknown(irq);
    unknown[7] = $isunknown(out_data & data_mask);
    edges++;
    if (unknown != '0) begin
      if (unknown_edges == 0) begin
        first_unknown_ns = $realtime;
      end
      unknown_edges++;
      unknown_seen |= unknown;
      if (unknown_edges <= REPORT_LIMIT) begin
        $display("%s: at %0.3f ns dig_gate=%b out_valid=%b out_clk=%b mbist_done=%b mbist_fail=%b spi_miso=%b irq=%b out_data=%b",
                 mode, $realtime, dig_gate, out_valid, out_clk, mbist_done, mbist_fail, spi_miso, irq, out_data);
      end
    end
  endtask

  function automatic string names(logic [7:0] flags);
    string text;
    text = "";
    if (flags[0]) text = {text, " dig_gate"};
    if (flags[1]) text = {text, " out_valid"};
    if (flags[2]) text = {text, " out_clk"};
    if (flags[3]) text = {text, " mbist_done"};
    if (flags[4]) text = {text, " mbist_fail"};
    if (flags[5]) text = {text, " spi_miso"};
    if (flags[6]) text = {text, " irq"};
    if (flags[7]) text = {text, " out_data"};
    return text;
  endfunction

  initial begin
    int cycles;

    void'($value$plusargs("mode=%s", mode));
    if (mode == "mbist") begin
      mbist_en = 1'b1;
    end else if (mode == "shift") begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      data_mask = 16'hFF00;
    end else if (mode != "func") begin
      $display("%s FAIL: no such mode", mode);
      $finish;
    end

    // rst_n and spi_cs_n change after time 0 because Icarus misses a level set at time 0 on an asynchronous reset
    #2;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge dig_clk);
    #2.5;
    rst_n = 1'b1;

    // core and dig resets release within a few cycles of rst_n
    repeat (SETTLE_CYCLES) @(posedge dig_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge dig_clk);

    // the bist run is followed to its end so that its results are checked too
    cycles = CHECK_CYCLES;
    if (mode == "mbist") begin
      while (mbist_done !== 1'b1 && cycles < BIST_CYCLES) begin
        @(posedge dig_clk);
        cycles++;
      end
      repeat (64) @(posedge dig_clk);
      cycles += 64;
    end
    #2;
    checking = 1'b0;

    if (unknown_edges == 0 && mode == "mbist" && (mbist_done !== 1'b1 || mbist_fail !== 1'b0)) begin
      // the bist run must end done and without a failing macro
      $display("%s FAIL: no output unknown over %0d cycles after reset, but the BIST ended with mbist_done=%b mbist_fail=%b",
               mode, cycles, mbist_done, mbist_fail);
    end else if (unknown_edges == 0) begin
      $display("%s PASS: %0d dig_clk edges over %0d cycles after reset, no output unknown, mbist_done=%b mbist_fail=%b",
               mode, edges, cycles, mbist_done, mbist_fail);
    end else begin
      $display("%s FAIL: %0d of %0d dig_clk edges with an unknown output, first at %0.3f ns:%s",
               mode, unknown_edges, edges, first_unknown_ns, names(unknown_seen));
    end
    $finish;
  end

endmodule
