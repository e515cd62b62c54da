module cmd_broadcast (
  input  logic             clk_core,
  input  logic             scan_en,
  input  logic [3:0]       reset_n,
  input  logic             issue,
  input  logic [3:0]       issue_target,
  input  logic [86:0]      command,
  output logic [3:0]       cmd_valid,
  output logic [3:0][1:0]  cmd_target,
  output logic [3:0][1:0]  cmd_opcode,
  output logic [3:0][10:0] cmd_index,
  output logic [3:0][7:0]  cmd_tag,
  output logic [3:0][63:0] cmd_data
);

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    logic load;
    logic copy_clock;

    assign load = issue && issue_target[pipe];

    always_ff @(posedge clk_core) begin
      if (!reset_n[pipe]) begin
        cmd_valid[pipe] <= 1'b0;
      end else begin
        cmd_valid[pipe] <= load;
      end
    end

    // copy beside the partition, clocked in reset and when a command loads
    clock_gate u_copy_gate (
      .clock       (clk_core),
      .enable      (!reset_n[pipe] || load),
      .test_enable (scan_en),
      .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      if (!reset_n[pipe]) begin
        cmd_target[pipe] <= '0;
        cmd_opcode[pipe] <= '0;
        cmd_index[pipe] <= '0;
        cmd_tag[pipe] <= '0;
        cmd_data[pipe] <= '0;
      end else if (load) begin
        cmd_target[pipe] <= command[86:85];
        cmd_opcode[pipe] <= command[84:83];
        cmd_index[pipe] <= command[74:64];
        cmd_tag[pipe] <= command[82:75];
        cmd_data[pipe] <= command[63:0];
      end
    end
  end

endmodule
