module pipe_output (
  input  logic        clock,
  input  logic        reset,
  input  logic        stage_valid,
  input  logic [1:0]  stage_kind,
  input  logic [95:0] stage_word,
  output logic        desc_valid,
  output logic [1:0]  desc_kind,
  output logic [95:0] desc_data
);

  // descriptor output register
  always_ff @(posedge clock) begin
    if (reset) begin
      desc_valid <= 1'b0;
      desc_kind  <= 2'd0;
    end else begin
      desc_valid <= stage_valid;
      if (stage_valid) begin
        desc_kind <= stage_kind;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid) begin
      desc_data <= stage_word;
    end
  end

endmodule
