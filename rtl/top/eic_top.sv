module eic_top (
  input  logic         hdr_in0_valid,
  input  logic [511:0] hdr_in0_data,
  input  logic [15:0]  hdr_in0_len,
  input  logic [15:0]  hdr_in0_port,
  output logic         hdr_out0_valid,
  output logic [511:0] hdr_out0_data,
  output logic         desc_out0_valid,
  output logic [134:0] desc_out0_data,
  input  logic         hdr_in1_valid,
  input  logic [511:0] hdr_in1_data,
  input  logic [15:0]  hdr_in1_len,
  input  logic [15:0]  hdr_in1_port,
  output logic         hdr_out1_valid,
  output logic [511:0] hdr_out1_data,
  output logic         desc_out1_valid,
  output logic [134:0] desc_out1_data,
  input  logic         hdr_in2_valid,
  input  logic [511:0] hdr_in2_data,
  input  logic [15:0]  hdr_in2_len,
  input  logic [15:0]  hdr_in2_port,
  output logic         hdr_out2_valid,
  output logic [511:0] hdr_out2_data,
  output logic         desc_out2_valid,
  output logic [134:0] desc_out2_data,
  input  logic         hdr_in3_valid,
  input  logic [511:0] hdr_in3_data,
  input  logic [15:0]  hdr_in3_len,
  input  logic [15:0]  hdr_in3_port,
  output logic         hdr_out3_valid,
  output logic [511:0] hdr_out3_data,
  output logic         desc_out3_valid,
  output logic [134:0] desc_out3_data,
  input  logic         clk_core,
  input  logic         clk_cpu,
  input  logic         rst_core_n,
  input  logic         rst_cpu_n,
  output logic         cpu_tvalid,
  output logic [63:0]  cpu_tdata,
  output logic         cpu_tlast,
  input  logic         cpu_tready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                core_reset_n;
  logic                core_cpu_reset_n;
  logic                cpu_reset_n;
  logic                cpu_core_reset_n;
  logic                command_reset_n;
  logic                read_reset_n;
  logic [3:0]          pipe_reset_n;
  logic [3:0]          desc_valid;
  logic [3:0][1:0]     desc_kind;
  logic [3:0][95:0]    desc_data;
  logic [3:0]          cmd_valid;
  logic [3:0][1:0]     cmd_target;
  logic [3:0][1:0]     cmd_opcode;
  logic [3:0][10:0]    cmd_index;
  logic [3:0][7:0]     cmd_tag;
  logic [3:0][63:0]    cmd_data;
  logic [3:0]          request_valid;
  logic [3:0][89:0]    request_command;
  logic [3:0]          completion_valid;
  logic [3:0][63:0]    completion_data;
  logic [3:0]          head_valid;
  logic [3:0][89:0]    head_command;
  logic [3:0]          pop;
  logic [15:0]         drop_count;
  logic                count_clear;
  logic [89:0]         command;
  logic                issue;
  logic [3:0]          issue_target;
  logic                rejected;
  logic [32:0]         status_word;
  logic                lost_flag;
  logic                load_zero;
  logic                load_status;
  logic                load_completion;
  logic                send_header;
  logic                send_data;
  logic                write_room;
  logic                write_enable;
  logic                write_last;
  logic [63:0]         write_word;
  logic                read_ready;
  logic                read_first;
  logic                read_last;
  logic [63:0]         read_word;

  // reset synchronizers, one pair per domain
  reset_sync u_core_reset_sync (
    .clk          (clk_core),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_cpu_n    (rst_cpu_n),
    .core_reset_n (core_reset_n),
    .cpu_reset_n  (core_cpu_reset_n)
  );

  reset_sync u_cpu_reset_sync (
    .clk          (clk_cpu),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_cpu_n    (rst_cpu_n),
    .core_reset_n (cpu_core_reset_n),
    .cpu_reset_n  (cpu_reset_n)
  );

  // either reset cancels commands and clears the response fifo
  assign command_reset_n = core_reset_n && core_cpu_reset_n;
  assign read_reset_n = cpu_reset_n && cpu_core_reset_n;

  // pipe 0
  eic_pipe u_pipe0 (
    .clk_core      (clk_core),
    .rst_core_n    (pipe_reset_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .hdr_in_valid  (hdr_in0_valid),
    .hdr_in_data   (hdr_in0_data),
    .hdr_in_len    (hdr_in0_len),
    .hdr_in_port   (hdr_in0_port),
    .hdr_out_valid (hdr_out0_valid),
    .hdr_out_data  (hdr_out0_data),
    .desc_valid    (desc_valid[0]),
    .desc_kind     (desc_kind[0]),
    .desc_data     (desc_data[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_target    (cmd_target[0]),
    .cmd_opcode    (cmd_opcode[0]),
    .cmd_index     (cmd_index[0]),
    .cmd_tag       (cmd_tag[0]),
    .cmd_data      (cmd_data[0])
  );

  attr_stage u_attr0 (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .pipe_reset_n     (pipe_reset_n[0]),
    .desc_valid       (desc_valid[0]),
    .desc_kind        (desc_kind[0]),
    .desc_data        (desc_data[0]),
    .request_valid    (request_valid[0]),
    .request_command  (request_command[0]),
    .completion_valid (completion_valid[0]),
    .completion_data  (completion_data[0]),
    .out_valid        (desc_out0_valid),
    .out_data         (desc_out0_data)
  );

  // pipe 1
  eic_pipe u_pipe1 (
    .clk_core      (clk_core),
    .rst_core_n    (pipe_reset_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .hdr_in_valid  (hdr_in1_valid),
    .hdr_in_data   (hdr_in1_data),
    .hdr_in_len    (hdr_in1_len),
    .hdr_in_port   (hdr_in1_port),
    .hdr_out_valid (hdr_out1_valid),
    .hdr_out_data  (hdr_out1_data),
    .desc_valid    (desc_valid[1]),
    .desc_kind     (desc_kind[1]),
    .desc_data     (desc_data[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_target    (cmd_target[1]),
    .cmd_opcode    (cmd_opcode[1]),
    .cmd_index     (cmd_index[1]),
    .cmd_tag       (cmd_tag[1]),
    .cmd_data      (cmd_data[1])
  );

  attr_stage u_attr1 (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .pipe_reset_n     (pipe_reset_n[1]),
    .desc_valid       (desc_valid[1]),
    .desc_kind        (desc_kind[1]),
    .desc_data        (desc_data[1]),
    .request_valid    (request_valid[1]),
    .request_command  (request_command[1]),
    .completion_valid (completion_valid[1]),
    .completion_data  (completion_data[1]),
    .out_valid        (desc_out1_valid),
    .out_data         (desc_out1_data)
  );

  // pipe 2
  eic_pipe u_pipe2 (
    .clk_core      (clk_core),
    .rst_core_n    (pipe_reset_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .hdr_in_valid  (hdr_in2_valid),
    .hdr_in_data   (hdr_in2_data),
    .hdr_in_len    (hdr_in2_len),
    .hdr_in_port   (hdr_in2_port),
    .hdr_out_valid (hdr_out2_valid),
    .hdr_out_data  (hdr_out2_data),
    .desc_valid    (desc_valid[2]),
    .desc_kind     (desc_kind[2]),
    .desc_data     (desc_data[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_target    (cmd_target[2]),
    .cmd_opcode    (cmd_opcode[2]),
    .cmd_index     (cmd_index[2]),
    .cmd_tag       (cmd_tag[2]),
    .cmd_data      (cmd_data[2])
  );

  attr_stage u_attr2 (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .pipe_reset_n     (pipe_reset_n[2]),
    .desc_valid       (desc_valid[2]),
    .desc_kind        (desc_kind[2]),
    .desc_data        (desc_data[2]),
    .request_valid    (request_valid[2]),
    .request_command  (request_command[2]),
    .completion_valid (completion_valid[2]),
    .completion_data  (completion_data[2]),
    .out_valid        (desc_out2_valid),
    .out_data         (desc_out2_data)
  );

  // pipe 3
  eic_pipe u_pipe3 (
    .clk_core      (clk_core),
    .rst_core_n    (pipe_reset_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .hdr_in_valid  (hdr_in3_valid),
    .hdr_in_data   (hdr_in3_data),
    .hdr_in_len    (hdr_in3_len),
    .hdr_in_port   (hdr_in3_port),
    .hdr_out_valid (hdr_out3_valid),
    .hdr_out_data  (hdr_out3_data),
    .desc_valid    (desc_valid[3]),
    .desc_kind     (desc_kind[3]),
    .desc_data     (desc_data[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_target    (cmd_target[3]),
    .cmd_opcode    (cmd_opcode[3]),
    .cmd_index     (cmd_index[3]),
    .cmd_tag       (cmd_tag[3]),
    .cmd_data      (cmd_data[3])
  );

  attr_stage u_attr3 (
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .pipe_reset_n     (pipe_reset_n[3]),
    .desc_valid       (desc_valid[3]),
    .desc_kind        (desc_kind[3]),
    .desc_data        (desc_data[3]),
    .request_valid    (request_valid[3]),
    .request_command  (request_command[3]),
    .completion_valid (completion_valid[3]),
    .completion_data  (completion_data[3]),
    .out_valid        (desc_out3_valid),
    .out_data         (desc_out3_data)
  );

  // top chains are stitched after placement
  assign scan_out[35:32] = 4'b0000;

  // configuration
  cfg_collect u_collect (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .reset_n         (command_reset_n),
    .core_reset_n    (core_reset_n),
    .request_valid   (request_valid),
    .request_command (request_command),
    .pop             (pop),
    .count_clear     (count_clear),
    .head_valid      (head_valid),
    .head_command    (head_command),
    .drop_count      (drop_count),
    .lost_flag       (lost_flag)
  );

  cfg_engine u_engine (
    .clk_core         (clk_core),
    .scan_en          (scan_en),
    .reset_n          (command_reset_n),
    .core_reset_n     (core_reset_n),
    .head_valid       (head_valid),
    .head_command     (head_command),
    .pop              (pop),
    .fifo_room        (write_room),
    .completion_valid (completion_valid),
    .drop_count       (drop_count),
    .lost_flag        (lost_flag),
    .count_clear      (count_clear),
    .command          (command),
    .issue            (issue),
    .issue_target     (issue_target),
    .rejected         (rejected),
    .status_word      (status_word),
    .load_zero        (load_zero),
    .load_status      (load_status),
    .load_completion  (load_completion),
    .send_header      (send_header),
    .send_data        (send_data)
  );

  cmd_broadcast u_broadcast (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n),
    .issue        (issue),
    .issue_target (issue_target),
    .command      ({command[88:85], command[82:0]}),
    .cmd_valid    (cmd_valid),
    .cmd_target   (cmd_target),
    .cmd_opcode   (cmd_opcode),
    .cmd_index    (cmd_index),
    .cmd_tag      (cmd_tag),
    .cmd_data     (cmd_data)
  );

  // responses
  resp_builder u_builder (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .reset_n         (command_reset_n),
    .command         (command[89:64]),
    .rejected        (rejected),
    .status_word     (status_word),
    .completion_data (completion_data),
    .load_zero       (load_zero),
    .load_status     (load_status),
    .load_completion (load_completion),
    .send_header     (send_header),
    .send_data       (send_data),
    .write_enable    (write_enable),
    .write_last      (write_last),
    .write_word      (write_word)
  );

  resp_fifo u_fifo (
    .clk_core      (clk_core),
    .write_reset_n (command_reset_n),
    .write_room    (write_room),
    .write_enable  (write_enable),
    .write_last    (write_last),
    .write_word    (write_word),
    .clk_cpu       (clk_cpu),
    .read_reset_n  (read_reset_n),
    .read_ready    (read_ready),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_word     (read_word)
  );

  axis_out u_axis (
    .clk_cpu    (clk_cpu),
    .reset_n    (cpu_reset_n),
    .read_first (read_first),
    .read_last  (read_last),
    .read_word  (read_word),
    .read_ready (read_ready),
    .cpu_tvalid (cpu_tvalid),
    .cpu_tdata  (cpu_tdata),
    .cpu_tlast  (cpu_tlast),
    .cpu_tready (cpu_tready)
  );

endmodule
