module wfp_spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam real HALF_NS = 20.0;

  int errors = 0;
  int frames = 0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic clear();
    errors = 0;
    frames = 0;
  endtask

  // one frame, bit 31 first
  // miso is taken 1 ns before each rising edge, which is where the host samples it
  task automatic clock_frame(input logic [31:0] bits, input int length, output logic [31:0] samples);
    samples = '0;
    if (spi_miso !== 1'b0) begin
      errors++;
      $display("ERROR spi: miso is %b before a frame, expected 0", spi_miso);
    end
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      #(HALF_NS - 1.0);
      samples = {samples[30:0], spi_miso};
      #1.0;
      spi_sclk = 1'b1;
      #(HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = edge_number < 32 ? bits[31 - edge_number] : 1'b0;
    end
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * HALF_NS);
    frames++;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] samples;
    clock_frame({1'b0, address, data, 8'h00}, 24, samples);
    if (samples[23:0] != 0) begin
      errors++;
      $display("ERROR spi: miso not 0 during the write of 0x%04h to 0x%02h (samples %06h)", data, address, samples[23:0]);
    end
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    logic [31:0] samples;
    clock_frame({1'b1, address, 24'h000000}, 32, samples);
    data = samples[15:0];
    if (samples[31:16] != 0) begin
      errors++;
      $display("ERROR spi: miso not 0 before the data bits of the read of 0x%02h (samples %04h)", address, samples[31:16]);
    end
  endtask

  // cut frame
  task automatic cut(input logic read_flag, input logic [6:0] address, input logic [15:0] data, input int length);
    logic [31:0] samples;
    clock_frame({read_flag, address, read_flag ? 16'h0000 : data, 8'h00}, length, samples);
  endtask

endmodule
