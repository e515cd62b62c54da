module context_lookup (
  input  logic             clock,
  input  logic             frame_valid,
  input  logic             frame_etagged,
  input  logic [8:0]       frame_index,
  input  logic             token_valid,
  input  logic [1:0]       token_target,
  input  logic [1:0]       token_opcode,
  input  logic [8:0]       token_index,
  input  logic [63:0]      token_data,
  input  logic             sweep_write,
  input  logic [7:0]       sweep_address,
  output logic             counter_read,
  output logic [8:0]       read_index,
  output logic [8:0]       index,
  output logic [1:0][63:0] bank_data,
  output logic [63:0]      entry
);

  logic        context_token;
  logic        lookup;
  logic [7:0]  address;
  logic        write;
  logic [63:0] write_data;
  logic [1:0]  bank_enable;

  // address select
  // The frame index is the late arrival, so it takes the last mux level.
  assign context_token = token_valid && token_target == 2'd0;
  assign read_index    = frame_valid ? frame_index : token_index;
  assign lookup        = (frame_valid && frame_etagged) || context_token;
  assign counter_read  = (frame_valid && frame_etagged) || (token_valid && token_target == 2'd2);
  assign address       = frame_valid ? frame_index[7:0] : (sweep_write ? sweep_address : token_index[7:0]);
  assign write         = sweep_write || (context_token && token_opcode == 2'd1);
  assign write_data    = sweep_write ? 64'd0 : token_data;

  // context banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = sweep_write || (lookup && read_index[8] == b[0]);

    ctx_ram u_ram (
      .clock      (clock),
      .enable     (bank_enable[b]),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // lookup index
  always_ff @(posedge clock) begin
    if (frame_valid || token_valid) begin
      index <= read_index;
    end
  end

  assign entry = bank_data[index[8]];

endmodule
