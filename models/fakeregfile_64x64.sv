`include "models/sram_activity.svh"

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // activity seen by the testbench, the read port on clk_cpu
  initial sram_activity::instances[sram_activity::RESPONSES][0]++;

  always @(posedge wclk)
    if (wen_in)
      sram_activity::access(sram_activity::RESPONSES, 0, 1'b1, 1'b1, $realtime / 1ns);

  always @(posedge rclk)
    if (ren_in)
      sram_activity::access(sram_activity::RESPONSES, 0, 1'b0, 1'b0, $realtime / 1ns);

endmodule
