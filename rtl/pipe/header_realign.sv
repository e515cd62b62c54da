module header_realign #(
  parameter int TAG_POSITIONS = 4
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     frame_valid,
  input  logic [511:0]             frame_data,
  input  logic [TAG_POSITIONS-3:0] chosen,
  input  logic                     remove,
  output logic                     held_valid,
  output logic                     out_valid,
  output logic [511:0]             out_data
);

  logic [511:0] held;
  logic [10:0]  shifted;
  logic [511:0] realigned;

  // held header
  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= frame_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (frame_valid) begin
      held <= frame_data;
    end
  end

  // groups at or behind the e-tag
  // Every group from the last E-tag offset on moves whenever the tag is removed.
  for (genvar g = 0; g < 11; g++) begin : g_shift
    if (g < TAG_POSITIONS - 2) begin : g_select
      assign shifted[g] = remove && |chosen[g:0];
    end else begin : g_after
      assign shifted[g] = remove;
    end
  end

  // eight-byte move
  assign realigned[95:0] = held[95:0];

  for (genvar i = 12; i < 56; i++) begin : g_move
    assign realigned[8*i +: 8] = shifted[(i-12)/4] ? held[8*(i+8) +: 8] : held[8*i +: 8];
  end

  assign realigned[511:448] = remove ? 64'd0 : held[511:448];

  // output register
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= held_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (held_valid) begin
      out_data <= realigned;
    end
  end

endmodule
