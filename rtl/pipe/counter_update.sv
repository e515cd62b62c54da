module counter_update (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [8:0]  read_index,
  input  logic [8:0]  index,
  input  logic        frame_valid,
  input  logic        accept,
  input  logic [15:0] length,
  input  logic        token_valid,
  input  logic [1:0]  token_opcode,
  input  logic [63:0] token_data,
  input  logic        sweep_write,
  input  logic [6:0]  sweep_address,
  output logic [63:0] entry
);

  logic [3:0]       bank_read;
  logic [3:0][63:0] bank_data;
  logic [3:0]       bank_write;
  logic [6:0]       write_address;
  logic [63:0]      write_data;
  logic             near_hit;
  logic             far_hit;
  logic             near_select;
  logic             far_select;
  logic [3:0]       bank_select;
  logic [63:0]      sum;
  logic             next_write;
  logic [63:0]      next_value;
  logic             sum_valid;
  logic [8:0]       sum_index;
  logic [63:0]      sum_value;
  logic [63:0]      last_value;

  // counter banks
  assign write_address = sweep_write ? sweep_address : sum_index[6:0];
  assign write_data    = sweep_write ? 64'd0 : sum_value;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b]  = read_enable && read_index[8:7] == b[1:0];
    assign bank_write[b] = sweep_write || (sum_valid && sum_index[8:7] == b[1:0]);

    cnt_ram u_ram (
      .clock         (clock),
      .read_enable   (bank_read[b]),
      .read_address  (read_index[6:0]),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // read select, nearer slot first
  // The sum register is written on the next edge and the last register holds
  // the word written on the edge that took this read, so the bank has neither.
  // The select is one-hot and registered with the read address, so the bank
  // choice and the bypass take one AND-OR level in front of the adders.
  assign near_hit = next_write && read_index == index;
  assign far_hit  = sum_valid && read_index == sum_index;

  always_ff @(posedge clock) begin
    near_select <= near_hit;
    far_select  <= far_hit && !near_hit;
    for (int b = 0; b < 4; b++) begin
      bank_select[b] <= !near_hit && !far_hit && read_index[8:7] == 2'(b);
    end
  end

  always_comb begin
    entry = (sum_value & {64{near_select}}) | (last_value & {64{far_select}});
    for (int b = 0; b < 4; b++) begin
      entry = entry | (bank_data[b] & {64{bank_select[b]}});
    end
  end

  // increment or token write
  assign sum        = {entry[63:36] + 28'd1, entry[35:0] + {20'd0, length}};
  assign next_write = accept || (token_valid && (token_opcode == 2'd1 || token_opcode == 2'd2));

  always_comb begin
    if (!token_valid) begin
      next_value = sum;
    end else if (token_opcode == 2'd1) begin
      next_value = token_data;
    end else begin
      next_value = 64'd0;
    end
  end

  // sum and last write registers
  always_ff @(posedge clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= next_write;
    end
  end

  // Accept arrives late from the context check, so it sets only the write
  // flag and the sum loads for every slot.
  always_ff @(posedge clock) begin
    if (frame_valid || token_valid) begin
      sum_index <= index;
      sum_value <= next_value;
    end
  end

  always_ff @(posedge clock) begin
    if (sum_valid) begin
      last_value <= sum_value;
    end
  end

endmodule
