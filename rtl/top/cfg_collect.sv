module cfg_collect (
  input  logic             clk_core,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic             core_reset_n,
  input  logic [3:0]       request_valid,
  input  logic [3:0][89:0] request_command,
  input  logic [3:0]       pop,
  input  logic             count_clear,
  output logic [3:0]       head_valid,
  output logic [3:0][89:0] head_command,
  output logic [15:0]      drop_count,
  output logic             lost_flag
);

  logic [3:0] drop;
  logic [2:0] drop_total;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    logic [1:0]       slot_valid;
    logic [1:0][89:0] slot_command;
    logic             head_slot;
    logic             tail_slot;
    logic             full;
    logic             push;
    logic [1:0]       push_mask;
    logic [1:0]       pop_mask;
    logic             slot_clock;

    // a pop in the same cycle frees the slot that the request takes
    assign full = &slot_valid;
    assign push = reset_n && request_valid[pipe] && (!full || pop[pipe]);
    assign drop[pipe] = reset_n && request_valid[pipe] && full && !pop[pipe];
    assign push_mask = {push && tail_slot, push && !tail_slot};
    assign pop_mask = {pop[pipe] && head_slot, pop[pipe] && !head_slot};

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        slot_valid <= 2'b00;
        head_slot <= 1'b0;
        tail_slot <= 1'b0;
      end else begin
        slot_valid <= (slot_valid & ~pop_mask) | push_mask;
        head_slot <= head_slot ^ pop[pipe];
        tail_slot <= tail_slot ^ push;
      end
    end

    // holding registers, clocked in reset and when a request arrives
    clock_gate u_slot_gate (
      .clock       (clk_core),
      .enable      (!reset_n || request_valid[pipe]),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge slot_clock) begin
        if (!reset_n) begin
          slot_command[slot] <= '0;
        end else if (push_mask[slot]) begin
          slot_command[slot] <= request_command[pipe];
        end
      end
    end

    assign head_valid[pipe] = |slot_valid;
    assign head_command[pipe] = slot_command[head_slot];
  end

  // overflow count
  assign drop_total = {2'd0, drop[0]} + {2'd0, drop[1]} + {2'd0, drop[2]} + {2'd0, drop[3]};

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      drop_count <= '0;
    end else if (count_clear) begin
      drop_count <= {13'd0, drop_total};
    end else begin
      drop_count <= drop_count + {13'd0, drop_total};
    end
  end

  // Sticky flag of lost requests (release 2.1): set at the end of every cycle with a drop, kept
  // until a status read and clear or the core reset; a drop in the clear's cycle leaves it set.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lost_flag <= 1'b0;
    end else begin
      lost_flag <= (lost_flag && !count_clear) || drop != 4'b0000;
    end
  end

endmodule
