module axis_out (
  input  logic        clk_cpu,
  input  logic        reset_n,
  input  logic        read_first,
  input  logic        read_last,
  input  logic [63:0] read_word,
  output logic        read_ready,
  output logic        cpu_tvalid,
  output logic [63:0] cpu_tdata,
  output logic        cpu_tlast,
  input  logic        cpu_tready
);

  logic [63:0] header_beat;
  logic [63:0] data_beat;
  logic        full;
  logic        second;

  always_ff @(posedge clk_cpu) begin
    if (!reset_n) begin
      header_beat <= '0;
    end else if (read_first) begin
      header_beat <= read_word;
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (!reset_n) begin
      data_beat <= '0;
    end else if (read_last) begin
      data_beat <= read_word;
    end
  end

  always_ff @(posedge clk_cpu) begin
    if (!reset_n) begin
      full <= 1'b0;
      second <= 1'b0;
    end else if (read_last) begin
      full <= 1'b1;
    end else if (full && cpu_tready) begin
      full <= !second;
      second <= !second;
    end
  end

  assign read_ready = !full;

  // valid falls with the synchronized reset itself, one edge before the flops clear
  assign cpu_tvalid = full && reset_n;
  assign cpu_tdata = second ? data_beat : header_beat;
  assign cpu_tlast = second;

endmodule
