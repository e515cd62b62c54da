module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_cpu_n,
  output logic core_reset_n,
  output logic cpu_reset_n
);

  logic core_synced_n;
  logic cpu_synced_n;

  sync_cell u_core_sync (
    .clk      (clk),
    .data_in  (rst_core_n),
    .data_out (core_synced_n)
  );

  sync_cell u_cpu_sync (
    .clk      (clk),
    .data_in  (rst_cpu_n),
    .data_out (cpu_synced_n)
  );

  // test mode hands both resets to the tester
  assign core_reset_n = test_mode ? rst_core_n : core_synced_n;
  assign cpu_reset_n = test_mode ? rst_cpu_n : cpu_synced_n;

endmodule
