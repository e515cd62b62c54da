module drop_counters (
  input  logic        clock,
  input  logic        reset,
  input  logic        frame_valid,
  input  logic [2:0]  frame_reason,
  input  logic        token_valid,
  input  logic [1:0]  token_opcode,
  input  logic [2:0]  token_index,
  output logic [31:0] count
);

  logic [6:1][31:0] counts;
  logic [2:0]       select;
  logic             clear;

  // one counter per reason
  // A frame without a reason selects no counter.
  assign select = token_valid ? token_index : frame_reason;
  assign clear  = token_valid && token_opcode == 2'd2;

  always_comb begin
    count = '0;
    for (int r = 1; r <= 6; r++) begin
      if (select == 3'(r)) begin
        count = counts[r];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      counts <= '0;
    end else begin
      for (int r = 1; r <= 6; r++) begin
        if (select == 3'(r) && clear) begin
          counts[r] <= '0;
        end else if (select == 3'(r) && frame_valid) begin
          counts[r] <= count + 32'd1;
        end
      end
    end
  end

endmodule
