`timescale 1ns/1fs

// A netlist keeps no parameters, so the testbench's frame length is checked against the
// one the netlist was synthesized with.
module corvina_top #(
  parameter bit SHORT = 1'b0
) (
  input  wire        osc_25m,
  input  wire [15:0] trib_in,
  input  wire        term_ref,
  output wire [4:0]  lane_out,
  output wire        fwd_clk_out,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        por_n,
  output wire        alarm_n,
  output wire        holdover_led,
  output wire        link_up
);

  if (SHORT != `CORVINA_NETLIST_SHORT) begin : frame_mismatch
    $fatal(1, "testbench SHORT=%0d against a netlist synthesized with SHORT=%0d", SHORT, `CORVINA_NETLIST_SHORT);
  end

  corvina_top_netlist netlist (.*);

endmodule
