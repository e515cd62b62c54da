module attr_stage (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         scan_en,
  output logic         pipe_reset_n,
  input  logic         desc_valid,
  input  logic [1:0]   desc_kind,
  input  logic [95:0]  desc_data,
  output logic         request_valid,
  output logic [89:0]  request_command,
  output logic         completion_valid,
  output logic [63:0]  completion_data,
  output logic         out_valid,
  output logic [134:0] out_data
);

  localparam logic [95:0] REQUEST_DROP = {1'b1, 3'd7, 92'd0};

  logic         reset_n;
  logic         input_frame;
  logic         input_request;
  logic         input_completion;
  logic [95:0]  input_data;
  logic         input_accepted;
  logic         input_attribute;
  logic         ram_enable;
  logic         ram_write;
  logic [38:0]  write_data;
  logic [10:0]  ram_address;
  logic [38:0]  ram_read_data;
  logic         gate_enable;
  logic         gated_clock;
  logic         lookup_descriptor;
  logic         lookup_completion;
  logic         lookup_append;
  logic         lookup_replace;
  logic [95:0]  lookup_data;
  logic         merge_descriptor;
  logic         merge_completion;
  logic [134:0] merge_data;
  logic         output_valid;
  logic [134:0] output_data;

  // reset copy beside the partition
  always_ff @(posedge clk_core) begin
    reset_n <= core_reset_n;
  end

  assign pipe_reset_n = reset_n;

  // spine input register, edge 6
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      input_frame <= 1'b0;
      input_request <= 1'b0;
      input_completion <= 1'b0;
    end else begin
      input_frame <= desc_valid && desc_kind == 2'd0;
      input_request <= desc_valid && desc_kind == 2'd1;
      input_completion <= desc_valid && desc_kind == 2'd2;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      input_data <= '0;
    end else if (desc_valid) begin
      input_data <= desc_data;
    end
  end

  // table, operation, pipe, tag, index and data of a request
  // The command is held at 0 between requests, so that the descriptors that
  // pass through the input register do not toggle its long wires to the
  // holding registers. Those load it only with request_valid, so synthesis
  // would take plain logic out again; the gates are cells.
  assign request_valid = input_request;
  hold_low #(
    .WIDTH (90)
  ) u_command_hold (
    .enable (input_request),
    .data   ({input_data[95:89], input_data[87:80], input_data[74:0]}),
    .held   (request_command)
  );

  // attribute copy, address captured at edge 7
  assign input_accepted = input_frame && !input_data[95] && input_data[91];
  assign input_attribute = input_completion && input_data[95:93] == 3'd1;
  assign ram_enable = input_accepted || input_attribute;
  assign ram_write = input_attribute && input_data[92:91] == 2'd1;
  assign ram_address = input_completion ? input_data[74:64] : input_data[58:48];

  // write data held at 0 but for writes, beside the input register
  hold_low #(
    .WIDTH (39)
  ) u_write_hold (
    .enable (ram_write),
    .data   (input_data[38:0]),
    .held   (write_data)
  );

  attr_ram u_ram (
    .clk          (clk_core),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (ram_read_data)
  );

  // head gate of the descriptor path
  assign gate_enable = !reset_n
                    || input_frame || input_request || input_completion
                    || lookup_descriptor || lookup_completion
                    || merge_descriptor || merge_completion
                    || output_valid;

  clock_gate u_gate (
    .clock       (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // descriptor beside the lookup, edge 7
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      lookup_descriptor <= 1'b0;
      lookup_completion <= 1'b0;
      lookup_append <= 1'b0;
      lookup_replace <= 1'b0;
      lookup_data <= '0;
    end else begin
      lookup_descriptor <= input_frame || input_request;
      lookup_completion <= input_completion;
      lookup_append <= input_accepted;
      lookup_replace <= input_attribute && !ram_write;
      lookup_data <= input_request ? REQUEST_DROP : input_data;
    end
  end

  // attribute word appended, edge 8
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      merge_descriptor <= 1'b0;
      merge_completion <= 1'b0;
      merge_data <= '0;
    end else begin
      merge_descriptor <= lookup_descriptor;
      merge_completion <= lookup_completion;
      merge_data[134:96] <= lookup_append ? ram_read_data : 39'd0;
      merge_data[95:64] <= lookup_data[95:64];
      merge_data[63:39] <= lookup_replace ? 25'd0 : lookup_data[63:39];
      merge_data[38:0] <= lookup_replace ? ram_read_data : lookup_data[38:0];
    end
  end

  // The completion's data runs to the response builder across the spine and is held at 0 but for
  // completions, since the descriptors pass through the same register.
  assign completion_valid = merge_completion;

  hold_low #(
    .WIDTH (64)
  ) u_completion_hold (
    .enable (merge_completion),
    .data   (merge_data[63:0]),
    .held   (completion_data)
  );

  // output register at the south edge, edge 9
  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_data <= '0;
    end else begin
      output_valid <= merge_descriptor;
      output_data <= merge_data;
    end
  end

  assign out_valid = output_valid;
  assign out_data = output_data;

endmodule
