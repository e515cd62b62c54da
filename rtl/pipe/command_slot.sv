module command_slot (
  input  logic        clk_core,
  input  logic        clock,
  input  logic        held_clock,
  input  logic        word_clock,
  input  logic        reset,
  input  logic        open,
  input  logic        hdr_in_valid,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_target,
  input  logic [1:0]  cmd_opcode,
  input  logic [10:0] cmd_index,
  input  logic [7:0]  cmd_tag,
  input  logic [63:0] cmd_data,
  input  logic [63:0] context_entry,
  input  logic [63:0] counter_entry,
  input  logic [31:0] drop_count,
  input  logic        request_valid,
  input  logic [89:0] request_word,
  output logic        pending,
  output logic        token_valid,
  output logic [1:0]  target,
  output logic [1:0]  opcode,
  output logic [8:0]  table_index,
  output logic [63:0] data,
  output logic        token_stage1,
  output logic        token_stage2,
  output logic        token_stage3,
  output logic [89:0] word
);

  logic        arrival;
  logic        take;
  logic [10:0] index;
  logic [7:0]  tag;
  logic [63:0] read_data;
  logic [63:0] held_data;
  logic [63:0] response_data;

  // command capture
  // A command takes the slot of the edge that samples it when no header
  // arrives on that edge, else the first later edge without a header.
  assign arrival = cmd_valid || pending;
  assign take    = arrival && !hdr_in_valid && open;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      pending     <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      pending     <= arrival && !take;
      token_valid <= take;
    end
  end

  // A token reads these fields up to the third edge of its slot, which holds
  // because the partition is sent one command at a time.
  always_ff @(posedge clk_core) begin
    if (cmd_valid) begin
      target <= cmd_target;
      opcode <= cmd_opcode;
      index  <= cmd_index;
      tag    <= cmd_tag;
      data   <= cmd_data;
    end
  end

  assign table_index = index[8:0];

  // token stages
  always_ff @(posedge clock) begin
    if (reset) begin
      token_stage1 <= 1'b0;
      token_stage2 <= 1'b0;
      token_stage3 <= 1'b0;
    end else begin
      token_stage1 <= token_valid;
      token_stage2 <= token_stage1;
      token_stage3 <= token_stage2;
    end
  end

  // read data
  always_comb begin
    case (target)
      2'd0: begin
        read_data = (opcode == 2'd1) ? 64'd0 : context_entry;
      end
      2'd1: begin
        read_data = data;
      end
      default: begin
        read_data = counter_entry;
      end
    endcase
  end

  always_ff @(posedge held_clock) begin
    if (token_stage1) begin
      held_data <= read_data;
    end
  end

  // completion or request word
  // Drop counters are read one stage later than the tables, after the
  // previous slot has counted.
  assign response_data = (target == 2'd3) ? {32'd0, drop_count} : held_data;

  always_ff @(posedge word_clock) begin
    if (token_stage2) begin
      word <= {1'b0, target, opcode, 2'b00, tag, index, response_data};
    end else if (request_valid) begin
      word <= request_word;
    end
  end

endmodule
