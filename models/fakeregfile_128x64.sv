`include "models/sram_activity.svh"

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read on the write edge returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // activity seen by the testbench
  int pipe = -1;

  initial pipe = sram_activity::place(sram_activity::COUNTER_BANKS, $sformatf("%m"), "pipe");

  always @(posedge rclk) begin
    sram_activity::clock_edge(sram_activity::COUNTER_BANKS, pipe);
    if (ren_in)
      sram_activity::access(sram_activity::COUNTER_BANKS, pipe, 1'b0, 1'b1, $realtime / 1ns);
  end

  always @(posedge wclk)
    if (wen_in)
      sram_activity::access(sram_activity::COUNTER_BANKS, pipe, 1'b1, 1'b1, $realtime / 1ns);

endmodule
