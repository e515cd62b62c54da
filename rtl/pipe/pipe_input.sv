module pipe_input (
  input  logic         clk_core,
  input  logic         clock,
  input  logic         scan_en,
  input  logic         rst_core_n,
  input  logic         hdr_in_valid,
  input  logic [511:0] hdr_in_data,
  input  logic [15:0]  hdr_in_len,
  input  logic [15:0]  hdr_in_port,
  output logic         reset,
  output logic         open,
  output logic         sweep_contexts,
  output logic         sweep_counters,
  output logic [7:0]   sweep_address,
  output logic         frame_valid,
  output logic [511:0] frame_data,
  output logic [15:0]  frame_length,
  output logic [15:0]  frame_port
);

  logic       reset_n;
  logic       input_clock;
  logic [8:0] sweep_count;

  // reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  assign reset = !reset_n;

  // input register
  clock_gate u_input_gate (
    .clock       (clk_core),
    .enable      (hdr_in_valid),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    frame_data   <= hdr_in_data;
    frame_length <= hdr_in_len;
    frame_port   <= hdr_in_port;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= hdr_in_valid && open;
    end
  end

  // table sweep
  // The write flags are registered to keep reset off the memory pins, so the
  // writes follow the count by one cycle and the last address swept is 0.
  // The count stops at 257, so the first header is taken exactly 259 edges
  // after the reset register rises.
  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_count    <= '0;
      sweep_contexts <= 1'b0;
      sweep_counters <= 1'b0;
      open           <= 1'b0;
    end else if (!open) begin
      sweep_count    <= sweep_count + 9'd1;
      sweep_contexts <= !sweep_count[8];
      sweep_counters <= sweep_count[8:7] == 2'b00;
      open           <= sweep_count == 9'd257;
    end
  end

  assign sweep_address = sweep_count[7:0];

endmodule
