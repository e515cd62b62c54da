module ingress_check #(
  parameter int TAG_POSITIONS = 4,
  parameter int POSITION_BITS = 2
) (
  input  logic                     clock,
  input  logic                     frame_valid,
  input  logic [TAG_POSITIONS-2:0] chosen,
  input  logic [TAG_POSITIONS-2:0] ingress_nonzero,
  input  logic                     remove,
  input  logic [2:0]               depth,
  input  logic [2:0]               parser_reason,
  input  logic                     request,
  input  logic [25:0]              fields,
  input  logic [15:0]              length,
  input  logic [15:0]              port,
  input  logic                     bank,
  input  logic [1:0][63:0]         bank_data,
  input  logic [26:0]              entry_fields,
  output logic                     accept,
  output logic [2:0]               checked_reason,
  output logic                     checked_etagged,
  output logic [POSITION_BITS-1:0] checked_position,
  output logic [2:0]               checked_depth,
  output logic [25:0]              checked_fields,
  output logic [26:0]              checked_entry,
  output logic [15:0]              checked_length,
  output logic [15:0]              checked_port,
  output logic                     checked_request
);

  logic                     etagged;
  logic                     entry_valid;
  logic [1:0]               bank_match;
  logic                     ingress_clear;
  logic                     matched;
  logic [2:0]               reason;
  logic [POSITION_BITS-1:0] position;

  // context check
  // Both banks are compared and the bank picks a result bit, which keeps the
  // wide bank mux off the accept path into the counter bypass.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_match[b] = fields[19:0] == bank_data[b][62:43] && port == bank_data[b][42:27];
  end

  assign etagged       = |chosen;
  assign entry_valid   = bank_data[bank][63];
  // bit 15 of the entry's flags permits a nonzero Ingress_E-CID
  assign ingress_clear = !(|(chosen & ingress_nonzero)) || entry_fields[15];
  assign matched       = fields[21:20] == 2'b00 && ingress_clear && bank_match[bank];
  assign accept        = frame_valid && etagged && parser_reason == 3'd0 && entry_valid && matched;

  always_comb begin
    if (parser_reason != 3'd0) begin
      reason = parser_reason;
    end else if (!etagged) begin
      reason = 3'd0;
    end else if (!entry_valid) begin
      reason = 3'd4;
    end else if (!matched) begin
      reason = 3'd5;
    end else begin
      reason = 3'd0;
    end
  end

  // e-tag position
  always_comb begin
    position = '0;
    for (int e = 0; e < TAG_POSITIONS - 1; e++) begin
      position = position | (POSITION_BITS'(e) & {POSITION_BITS{chosen[e]}});
    end
  end

  // check register
  always_ff @(posedge clock) begin
    if (frame_valid) begin
      checked_reason   <= reason;
      checked_etagged  <= etagged;
      checked_position <= position;
      checked_depth    <= depth;
      checked_fields   <= fields;
      checked_entry    <= entry_fields & {27{etagged}};
      checked_length   <= remove ? length - 16'd8 : length;
      checked_port     <= port;
      checked_request  <= request;
    end
  end

endmodule
