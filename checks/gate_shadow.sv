// Registers that release 2.2 moved behind clock gates, each beside a shadow that loads as release 2.1's
// register did, on that release's clock and enable. A register that differs from its shadow at a
// falling edge of clk_core is an error. The top's holding registers are shadowed from the attribute
// stages' input registers, as release 2.1 loaded them before the request command was held at 0.

module pipe_gate_shadow (
  input logic             clk_core,
  input logic             pipe_clock,
  input logic             reset,
  input logic             token_stage1,
  input logic             token_stage2,
  input logic             request_valid,
  input logic [63:0]      read_data,
  input logic [63:0]      response_data,
  input logic [89:0]      request_word,
  input logic [1:0]       target,
  input logic [1:0]       opcode,
  input logic [7:0]       tag,
  input logic [10:0]      index,
  input logic [63:0]      held_data,
  input logic [89:0]      word,
  input logic             frame_valid,
  input logic [2:0]       select,
  input logic             clear,
  input logic [31:0]      count,
  input logic [6:1][31:0] counts
);

  logic [63:0]      shadow_held;
  logic [89:0]      shadow_word;
  logic [6:1][31:0] shadow_counts;

  always_ff @(posedge pipe_clock) begin
    if (token_stage1) begin
      shadow_held <= read_data;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (token_stage2) begin
      shadow_word <= {1'b0, target, opcode, 2'b00, tag, index, response_data};
    end else if (request_valid) begin
      shadow_word <= request_word;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      shadow_counts <= '0;
    end else begin
      for (int r = 1; r <= 6; r++) begin
        if (select == 3'(r) && clear) begin
          shadow_counts[r] <= '0;
        end else if (select == 3'(r) && frame_valid) begin
          shadow_counts[r] <= count + 32'd1;
        end
      end
    end
  end

  always @(negedge clk_core) begin
    if (held_data !== shadow_held) $error("gate shadow: %m held_data %h, release 2.1 %h", held_data, shadow_held);
    if (word !== shadow_word) $error("gate shadow: %m word %h, release 2.1 %h", word, shadow_word);
    if (counts !== shadow_counts) $error("gate shadow: %m drop counts differ from release 2.1's");
  end

endmodule

module top_gate_shadow (
  input logic                   clk_core,
  input logic                   collect_reset_n,
  input logic [3:0][1:0]        push_mask,
  input logic [3:0][95:0]       attr_input,
  input logic [3:0][1:0][89:0]  slot_command,
  input logic [3:0]             copy_reset_n,
  input logic                   issue,
  input logic [3:0]             issue_target,
  input logic [86:0]            command,
  input logic [3:0][1:0]        cmd_target,
  input logic [3:0][1:0]        cmd_opcode,
  input logic [3:0][10:0]       cmd_index,
  input logic [3:0][7:0]        cmd_tag,
  input logic [3:0][63:0]       cmd_data,
  input logic                   builder_reset_n,
  input logic                   load_zero,
  input logic                   load_status,
  input logic                   load_completion,
  input logic [32:0]            status_word,
  input logic [3:0][63:0]       completion_data,
  input logic [1:0]             completion_pipe,
  input logic [63:0]            data,
  input logic                   engine_reset_n,
  input logic                   start,
  input logic [89:0]            selected,
  input logic [89:0]            engine_command
);

  logic [3:0][1:0][89:0] shadow_slots;
  logic [3:0][86:0]      shadow_copies;
  logic [63:0]           shadow_data;
  logic [89:0]           shadow_command;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge clk_core) begin
        if (!collect_reset_n) begin
          shadow_slots[pipe][slot] <= '0;
        end else if (push_mask[pipe][slot]) begin
          shadow_slots[pipe][slot] <= {attr_input[pipe][95:89], attr_input[pipe][87:80], attr_input[pipe][74:0]};
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (!copy_reset_n[pipe]) begin
        shadow_copies[pipe] <= '0;
      end else if (issue && issue_target[pipe]) begin
        shadow_copies[pipe] <= {command[86:85], command[84:83], command[74:64], command[82:75], command[63:0]};
      end
    end

    always @(negedge clk_core) begin
      if (slot_command[pipe] !== shadow_slots[pipe]) begin
        $error("gate shadow: holding registers of pipe %0d differ from release 2.1's", pipe);
      end
      if ({cmd_target[pipe], cmd_opcode[pipe], cmd_index[pipe], cmd_tag[pipe], cmd_data[pipe]} !== shadow_copies[pipe]) begin
        $error("gate shadow: command copy of pipe %0d differs from release 2.1's", pipe);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!builder_reset_n) begin
      shadow_data <= '0;
    end else if (load_zero) begin
      shadow_data <= '0;
    end else if (load_status) begin
      shadow_data <= {31'd0, status_word};
    end else if (load_completion) begin
      shadow_data <= completion_data[completion_pipe];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!engine_reset_n) begin
      shadow_command <= '0;
    end else if (start) begin
      shadow_command <= selected;
    end
  end

  always @(negedge clk_core) begin
    if (data !== shadow_data) $error("gate shadow: response data %h, release 2.1 %h", data, shadow_data);
    if (engine_command !== shadow_command) $error("gate shadow: engine command %h, release 2.1 %h", engine_command, shadow_command);
  end

endmodule

bind eic_pipe pipe_gate_shadow u_gate_shadow (
  .clk_core      (clk_core),
  .pipe_clock    (pipe_clock),
  .reset         (reset),
  .token_stage1  (token_stage1),
  .token_stage2  (token_stage2),
  .request_valid (hdr_out_valid && checked_request),
  .read_data     (u_command.read_data),
  .response_data (u_command.response_data),
  .request_word  (request_word),
  .target        (u_command.target),
  .opcode        (u_command.opcode),
  .tag           (u_command.tag),
  .index         (u_command.index),
  .held_data     (u_command.held_data),
  .word          (u_command.word),
  .frame_valid   (hdr_out_valid),
  .select        (u_drop.select),
  .clear         (u_drop.clear),
  .count         (u_drop.count),
  .counts        (u_drop.counts)
);

bind eic_top top_gate_shadow u_gate_shadow (
  .clk_core        (clk_core),
  .collect_reset_n (command_reset_n),
  .push_mask       ({u_collect.g_pipe[3].push_mask, u_collect.g_pipe[2].push_mask,
                     u_collect.g_pipe[1].push_mask, u_collect.g_pipe[0].push_mask}),
  .attr_input      ({u_attr3.input_data, u_attr2.input_data, u_attr1.input_data, u_attr0.input_data}),
  .slot_command    ({u_collect.g_pipe[3].slot_command, u_collect.g_pipe[2].slot_command,
                     u_collect.g_pipe[1].slot_command, u_collect.g_pipe[0].slot_command}),
  .copy_reset_n    (pipe_reset_n),
  .issue           (issue),
  .issue_target    (issue_target),
  .command         ({command[88:85], command[82:0]}),
  .cmd_target      (cmd_target),
  .cmd_opcode      (cmd_opcode),
  .cmd_index       (cmd_index),
  .cmd_tag         (cmd_tag),
  .cmd_data        (cmd_data),
  .builder_reset_n (command_reset_n),
  .load_zero       (load_zero),
  .load_status     (load_status),
  .load_completion (load_completion),
  .status_word     (status_word),
  .completion_data (completion_data),
  .completion_pipe (command[84:83]),
  .data            (u_builder.data),
  .engine_reset_n  (command_reset_n),
  .start           (u_engine.start),
  .selected        (u_engine.selected),
  .engine_command  (command)
);
