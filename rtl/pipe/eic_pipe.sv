module eic_pipe #(
  parameter int          TAG_POSITIONS = 6,
  parameter logic [15:0] CPU_PORT      = 16'hFFFF
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         hdr_in_valid,
  input  logic [511:0] hdr_in_data,
  input  logic [15:0]  hdr_in_len,
  input  logic [15:0]  hdr_in_port,
  output logic         hdr_out_valid,
  output logic [511:0] hdr_out_data,
  output logic         desc_valid,
  output logic [1:0]   desc_kind,
  output logic [95:0]  desc_data,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_target,
  input  logic [1:0]   cmd_opcode,
  input  logic [10:0]  cmd_index,
  input  logic [7:0]   cmd_tag,
  input  logic [63:0]  cmd_data
);

  localparam int OFFSETS       = 2 * TAG_POSITIONS + 1;
  localparam int POSITION_BITS = (TAG_POSITIONS > 5) ? 3 : (TAG_POSITIONS > 3) ? 2 : 1;

  logic                           pipe_clock;
  logic                           pipe_enable;
  logic                           held_clock;
  logic                           held_enable;
  logic                           word_clock;
  logic                           word_enable;
  logic                           drop_clock;
  logic                           drop_enable;
  logic                           reset;
  logic                           open;
  logic                           sweep_contexts;
  logic                           sweep_counters;
  logic [7:0]                     sweep_address;

  logic                           frame_valid;
  logic [511:0]                   frame_data;
  logic [15:0]                    frame_length;
  logic [15:0]                    frame_port;
  logic [OFFSETS-1:0][15:0]       tag_types;
  logic [TAG_POSITIONS-2:0][25:0] tag_fields;
  logic [TAG_POSITIONS-2:0][19:0] tag_ingress;

  logic                           pending;
  logic                           token_valid;
  logic [1:0]                     token_target;
  logic [1:0]                     token_opcode;
  logic [8:0]                     token_index;
  logic [63:0]                    token_data;
  logic                           token_stage1;
  logic                           token_stage2;
  logic                           token_stage3;
  logic [89:0]                    command_word;
  logic [89:0]                    request_word;

  logic                           lookup_etagged;
  logic [8:0]                     lookup_index;
  logic [TAG_POSITIONS-2:0]       chosen;
  logic [TAG_POSITIONS-2:0]       ingress_nonzero;
  logic                           remove;
  logic [2:0]                     depth;
  logic [2:0]                     parser_reason;
  logic                           request;
  logic [25:0]                    fields;
  logic [15:0]                    length;
  logic [15:0]                    port;

  logic                           counter_read;
  logic [8:0]                     read_index;
  logic [8:0]                     index;
  logic [1:0][63:0]               context_banks;
  logic [63:0]                    context_entry;
  logic [63:0]                    counter_entry;
  logic                           accept;
  logic                           held_valid;

  logic [2:0]                     checked_reason;
  logic                           checked_etagged;
  logic [POSITION_BITS-1:0]       checked_position;
  logic [2:0]                     checked_depth;
  logic [25:0]                    checked_fields;
  logic [26:0]                    checked_entry;
  logic [15:0]                    checked_length;
  logic [15:0]                    checked_port;
  logic                           checked_request;
  logic [31:0]                    drop_count;

  logic                           fields_valid;
  logic                           descriptor_valid;
  logic [1:0]                     descriptor_kind;
  logic [95:0]                    descriptor_word;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // head clock gate
  // The gate is also open in reset and during the sweep, so that gated flops
  // reset and the tables clear in an idle pipe.
  assign pipe_enable = reset || !open || cmd_valid || pending
                    || frame_valid || token_valid
                    || held_valid || token_stage1
                    || hdr_out_valid || token_stage2
                    || fields_valid || token_stage3
                    || descriptor_valid || desc_valid;

  clock_gate u_head_gate (
    .clock       (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  // gates of registers that hold their value under traffic
  // Each is open in reset and during the sweep, as the head gate is, and
  // whenever its registers may load.
  assign held_enable = reset || !open || token_stage1;
  assign word_enable = reset || !open || token_stage2 || (hdr_out_valid && checked_request);
  assign drop_enable = reset || !open || token_stage2 || (hdr_out_valid && checked_reason != 3'd0);

  clock_gate u_held_gate (
    .clock       (clk_core),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  clock_gate u_word_gate (
    .clock       (clk_core),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  clock_gate u_drop_gate (
    .clock       (clk_core),
    .enable      (drop_enable),
    .test_enable (scan_en),
    .gated_clock (drop_clock)
  );

  // input stage
  pipe_input u_input (
    .clk_core       (clk_core),
    .clock          (pipe_clock),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_data    (hdr_in_data),
    .hdr_in_len     (hdr_in_len),
    .hdr_in_port    (hdr_in_port),
    .reset          (reset),
    .open           (open),
    .sweep_contexts (sweep_contexts),
    .sweep_counters (sweep_counters),
    .sweep_address  (sweep_address),
    .frame_valid    (frame_valid),
    .frame_data     (frame_data),
    .frame_length   (frame_length),
    .frame_port     (frame_port)
  );

  command_slot u_command (
    .clk_core      (clk_core),
    .clock         (pipe_clock),
    .held_clock    (held_clock),
    .word_clock    (word_clock),
    .reset         (reset),
    .open          (open),
    .hdr_in_valid  (hdr_in_valid),
    .cmd_valid     (cmd_valid),
    .cmd_target    (cmd_target),
    .cmd_opcode    (cmd_opcode),
    .cmd_index     (cmd_index),
    .cmd_tag       (cmd_tag),
    .cmd_data      (cmd_data),
    .context_entry (context_entry),
    .counter_entry (counter_entry),
    .drop_count    (drop_count),
    .request_valid (hdr_out_valid && checked_request),
    .request_word  (request_word),
    .pending       (pending),
    .token_valid   (token_valid),
    .target        (token_target),
    .opcode        (token_opcode),
    .table_index   (token_index),
    .data          (token_data),
    .token_stage1  (token_stage1),
    .token_stage2  (token_stage2),
    .token_stage3  (token_stage3),
    .word          (command_word)
  );

  // tag type and e-tag field views
  // Each field view packs E-PCP, E-DEI, GRP and the E-CID of an E-tag at one
  // candidate position.
  for (genvar j = 0; j < OFFSETS; j++) begin : g_types
    assign tag_types[j] = {frame_data[8*(12+4*j) +: 8], frame_data[8*(13+4*j) +: 8]};
  end

  for (genvar e = 0; e < TAG_POSITIONS - 1; e++) begin : g_fields
    localparam int BASE = 8 * (12 + 4 * e);
    assign tag_fields[e] = {frame_data[BASE+20 +: 4], frame_data[BASE+36 +: 2], frame_data[BASE+56 +: 8], frame_data[BASE+32 +: 4], frame_data[BASE+40 +: 8]};
    assign tag_ingress[e] = {frame_data[BASE+48 +: 8], frame_data[BASE+16 +: 4], frame_data[BASE+24 +: 8]};
  end

  // stage 1
  tag_parser #(
    .TAG_POSITIONS (TAG_POSITIONS),
    .CPU_PORT      (CPU_PORT)
  ) u_parser (
    .clock           (pipe_clock),
    .frame_valid     (frame_valid),
    .tag_types       (tag_types),
    .tag_fields      (tag_fields),
    .tag_ingress     (tag_ingress),
    .frame_length    (frame_length),
    .frame_port      (frame_port),
    .lookup_etagged  (lookup_etagged),
    .lookup_index    (lookup_index),
    .chosen          (chosen),
    .ingress_nonzero (ingress_nonzero),
    .remove          (remove),
    .depth           (depth),
    .reason          (parser_reason),
    .request         (request),
    .fields          (fields),
    .length          (length),
    .port            (port)
  );

  context_lookup u_context (
    .clock         (pipe_clock),
    .frame_valid   (frame_valid),
    .frame_etagged (lookup_etagged),
    .frame_index   (lookup_index),
    .token_valid   (token_valid),
    .token_target  (token_target),
    .token_opcode  (token_opcode),
    .token_index   (token_index),
    .token_data    (token_data),
    .sweep_write   (sweep_contexts),
    .sweep_address (sweep_address),
    .counter_read  (counter_read),
    .read_index    (read_index),
    .index         (index),
    .bank_data     (context_banks),
    .entry         (context_entry)
  );

  // stage 2
  header_realign #(
    .TAG_POSITIONS (TAG_POSITIONS)
  ) u_realign (
    .clock       (pipe_clock),
    .reset       (reset),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .chosen      (chosen[TAG_POSITIONS-3:0]),
    .remove      (remove),
    .held_valid  (held_valid),
    .out_valid   (hdr_out_valid),
    .out_data    (hdr_out_data)
  );

  ingress_check #(
    .TAG_POSITIONS (TAG_POSITIONS),
    .POSITION_BITS (POSITION_BITS)
  ) u_check (
    .clock            (pipe_clock),
    .frame_valid      (held_valid),
    .chosen           (chosen),
    .ingress_nonzero  (ingress_nonzero),
    .remove           (remove),
    .depth            (depth),
    .parser_reason    (parser_reason),
    .request          (request),
    .fields           (fields),
    .length           (length),
    .port             (port),
    .bank             (index[8]),
    .bank_data        (context_banks),
    .entry_fields     (context_entry[26:0]),
    .accept           (accept),
    .checked_reason   (checked_reason),
    .checked_etagged  (checked_etagged),
    .checked_position (checked_position),
    .checked_depth    (checked_depth),
    .checked_fields   (checked_fields),
    .checked_entry    (checked_entry),
    .checked_length   (checked_length),
    .checked_port     (checked_port),
    .checked_request  (checked_request)
  );

  counter_update u_counter (
    .clock         (pipe_clock),
    .reset         (reset),
    .read_enable   (counter_read),
    .read_index    (read_index),
    .index         (index),
    .frame_valid   (held_valid),
    .accept        (accept),
    .length        (length),
    .token_valid   (token_stage1 && token_target == 2'd2),
    .token_opcode  (token_opcode),
    .token_data    (token_data),
    .sweep_write   (sweep_counters),
    .sweep_address (sweep_address[6:0]),
    .entry         (counter_entry)
  );

  // stage 3
  drop_counters u_drop (
    .clock        (drop_clock),
    .reset        (reset),
    .frame_valid  (hdr_out_valid),
    .frame_reason (checked_reason),
    .token_valid  (token_stage2 && token_target == 2'd3),
    .token_opcode (token_opcode),
    .token_index  (token_index[2:0]),
    .count        (drop_count)
  );

  // request view of the unchanged header
  assign request_word[89:75] = {hdr_out_data[8*14+4 +: 3], hdr_out_data[8*14 +: 2], hdr_out_data[8*15 +: 2], hdr_out_data[8*16 +: 8]};
  assign request_word[74:64] = {hdr_out_data[8*18 +: 3], hdr_out_data[8*19 +: 8]};

  for (genvar k = 0; k < 8; k++) begin : g_request_data
    assign request_word[63-8*k -: 8] = hdr_out_data[8*(20+k) +: 8];
  end

  // stages 4 and 5
  descriptor_build #(
    .POSITION_BITS (POSITION_BITS)
  ) u_descriptor (
    .clock          (pipe_clock),
    .reset          (reset),
    .frame_valid    (hdr_out_valid),
    .frame_request  (checked_request),
    .frame_reason   (checked_reason),
    .frame_etagged  (checked_etagged),
    .frame_position (checked_position),
    .frame_depth    (checked_depth),
    .frame_fields   (checked_fields),
    .frame_entry    (checked_entry),
    .frame_length   (checked_length),
    .frame_port     (checked_port),
    .command_valid  (token_stage3),
    .command_word   (command_word),
    .fields_valid   (fields_valid),
    .valid          (descriptor_valid),
    .kind           (descriptor_kind),
    .word           (descriptor_word)
  );

  pipe_output u_output (
    .clock       (pipe_clock),
    .reset       (reset),
    .stage_valid (descriptor_valid),
    .stage_kind  (descriptor_kind),
    .stage_word  (descriptor_word),
    .desc_valid  (desc_valid),
    .desc_kind   (desc_kind),
    .desc_data   (desc_data)
  );

endmodule
