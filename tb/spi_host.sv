`timescale 1ns/1fs

// mode 0 master: mosi changes on the falling edge, miso is sampled on the rising edge
module spi_host #(
  parameter real SCLK_MHZ = 5.0
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real sclk_mhz = SCLK_MHZ;

  // transactions in which spi_miso was high in bits 55 to 40, or anywhere in a write
  int transfers = 0;
  int quiet_breaks = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // one transaction of 56 bits, with cs_n lead, lag and idle times of half a period each
  task automatic transfer(input logic [55:0] sent, output logic [55:0] received, input int edges = 56);
    real half_ns;
    half_ns = 500.0 / sclk_mhz;
    received = '0;
    cs_n = 1'b0;
    for (int i = 55; i > 55 - edges; i--) begin
      mosi = i >= 0 ? sent[i] : 1'b0;
      #(half_ns);
      sclk = 1'b1;
      if (i >= 0) received[i] = miso;
      #(half_ns);
      sclk = 1'b0;
    end
    mosi = 1'b0;
    #(half_ns);
    cs_n = 1'b1;
    transfers++;
    if (sent[55] ? received != '0 : received[55:40] != '0) quiet_breaks++;
    #(2.0 * half_ns);
  endtask

  task automatic spi_read(input logic [14:0] addr, output logic [7:0] status, output logic [31:0] data);
    logic [55:0] received;
    transfer({1'b0, addr, 8'h00, 32'h0}, received);
    status = received[39:32];
    data = received[31:0];
  endtask

  task automatic spi_write(input logic [14:0] addr, input logic [31:0] data);
    logic [55:0] received;
    transfer({1'b1, addr, 8'h00, data}, received);
  endtask

endmodule
