`ifndef SRAM_ACTIVITY_SVH
`define SRAM_ACTIVITY_SVH

package sram_activity;

  localparam int CONTEXT_BANKS = 0;
  localparam int COUNTER_BANKS = 1;
  localparam int ATTRIBUTES = 2;
  localparam int RESPONSES = 3;
  localparam int KINDS = 4;

  int unsigned instances [KINDS][4] = '{default: '{default: 0}};
  int unsigned clock_edges [KINDS][4] = '{default: '{default: 0}};
  int unsigned reads [KINDS][4] = '{default: '{default: 0}};
  int unsigned writes [KINDS][4] = '{default: '{default: 0}};
  int unsigned off_edge [KINDS][4] = '{default: '{default: 0}};
  int unsigned unplaced = 0;

  // last falling edge of clk_core and its low time, kept by the testbench
  realtime core_fall = 0.0;
  realtime core_low = 0.0;

  // The instance path holds u_pipe<N> or u_attr<N> in the RTL and in every
  // netlist, while the rest of it changes with flattening.
  function automatic int place(int kind, string path, string unit);
    byte digit;
    for (int i = 0; i + unit.len() < path.len(); i++) begin
      digit = path[i + unit.len()];
      if (path.substr(i, i + unit.len() - 1) == unit && digit >= "0" && digit <= "3") begin
        instances[kind][digit - "0"]++;
        return digit - "0";
      end
    end
    unplaced++;
    return -1;
  endfunction

  function automatic void clock_edge(int kind, int pipe);
    if (pipe >= 0)
      clock_edges[kind][pipe]++;
  endfunction

  // an access on a clk_core port falls one low time after the last falling edge
  function automatic void access(int kind, int pipe, bit write, bit core_port, realtime now);
    if (pipe < 0)
      return;
    if (write)
      writes[kind][pipe]++;
    else
      reads[kind][pipe]++;
    if (core_port && (now - core_fall < core_low - 0.0005 || now - core_fall > core_low + 0.0005))
      off_edge[kind][pipe]++;
  endfunction

endpackage

`endif
