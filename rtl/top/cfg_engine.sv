module cfg_engine (
  input  logic             clk_core,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             core_reset_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][89:0] head_command,
  output logic [3:0]       pop,
  input  logic             fifo_room,
  input  logic [3:0]       completion_valid,
  input  logic [15:0]      drop_count,
  input  logic             lost_flag,
  output logic             count_clear,
  output logic [89:0]      command,
  output logic             issue,
  output logic [3:0]       issue_target,
  output logic             rejected,
  output logic [32:0]      status_word,
  output logic             load_zero,
  output logic             load_status,
  output logic             load_completion,
  output logic             send_header,
  output logic             send_data
);

  // A command that gets its slot at once completes on the tenth edge after
  // issue, so one still waiting on edge 266 has waited more than 256 slots.
  localparam logic [8:0] LATE = 9'd266;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    AWAIT,
    HEADER,
    DATA
  } state_t;

  state_t      state;
  logic [1:0]  last_served;
  logic [3:0]  grant;
  logic [1:0]  grant_pipe;
  logic [1:0]  candidate;
  logic        start;
  logic [89:0] selected;
  logic [2:0]  command_table;
  logic [1:0]  command_operation;
  logic [1:0]  command_pipe;
  logic [10:0] command_index;
  logic        decoding;
  logic        legal;
  logic        status_command;
  logic        broadcast;
  logic [3:0]  targets;
  logic [3:0]  pending;
  logic [3:0]  remaining;
  logic [8:0]  wait_cycles;
  logic        late;
  logic [15:0] wait_count;
  logic        command_clock;

  // round robin from the pipe after the one served last
  always_comb begin
    grant = 4'b0000;
    grant_pipe = last_served;
    candidate = last_served;
    for (int step = 0; step < 4; step++) begin
      candidate = candidate + 2'd1;
      if (grant == 4'b0000 && head_valid[candidate]) begin
        grant[candidate] = 1'b1;
        grant_pipe = candidate;
      end
    end
  end

  // tokens still in a partition hold off the next command
  assign start = state == IDLE && head_valid != 4'b0000 && fifo_room && pending == 4'b0000;
  assign pop = start ? grant : 4'b0000;

  always_comb begin
    selected = '0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (grant[pipe]) begin
        selected = selected | head_command[pipe];
      end
    end
  end

  // command register, clocked in reset and when a command starts
  clock_gate u_command_gate (
    .clock       (clk_core),
    .enable      (!reset_n || start),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (!reset_n) begin
      command <= '0;
    end else if (start) begin
      command <= selected;
    end
  end

  // command decode
  assign command_table = command[89:87];
  assign command_operation = command[86:85];
  assign command_pipe = command[84:83];
  assign command_index = command[74:64];

  always_comb begin
    case (command_table)
      3'd0: legal = command_operation <= 2'd1 && command_index < 11'd512;
      3'd1: legal = command_operation <= 2'd1;
      3'd2: legal = command_operation != 2'd3 && command_index < 11'd512;
      3'd3: legal = !command_operation[0] && command_index >= 11'd1 && command_index <= 11'd6;
      3'd4: legal = !command_operation[0] && command_index == 11'd0;
      default: legal = 1'b0;
    endcase
  end

  assign status_command = command_table == 3'd4;
  assign broadcast = command_operation == 2'd1 && command_table[2:1] == 2'b00;
  assign targets = broadcast ? 4'b1111 : 4'b0001 << command_pipe;

  // nothing leaves the engine on the edge that resets it
  assign decoding = reset_n && state == DECODE;
  assign issue = decoding && legal && !status_command;
  assign issue_target = targets;

  // completions, kept across a cpu reset so that late tokens drain
  assign remaining = pending & ~completion_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      pending <= 4'b0000;
    end else if (issue) begin
      pending <= targets;
    end else begin
      pending <= remaining;
    end
  end

  // command sequence
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state <= IDLE;
      last_served <= 2'd3;
      rejected <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
            last_served <= grant_pipe;
          end
        end
        DECODE: begin
          rejected <= !legal;
          if (issue) begin
            state <= AWAIT;
          end else begin
            state <= HEADER;
          end
        end
        AWAIT: begin
          if (remaining == 4'b0000) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response data and beats
  assign load_zero = decoding && !(legal && status_command);
  assign load_status = decoding && legal && status_command;
  assign load_completion = state == AWAIT && !broadcast && completion_valid[command_pipe];
  assign count_clear = load_status && command_operation == 2'd2;
  assign send_header = state == HEADER;
  assign send_data = state == DATA;

  // slot wait
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      wait_cycles <= '0;
    end else if (issue) begin
      wait_cycles <= '0;
    end else if (state == AWAIT && wait_cycles != LATE) begin
      wait_cycles <= wait_cycles + 9'd1;
    end
  end

  assign late = state == AWAIT && remaining != 4'b0000 && wait_cycles == LATE - 9'd1;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      wait_count <= '0;
    end else if (count_clear) begin
      wait_count <= '0;
    end else if (late) begin
      wait_count <= wait_count + 16'd1;
    end
  end

  assign status_word = {lost_flag, wait_count, drop_count};

endmodule
