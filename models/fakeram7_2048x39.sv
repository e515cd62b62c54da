`include "models/sram_activity.svh"

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [0:2047];

  // a read of the address being written returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // activity seen by the testbench
  int pipe = -1;

  initial pipe = sram_activity::place(sram_activity::ATTRIBUTES, $sformatf("%m"), "attr");

  always @(posedge clk)
    if (ce_in)
      sram_activity::access(sram_activity::ATTRIBUTES, pipe, we_in, 1'b1, $realtime / 1ns);

endmodule
