module resp_builder (
  input  logic             clk_core,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic [25:0]      command,
  input  logic             rejected,
  input  logic [32:0]      status_word,
  input  logic [3:0][63:0] completion_data,
  input  logic             load_zero,
  input  logic             load_status,
  input  logic             load_completion,
  input  logic             send_header,
  input  logic             send_data,
  output logic             write_enable,
  output logic             write_last,
  output logic [63:0]      write_word
);

  logic [63:0] data;
  logic        data_enable;
  logic        data_clock;
  logic [63:0] header;

  // data register, clocked in reset and when a response loads
  assign data_enable = !reset_n || load_zero || load_status || load_completion;

  clock_gate u_data_gate (
    .clock       (clk_core),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!reset_n) begin
      data <= '0;
    end else if (load_zero) begin
      data <= '0;
    end else if (load_status) begin
      data <= {31'd0, status_word};
    end else if (load_completion) begin
      data <= completion_data[command[20:19]];
    end
  end

  // tag, table, operation, pipe, status and index
  assign header = {command[18:11], command[25:19], 2'b00, rejected, command[10:0], 35'd0};

  assign write_enable = send_header || send_data;
  assign write_last = send_data;
  assign write_word = send_data ? data : header;

endmodule
