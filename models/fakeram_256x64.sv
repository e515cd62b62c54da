`include "models/sram_activity.svh"

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // read data holds during a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // activity seen by the testbench
  int pipe = -1;

  initial pipe = sram_activity::place(sram_activity::CONTEXT_BANKS, $sformatf("%m"), "pipe");

  always @(posedge clk) begin
    sram_activity::clock_edge(sram_activity::CONTEXT_BANKS, pipe);
    if (ce_in)
      sram_activity::access(sram_activity::CONTEXT_BANKS, pipe, we_in, 1'b1, $realtime / 1ns);
  end

endmodule
