module descriptor_build #(
  parameter int POSITION_BITS = 2
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     frame_valid,
  input  logic                     frame_request,
  input  logic [2:0]               frame_reason,
  input  logic                     frame_etagged,
  input  logic [POSITION_BITS-1:0] frame_position,
  input  logic [2:0]               frame_depth,
  input  logic [25:0]              frame_fields,
  input  logic [26:0]              frame_entry,
  input  logic [15:0]              frame_length,
  input  logic [15:0]              frame_port,
  input  logic                     command_valid,
  input  logic [89:0]              command_word,
  output logic                     fields_valid,
  output logic                     valid,
  output logic [1:0]               kind,
  output logic [95:0]              word
);

  logic                     held_frame;
  logic                     held_request;
  logic [2:0]               reason;
  logic                     etagged;
  logic [POSITION_BITS-1:0] position;
  logic [2:0]               depth;
  logic [25:0]              fields;
  logic [26:0]              entry_fields;
  logic [15:0]              length;
  logic [15:0]              port;
  logic                     next_valid;
  logic [1:0]               next_kind;
  logic [95:0]              next_word;

  // descriptor fields
  always_ff @(posedge clock) begin
    if (reset) begin
      held_frame   <= 1'b0;
      held_request <= 1'b0;
    end else begin
      held_frame   <= frame_valid && !frame_request;
      held_request <= frame_valid && frame_request;
    end
  end

  always_ff @(posedge clock) begin
    if (frame_valid && !frame_request) begin
      reason       <= frame_reason;
      etagged      <= frame_etagged;
      position     <= frame_position;
      depth        <= frame_depth;
      fields       <= frame_fields;
      entry_fields <= frame_entry;
      length       <= frame_length;
      port         <= frame_port;
    end
  end

  assign fields_valid = held_frame || held_request;

  // assembly
  assign next_valid = held_frame || held_request || command_valid;

  always_comb begin
    if (held_frame) begin
      next_kind = 2'd0;
      next_word = {reason != 3'd0, reason, etagged, 3'(position), fields[25:22], fields[19:0], depth, fields[21:20], entry_fields, length, port};
    end else begin
      next_kind = command_valid ? 2'd2 : 2'd1;
      next_word = {command_word[89:83], 1'b0, command_word[82:75], 5'd0, command_word[74:0]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
      kind  <= 2'd0;
    end else begin
      valid <= next_valid;
      if (next_valid) begin
        kind <= next_kind;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (next_valid) begin
      word <= next_word;
    end
  end

endmodule
