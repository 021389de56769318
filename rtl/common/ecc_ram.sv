module ecc_ram #(
  parameter int DEPTH = 1024,
  parameter int W = 39
) (
  input  logic                     wclk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [W-1:0]             wdata,
  input  logic                     rclk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [W-1:0]             rdata
);

  logic [W-1:0] mem [DEPTH];

`ifdef CORVINA_INJECT
  int unsigned inject_id;
  initial inject_id = ram_inject_pkg::enroll($sformatf("%m"), DEPTH, W);

  // injected errors land in the array between accesses
  always_ff @(posedge wclk) begin
    if (we)
      mem[waddr] <= wdata;
    if (ram_inject_pkg::pending && ram_inject_pkg::take(inject_id, we, int'(waddr)))
      mem[ram_inject_pkg::target_address[$clog2(DEPTH)-1:0]] <=
        ((we && waddr == ram_inject_pkg::target_address[$clog2(DEPTH)-1:0]) ? wdata
           : mem[ram_inject_pkg::target_address[$clog2(DEPTH)-1:0]]) ^ ram_inject_pkg::target_mask[W-1:0];
  end
`else
  always_ff @(posedge wclk)
    if (we)
      mem[waddr] <= wdata;
`endif

  always_ff @(posedge rclk)
    if (re)
      rdata <= mem[raddr];

endmodule
