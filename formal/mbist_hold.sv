// proof that the dig pipeline reset stays asserted in the mbist mode: with test_mode at 0 and mbist_en
// at 1, as the mbist mode's case analysis holds them, dig_pipe_rst_n is 0 at every step from the
// chip's first reset on, whatever rst_n, the soft resets and the other clocks do
module mbist_hold #(
  // 1 as in the mbist mode; the bad case sets 0, where the pipeline leaves reset and the proof fails
  parameter logic MBIST_EN = 1'b1
) (
  input logic core_clk_in,
  input logic dig_clk_in,
  input logic spi_sclk_in,
  input logic spi_cs_n_in,
  input logic chip_rst_n,
  input logic core_soft_reset,
  input logic dig_soft_reset
);

  logic core_root, dig_root, spi_root, out_clk_out;
  logic core_rst_n, core_pipe_rst_n, dig_rst_n, dig_pipe_rst_n, spi_rst_n, spi_frame_rst_n;

  wfp_clocking dut (
    .core_clk_in    (core_clk_in),
    .dig_clk_in     (dig_clk_in),
    .spi_sclk_in    (spi_sclk_in),
    .spi_cs_n_in    (spi_cs_n_in),
    .chip_rst_n     (chip_rst_n),
    .test_mode      (1'b0),
    .mbist_en       (MBIST_EN),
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

  // the chip starts in reset, as the mbist mode's sequence does
  always @* begin
    if ($initstate) begin
      assume (!chip_rst_n);
    end
    assert (!dig_pipe_rst_n);
  end

  // core_clk runs in the mbist mode; a clock that stops changes no register, so this only lets the
  // induction reach the states that matter within its depth
  always @($global_clock) begin
    if (!$initstate) begin
      assume (core_clk_in != $past(core_clk_in));
    end
  end

endmodule
