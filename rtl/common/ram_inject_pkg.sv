`ifdef CORVINA_INJECT
package ram_inject_pkg;

  /* verilator lint_off UNUSEDSIGNAL */
  string names[$];
  int depths[$];
  int widths[$];
  int unsigned target = 32'hFFFF_FFFF;
  int unsigned target_address = 0;
  logic [63:0] target_mask = '0;
  bit pending = 1'b0;
  bit on_write = 1'b0;
  int unsigned applied = 0;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int unsigned enroll(input string name, input int depth, input int width);
    names.push_back(name);
    depths.push_back(depth);
    widths.push_back(width);
    return names.size() - 1;
  endfunction

  function automatic int unsigned count();
    return names.size();
  endfunction

  function automatic void arm(input int unsigned id, input int unsigned address, input logic [63:0] mask);
    target = id;
    target_address = address;
    target_mask = mask;
    on_write = 1'b0;
    pending = 1'b1;
  endfunction

  // the error lands in the next word written, which is live data until it is read
  function automatic void arm_write(input int unsigned id, input logic [63:0] mask);
    target = id;
    target_mask = mask;
    on_write = 1'b1;
    pending = 1'b1;
  endfunction

  function automatic bit take(input int unsigned id, input bit write, input int unsigned write_address);
    if (pending && target == id && (write || !on_write)) begin
      if (on_write) target_address = write_address;
      pending = 1'b0;
      applied++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
`endif
