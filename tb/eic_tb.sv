module eic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eic_model_pkg::*;
  import eic_tb_pkg::*;

  localparam int HDR_LATENCY = 2;
  localparam int DESC_LATENCY = 9;
  localparam int RECOVERY_EDGES = 262;
  localparam int CORE_RESET_EDGES = 5;
  localparam int CPU_RESET_EDGES = 4;
  localparam int LATE_TOLERANCE = 6;
  localparam int RESPONSE_DELAY = 12;
  localparam int ERROR_LIMIT = 10;
  localparam int IDLE_EDGES = 8;
  localparam int CPU_RESET_QUIET = 40;

  // ports

  logic clk_core = 1'b0;
  logic clk_cpu = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cpu_n = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  logic hdr_in_valid [PIPES];
  logic [511:0] hdr_in_data [PIPES];
  logic [15:0] hdr_in_len [PIPES];
  logic [15:0] hdr_in_port [PIPES];
  wire hdr_out_valid [PIPES];
  wire [511:0] hdr_out_data [PIPES];
  wire desc_out_valid [PIPES];
  wire [134:0] desc_out_data [PIPES];
  wire cpu_tvalid;
  wire [63:0] cpu_tdata;
  wire cpu_tlast;
  logic cpu_tready;

  eic_top dut (
    .clk_core(clk_core),
    .clk_cpu(clk_cpu),
    .rst_core_n(rst_core_n),
    .rst_cpu_n(rst_cpu_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hdr_in0_valid(hdr_in_valid[0]),
    .hdr_in0_data(hdr_in_data[0]),
    .hdr_in0_len(hdr_in_len[0]),
    .hdr_in0_port(hdr_in_port[0]),
    .hdr_out0_valid(hdr_out_valid[0]),
    .hdr_out0_data(hdr_out_data[0]),
    .desc_out0_valid(desc_out_valid[0]),
    .desc_out0_data(desc_out_data[0]),
    .hdr_in1_valid(hdr_in_valid[1]),
    .hdr_in1_data(hdr_in_data[1]),
    .hdr_in1_len(hdr_in_len[1]),
    .hdr_in1_port(hdr_in_port[1]),
    .hdr_out1_valid(hdr_out_valid[1]),
    .hdr_out1_data(hdr_out_data[1]),
    .desc_out1_valid(desc_out_valid[1]),
    .desc_out1_data(desc_out_data[1]),
    .hdr_in2_valid(hdr_in_valid[2]),
    .hdr_in2_data(hdr_in_data[2]),
    .hdr_in2_len(hdr_in_len[2]),
    .hdr_in2_port(hdr_in_port[2]),
    .hdr_out2_valid(hdr_out_valid[2]),
    .hdr_out2_data(hdr_out_data[2]),
    .desc_out2_valid(desc_out_valid[2]),
    .desc_out2_data(desc_out_data[2]),
    .hdr_in3_valid(hdr_in_valid[3]),
    .hdr_in3_data(hdr_in_data[3]),
    .hdr_in3_len(hdr_in_len[3]),
    .hdr_in3_port(hdr_in_port[3]),
    .hdr_out3_valid(hdr_out_valid[3]),
    .hdr_out3_data(hdr_out_data[3]),
    .desc_out3_valid(desc_out_valid[3]),
    .desc_out3_data(desc_out_data[3]),
    .cpu_tvalid(cpu_tvalid),
    .cpu_tready(cpu_tready),
    .cpu_tdata(cpu_tdata),
    .cpu_tlast(cpu_tlast)
  );

  // run settings

  string test_name;
  int seed;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  int cpu_half_ps;
  int cpu_phase_ps;
  real watchdog_ns;
  bit verbose;

  // clocks

  bit bench_ready = 1'b0;
  int edge_count;
  int cpu_edge;
  realtime core_rise_time;
  realtime cpu_rise_time;

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cpu_tready = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      hdr_in_valid[p] = 1'b0;
      hdr_in_data[p] = '0;
      hdr_in_len[p] = '0;
      hdr_in_port[p] = '0;
    end
  end

  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1ps);
      clk_core = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
      sram_activity::core_fall = $realtime;
    end
  endtask

  task automatic run_cpu_clock();
    #(cpu_phase_ps * 1ps);
    forever begin
      clk_cpu = 1'b1;
      #(cpu_half_ps * 1ps);
      clk_cpu = 1'b0;
      #(cpu_half_ps * 1ps);
    end
  endtask

  always @(posedge clk_core)
    if (bench_ready) begin
      edge_count <= edge_count + 1;
      core_rise_time = $realtime;
    end

  // bench state

  eic_model model;

  int errors;
  bit core_checking;
  bit cpu_checking;
  bit core_in_reset;
  bit cpu_in_reset;
  int core_episode_start;
  int core_accept_edge;
  int cpu_assert_edge;
  int cpu_release_edge;
  int cpu_ready_edge;
  int core_resets;
  int cpu_resets;

  frame_item header_queue [PIPES][$];
  logic [511:0] last_header [PIPES];
  bit header_held [PIPES];
  frame_item descriptor_queue [PIPES][$];
  pipe_item scheduled [PIPES][int];
  pipe_item directed [PIPES][$];

  command_item cpu_queue [$];
  command_item live [$];
  command_item resend_queue [$];
  int max_outstanding;
  int next_tag;
  bit cpu_background;
  int command_weights [16];

  int background_load [PIPES];
  int background_from [PIPES];
  int background_until [PIPES];
  int mix_weights [MIX_KINDS];
  bit quiet_inputs;

  int tready_mode;
  int tready_permille;
  bit tready_value;
  int tready_pulse;

  logic [63:0] intent [CONTEXTS];
  int valid_pool [$];
  int invalid_pool [$];
  int gvp_pool [$];
  // bit 15 of the flags that random_context writes (permits a nonzero Ingress_E-CID): -1 leaves it random
  int exempt_flag = -1;

  // statistics
  int header_epoch [PIPES];
  int descriptor_epoch [PIPES];
  int header_total [PIPES];
  int descriptor_total [PIPES];
  int lost_headers;
  int lost_descriptors;
  int max_header_latency;
  int max_descriptor_latency;
  int ingress_set [PIPES];
  int ingress_checked [PIPES];
  int measure_from;
  int measure_to;
  int measured [PIPES];
  int responses_checked;
  int commands_sent;
  int requests_dropped;
  int held_responses;

  // SRAM activity
  typedef struct {
    int unsigned clock_edges [sram_activity::KINDS][PIPES];
    int unsigned reads [sram_activity::KINDS][PIPES];
    int unsigned writes [sram_activity::KINDS][PIPES];
    int unsigned off_edge;
  } activity_t;

  activity_t activity_seen;
  activity_t window_start;
  int expected_reads [sram_activity::KINDS][PIPES];
  int expected_writes [sram_activity::KINDS][PIPES];
  int window_accepted [PIPES];
  bit window_open;
  int window_resets;
  int window_edge;
  int last_header_edge [PIPES];
  int cpu_quiet_edge;
  int idle_cycles;
  int windows_checked;
  bit bulk;

  // The per-cycle processes build all their local queues on each call, so they stop in a bulk run.
  wire bench_clock = clk_core || bulk;

  // response path
  typedef struct {
    logic [63:0] head;
    logic [63:0] data;
    int presented;
    int arrival;
  } response_t;

  response_t responses [$];
  bit rx_have_head;
  logic [63:0] rx_head;
  int rx_head_presented;
  int present_edge;
  bit last_valid;
  bit last_ready;
  logic [63:0] last_data;
  logic last_tlast;

  // waits of the test thread, checked once a cycle
  localparam int WAIT_CYCLES = 1;
  localparam int WAIT_EDGE = 2;
  localparam int WAIT_QUIET = 3;
  localparam int WAIT_COMMANDS = 4;
  localparam int WAIT_ANSWER = 5;
  localparam int WAIT_RECOVERED = 6;
  localparam int WAIT_PRESENTED = 7;
  localparam int WAIT_HEAD = 8;

  int wait_kind;
  int wait_argument;
  int wait_count;
  int wait_limit;
  bit wait_met;
  command_item wait_command;

  // failures

  int error_limit = ERROR_LIMIT;

  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic string first_byte_difference(beat_t expected, beat_t seen);
    for (int i = 0; i < 64; i++)
      if (expected[8*i +: 8] !== seen[8*i +: 8])
        return $sformatf("byte %0d expected %h seen %h", i, expected[8*i +: 8], seen[8*i +: 8]);
    return "no difference";
  endfunction

  // commands

  function automatic int outstanding();
    int n;
    n = 0;
    foreach (live[k])
      if (live[k].cancelled == 0 && !live[k].answered)
        n++;
    return n;
  endfunction

  function automatic bit tag_in_use(logic [7:0] tag);
    foreach (live[k])
      if (live[k].tag == tag)
        return 1;
    return 0;
  endfunction

  function automatic logic [7:0] allocate_tag();
    logic [7:0] tag;
    for (int k = 0; k < 256; k++) begin
      tag = 8'(next_tag);
      next_tag++;
      if (!tag_in_use(tag))
        return tag;
    end
    fail("no free tag");
    return 8'h00;
  endfunction

  function automatic bit cpu_may_send();
    return !core_in_reset && edge_count + 1 >= core_accept_edge && !cpu_in_reset && cpu_edge >= cpu_ready_edge;
  endfunction

  function automatic command_item make_command(int table_id, int op, int pipe, int index, logic [63:0] data);
    command_item c;
    c = new(table_id, op, pipe, index, data);
    if ($urandom_range(0, 3) == 0)
      scramble_ignored(c);
    c.len = 16'($urandom_range(28, 200));
    return c;
  endfunction

  function automatic pipe_item command_packet(command_item c);
    pipe_item item;
    item = new(KIND_COMMAND);
    item.command = c;
    c.tag = allocate_tag();
    c.sent = 1;
    item.data = build_config(c);
    item.len = c.len;
    item.port = CPU_PORT;
    return item;
  endfunction

  function automatic void register_command(command_item c, int p, int cycle);
    c.issue_pipe = p;
    c.issue_cycle = cycle;
    c.answered = 0;
    live.push_back(c);
    model.issue(c);
    commands_sent++;
    if (verbose)
      $display("%0t command %s on pipe %0d at %0d", $realtime, c.name(), p, cycle);
  endfunction

  function automatic void enqueue(command_item c, int issue_pipe = -1);
    c.issue_pipe = issue_pipe;
    cpu_queue.push_back(c);
  endfunction

  function automatic void note_intent(command_item c);
    if (c.rejected || c.table_id != TABLE_CONTEXT || c.op != OP_WRITE)
      return;
    intent[c.index] = c.data;
    foreach (valid_pool[k])
      if (valid_pool[k] == c.index) begin
        valid_pool.delete(k);
        break;
      end
    foreach (invalid_pool[k])
      if (invalid_pool[k] == c.index) begin
        invalid_pool.delete(k);
        break;
      end
    if (c.data[63])
      valid_pool.push_back(c.index);
    else
      invalid_pool.push_back(c.index);
  endfunction

  function automatic bit write_pending(int table_id, int index);
    foreach (model.pending[k])
      if (model.pending[k].table_id == table_id && model.pending[k].index == index)
        return 1;
    foreach (cpu_queue[k])
      if (cpu_queue[k].table_id == table_id && cpu_queue[k].index == index && cpu_queue[k].op == OP_WRITE)
        return 1;
    return 0;
  endfunction

  // frames

  function automatic int pick_weighted(int weights [], int count);
    int total;
    int draw;
    total = 0;
    for (int k = 0; k < count; k++)
      total += weights[k];
    if (total == 0)
      return 0;
    draw = $urandom_range(0, total - 1);
    for (int k = 0; k < count; k++) begin
      if (draw < weights[k])
        return k;
      draw -= weights[k];
    end
    return 0;
  endfunction

  function automatic int unused_index();
    int index;
    for (int attempt = 0; attempt < 20; attempt++) begin
      index = $urandom_range(0, CONTEXTS - 1);
      if (!intent[index][63])
        return index;
    end
    return index;
  endfunction

  function automatic pipe_item etag_frame(int index, int vlans_before, bit vlan_after, bit matching);
    int symbols [$];
    logic [63:0] entry;
    logic [19:0] ecid;
    logic [15:0] port;
    entry = intent[index];
    if (matching && entry[63]) begin
      ecid = entry[62:43];
      port = entry[42:27];
    end else begin
      ecid = 20'($urandom());
      ecid[8:0] = 9'(index);
      port = foreign_port();
    end
    repeat (vlans_before)
      symbols.push_back(SYMBOL_VLAN);
    symbols.push_back(SYMBOL_ETAG);
    if (vlan_after)
      symbols.push_back(SYMBOL_VLAN);
    return frame_item_of(build_header(symbols, ecid, 2'd0, plain_ethertype()), frame_length(), port);
  endfunction

  function automatic pipe_item accepted_frame(int index);
    int vlans;
    vlans = $urandom_range(0, 2);
    return etag_frame(index, vlans, vlans < 2 && $urandom_range(0, 3) == 0, 1);
  endfunction

  function automatic pipe_item random_frame(int kind);
    symbols_t symbols;
    logic [63:0] entry;
    int index;
    logic [19:0] ecid;
    logic [19:0] ingress;
    logic [1:0] grp;
    logic [15:0] port;
    logic [15:0] len;
    beat_t data;
    command_item c;
    port = foreign_port();
    len = frame_length();
    ecid = 20'($urandom());
    grp = 2'd0;
    ingress = 20'd0;
    if ((kind == MIX_ACCEPTED || kind == MIX_CHECK) && valid_pool.size() == 0)
      kind = MIX_NOT_VALID;
    case (kind)
      MIX_PLAIN: ;
      MIX_VLAN: symbols = vlan_tags($urandom_range(1, TAG_POSITIONS));
      MIX_ACCEPTED, MIX_CHECK: begin
        index = valid_pool[$urandom_range(0, valid_pool.size() - 1)];
        entry = intent[index];
        ecid = entry[62:43];
        port = entry[42:27];
        symbols = vlan_tags($urandom_range(0, 4) != 0 ? $urandom_range(0, 2) : $urandom_range(0, TAG_POSITIONS - 2));
        symbols.push_back(SYMBOL_ETAG);
        if (symbols.size() < TAG_POSITIONS && $urandom_range(0, 3) == 0)
          symbols.push_back(SYMBOL_VLAN);
        if (kind == MIX_CHECK) begin
          case ($urandom_range(0, 4))
            0: grp = 2'($urandom_range(1, 3));
            1: ecid[19:12] = ecid[19:12] ^ 8'($urandom_range(1, 255));
            2: ecid[11:9] = ecid[11:9] ^ 3'($urandom_range(1, 7));
            3: ingress = nonzero_ingress($urandom_range(0, 2));
            default: port = port ^ 16'($urandom_range(1, 65535));
          endcase
        end
      end
      MIX_NOT_VALID: begin
        index = invalid_pool.size() > 0 && $urandom_range(0, 1) ? invalid_pool[$urandom_range(0, invalid_pool.size() - 1)] : unused_index();
        ecid[8:0] = 9'(index);
        symbols = vlan_tags($urandom_range(0, TAG_POSITIONS - 2));
        symbols.push_back(SYMBOL_ETAG);
      end
      MIX_MALFORMED: begin
        repeat ($urandom_range(0, 3))
          symbols.push_back($urandom_range(0, 2) ? SYMBOL_VLAN : SYMBOL_ETAG);
        if (valid_pool.size() > 0 && $urandom_range(0, 1)) begin
          entry = intent[valid_pool[$urandom_range(0, valid_pool.size() - 1)]];
          ecid = entry[62:43];
          port = entry[42:27];
        end
        len = 16'($urandom_range(0, stack_end(symbols) + 1));
      end
      MIX_TOO_DEEP, MIX_SECOND_ETAG: begin
        if (kind == MIX_TOO_DEEP)
          symbols = too_deep_stack($urandom_range(0, 3));
        else
          symbols = second_etag_stack($urandom_range(0, 4));
        if (valid_pool.size() > 0) begin
          entry = intent[valid_pool[$urandom_range(0, valid_pool.size() - 1)]];
          ecid = entry[62:43];
          port = entry[42:27];
        end
      end
      MIX_FOREIGN_CONFIG, MIX_SHORT_CONFIG: begin
        c = new($urandom_range(0, 4), $urandom_range(0, 2), $urandom_range(0, 3), $urandom_range(0, 600), {$urandom(), $urandom()});
        c.tag = 8'($urandom());
        data = build_config(c);
        if (kind == MIX_SHORT_CONFIG)
          return frame_item_of(data, 16'($urandom_range(0, 27)), CPU_PORT);
        return frame_item_of(data, $urandom_range(0, 3) == 0 ? 16'($urandom_range(0, 27)) : len, foreign_port());
      end
      default: ;
    endcase
    // an Ingress_E-CID behind another reason
    if (kind inside {MIX_NOT_VALID, MIX_MALFORMED, MIX_TOO_DEEP, MIX_SECOND_ETAG} && $urandom_range(0, 1))
      ingress = nonzero_ingress($urandom_range(0, 2));
    return frame_item_of(build_header(symbols, ecid, grp, plain_ethertype(), ingress), len, port);
  endfunction

  // responses from the CPU stream, checked a few cycles late so that every frame before them is counted
  function automatic void process_response(response_t r);
    command_item c;
    int position;
    logic [7:0] tag;
    tag = r.head[63:56];
    position = -1;
    foreach (live[k])
      if (live[k].tag == tag) begin
        position = k;
        break;
      end
    if (position < 0) begin
      fail($sformatf("response %h %h matches no command", r.head, r.data));
      return;
    end
    c = live[position];
    live.delete(position);
    if (c.cancelled != 0) begin
      if (r.presented > c.cancel_limit) begin
        fail($sformatf("stale response after a reset for %s (presented at CPU edge %0d, limit %0d)", c.name(), r.presented, c.cancel_limit));
        return;
      end
      held_responses++;
    end else begin
      foreach (live[k])
        if (live[k].cancelled == 0 && !live[k].answered && live[k].issue_pipe == c.issue_pipe && live[k].issue_cycle < c.issue_cycle) begin
          if (live[k].may_drop) begin
            live[k].dropped = 1;
          end else begin
            fail($sformatf("response for %s came before the one for %s from the same pipe", c.name(), live[k].name()));
          end
        end
    end
    responses_checked++;
    c.order = responses_checked;
    expect_tokens(c);
    c.response = r.data;
    if (!model.check_response(c, r.head, r.data, r.arrival))
      fail($sformatf("%s: %s", c.name(), model.note));
    c.answered = 1;
  endfunction

  // frames before a reset may vanish once the reset has reached the pipe
  function automatic bit lossy(frame_item f, int latency);
    return f.cycle + latency >= core_episode_start && f.cycle < core_accept_edge;
  endfunction

  function automatic void check_outputs();
    frame_item f;
    logic valid;
    int e;
    e = edge_count;
    for (int p = 0; p < PIPES; p++) begin
      valid = hdr_out_valid[p];
      if (valid === 1'b1) begin
        if (core_in_reset && e >= core_episode_start + CORE_RESET_EDGES)
          fail($sformatf("pipe %0d hdr_out valid at edge %0d after the core reset fell", p, e - core_episode_start));
        if (header_queue[p].size() == 0) begin
          fail($sformatf("pipe %0d hdr_out beat with no header", p));
        end else begin
          f = header_queue[p].pop_front();
          if (e - f.cycle > max_header_latency)
            max_header_latency = e - f.cycle;
          if (e - f.cycle != HDR_LATENCY)
            fail($sformatf("pipe %0d hdr_out latency %0d, not %0d", p, e - f.cycle, HDR_LATENCY));
          if (hdr_out_data[p] !== f.header)
            fail($sformatf("pipe %0d hdr_out of header at %0d: %s", p, f.cycle, first_byte_difference(f.header, hdr_out_data[p])));
          last_header[p] = hdr_out_data[p];
          header_held[p] = !core_in_reset && !lossy(f, HDR_LATENCY);
          header_epoch[p]++;
          header_total[p]++;
          if (e >= measure_from && e < measure_to)
            measured[p]++;
        end
      end else if (valid !== 1'b0) begin
        fail($sformatf("pipe %0d hdr_out_valid is %b", p, valid));
      end else begin
        if (header_held[p] && hdr_out_data[p] !== last_header[p]) begin
          fail($sformatf("pipe %0d hdr_out_data changed while hdr_out_valid was low: %s", p,
                         first_byte_difference(last_header[p], hdr_out_data[p])));
          header_held[p] = 0;
        end
        while (header_queue[p].size() > 0) begin
          f = header_queue[p][0];
          if (lossy(f, HDR_LATENCY) && f.cycle + HDR_LATENCY <= e) begin
            void'(header_queue[p].pop_front());
            lost_headers++;
          end else if (!lossy(f, HDR_LATENCY) && f.cycle + HDR_LATENCY + LATE_TOLERANCE < e) begin
            void'(header_queue[p].pop_front());
            fail($sformatf("pipe %0d no hdr_out for the header at %0d", p, f.cycle));
          end else begin
            break;
          end
        end
      end

      valid = desc_out_valid[p];
      if (valid === 1'b1) begin
        if (core_in_reset && e >= core_episode_start + CORE_RESET_EDGES)
          fail($sformatf("pipe %0d desc_out valid at edge %0d after the core reset fell", p, e - core_episode_start));
        if (descriptor_queue[p].size() == 0) begin
          fail($sformatf("pipe %0d desc_out beat with no header", p));
        end else begin
          f = descriptor_queue[p].pop_front();
          if (e - f.cycle > max_descriptor_latency)
            max_descriptor_latency = e - f.cycle;
          if (e - f.cycle != DESC_LATENCY)
            fail($sformatf("pipe %0d desc_out latency %0d, not %0d", p, e - f.cycle, DESC_LATENCY));
          if (!model.check_frame(f, desc_out_data[p]))
            fail($sformatf("pipe %0d desc_out of header at %0d (data %h len %0d port %h): %s", p, f.cycle,
                           f.data[511:0], f.len, f.port, model.note));
          descriptor_epoch[p]++;
          descriptor_total[p]++;
        end
      end else if (valid !== 1'b0) begin
        fail($sformatf("pipe %0d desc_out_valid is %b", p, valid));
      end else begin
        while (descriptor_queue[p].size() > 0) begin
          f = descriptor_queue[p][0];
          if (lossy(f, DESC_LATENCY) && f.cycle + DESC_LATENCY <= e) begin
            void'(descriptor_queue[p].pop_front());
            lost_descriptors++;
          end else if (!lossy(f, DESC_LATENCY) && f.cycle + DESC_LATENCY + LATE_TOLERANCE < e) begin
            void'(descriptor_queue[p].pop_front());
            fail($sformatf("pipe %0d no desc_out for the header at %0d", p, f.cycle));
          end else begin
            break;
          end
        end
      end
    end
  endfunction

  function automatic command_item next_command(int p);
    command_item c;
    if (!cpu_may_send() || outstanding() >= max_outstanding)
      return null;
    foreach (cpu_queue[k])
      if (cpu_queue[k].issue_pipe == p || cpu_queue[k].issue_pipe < 0) begin
        c = cpu_queue[k];
        cpu_queue.delete(k);
        return c;
      end
    return null;
  endfunction

  function automatic void drive_inputs();
    pipe_item item;
    command_item c;
    frame_item f;
    int s;
    bit accepted;
    s = edge_count + 1;
    for (int p = 0; p < PIPES; p++) begin
      item = null;
      if (scheduled[p].exists(s)) begin
        item = scheduled[p][s];
        scheduled[p].delete(s);
      end else if (directed[p].size() > 0) begin
        item = directed[p].pop_front();
      end else begin
        c = next_command(p);
        if (c != null) begin
          item = command_packet(c);
        end else if (s >= background_from[p] && s < background_until[p] && $urandom_range(0, 999) < background_load[p]) begin
          item = random_frame(pick_weighted(mix_weights, MIX_KINDS));
        end
      end

      if (item == null || item.kind == KIND_IDLE) begin
        hdr_in_valid[p] = 1'b0;
        if (!quiet_inputs) begin
          hdr_in_data[p] = random_beat();
          hdr_in_len[p] = 16'($urandom());
          hdr_in_port[p] = 16'($urandom());
        end
        model.slot(p, s, 0);
        continue;
      end

      if (item.kind == KIND_COMMAND && !item.command.sent)
        item = command_packet(item.command);
      hdr_in_valid[p] = 1'b1;
      hdr_in_data[p] = item.data;
      hdr_in_len[p] = item.len;
      hdr_in_port[p] = item.port;
      model.slot(p, s, 1);
      last_header_edge[p] = s;

      accepted = core_in_reset || s >= core_accept_edge;
      if (!core_checking)
        accepted = 0;
      if (!accepted)
        continue;
      f = new(p, item.data, item.len, item.port);
      f.cycle = s;
      if (item.kind == KIND_COMMAND) begin
        if (!f.parse.request)
          fail("bench built a configuration packet that is not a request");
        f.command = item.command;
        if (!core_in_reset)
          register_command(item.command, p, s);
        note_intent(item.command);
      end else if (f.parse.request) begin
        fail("bench built a request by accident");
      end
      header_queue[p].push_back(f);
      descriptor_queue[p].push_back(f);
      if (f.parse.etagged && f.parse.ingress_ecid != 20'd0) begin
        ingress_set[p]++;
        if (f.parse.reason == 0)
          ingress_checked[p]++;
      end
      if (f.parse.etagged) begin
        expected_reads[sram_activity::CONTEXT_BANKS][p]++;
        expected_reads[sram_activity::COUNTER_BANKS][p]++;
      end
    end
  endfunction

  function automatic void core_step();
    if (core_checking) begin
      check_outputs();
      check_idle();
    end
    while (responses.size() > 0 && responses[0].arrival + RESPONSE_DELAY <= edge_count)
      process_response(responses.pop_front());
    drive_inputs();
  endfunction

  always @(negedge bench_clock)
    if (bench_ready && edge_count > 0)
      core_step();

  // SRAM activity

  function automatic activity_t activity_now();
    activity_t a;
    a.off_edge = 0;
    for (int k = 0; k < sram_activity::KINDS; k++)
      for (int p = 0; p < PIPES; p++) begin
        a.clock_edges[k][p] = sram_activity::clock_edges[k][p];
        a.reads[k][p] = sram_activity::reads[k][p];
        a.writes[k][p] = sram_activity::writes[k][p];
        a.off_edge += sram_activity::off_edge[k][p];
      end
    return a;
  endfunction

  function automatic void check_placement();
    int expected [sram_activity::KINDS];
    expected = '{2, 4, 1, 0};
    if (sram_activity::unplaced != 0)
      fail($sformatf("%0d SRAM models found no pipe in their instance path", sram_activity::unplaced));
    for (int p = 0; p < PIPES; p++)
      for (int k = 0; k < sram_activity::KINDS; k++)
        if (sram_activity::instances[k][p] != (k == sram_activity::RESPONSES && p == 0 ? 1 : expected[k]))
          fail($sformatf("pipe %0d has %0d SRAM models of kind %0d", p, sram_activity::instances[k][p], k));
    activity_seen = activity_now();
  endfunction

  function automatic bit command_active();
    foreach (live[k])
      if (!live[k].answered)
        return 1;
    return 0;
  endfunction

  function automatic bit block_quiet();
    return !core_in_reset && !cpu_in_reset && edge_count >= core_accept_edge + IDLE_EDGES && edge_count >= cpu_quiet_edge &&
           !command_active();
  endfunction

  // A pipe is idle from edge 8 after its last header, because its attribute copy is read at edge 7 and a command
  // that waited for a slot takes the one after that header.
  function automatic void check_idle();
    activity_t now;
    bit quiet;
    bit all_idle;
    now = activity_now();
    if (now.off_edge != activity_seen.off_edge)
      fail($sformatf("%0d SRAM accesses away from a rising edge of clk_core by edge %0d", now.off_edge - activity_seen.off_edge,
                     edge_count));
    quiet = block_quiet();
    all_idle = quiet;
    for (int p = 0; p < PIPES; p++) begin
      if (!quiet || edge_count < last_header_edge[p] + IDLE_EDGES) begin
        all_idle = 0;
        continue;
      end
      idle_cycles++;
      if (now.clock_edges[sram_activity::CONTEXT_BANKS][p] != activity_seen.clock_edges[sram_activity::CONTEXT_BANKS][p] ||
          now.clock_edges[sram_activity::COUNTER_BANKS][p] != activity_seen.clock_edges[sram_activity::COUNTER_BANKS][p])
        fail($sformatf("pipe %0d head clock gate passed edge %0d, %0d edges after the last header and with no command",
                       p, edge_count, edge_count - last_header_edge[p]));
      if (now.reads[sram_activity::ATTRIBUTES][p] != activity_seen.reads[sram_activity::ATTRIBUTES][p] ||
          now.writes[sram_activity::ATTRIBUTES][p] != activity_seen.writes[sram_activity::ATTRIBUTES][p])
        fail($sformatf("pipe %0d attribute copy enabled at edge %0d, %0d edges after the last header and with no command",
                       p, edge_count, edge_count - last_header_edge[p]));
    end
    if (all_idle && (now.reads[sram_activity::RESPONSES][0] != activity_seen.reads[sram_activity::RESPONSES][0] ||
                     now.writes[sram_activity::RESPONSES][0] != activity_seen.writes[sram_activity::RESPONSES][0]))
      fail($sformatf("response FIFO enabled by edge %0d with every pipe idle and no command", edge_count));
    activity_seen = now;
  endfunction

  function automatic void open_window();
    window_open = block_quiet() && !bulk;
    window_start = activity_now();
    window_resets = core_resets + cpu_resets;
    window_edge = edge_count;
    for (int p = 0; p < PIPES; p++) begin
      window_accepted[p] = model.accepted[p];
      for (int k = 0; k < sram_activity::KINDS; k++) begin
        expected_reads[k][p] = 0;
        expected_writes[k][p] = 0;
      end
    end
  endfunction

  // every access between two quiet points with no reset between them, against the frames and commands
  function automatic void close_window();
    activity_t now;
    string kinds [sram_activity::KINDS];
    int reads;
    int writes;
    kinds = '{"context banks", "counter banks", "attribute copy", "response FIFO"};
    if (window_open && core_resets + cpu_resets == window_resets) begin
      now = activity_now();
      for (int p = 0; p < PIPES; p++) begin
        expected_writes[sram_activity::COUNTER_BANKS][p] += model.accepted[p] - window_accepted[p];
        expected_reads[sram_activity::ATTRIBUTES][p] += model.accepted[p] - window_accepted[p];
        for (int k = 0; k < sram_activity::KINDS; k++) begin
          reads = int'(now.reads[k][p] - window_start.reads[k][p]);
          writes = int'(now.writes[k][p] - window_start.writes[k][p]);
          if (reads != expected_reads[k][p] || writes != expected_writes[k][p])
            fail($sformatf("pipe %0d %s: %0d reads and %0d writes from edge %0d to %0d, expected %0d and %0d", p, kinds[k],
                           reads, writes, window_edge, edge_count, expected_reads[k][p], expected_writes[k][p]));
        end
      end
      windows_checked++;
    end
    open_window();
  endfunction

  function automatic void expect_tokens(command_item c);
    expected_reads[sram_activity::RESPONSES][0] += 2;
    expected_writes[sram_activity::RESPONSES][0] += 2;
    if (c.rejected)
      return;
    for (int p = 0; p < PIPES; p++) begin
      if (p != c.pipe && !(c.op == OP_WRITE && c.table_id <= TABLE_ATTRIBUTE))
        continue;
      case (c.table_id)
        TABLE_CONTEXT: begin
          if (c.op == OP_WRITE)
            expected_writes[sram_activity::CONTEXT_BANKS][p]++;
          else
            expected_reads[sram_activity::CONTEXT_BANKS][p]++;
        end
        TABLE_ATTRIBUTE: begin
          if (c.op == OP_WRITE)
            expected_writes[sram_activity::ATTRIBUTES][p]++;
          else
            expected_reads[sram_activity::ATTRIBUTES][p]++;
        end
        TABLE_COUNTER: begin
          expected_reads[sram_activity::COUNTER_BANKS][p]++;
          if (c.op != OP_READ)
            expected_writes[sram_activity::COUNTER_BANKS][p]++;
        end
        default: ;
      endcase
    end
  endfunction

  // CPU stream

  function automatic void close_cancelled();
    command_item kept [$];
    logic [7:0] protected_tag;
    bit protect;
    protect = 0;
    protected_tag = '0;
    if (!cpu_in_reset) begin
      if (rx_have_head) begin
        protect = 1;
        protected_tag = rx_head[63:56];
      end else if (last_valid && last_tlast === 1'b0) begin
        protect = 1;
        protected_tag = last_data[63:56];
      end
    end
    foreach (live[k]) begin
      if (live[k].cancelled != 0 && !live[k].answered && cpu_edge > live[k].cancel_limit &&
          !(protect && live[k].cancelled == 1 && live[k].tag == protected_tag)) begin
        if (live[k].cancelled == 2)
          model.cancel(live[k]);
        if (live[k].op == OP_WRITE && live[k].table_id <= TABLE_COUNTER && !live[k].rejected && !live[k].may_drop)
          resend_queue.push_back(live[k]);
      end else begin
        kept.push_back(live[k]);
      end
    end
    live = kept;
  endfunction

  function automatic void cpu_sample();
    logic valid;
    bit transfer;
    response_t r;
    int since_assert;
    valid = cpu_tvalid;
    if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("cpu_tvalid is %b", valid));
      valid = 1'b0;
    end

    // no output from the fourth edge after the CPU reset falls, nor before the fourth edge after it rises
    if (cpu_in_reset) begin
      since_assert = cpu_edge - cpu_assert_edge + 1;
      if (since_assert > CPU_RESET_EDGES && valid)
        fail($sformatf("cpu_tvalid high at CPU edge %0d after the CPU reset", since_assert));
    end else if (cpu_edge < cpu_release_edge + 3 && valid) begin
      fail($sformatf("cpu_tvalid high at CPU edge %0d after the CPU reset was released", cpu_edge - cpu_release_edge + 1));
    end

    // stream rules
    if (last_valid && !last_ready && !cpu_in_reset) begin
      if (!valid)
        fail("cpu_tvalid fell before the beat was taken");
      else if (cpu_tdata !== last_data || cpu_tlast !== last_tlast)
        fail("cpu_tdata changed before the beat was taken");
    end
    if (valid && !(last_valid && !last_ready))
      present_edge = cpu_edge;
    if (valid && !rx_have_head)
      foreach (live[k])
        if (cpu_tdata === live[k].head())
          live[k].headed = 1;
    transfer = valid && cpu_tready === 1'b1;
    if (transfer) begin
      if (!rx_have_head) begin
        if (cpu_tlast !== 1'b0)
          fail($sformatf("first response beat %h has cpu_tlast %b", cpu_tdata, cpu_tlast));
        rx_head = cpu_tdata;
        rx_head_presented = present_edge;
        rx_have_head = 1;
      end else begin
        if (cpu_tlast !== 1'b1)
          fail($sformatf("second response beat %h has cpu_tlast %b", cpu_tdata, cpu_tlast));
        r.head = rx_head;
        r.data = cpu_tdata;
        r.presented = rx_head_presented;
        r.arrival = edge_count;
        responses.push_back(r);
        rx_have_head = 0;
        foreach (live[k])
          if (live[k].tag == rx_head[63:56])
            live[k].answered = 1;
      end
    end
    last_valid = valid;
    last_ready = cpu_tready === 1'b1;
    last_data = cpu_tdata;
    last_tlast = cpu_tlast;

    // a response cut by the CPU reset is gone
    if (cpu_in_reset && cpu_edge - cpu_assert_edge + 1 > CPU_RESET_EDGES)
      rx_have_head = 0;
    close_cancelled();
  endfunction

  always @(posedge clk_cpu)
    if (bench_ready && !bulk) begin
      cpu_edge = cpu_edge + 1;
      cpu_rise_time = $realtime;
      if (cpu_checking)
        cpu_sample();
    end

  always @(negedge clk_cpu) begin
    if (!bench_ready) begin
      cpu_tready = 1'b0;
    end else if (tready_pulse > 0) begin
      cpu_tready = 1'b1;
      tready_pulse--;
      if (tready_pulse == 0) begin
        tready_mode = 2;
        tready_value = 1'b0;
      end
    end else
    case (tready_mode)
      0: cpu_tready = 1'b1;
      1: cpu_tready = $urandom_range(0, 999) < tready_permille;
      default: cpu_tready = tready_value;
    endcase
  end

  // resets

  function automatic void note_core_assert();
    core_in_reset = 1;
    core_episode_start = edge_count + 1;
    core_accept_edge = 32'h7fff_ffff;
    core_resets++;
    for (int p = 0; p < PIPES; p++) begin
      header_held[p] = 0;
    end
    foreach (live[k]) begin
      if (live[k].cancelled != 1)
        live[k].cancel_limit = cpu_edge + CPU_RESET_EDGES + 1;
      live[k].cancelled = 1;
    end
  endfunction

  function automatic void note_core_release();
    core_in_reset = 0;
    core_accept_edge = edge_count + 1 + RECOVERY_EDGES;
    for (int p = 0; p < PIPES; p++) begin
      if (header_queue[p].size() > 0 || descriptor_queue[p].size() > 0) begin
        lost_headers += header_queue[p].size();
        lost_descriptors += descriptor_queue[p].size();
        header_queue[p].delete();
        descriptor_queue[p].delete();
      end
      header_epoch[p] = 0;
      descriptor_epoch[p] = 0;
    end
    model.reset_core();
    for (int i = 0; i < CONTEXTS; i++)
      intent[i] = '0;
    valid_pool.delete();
    invalid_pool.delete();
  endfunction

  function automatic void note_cpu_assert();
    cpu_in_reset = 1;
    cpu_assert_edge = cpu_edge + 1;
    cpu_resets++;
    foreach (live[k]) begin
      live[k].cancel_limit = cpu_edge + CPU_RESET_EDGES + 1;
      if (live[k].cancelled == 0)
        live[k].cancelled = 2;
    end
  endfunction

  function automatic void note_cpu_release();
    cpu_in_reset = 0;
    cpu_quiet_edge = edge_count + CPU_RESET_QUIET;
    cpu_release_edge = cpu_edge + 1;
    cpu_ready_edge = cpu_edge + 4;
    rx_have_head = 0;
  endfunction

  // keep reset edges clear of clock edges so that the edge that samples them is known
  function automatic realtime clear_of_edges(realtime t);
    realtime core_period;
    realtime cpu_period;
    realtime phase;
    realtime result;
    core_period = (core_high_ps + core_low_ps) * 1ps;
    cpu_period = 2 * cpu_half_ps * 1ps;
    result = t;
    for (int k = 0; k < 4; k++) begin
      phase = result - core_rise_time;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase < 0.03 || phase > core_period - 0.03) begin
        result += 0.07;
        continue;
      end
      phase = result - cpu_rise_time;
      phase = phase - cpu_period * $floor(phase / cpu_period);
      if (phase < 0.03 || phase > cpu_period - 0.03) begin
        result += 0.07;
        continue;
      end
      break;
    end
    return result;
  endfunction

  task automatic pulse_reset(bit core, bit cpu, real length_ns);
    realtime start;
    realtime t;
    start = $realtime;
    for (int k = 0; k < 40; k++) begin
      t = clear_of_edges(start);
      if (clear_of_edges(t + length_ns) == t + length_ns)
        break;
      start = start + 0.013;
    end
    #(t - $realtime);
    if (core) begin
      rst_core_n = 1'b0;
      note_core_assert();
    end
    if (cpu) begin
      rst_cpu_n = 1'b0;
      note_cpu_assert();
    end
    #(length_ns * 1ns);
    if (core) begin
      rst_core_n = 1'b1;
      note_core_release();
    end
    if (cpu) begin
      rst_cpu_n = 1'b1;
      note_cpu_release();
    end
    if (verbose)
      $display("%0t reset pulse core %0d cpu %0d %0.3f ns", $realtime, core, cpu, length_ns);
  endtask

  // waits

  function automatic bit pipes_drained();
    for (int p = 0; p < PIPES; p++)
      if (directed[p].size() > 0 || scheduled[p].num() > 0 || header_queue[p].size() > 0 ||
          descriptor_queue[p].size() > 0 || edge_count + 1 < background_until[p])
        return 0;
    return 1;
  endfunction

  function automatic string pipe_state();
    string text;
    text = "";
    for (int p = 0; p < PIPES; p++)
      text = {text, $sformatf(" %0d:%0d/%0d/%0d/%0d/%0d", p, directed[p].size(), scheduled[p].num(), header_queue[p].size(),
                              descriptor_queue[p].size(), background_until[p] - edge_count)};
    return text;
  endfunction

  function automatic bit commands_done();
    return cpu_queue.size() == 0 && outstanding() == 0 && responses.size() == 0 && resend_queue.size() == 0;
  endfunction

  function automatic bit wait_condition();
    case (wait_kind)
      WAIT_CYCLES: return wait_count >= wait_argument;
      WAIT_EDGE: return edge_count >= wait_argument;
      WAIT_QUIET: return pipes_drained() && commands_done() && !cpu_background;
      WAIT_COMMANDS: return commands_done();
      WAIT_ANSWER: return wait_command.answered && responses.size() == 0;
      WAIT_RECOVERED: return cpu_may_send();
      WAIT_PRESENTED: return cpu_queue.size() == 0 && cpu_tvalid === 1'b1;
      WAIT_HEAD: return rx_have_head;
      default: return 1;
    endcase
  endfunction

  function automatic void wait_step();
    if (wait_kind == 0)
      return;
    wait_count++;
    if ((wait_kind == WAIT_QUIET || wait_kind == WAIT_COMMANDS) && resend_queue.size() > 0 && cpu_may_send())
      resend_pending();
    if (wait_condition()) begin
      if (wait_kind == WAIT_QUIET)
        close_window();
      wait_kind = 0;
      wait_met = 1;
    end else if (wait_count >= wait_limit) begin
      case (wait_kind)
        WAIT_QUIET, WAIT_COMMANDS:
          fail($sformatf("no quiet after %0d cycles: %0d queued, %0d outstanding, %0d responses, %0d to resend, pipes %s",
                         wait_limit, cpu_queue.size(), outstanding(), responses.size(), resend_queue.size(), pipe_state()));
        WAIT_ANSWER: fail($sformatf("no response for %s", wait_command.name()));
        WAIT_RECOVERED: fail("recovery did not end");
        WAIT_PRESENTED: fail("no response presented on the CPU stream");
        WAIT_HEAD: fail("first response beat not taken");
        default: fail($sformatf("wait %0d timed out", wait_kind));
      endcase
      wait_kind = 0;
      wait_met = 1;
    end
  endfunction

  always @(negedge bench_clock)
    if (bench_ready)
      wait_step();

  task automatic wait_for(int kind, int argument, int limit);
    wait_kind = kind;
    wait_argument = argument;
    wait_limit = limit;
    wait_count = 0;
    wait_met = 0;
    wait (wait_met);
  endtask

  task automatic cycles(int n);
    wait_for(WAIT_CYCLES, n, n + 1);
  endtask

  task automatic wait_recovered();
    wait_for(WAIT_RECOVERED, 0, 2000);
  endtask

  task automatic wait_quiet(int limit = 20000);
    wait_for(WAIT_QUIET, 0, limit);
  endtask

  task automatic wait_answer(command_item c, int limit = 20000);
    wait_command = c;
    wait_for(WAIT_ANSWER, 0, limit);
  endtask

  function automatic void resend_pending();
    command_item c;
    while (resend_queue.size() > 0) begin
      c = resend_queue.pop_front().copy();
      enqueue(c);
      note_intent(c);
    end
  endfunction

  task automatic run(command_item c, int issue_pipe = -1);
    enqueue(c, issue_pipe);
    wait_answer(c);
  endtask

  function automatic void stop_traffic();
    for (int p = 0; p < PIPES; p++)
      background_until[p] = 0;
  endfunction

  function automatic void start_traffic(int load, int length);
    for (int p = 0; p < PIPES; p++) begin
      background_load[p] = load;
      background_from[p] = 0;
      background_until[p] = edge_count + 1 + length;
    end
  endfunction

  function automatic void default_mix();
    mix_weights = '{15, 10, 45, 5, 8, 4, 4, 4, 3, 2};
  endfunction

  // configuration through the CPU port

  function automatic logic [63:0] random_context(int index, bit valid);
    logic [19:0] ecid;
    logic [63:0] entry;
    ecid = 20'($urandom());
    ecid[8:0] = 9'(index);
    entry = context_entry(valid, ecid, foreign_port(), 11'(gvp_pool[$urandom_range(0, gvp_pool.size() - 1)]),
                          16'($urandom()));
    if (exempt_flag >= 0)
      entry[15] = exempt_flag[0];
    return entry;
  endfunction

  task automatic configure_attributes(int count);
    command_item c;
    int gvp;
    for (int k = 0; k < count; k++) begin
      gvp = $urandom_range(0, ATTRIBUTES - 1);
      gvp_pool.push_back(gvp);
      c = make_command(TABLE_ATTRIBUTE, OP_WRITE, $urandom_range(0, 3), gvp, {$urandom(), $urandom()});
      enqueue(c);
    end
    wait_commands();
  endtask

  task automatic configure_contexts(int valid_count, int invalid_count);
    command_item c;
    int index;
    for (int k = 0; k < valid_count + invalid_count; k++) begin
      index = unused_index();
      for (int attempt = 0; attempt < 20 && write_pending(TABLE_CONTEXT, index); attempt++)
        index = unused_index();
      c = make_command(TABLE_CONTEXT, OP_WRITE, $urandom_range(0, 3), index, random_context(index, k < valid_count));
      note_intent(c);
      enqueue(c);
    end
    wait_commands();
  endtask

  function automatic command_item random_command();
    command_item c;
    int index;
    int p;
    logic [63:0] data;
    p = $urandom_range(0, 3);
    case (pick_weighted(command_weights, 16))
      0: begin
        index = valid_pool.size() > 0 && $urandom_range(0, 1) ? valid_pool[$urandom_range(0, valid_pool.size() - 1)] : $urandom_range(0, CONTEXTS - 1);
        c = make_command(TABLE_CONTEXT, OP_READ, p, index, {$urandom(), $urandom()});
      end
      1: begin
        index = valid_pool.size() > 0 && $urandom_range(0, 2) ? valid_pool[$urandom_range(0, valid_pool.size() - 1)] : $urandom_range(0, CONTEXTS - 1);
        if (write_pending(TABLE_CONTEXT, index))
          return null;
        c = make_command(TABLE_CONTEXT, OP_WRITE, p, index, random_context(index, $urandom_range(0, 4) != 0));
        if (valid_pool.size() > 0 && intent[index][63] && $urandom_range(0, 1)) begin
          data = intent[index];
          data[63] = 1'b0;
          c.data = data;
        end
      end
      2: begin
        index = gvp_pool[$urandom_range(0, gvp_pool.size() - 1)];
        c = make_command(TABLE_ATTRIBUTE, OP_READ, p, index, {$urandom(), $urandom()});
      end
      3: begin
        index = gvp_pool[$urandom_range(0, gvp_pool.size() - 1)];
        if (write_pending(TABLE_ATTRIBUTE, index))
          return null;
        c = make_command(TABLE_ATTRIBUTE, OP_WRITE, p, index, {$urandom(), $urandom()});
      end
      4, 5, 6: begin
        index = valid_pool.size() > 0 && $urandom_range(0, 3) ? valid_pool[$urandom_range(0, valid_pool.size() - 1)] : $urandom_range(0, CONTEXTS - 1);
        data = {$urandom(), $urandom()};
        if ($urandom_range(0, 3) == 0)
          data[63:36] = 28'hFFF_FFFF - 28'($urandom_range(0, 3));
        if ($urandom_range(0, 3) == 0)
          data[35:0] = 36'hF_FFFF_FFFF - 36'($urandom_range(0, 30000));
        c = make_command(TABLE_COUNTER, $urandom_range(0, 2), p, index, data);
      end
      7: c = make_command(TABLE_DROP, $urandom_range(0, 1) ? OP_READ : OP_CLEAR, p, $urandom_range(1, 6), {$urandom(), $urandom()});
      8: c = make_command(TABLE_STATUS, $urandom_range(0, 3) ? OP_READ : OP_CLEAR, p, 0, {$urandom(), $urandom()});
      default: c = rejected_command();
    endcase
    return c;
  endfunction

  function automatic command_item rejected_command();
    command_item c;
    int p;
    p = $urandom_range(0, 3);
    case ($urandom_range(0, 12))
      0: c = make_command(TABLE_CONTEXT, OP_CLEAR, p, $urandom_range(0, 511), {$urandom(), $urandom()});
      1: c = make_command(TABLE_CONTEXT, 3, p, $urandom_range(0, 511), {$urandom(), $urandom()});
      2: c = make_command(TABLE_CONTEXT, $urandom_range(0, 1), p, $urandom_range(512, 2047), {$urandom(), $urandom()});
      3: c = make_command(TABLE_ATTRIBUTE, $urandom_range(2, 3), p, $urandom_range(0, 2047), {$urandom(), $urandom()});
      4: c = make_command(TABLE_COUNTER, 3, p, $urandom_range(0, 511), {$urandom(), $urandom()});
      5: c = make_command(TABLE_COUNTER, $urandom_range(0, 2), p, $urandom_range(512, 2047), {$urandom(), $urandom()});
      6: c = make_command(TABLE_DROP, OP_WRITE, p, $urandom_range(1, 6), {$urandom(), $urandom()});
      7: c = make_command(TABLE_DROP, $urandom_range(0, 1) ? OP_READ : OP_CLEAR, p, $urandom_range(0, 1) ? 0 : $urandom_range(7, 2047), {$urandom(), $urandom()});
      8: c = make_command(TABLE_DROP, 3, p, $urandom_range(1, 6), {$urandom(), $urandom()});
      9: c = make_command(TABLE_STATUS, OP_WRITE, p, 0, {$urandom(), $urandom()});
      10: c = make_command(TABLE_STATUS, $urandom_range(0, 1) ? OP_READ : OP_CLEAR, p, $urandom_range(1, 2047), {$urandom(), $urandom()});
      11: c = make_command(TABLE_STATUS, 3, p, 0, {$urandom(), $urandom()});
      default: c = make_command($urandom_range(5, 7), $urandom_range(0, 3), p, $urandom_range(0, 2047), {$urandom(), $urandom()});
    endcase
    if (!c.rejected)
      fail("bench built a valid command where a rejected one was meant");
    return c;
  endfunction

  function automatic void feed_background_commands();
    command_item c;
    if (!cpu_background || cpu_queue.size() > 0 || outstanding() >= max_outstanding || !cpu_may_send())
      return;
    if (resend_queue.size() > 0) begin
      resend_pending();
      return;
    end
    if ($urandom_range(0, 99) >= 30)
      return;
    c = random_command();
    if (c == null)
      return;
    if (c.table_id == TABLE_CONTEXT && c.op == OP_WRITE)
      note_intent(c);
    enqueue(c);
  endfunction

  always @(negedge bench_clock)
    if (bench_ready && edge_count > 0)
      feed_background_commands();

  function automatic void default_commands();
    command_weights = '{12, 6, 8, 3, 8, 4, 6, 8, 5, 6, 0, 0, 0, 0, 0, 0};
  endfunction

  function automatic void schedule(int p, int edge_number, pipe_item item);
    scheduled[p][edge_number] = item;
  endfunction

  function automatic pipe_item idle_item();
    pipe_item item;
    item = new(KIND_IDLE);
    return item;
  endfunction

  function automatic pipe_item command_item_of(command_item c);
    pipe_item item;
    item = new(KIND_COMMAND);
    item.command = c;
    item.len = c.len;
    item.port = CPU_PORT;
    return item;
  endfunction

  function automatic int pool_pick();
    return valid_pool[$urandom_range(0, valid_pool.size() - 1)];
  endfunction

  function automatic int pool_pick_other(int a, int b = -1, int c = -1);
    int index;
    for (int k = 0; k < 50; k++) begin
      index = pool_pick();
      if (index != a && index != b && index != c)
        return index;
    end
    return index;
  endfunction

  task automatic read_counters(int per_pipe);
    int index;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < per_pipe && k < valid_pool.size(); k++) begin
        index = per_pipe >= valid_pool.size() ? valid_pool[k] : pool_pick();
        enqueue(make_command(TABLE_COUNTER, $urandom_range(0, 1) ? OP_READ : OP_CLEAR, p, index, 64'd0));
      end
      for (int r = 1; r <= 6; r++)
        enqueue(make_command(TABLE_DROP, $urandom_range(0, 1) ? OP_READ : OP_CLEAR, p, r, 64'd0));
    end
    enqueue(make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0));
    wait_quiet();
  endtask

  // drops that the CPU cannot see are counted from the requests that got no response
  task automatic reconcile_drops(int settle, output int dropped);
    command_item kept [$];
    bit clean;
    cycles(settle);
    dropped = 0;
    foreach (live[k]) begin
      if (live[k].may_drop && !live[k].answered && live[k].cancelled == 0) begin
        dropped++;
        live[k].dropped = 1;
        clean = model.withdraw(live[k]);
        if (!clean)
          fail($sformatf("%s got no response but acted", live[k].name()));
      end else begin
        kept.push_back(live[k]);
      end
    end
    live = kept;
    model.count_request_drops(dropped);
    requests_dropped += dropped;
  endtask

  // power-up and common steps

  task automatic power_up(real length_ns);
    realtime t;
    t = clear_of_edges(length_ns * 1ns);
    #(t - $realtime);
    rst_core_n = 1'b1;
    rst_cpu_n = 1'b1;
    note_core_release();
    note_cpu_release();
    core_checking = 1;
    cpu_checking = 1;
    check_placement();
    wait_recovered();
  endtask

  task automatic wait_commands(int limit = 20000);
    wait_for(WAIT_COMMANDS, 0, limit);
  endtask

  task automatic configure(int attributes, int valid_contexts, int invalid_contexts);
    bit background;
    background = cpu_background;
    cpu_background = 0;
    wait_commands();
    if (attributes > 0)
      configure_attributes(attributes);
    configure_contexts(valid_contexts, invalid_contexts);
    cpu_background = background;
  endtask

  task automatic wait_edge(int edge_number);
    wait_for(WAIT_EDGE, edge_number, 1000000);
  endtask

  function automatic pipe_item frame_with(int symbols [$], int index, bit matching, logic [1:0] grp, logic [15:0] len);
    logic [63:0] entry;
    logic [19:0] ecid;
    logic [15:0] port;
    entry = intent[index];
    ecid = 20'($urandom());
    ecid[8:0] = 9'(index);
    port = foreign_port();
    if (matching && entry[63]) begin
      ecid = entry[62:43];
      port = entry[42:27];
    end
    return frame_item_of(build_header(symbols, ecid, grp, plain_ethertype()), len, port);
  endfunction

  // sustained load at one header per cycle per pipe, then an idle window

  task automatic test_workload();
    int load_start;
    int load_end;
    int idle_start;
    int idle_end;
    int lowest;
    int rate;
    realtime load_start_ns;
    realtime load_end_ns;
    realtime idle_start_ns;
    realtime idle_end_ns;
    command_item c;
    quiet_inputs = 1;
    power_up(30.0);
    configure(16, 48, 8);
    wait_quiet();

    load_start = edge_count + 4;
    load_end = load_start + 2400;
    for (int p = 0; p < PIPES; p++) begin
      background_load[p] = 1000;
      background_from[p] = load_start;
      background_until[p] = load_end;
    end
    c = make_command(TABLE_STATUS, OP_READ, 2, 0, 64'd0);
    schedule(2, load_start + 1200, command_item_of(c));
    c = make_command(TABLE_COUNTER, OP_READ, 1, pool_pick(), 64'd0);
    schedule(1, load_start + 1500, command_item_of(c));
    measure_from = load_start + HDR_LATENCY;
    measure_to = load_end + HDR_LATENCY;

    wait_edge(load_start + 20);
    load_start_ns = core_rise_time;
    wait_edge(load_end);
    load_end_ns = core_rise_time;
    wait_edge(load_end + 150);
    idle_start = edge_count;
    idle_start_ns = core_rise_time;
    wait_edge(idle_start + 400);
    idle_end = edge_count;
    idle_end_ns = core_rise_time;

    lowest = 1 << 30;
    for (int p = 0; p < PIPES; p++) begin
      rate = measured[p] * 1000 / (measure_to - measure_from);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE headers_per_kcycle %0d", lowest);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    if (lowest < 1000)
      fail($sformatf("%0d headers per 1000 cycles, not 1000", lowest));

    // the counter read found no free slot until the load ended
    model.count_late_command();
    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));
    quiet_inputs = 0;
    read_counters(12);
  endtask

  // counters: frames meeting on one entry, tokens between frames, wrap

  task automatic dr1_patterns();
    int base;
    int a;
    int b;
    int c;
    int order [8];
    int gap;
    command_item w;
    base = $urandom_range(0, 127);
    for (int k = 0; k < 3; k++) begin
      w = make_command(TABLE_CONTEXT, OP_WRITE, 0, k == 2 ? base + 1 : base + 128 * k, 64'd0);
      w.data = random_context(w.index, 1);
      note_intent(w);
      enqueue(w);
    end
    wait_commands();
    a = base;
    b = base + 128;
    c = base + 1;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 8; k++)
        order[k] = k;
      order.shuffle();
      foreach (order[k]) begin
        case (order[k])
          0: begin
            repeat (4)
              directed[p].push_back(accepted_frame(a));
          end
          1: begin
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(b));
            directed[p].push_back(accepted_frame(a));
          end
          2: begin
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(b));
            directed[p].push_back(accepted_frame(c));
            directed[p].push_back(accepted_frame(a));
          end
          3: begin
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(idle_item());
            directed[p].push_back(accepted_frame(a));
          end
          4: begin
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(b));
            directed[p].push_back(accepted_frame(b));
            directed[p].push_back(accepted_frame(a));
          end
          5: begin
            directed[p].push_back(accepted_frame(b));
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(b));
          end
          6: begin
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(idle_item());
            directed[p].push_back(idle_item());
            directed[p].push_back(accepted_frame(a));
          end
          default: begin
            directed[p].push_back(accepted_frame(c));
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(b));
            directed[p].push_back(accepted_frame(a));
            directed[p].push_back(accepted_frame(c));
          end
        endcase
        gap = $urandom_range(0, 2);
        repeat (gap)
          directed[p].push_back(idle_item());
      end
    end
    wait_quiet();
    for (int p = 0; p < PIPES; p++) begin
      enqueue(make_command(TABLE_COUNTER, OP_READ, p, a, 64'd0));
      enqueue(make_command(TABLE_COUNTER, OP_READ, p, b, 64'd0));
      enqueue(make_command(TABLE_COUNTER, OP_CLEAR, p, c, 64'd0));
    end
    wait_quiet();
  endtask

  // the pipe stays busy so that the token takes the one free slot
  task automatic token_between_frames(int variant);
    int p;
    int q;
    int x;
    int y;
    int z;
    int s0;
    int gap;
    command_item c;
    pipe_item ahead [$];
    pipe_item after [$];
    int symbols [$];
    p = variant % PIPES;
    q = variant == 7 ? (p + 1) % PIPES : p;
    x = pool_pick();
    y = pool_pick_other(x);
    z = pool_pick_other(x, y);
    symbols = '{SYMBOL_ETAG};
    case (variant)
      0: begin
        c = make_command(TABLE_COUNTER, OP_CLEAR, p, x, 64'd0);
        after = '{accepted_frame(y), accepted_frame(x)};
      end
      1: begin
        c = make_command(TABLE_COUNTER, OP_CLEAR, p, x, 64'd0);
        after = '{accepted_frame(x), accepted_frame(x)};
      end
      2: begin
        c = make_command(TABLE_COUNTER, OP_WRITE, p, x, {28'h123_4567, 36'h8_9ABC_DEF0});
        after = '{accepted_frame(x), accepted_frame(x)};
      end
      3: begin
        c = make_command(TABLE_COUNTER, OP_READ, p, x, 64'd0);
        ahead = '{accepted_frame(x)};
        after = '{accepted_frame(x)};
      end
      4: begin
        c = make_command(TABLE_COUNTER, OP_CLEAR, p, x, 64'd0);
        ahead = '{accepted_frame(x), accepted_frame(x)};
        after = '{accepted_frame(x), accepted_frame(y), accepted_frame(x)};
      end
      5: begin
        c = make_command(TABLE_DROP, OP_CLEAR, p, REASON_CHECK, 64'd0);
        ahead = '{frame_with(symbols, x, 1, 2'd1, 16'd200)};
        after = '{frame_with(symbols, x, 1, 2'd2, 16'd200), frame_with(symbols, y, 1, 2'd3, 16'd200)};
      end
      6: begin
        c = make_command(TABLE_DROP, OP_READ, p, REASON_SECOND_ETAG, 64'd0);
        symbols = '{SYMBOL_ETAG, SYMBOL_ETAG};
        ahead = '{frame_with(symbols, x, 1, 2'd0, 16'd300)};
        after = '{frame_with(symbols, x, 1, 2'd0, 16'd300), frame_with(symbols, z, 1, 2'd0, 16'd300)};
      end
      default: begin
        c = make_command(TABLE_COUNTER, OP_CLEAR, p, x, 64'd0);
        after = '{accepted_frame(x), accepted_frame(x)};
      end
    endcase
    s0 = edge_count + 4;
    gap = s0 + 41;
    c.slot_hint = gap;
    schedule(q, s0, command_item_of(c));
    for (int s = s0 + (q == p ? 1 : 0); s < gap - ahead.size(); s++)
      schedule(p, s, accepted_frame(z));
    foreach (ahead[k])
      schedule(p, gap - ahead.size() + k, ahead[k]);
    schedule(p, gap, idle_item());
    foreach (after[k])
      schedule(p, gap + 1 + k, after[k]);
    for (int k = 0; k < 4; k++)
      schedule(p, gap + 1 + after.size() + k, accepted_frame(z));
    wait_quiet();
    if (c.table_id == TABLE_COUNTER)
      run(make_command(TABLE_COUNTER, OP_READ, p, x, 64'd0));
    else
      run(make_command(TABLE_DROP, OP_READ, p, c.index, 64'd0));
  endtask

  task automatic counter_wrap(logic [63:0] preset, int frames, logic [15:0] len, logic [63:0] result);
    int p;
    int x;
    pipe_item item;
    command_item c;
    p = $urandom_range(0, 3);
    x = pool_pick();
    run(make_command(TABLE_COUNTER, OP_WRITE, p, x, preset));
    for (int k = 0; k < frames; k++) begin
      item = accepted_frame(x);
      item.len = len;
      directed[p].push_back(item);
    end
    wait_quiet();
    c = make_command(TABLE_COUNTER, OP_READ, p, x, 64'd0);
    run(c);
    if (model.counter_base[p][x] !== result)
      fail($sformatf("counter wrap: %h after %0d frames of %0d bytes from %h, expected %h", model.counter_base[p][x], frames, len, preset, result));
  endtask

  // counters read long after their last update, so that the value comes from a bank and not from the bypass
  task automatic counters_at_rest();
    int index [4];
    command_item c;
    for (int b = 0; b < 4; b++) begin
      index[b] = 128 * b + $urandom_range(0, 127);
      c = make_command(TABLE_CONTEXT, OP_WRITE, 0, index[b], random_context(index[b], 1));
      note_intent(c);
      enqueue(c);
    end
    wait_commands();
    for (int p = 0; p < PIPES; p++)
      for (int b = 0; b < 4; b++)
        enqueue(make_command(TABLE_COUNTER, OP_WRITE, p, index[b], {28'(16 * p + b), 36'($urandom())}));
    wait_commands();
    for (int p = 0; p < PIPES; p++)
      for (int b = 0; b < 4; b++)
        repeat (2)
          directed[p].push_back(accepted_frame(index[b]));
    wait_quiet();
    cycles(50);
    for (int p = 0; p < PIPES; p++)
      for (int b = 0; b < 4; b++)
        enqueue(make_command(TABLE_COUNTER, b % 2 ? OP_READ : OP_CLEAR, p, index[b], 64'd0));
    wait_quiet();
    cycles(50);
    for (int p = 0; p < PIPES; p++)
      for (int b = 0; b < 4; b++)
        enqueue(make_command(TABLE_COUNTER, OP_READ, p, index[b], 64'd0));
    wait_quiet();
  endtask

  task automatic test_counters();
    int v;
    int w;
    logic [63:0] entry;
    command_item c;
    int symbols [$];
    power_up(20.0 + $urandom_range(0, 20));
    configure(8, 24, 4);

    dr1_patterns();
    dr1_patterns();
    for (int variant = 0; variant < 8; variant++)
      token_between_frames(variant);
    for (int variant = 0; variant < 8; variant++)
      token_between_frames($urandom_range(0, 7));

    counter_wrap({28'hFFF_FFFE, 36'hF_FFFF_FF00}, 3, 16'd100, {28'd1, 36'd44});
    counter_wrap({28'd5, 36'hF_FFFF_FFC0}, 1, 16'd64, {28'd6, 36'd0});
    counter_wrap({28'hFFF_FFFF, 36'd100}, 2, 16'd1500, {28'd1, 36'd3100});
    counters_at_rest();

    // an invalidated context drops with reason 4 and counts nothing
    v = pool_pick();
    entry = intent[v];
    c = make_command(TABLE_CONTEXT, OP_WRITE, 0, v, {1'b0, entry[62:0]});
    note_intent(c);
    run(c);
    for (int p = 0; p < PIPES; p++)
      repeat (3)
        directed[p].push_back(frame_with('{SYMBOL_ETAG}, v, 0, 2'd0, 16'd128));
    for (int p = 0; p < PIPES; p++) begin
      directed[p].push_back(frame_item_of(build_header('{SYMBOL_VLAN, SYMBOL_ETAG}, entry[62:43], 2'd0, 16'h0800), 16'd256, entry[42:27]));
    end
    wait_quiet();
    c = make_command(TABLE_CONTEXT, OP_WRITE, 0, v, entry);
    note_intent(c);
    run(c);

    // a matching context with a parser reason counts nothing
    w = pool_pick_other(v);
    entry = intent[w];
    for (int p = 0; p < PIPES; p++) begin
      for (int choice = 0; choice < 5; choice++)
        directed[p].push_back(frame_item_of(build_header(second_etag_stack(choice), entry[62:43], 2'd0, 16'h0800), 16'd300, entry[42:27]));
      for (int choice = 2; choice < 4; choice++)
        directed[p].push_back(frame_item_of(build_header(too_deep_stack(choice), entry[62:43], 2'd0, 16'h0800), 16'd300, entry[42:27]));
      directed[p].push_back(frame_item_of(build_header('{SYMBOL_VLAN, SYMBOL_ETAG}, entry[62:43], 2'd0, 16'h0800), 16'd23, entry[42:27]));
      directed[p].push_back(frame_item_of(build_header('{SYMBOL_ETAG}, entry[62:43], 2'd2, 16'h0800), 16'd300, entry[42:27]));
      directed[p].push_back(frame_item_of(build_header('{SYMBOL_ETAG}, entry[62:43], 2'd0, 16'h0800), 16'd300, entry[42:27] ^ 16'h0100));
      directed[p].push_back(frame_item_of(build_header('{SYMBOL_ETAG}, entry[62:43] ^ 20'h8_0000, 2'd0, 16'h0800), 16'd300, entry[42:27]));
    end
    wait_quiet();
    for (int p = 0; p < PIPES; p++) begin
      enqueue(make_command(TABLE_COUNTER, OP_READ, p, v, 64'd0));
      enqueue(make_command(TABLE_COUNTER, OP_READ, p, w, 64'd0));
      for (int r = 1; r <= 6; r++)
        enqueue(make_command(TABLE_DROP, OP_CLEAR, p, r, 64'd0));
    end
    wait_quiet();

    // counter commands in random traffic
    command_weights = '{2, 0, 1, 0, 12, 6, 10, 8, 2, 2, 0, 0, 0, 0, 0, 0};
    tready_mode = 1;
    tready_permille = 700;
    cpu_background = 1;
    start_traffic(850, 2500);
    wait_edge(edge_count + 2500);
    cpu_background = 0;
    wait_quiet();
    read_counters(12);
  endtask

  // every tag stack of up to seven tags, truncated frames, configuration packets

  task automatic test_parser();
    logic [95:0] table_rows [0:254];
    int symbols [$];
    int expected_depth;
    int expected_position;
    int expected_reason;
    int expected_etagged;
    int field;
    int p;
    int index;
    logic [63:0] entry;
    beat_t data;
    parse_t r;
    pipe_item item;
    command_item c;
    logic [15:0] ports [5];
    logic [15:0] tpids [4];
    logic [19:0] ecid;
    logic [15:0] port;

    $readmemh("tests/cases/tag_sequences.hex", table_rows);
    for (int row = 0; row < 255; row++) begin
      symbols.delete();
      for (int k = 0; k < 8; k++)
        if (table_rows[row][95 - 4*k -: 4] != 0)
          symbols.push_back(int'(table_rows[row][95 - 4*k -: 4]));
      for (int positions = 3; positions <= 6; positions++) begin
        field = int'(table_rows[row][63 - 16*(positions - 3) -: 16]);
        expected_depth = (field >> 12) & 15;
        expected_position = (field >> 8) & 15;
        expected_reason = (field >> 4) & 15;
        expected_etagged = field & 15;
        data = build_header(symbols, 20'($urandom()), 2'd0, 16'h0800);
        r = parse_header(data, 16'd1500, 16'h0001, positions);
        if (r.depth != expected_depth || (expected_position == 15 ? -1 : expected_position) != r.first_etag ||
            r.reason != expected_reason || int'(r.etagged) != expected_etagged)
          fail($sformatf("model against the tag table, row %0d at %0d positions: depth %0d position %0d reason %0d etagged %0d",
                         row, positions, r.depth, r.first_etag, r.reason, r.etagged));
      end
    end

    power_up(25.0);
    configure(8, 32, 8);

    // each sequence three times: whole, one byte short of its EtherType, and just long enough
    p = 0;
    for (int pass = 0; pass < 3; pass++) begin
      for (int row = 0; row < 255; row++) begin
        symbols.delete();
        for (int k = 0; k < 8; k++)
          if (table_rows[row][95 - 4*k -: 4] != 0)
            symbols.push_back(int'(table_rows[row][95 - 4*k -: 4]));
        index = pool_pick();
        entry = intent[index];
        data = build_header(symbols, entry[62:43], $urandom_range(0, 9) == 0 ? 2'd1 : 2'd0, plain_ethertype());
        r = parse_header(data, 16'd1500, entry[42:27]);
        item = frame_item_of(data, pass == 0 ? frame_length() : 16'(r.stack_end + (pass == 1 ? 1 : 2)), entry[42:27]);
        if (item.len < 16'(r.stack_end + 2) && pass == 0)
          item.len = 16'(r.stack_end + 2);
        directed[p].push_back(item);
        p = (p + 1) % PIPES;
      end
    end
    wait_quiet();

    // configuration packets from other ports and of short length
    ports = '{16'h0000, 16'h0001, 16'hFFFE, 16'h7FFF, foreign_port()};
    for (int k = 0; k < 5; k++) begin
      c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
      c.tag = 8'($urandom());
      directed[k % PIPES].push_back(frame_item_of(build_config(c), 16'($urandom_range(28, 1500)), ports[k]));
      directed[(k + 1) % PIPES].push_back(frame_item_of(build_config(c), 16'($urandom_range(0, 27)), ports[k]));
    end
    foreach (ports[k]) begin
      c = make_command(TABLE_CONTEXT, OP_WRITE, 0, pool_pick(), 64'd0);
      c.tag = 8'($urandom());
      directed[k % PIPES].push_back(frame_item_of(build_config(c), 16'd27, CPU_PORT));
      directed[k % PIPES].push_back(frame_item_of(build_config(c), 16'd13, CPU_PORT));
      directed[k % PIPES].push_back(frame_item_of(build_config(c), 16'd0, CPU_PORT));
    end
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      c = make_command(TABLE_STATUS, OP_READ, k, 0, 64'd0);
      c.len = 16'd28;
      directed[k].push_back(command_item_of(c));
      wait_quiet();
    end

    // 0x88B5 behind a VLAN tag or as the EtherType of an E-tagged frame is no configuration packet
    for (int k = 0; k < 4; k++) begin
      data = build_header('{SYMBOL_VLAN}, 20'd0, 2'd0, 16'h88B5);
      directed[k].push_back(frame_item_of(data, 16'd64, CPU_PORT));
      index = pool_pick();
      entry = intent[index];
      data = build_header('{SYMBOL_ETAG}, entry[62:43], 2'd0, 16'h88B5);
      directed[k].push_back(frame_item_of(data, 16'd64, entry[42:27]));
    end
    wait_quiet();

    // values one bit away from each TPID at every offset that the stack walk reaches
    tpids = '{16'h8100, 16'h88A8, 16'h893F, 16'h88B5};
    for (int k = 0; k < PIPES; k++)
      for (int steps = 0; steps <= 2 * TAG_POSITIONS; steps++)
        foreach (tpids[t])
          for (int b = 0; b < 16; b++) begin
            index = pool_pick();
            entry = intent[index];
            data = build_header(stack_of_steps(steps), entry[62:43], 2'd0, tpids[t] ^ (16'd1 << b));
            directed[k].push_back(frame_item_of(data, 16'($urandom_range(64, 1518)), entry[42:27]));
          end

    // configuration packets from ports one bit off the CPU port, then E-CIDs and ports one bit off the entry
    for (int k = 0; k < PIPES; k++) begin
      for (int b = 0; b < 16; b++) begin
        c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
        c.tag = 8'($urandom());
        directed[k].push_back(frame_item_of(build_config(c), 16'($urandom_range(28, 1500)), CPU_PORT ^ (16'd1 << b)));
      end
      for (int b = 0; b < 36; b++) begin
        index = pool_pick();
        entry = intent[index];
        ecid = entry[62:43];
        port = entry[42:27];
        if (b < 20)
          ecid[b] = !ecid[b];
        else
          port[b - 20] = !port[b - 20];
        symbols = vlan_tags($urandom_range(0, TAG_POSITIONS - 2));
        symbols.push_back(SYMBOL_ETAG);
        directed[k].push_back(frame_item_of(build_header(symbols, ecid, 2'd0, plain_ethertype()), frame_length(), port));
      end
    end
    wait_quiet();

    mix_weights = '{10, 10, 20, 10, 10, 10, 10, 10, 5, 5};
    start_traffic(1000, 1000);
    wait_quiet();
    read_counters(8);
  endtask

  // commands to idle pipes, resets while idle, rejected commands, bursts

  task automatic burst(int pipes, int length, output int dropped);
    command_item c;
    command_item sent [$];
    int s0;
    int answered [PIPES];
    int total;
    max_outstanding = 100;
    s0 = edge_count + 4;
    for (int k = 0; k < length; k++)
      for (int p = 0; p < pipes; p++) begin
        case ($urandom_range(0, 3))
          0: c = make_command(TABLE_CONTEXT, OP_READ, $urandom_range(0, 3), $urandom_range(0, 511), 64'd0);
          1: c = make_command(TABLE_ATTRIBUTE, OP_READ, $urandom_range(0, 3), gvp_pool[$urandom_range(0, gvp_pool.size() - 1)], 64'd0);
          2: c = make_command(TABLE_COUNTER, OP_READ, $urandom_range(0, 3), $urandom_range(0, 511), 64'd0);
          default: c = rejected_command();
        endcase
        c.may_drop = 1;
        sent.push_back(c);
        schedule(pipes == 1 ? 1 : p, s0 + k, command_item_of(c));
      end
    reconcile_drops(1200, dropped);
    for (int p = 0; p < PIPES; p++)
      answered[p] = 0;
    total = 0;
    foreach (sent[k])
      if (!sent[k].dropped && sent[k].answered) begin
        answered[sent[k].issue_pipe]++;
        total++;
      end
    $display("burst of %0d requests on %0d pipes: %0d answered, %0d dropped", length * pipes, pipes, total, dropped);
    if (total + dropped != length * pipes)
      fail($sformatf("burst: %0d answered and %0d dropped of %0d", total, dropped, length * pipes));
    for (int p = 0; p < pipes; p++)
      if (answered[pipes == 1 ? 1 : p] < 2)
        fail($sformatf("burst: pipe %0d answered only %0d requests", pipes == 1 ? 1 : p, answered[pipes == 1 ? 1 : p]));
    max_outstanding = 2;
    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));
  endtask

  task automatic test_config();
    command_item c;
    command_item d;
    int index;
    int dropped;
    int s0;
    int last;
    int first_pipe;
    int second_pipe;
    logic [63:0] entry;
    power_up(20.0);
    configure(8, 16, 4);

    // commands while every pipe is idle
    stop_traffic();
    cycles(300);
    run(make_command(TABLE_COUNTER, OP_READ, 3, pool_pick(), 64'd0), 0);
    cycles(150);
    index = unused_index();
    c = make_command(TABLE_CONTEXT, OP_WRITE, 1, index, random_context(index, 1));
    note_intent(c);
    run(c, 2);
    for (int p = 0; p < PIPES; p++) begin
      cycles(150);
      run(make_command(TABLE_CONTEXT, OP_READ, p, index, 64'd0), 3 - p);
    end
    cycles(150);
    run(make_command(TABLE_ATTRIBUTE, OP_WRITE, 0, gvp_pool[0], {$urandom(), $urandom()}), 1);
    for (int p = 0; p < PIPES; p++) begin
      cycles(100);
      run(make_command(TABLE_ATTRIBUTE, OP_READ, p, gvp_pool[0], 64'd0), p);
    end
    cycles(150);
    run(make_command(TABLE_DROP, OP_READ, 2, REASON_CHECK, 64'd0), 1);
    cycles(150);
    run(make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0), 3);

    // a core reset while idle clears gated state
    mix_weights = '{0, 0, 0, 20, 20, 20, 20, 20, 20, 10};
    start_traffic(900, 60);
    wait_quiet();
    cycles(300);
    pulse_reset(1, 0, 30.0);
    wait_recovered();
    cycles(200);
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 1; r <= 6; r++)
        enqueue(make_command(TABLE_DROP, OP_READ, p, r, 64'd0));
      for (int k = 0; k < 6; k++)
        enqueue(make_command(TABLE_COUNTER, OP_READ, p, $urandom_range(0, 511), 64'd0));
      for (int k = 0; k < 3; k++)
        enqueue(make_command(TABLE_CONTEXT, OP_READ, p, $urandom_range(0, 511), 64'd0));
    end
    enqueue(make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0));
    wait_quiet();
    cycles(300);
    pulse_reset(0, 1, 20.0);
    wait_recovered();
    cycles(100);
    run(make_command(TABLE_STATUS, OP_READ, 1, 0, 64'd0), 2);
    run(make_command(TABLE_DROP, OP_READ, 3, REASON_MALFORMED, 64'd0), 0);
    default_mix();
    configure(0, 16, 4);

    // rejected commands change nothing, and the indices at each edge of the ranges
    for (int k = 0; k < 30; k++)
      enqueue(rejected_command());
    run(make_command(TABLE_ATTRIBUTE, OP_WRITE, 3, 2047, {$urandom(), $urandom()}));
    for (int op = 0; op < 4; op++) begin
      enqueue(make_command(TABLE_CONTEXT, op == OP_WRITE ? OP_READ : op, $urandom_range(0, 3), 511, 64'd0));
      enqueue(make_command(TABLE_CONTEXT, op, $urandom_range(0, 3), 512, 64'd0));
      enqueue(make_command(TABLE_ATTRIBUTE, op, $urandom_range(0, 3), op == OP_WRITE ? gvp_pool[0] : 2047, {$urandom(), $urandom()}));
      enqueue(make_command(TABLE_COUNTER, op, $urandom_range(0, 3), 511, {$urandom(), $urandom()}));
      enqueue(make_command(TABLE_COUNTER, op, $urandom_range(0, 3), 512, {$urandom(), $urandom()}));
      for (int index = 0; index < 8; index++)
        if (index <= 1 || index >= 6)
          enqueue(make_command(TABLE_DROP, op, $urandom_range(0, 3), index, 64'd0));
      enqueue(make_command(TABLE_STATUS, op, $urandom_range(0, 3), 0, 64'd0));
      enqueue(make_command(TABLE_STATUS, op, $urandom_range(0, 3), 1, 64'd0));
      for (int table_id = 5; table_id < 8; table_id++)
        enqueue(make_command(table_id, op, $urandom_range(0, 3), 0, 64'd0));
    end
    wait_quiet();
    index = pool_pick();
    entry = intent[index];
    run(make_command(TABLE_CONTEXT, OP_WRITE, 0, index + 512, ~entry));
    run(make_command(TABLE_CONTEXT, OP_READ, 2, index, 64'd0));
    directed[0].push_back(accepted_frame(index));
    wait_quiet();
    run(make_command(TABLE_COUNTER, OP_WRITE, 0, index + 1024, 64'hFFFF_FFFF_FFFF_FFFF));
    run(make_command(TABLE_COUNTER, 3, 0, index, 64'd0));
    run(make_command(TABLE_DROP, OP_CLEAR, 0, 7, 64'd0));
    run(make_command(TABLE_DROP, OP_CLEAR, 0, 0, 64'd0));
    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 1, 64'd0));
    run(make_command(TABLE_COUNTER, OP_READ, 0, index, 64'd0));

    // bursts beyond the two holding registers
    burst(1, 8, dropped);
    if (dropped == 0)
      fail("a burst of 8 requests in one pipe dropped none");
    burst(PIPES, 3, dropped);

    // two requests in one cycle
    s0 = edge_count + 4;
    schedule(0, s0, command_item_of(make_command(TABLE_CONTEXT, OP_READ, 1, pool_pick(), 64'd0)));
    schedule(2, s0, command_item_of(make_command(TABLE_COUNTER, OP_READ, 3, pool_pick(), 64'd0)));
    wait_quiet();
    s0 = edge_count + 4;
    index = pool_pick();
    c = make_command(TABLE_CONTEXT, OP_WRITE, 0, index, random_context(index, 1));
    note_intent(c);
    d = make_command(TABLE_ATTRIBUTE, OP_WRITE, 2, gvp_pool[1], {$urandom(), $urandom()});
    schedule(1, s0, command_item_of(c));
    schedule(3, s0, command_item_of(d));
    start_traffic(800, 200);
    wait_quiet();

    // two requests in one cycle start in round-robin order after the pipe served last
    for (int k = 0; k < 8; k++) begin
      last = $urandom_range(0, 3);
      run(make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0), last);
      first_pipe = $urandom_range(0, 3);
      second_pipe = (first_pipe + $urandom_range(1, 3)) % PIPES;
      c = make_command(TABLE_STATUS, OP_READ, 1, 0, 64'd0);
      d = rejected_command();
      s0 = edge_count + 4;
      schedule(first_pipe, s0, command_item_of(c));
      schedule(second_pipe, s0, command_item_of(d));
      wait_quiet();
      if ((c.order < d.order) != ((first_pipe - last + 3) % PIPES < (second_pipe - last + 3) % PIPES))
        fail($sformatf("requests on pipes %0d and %0d in one cycle after pipe %0d was served started in the wrong order",
                       first_pipe, second_pipe, last));
    end

    // writes while frames use the entry
    mix_weights = '{5, 0, 80, 5, 10, 0, 0, 0, 0, 0};
    start_traffic(900, 1500);
    for (int k = 0; k < 12; k++) begin
      cycles(100);
      index = pool_pick();
      entry = intent[index];
      if ($urandom_range(0, 1))
        entry[42:27] = entry[42:27] ^ 16'h0001;
      else
        entry[26:16] = 11'(gvp_pool[$urandom_range(0, gvp_pool.size() - 1)]);
      c = make_command(TABLE_CONTEXT, OP_WRITE, $urandom_range(0, 3), index, entry);
      note_intent(c);
      enqueue(c);
      enqueue(make_command(TABLE_ATTRIBUTE, OP_WRITE, 0, int'(intent[pool_pick()][26:16]), {$urandom(), $urandom()}));
      wait_commands();
    end
    wait_quiet();

    // everything at once
    default_mix();
    tready_mode = 1;
    tready_permille = 500;
    cpu_background = 1;
    start_traffic(700, 2000);
    wait_edge(edge_count + 2000);
    cpu_background = 0;
    wait_quiet();
    read_counters(8);

    lost_flag_cases();
  endtask

  // lost-request flag, bit 32 of the status word (release 2.1)

  // Three rejected requests on pipe b from edge s with the engine idle: the first starts at once and the other
  // two fill both holding registers, so requests sent at s + 3 and s + 4 are dropped. A command on the pipe after
  // b in the round robin, sent by s + 4, starts next. The registers then stay full up to its decode cycle, which
  // is the cycle of a request sent at s + 6.
  function automatic void fill_holding(int b, int s);
    for (int k = 0; k < 3; k++)
      schedule(b, s + k, command_item_of(rejected_command()));
  endfunction

  function automatic command_item drop_at(int b, int s);
    command_item c;
    c = rejected_command();
    c.may_drop = 1;
    schedule(b, s, command_item_of(c));
    return c;
  endfunction

  function automatic void expect_dropped(command_item c);
    foreach (live[k])
      if (live[k] == c) begin
        live.delete(k);
        break;
      end
    if (c.answered)
      fail($sformatf("%s was answered, though sent to full holding registers", c.name()));
    else if (!model.withdraw(c))
      fail($sformatf("%s got no response but acted", c.name()));
    c.dropped = 1;
    requests_dropped++;
  endfunction

  task automatic flag_status(string step, int op, int pipe, output command_item c);
    c = make_command(TABLE_STATUS, op, $urandom_range(0, 3), 0, 64'd0);
    run(c, pipe);
    $display("lost flag, %s: %s, sent on pipe %0d, returned %h", step, c.name(), pipe, c.response);
  endtask

  // drops on pipe last + 1 after a status read on pipe last, so that the round robin starts there
  task automatic flag_drops(string step, int count, inout int last);
    command_item read;
    command_item dropped [$];
    int s0;
    flag_status(step, OP_READ, last, read);
    s0 = edge_count + 4;
    fill_holding((last + 1) % PIPES, s0);
    for (int k = 0; k < count; k++)
      dropped.push_back(drop_at((last + 1) % PIPES, s0 + 3 + k));
    cycles(200);
    foreach (dropped[k])
      expect_dropped(dropped[k]);
    model.count_request_drops(count);
    last = (last + 1) % PIPES;
  endtask

  // A read and clear on pipe last + 2 and a request at full holding registers on pipe last + 1, sent so that the
  // request meets the clear's decode cycle or the cycle before it. The model counts the drop ahead of the clear's
  // response or after it.
  task automatic clear_with_drop(bit same_cycle, inout int last, output command_item clear);
    command_item read;
    command_item dropped;
    int b;
    int s0;
    flag_status("before a clear with a drop", OP_READ, last, read);
    b = (last + 1) % PIPES;
    s0 = edge_count + 4;
    fill_holding(b, s0);
    clear = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
    schedule((last + 2) % PIPES, s0 + 2, command_item_of(clear));
    dropped = drop_at(b, same_cycle ? s0 + 6 : s0 + 5);
    if (!same_cycle)
      model.count_request_drops(1);
    wait_answer(clear);
    if (same_cycle)
      model.count_request_drops(1);
    cycles(200);
    expect_dropped(dropped);
    $display("lost flag: clear sent on pipe %0d at edge %0d, request dropped on pipe %0d %0d edges later, clear returned %h",
             clear.issue_pipe, clear.issue_cycle, dropped.issue_pipe, dropped.issue_cycle - clear.issue_cycle, clear.response);
    last = (last + 1) % PIPES;
  endtask

  // a read and clear whose data beat is lost to a CPU reset, with its head presented or taken
  task automatic clear_cut_after_head(bit head_taken, int pipe);
    command_item c;
    tready_mode = 2;
    tready_value = 1'b0;
    c = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
    enqueue(c, pipe);
    wait_for(WAIT_PRESENTED, 0, 500);
    cycles($urandom_range(0, 20));
    if (head_taken) begin
      @(negedge clk_cpu);
      tready_pulse = 1;
      wait_for(WAIT_HEAD, 0, 100);
      cycles($urandom_range(0, 5));
    end
    pulse_reset(0, 1, 20.0);
    tready_mode = 0;
    wait_recovered();
    if (!c.headed || c.answered)
      fail($sformatf("%s: head seen %0d, answered %0d, where the head was to be seen and the data beat lost", c.name(),
                     c.headed, c.answered));
    if (head_taken)
      $display("lost flag: clear sent at edge %0d lost its data beat to a CPU reset after its head was taken", c.issue_cycle);
    else
      $display("lost flag: clear sent at edge %0d lost its data beat to a CPU reset with its head presented", c.issue_cycle);
  endtask

  // A read and clear that a CPU reset cuts off before its head is seen may have acted or not, and the model takes
  // either. In a holding register behind a command that waits for a slot it has not, behind a response held on
  // the stream it has.
  task automatic clear_cut_before_head(bit in_fifo, int pipe);
    command_item c;
    int busy;
    if (in_fifo) begin
      tready_mode = 2;
      tready_value = 1'b0;
      enqueue(rejected_command(), pipe);
      c = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
      enqueue(c, pipe);
      wait_for(WAIT_PRESENTED, 0, 500);
    end else begin
      busy = (pipe + 1) % PIPES;
      background_load[busy] = 1000;
      background_from[busy] = edge_count + 4;
      background_until[busy] = edge_count + 404;
      schedule(pipe, edge_count + 10, command_item_of(make_command(TABLE_COUNTER, OP_READ, busy, pool_pick(), 64'd0)));
      c = make_command(TABLE_STATUS, OP_CLEAR, $urandom_range(0, 3), 0, 64'd0);
      schedule(pipe, edge_count + 14, command_item_of(c));
    end
    cycles(100);
    pulse_reset(0, 1, 20.0);
    tready_mode = 0;
    wait_recovered();
    wait_quiet();
    if (c.headed || c.answered)
      fail($sformatf("%s: head seen %0d, answered %0d, where it was to be cut off before its head", c.name(), c.headed,
                     c.answered));
    if (in_fifo)
      $display("lost flag: clear sent at edge %0d cut off by a CPU reset in the response FIFO", c.issue_cycle);
    else
      $display("lost flag: clear sent at edge %0d cut off by a CPU reset in a holding register", c.issue_cycle);
  endtask

  task automatic lost_flag_cases();
    command_item ahead;
    command_item meeting;
    command_item c;
    int last;
    stop_traffic();
    cpu_background = 0;
    tready_mode = 0;
    max_outstanding = 2;
    wait_quiet();
    last = $urandom_range(0, 3);
    flag_status("start", OP_CLEAR, last, c);

    // set by drops, kept by plain reads, cleared by a read and clear
    flag_drops("before two drops", 2, last);
    flag_status("after two drops", OP_READ, last, c);
    flag_status("read again", OP_READ, last, c);
    flag_status("cleared", OP_CLEAR, last, c);
    flag_status("after the clear", OP_READ, last, c);

    // A drop in the cycle before the clear's decode cycle is in its data, and one in that cycle is not, so the
    // pair shows at the ports that the second drop met the decode cycle.
    clear_with_drop(0, last, ahead);
    clear_with_drop(1, last, meeting);
    flag_status("after a drop in the clear's cycle", OP_READ, last, c);
    if (ahead.response[15:0] !== 16'd1 || meeting.response[15:0] !== 16'd0)
      fail($sformatf("clears returned drop counts %0d with a drop one cycle ahead and %0d with a drop in their cycle",
                     ahead.response[15:0], meeting.response[15:0]));
    else
      $display("lost flag: a drop one cycle ahead is in the clear's data, and one sent an edge later is not and stays counted, so it met the clear's decode cycle");

    // left by rst_cpu_n, also with a clear cut off in a holding register
    pulse_reset(0, 1, 20.0);
    wait_recovered();
    cycles(50);
    flag_status("after a CPU reset", OP_READ, last, c);
    clear_cut_before_head(0, last);
    flag_status("after a clear cut off in a holding register", OP_READ, last, c);

    // a clear cut off after its decode cycle has acted, and only new drops count
    clear_cut_after_head(0, last);
    flag_status("after a clear lost with its head presented", OP_READ, last, c);
    flag_drops("before one drop", 1, last);
    flag_status("after one drop", OP_READ, last, c);
    clear_cut_after_head(1, last);
    flag_drops("after a clear lost with its head taken", 2, last);
    flag_status("after two new drops", OP_READ, last, c);
    clear_cut_before_head(1, last);
    flag_status("after a clear cut off in the response FIFO", OP_READ, last, c);

    // cleared by rst_core_n
    flag_drops("before one drop", 1, last);
    flag_status("after one drop", OP_READ, last, c);
    pulse_reset(1, 0, 20.0);
    wait_recovered();
    cycles(50);
    flag_status("after a core reset", OP_READ, last, c);
  endtask

  // a full response FIFO with cpu_tready low, and commands that wait for a slot

  task automatic test_fifo();
    command_item c;
    int s0;
    int dropped;
    power_up(20.0);
    configure(8, 16, 4);

    tready_mode = 2;
    tready_value = 1'b0;
    max_outstanding = 200;
    s0 = edge_count + 4;
    for (int k = 0; k < 44; k++) begin
      case (k % 4)
        0: c = make_command(TABLE_CONTEXT, OP_READ, $urandom_range(0, 3), $urandom_range(0, 511), 64'd0);
        1: c = make_command(TABLE_ATTRIBUTE, OP_READ, $urandom_range(0, 3), gvp_pool[$urandom_range(0, gvp_pool.size() - 1)], 64'd0);
        2: c = make_command(TABLE_COUNTER, OP_READ, $urandom_range(0, 3), $urandom_range(0, 511), 64'd0);
        default: c = rejected_command();
      endcase
      c.may_drop = 1;
      schedule(k % PIPES, s0 + 12 * k, command_item_of(c));
    end
    wait_edge(s0 + 12 * 44 + 400);
    if (cpu_tvalid !== 1'b1)
      fail("no response waiting with cpu_tready low");
    s0 = edge_count + 4;
    for (int k = 0; k < 3; k++) begin
      c = make_command(TABLE_CONTEXT, OP_READ, 0, $urandom_range(0, 511), 64'd0);
      c.may_drop = 1;
      schedule(0, s0 + k, command_item_of(c));
    end
    cycles(200);
    tready_mode = 1;
    tready_permille = 600;
    reconcile_drops(3000, dropped);
    $display("full FIFO: %0d requests dropped", dropped);
    if (dropped == 0)
      fail("no request dropped with the response FIFO full");
    max_outstanding = 2;
    tready_mode = 0;
    run(make_command(TABLE_STATUS, OP_CLEAR, 1, 0, 64'd0));

    // a command waits for a slot while its pipe is full
    background_load[1] = 1000;
    background_from[1] = edge_count + 4;
    background_until[1] = edge_count + 704;
    schedule(0, edge_count + 10, command_item_of(make_command(TABLE_COUNTER, OP_READ, 1, pool_pick(), 64'd0)));
    wait_quiet();
    model.count_late_command();
    background_load[2] = 1000;
    background_from[2] = edge_count + 4;
    background_until[2] = edge_count + 124;
    schedule(3, edge_count + 10, command_item_of(make_command(TABLE_COUNTER, OP_CLEAR, 2, pool_pick(), 64'd0)));
    wait_quiet();
    run(make_command(TABLE_STATUS, OP_CLEAR, 2, 0, 64'd0));
    run(make_command(TABLE_STATUS, OP_READ, 3, 0, 64'd0));
  endtask

  // resets in traffic and at the edges of recovery

  task automatic recovery_accesses();
    int accept;
    command_item early;
    command_item first;
    accept = core_accept_edge;
    wait_edge(accept - 8);
    early = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
    first = make_command(TABLE_STATUS, OP_READ, 1, 0, 64'd0);
    schedule(0, accept - 1, command_item_of(early));
    schedule(1, accept, command_item_of(first));
    schedule(2, accept - 1, random_frame(MIX_PLAIN));
    schedule(2, accept, random_frame(MIX_VLAN));
    schedule(3, accept - 1, random_frame(MIX_NOT_VALID));
    schedule(3, accept, random_frame(MIX_NOT_VALID));
    wait_edge(accept + 2);
    if (early.issue_cycle != 0 || first.issue_cycle != accept)
      fail("configuration packets at the end of recovery were not taken as intended");
  endtask

  task automatic held_response(bit core);
    command_item c;
    cpu_background = 0;
    stop_traffic();
    wait_quiet();
    tready_mode = 2;
    tready_value = 1'b0;
    c = make_command(TABLE_CONTEXT, OP_READ, $urandom_range(0, 3), pool_pick(), 64'd0);
    enqueue(c);
    wait_for(WAIT_PRESENTED, 0, 500);
    cycles($urandom_range(0, 20));
    @(negedge clk_cpu);
    tready_pulse = 1;
    wait_for(WAIT_HEAD, 0, 100);
    cycles($urandom_range(0, 5));
    pulse_reset(core, !core, 20.0);
    if (core) begin
      cycles(5);
      tready_mode = 0;
      cycles(40);
      if (!c.answered)
        fail("the response held in the CPU stream registers was not sent after a core reset");
    end
    wait_recovered();
    tready_mode = 0;
    run(make_command(TABLE_STATUS, OP_READ, 2, 0, 64'd0));
    run(make_command(TABLE_ATTRIBUTE, OP_READ, 1, gvp_pool[0], 64'd0));
    if (core)
      configure(0, 16, 4);
  endtask

  task automatic fifo_reset(int count);
    cpu_background = 0;
    stop_traffic();
    for (int k = 0; k < 40; k++)
      enqueue(rejected_command());
    wait_quiet();
    tready_mode = 2;
    tready_value = 1'b0;
    max_outstanding = count;
    for (int k = 0; k < count; k++)
      enqueue(k % 2 ? rejected_command() : make_command(TABLE_ATTRIBUTE, OP_READ, k % 4, gvp_pool[0], 64'd0));
    wait_for(WAIT_PRESENTED, 0, 1000);
    cycles(100);
    pulse_reset(1, 0, 20.0 + $urandom_range(0, 10));
    tready_mode = 0;
    wait_recovered();
    cycles(50);
    max_outstanding = 2;
    run(make_command(TABLE_STATUS, OP_READ, 2, 0, 64'd0));
    configure(0, 16, 4);
  endtask

  task automatic test_reset_traffic();
    int kinds [6];
    int kind;
    int load;
    command_item c;
    power_up(20.0);
    configure(8, 24, 8);
    kinds = '{0, 1, 2, 0, 1, 2};
    kinds.shuffle();
    tready_mode = 1;
    tready_permille = 800;
    foreach (kinds[k]) begin
      kind = kinds[k];
      load = $urandom_range(500, 900);
      start_traffic(load, 1000000);
      cpu_background = 1;
      cycles($urandom_range(250, 450));
      pulse_reset(kind != 1, kind != 0, 20.0 + $urandom_range(0, 30) + $urandom_range(0, 999) / 1000.0);
      if (kind != 1) begin
        recovery_accesses();
        cpu_background = 0;
        configure(0, 24, 8);
        cpu_background = 1;
      end else begin
        cpu_background = 0;
        wait_recovered();
        run(make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0), $urandom_range(0, 3));
        cpu_background = 1;
      end
      cycles(300);
      cpu_background = 0;
      stop_traffic();
      wait_quiet();
    end

    // a reset between the two beats of a response
    held_response(0);
    held_response(1);
    held_response(0);
    held_response(1);

    // a core reset with responses in the FIFO and pointers away from zero, and with it empty
    fifo_reset(2);
    fifo_reset(6);
    for (int k = 0; k < 40; k++)
      enqueue(rejected_command());
    wait_quiet();
    pulse_reset(1, 0, 20.0);
    wait_recovered();
    cycles(50);
    run(make_command(TABLE_STATUS, OP_READ, 2, 0, 64'd0));
    configure(0, 16, 4);

    // a CPU reset while a command waits for a slot in a full pipe
    background_load[2] = 1000;
    background_from[2] = edge_count + 4;
    background_until[2] = edge_count + 204;
    c = make_command(TABLE_COUNTER, OP_CLEAR, 2, pool_pick(), 64'd0);
    schedule(0, edge_count + 10, command_item_of(c));
    cycles(60);
    pulse_reset(0, 1, 20.0);
    wait_recovered();
    run(make_command(TABLE_CONTEXT, OP_READ, 1, pool_pick(), 64'd0));
    run(make_command(TABLE_COUNTER, OP_READ, 2, pool_pick_other(c.index), 64'd0));
    wait_quiet();
    run(make_command(TABLE_COUNTER, OP_CLEAR, 2, c.index, 64'd0));
    read_counters(4);
  endtask

  // resets of the minimum length from a random state, and the state after a core reset

  task automatic test_reset_min();
    int kinds [6];
    int kind;
    bit full_sweep;
    int order [CONTEXTS];
    int p;
    power_up(20.0);
    configure(12, 48, 8);
    kinds = '{0, 1, 2, 0, 1, 2};
    kinds.shuffle();
    full_sweep = 0;
    foreach (kinds[k]) begin
      kind = kinds[k];
      command_weights = '{6, 6, 4, 2, 4, 10, 6, 6, 3, 4, 0, 0, 0, 0, 0, 0};
      tready_mode = 1;
      tready_permille = $urandom_range(300, 1000);
      start_traffic($urandom_range(300, 900), 1000000);
      for (int p = 0; p < PIPES; p++)
        background_load[p] = $urandom_range(0, 900);
      cpu_background = 1;
      cycles($urandom_range(150, 500));
      pulse_reset(kind != 1, kind != 0, 20.0);
      wait_recovered();
      cycles($urandom_range(0, 100));
      cpu_background = 0;
      stop_traffic();
      wait_quiet();
      if (kind == 1)
        continue;

      // every context not valid, every counter 0
      for (int i = 0; i < CONTEXTS; i++)
        order[i] = i;
      for (int q = 0; q < PIPES; q++) begin
        order.shuffle();
        foreach (order[i])
          directed[q].push_back(frame_with('{SYMBOL_ETAG}, order[i], 0, 2'($urandom()), frame_length()));
      end
      wait_quiet();
      p = $urandom_range(0, 3);
      for (int q = 0; q < PIPES; q++) begin
        for (int i = 0; i < (full_sweep || q != p ? 24 : CONTEXTS); i++)
          enqueue(make_command(TABLE_COUNTER, OP_READ, q, full_sweep || q != p ? $urandom_range(0, 511) : i, 64'd0));
        for (int r = 1; r <= 6; r++)
          enqueue(make_command(TABLE_DROP, OP_READ, q, r, 64'd0));
        for (int k = 0; k < 6; k++)
          enqueue(make_command(TABLE_CONTEXT, OP_READ, q, $urandom_range(0, 511), 64'd0));
      end
      enqueue(make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0));
      tready_mode = 0;
      wait_quiet(80000);
      full_sweep = 1;
      configure(0, 48, 8);
    end
    read_counters(8);
  endtask

  // resets in each cycle of a response crossing between the clocks, with the FIFO full and cpu_tready low

  task automatic test_reset_cdc();
    int iterations;
    int kind;
    int offset;
    command_item c;
    realtime core_period;
    if (!$value$plusargs("iterations=%d", iterations))
      iterations = 108;
    core_period = (core_high_ps + core_low_ps) * 1ps;
    power_up(20.0);
    configure(4, 8, 0);
    for (int it = 0; it < iterations; it++) begin
      kind = it % 3;
      offset = it / 3;
      model.status_known = 0;
      tready_mode = 2;
      tready_value = 1'b0;
      max_outstanding = 64;
      for (int k = 0; k < 40; k++) begin
        c = rejected_command();
        c.may_drop = 1;
        enqueue(c, k % PIPES);
      end
      wait_for(WAIT_PRESENTED, 0, 2000);
      cycles(150);
      @(negedge clk_cpu);
      tready_pulse = $urandom_range(1, 2);
      #(offset * core_period + $urandom_range(0, 900) * 1ps);
      pulse_reset(kind != 1, kind != 0, 20.0);
      tready_mode = 1;
      tready_permille = 700;
      wait_recovered();
      cycles(120);
      max_outstanding = 2;
      run(make_command(TABLE_ATTRIBUTE, OP_READ, it % 4, gvp_pool[0], 64'd0));
      run(rejected_command());
      if (kind != 1)
        configure(0, 8, 0);
      foreach (live[k])
        if (live[k].may_drop && live[k].cancelled == 0)
          fail($sformatf("%s still open after the reset", live[k].name()));
    end
  endtask

  // everything at random, resets included

  task automatic test_random();
    int chunks;
    int kind;
    power_up(20.0 + $urandom_range(0, 40));
    configure($urandom_range(4, 16), $urandom_range(8, 64), $urandom_range(0, 16));
    tready_mode = 1;
    cpu_background = 1;
    chunks = 12;
    for (int k = 0; k < chunks; k++) begin
      tready_permille = $urandom_range(0, 3) == 0 ? $urandom_range(50, 400) : $urandom_range(600, 1000);
      for (int p = 0; p < PIPES; p++) begin
        background_load[p] = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(100, 900);
        background_from[p] = 0;
        background_until[p] = 1000000;
      end
      cycles($urandom_range(300, 600));
      if ($urandom_range(0, 99) < 20) begin
        kind = $urandom_range(0, 2);
        pulse_reset(kind != 1, kind != 0, 20.0 + $urandom_range(0, 40) + $urandom_range(0, 999) / 1000.0);
        wait_recovered();
        if (kind != 1)
          configure(0, $urandom_range(8, 64), $urandom_range(0, 16));
      end
    end
    cpu_background = 0;
    stop_traffic();
    wait_quiet();
    read_counters(16);
  endtask

  // drop counters past bit 24
  // The same header is held on each input for the whole run, with the per-cycle bench stopped, since
  // 2^24 drops take 16.8 M cycles.
  task automatic test_drop_count();
    int drops;
    int reasons [PIPES];
    pipe_item items [PIPES];
    command_item c;
    int no_tags [$];
    int first_edge;
    realtime period;
    if (!$value$plusargs("drops=%d", drops))
      drops = (1 << 24) + 5;
    period = (core_high_ps + core_low_ps) * 1ps;
    power_up(20.0);

    reasons = '{REASON_FOREIGN_CONFIG, REASON_MALFORMED, REASON_TOO_DEEP, REASON_NOT_VALID};
    c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
    items[0] = frame_item_of(build_config(c), 16'd64, foreign_port());
    items[1] = frame_item_of(build_header(no_tags, 20'd0, 2'd0, plain_ethertype()), 16'd13, foreign_port());
    items[2] = frame_item_of(build_header(too_deep_stack(1), 20'd0, 2'd0, plain_ethertype()), 16'd200, foreign_port());
    items[3] = frame_item_of(build_header('{SYMBOL_ETAG}, 20'($urandom()), 2'd0, plain_ethertype()), 16'd200, foreign_port());
    for (int p = 0; p < PIPES; p++)
      if (final_reason(parse_header(items[p].data, items[p].len, items[p].port), items[p].port, 64'd0) != reasons[p])
        fail($sformatf("pipe %0d header does not drop for reason %0d", p, reasons[p]));

    bulk = 1;
    window_open = 0;
    core_checking = 0;
    cpu_checking = 0;
    @(negedge clk_core);
    for (int p = 0; p < PIPES; p++) begin
      hdr_in_valid[p] = 1'b1;
      hdr_in_data[p] = items[p].data;
      hdr_in_len[p] = items[p].len;
      hdr_in_port[p] = items[p].port;
    end
    first_edge = edge_count + 1;
    #(real'(drops) * period);
    for (int p = 0; p < PIPES; p++)
      hdr_in_valid[p] = 1'b0;
    if (edge_count != first_edge + drops - 1)
      fail($sformatf("headers held from edge %0d to %0d, not %0d edges", first_edge, edge_count, drops));
    for (int p = 0; p < PIPES; p++) begin
      model.drop_base[p][reasons[p]] += 32'(drops);
      model.dropped[p][reasons[p]] += drops;
      last_header_edge[p] = edge_count;
      header_held[p] = 0;
    end
    repeat (20)
      @(negedge clk_core);
    activity_seen = activity_now();
    bulk = 0;
    core_checking = 1;
    cpu_checking = 1;

    for (int p = 0; p < PIPES; p++) begin
      if (!model.drop_base[p][reasons[p]][24])
        fail($sformatf("pipe %0d drop counter %0d stays below 2^24", p, reasons[p]));
      run(make_command(TABLE_DROP, OP_READ, p, reasons[p], 64'd0));
      run(make_command(TABLE_DROP, OP_CLEAR, p, reasons[p], 64'd0));
    end
    read_counters(0);

    request_drop_wrap();
  endtask

  // 65,536 requests dropped at full holding registers: the count wraps to 0 and the lost-request flag stays set
  localparam int WRAP_CYCLES = 65536 / PIPES;
  localparam int HELD_RESPONSES = 33;

  task automatic request_drop_wrap();
    int first_edge;
    int s0;
    realtime period;
    command_item c;
    command_item wrapped;
    command_item cleared;
    beat_t request;
    period = (core_high_ps + core_low_ps) * 1ps;
    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));

    // The response FIFO holds 32 responses and the CPU stream's output registers one, so with cpu_tready low the
    // engine stops after 33, and two more requests on each pipe fill its holding registers. None is dropped.
    tready_mode = 2;
    tready_value = 1'b0;
    max_outstanding = 64;
    s0 = edge_count + 4;
    for (int k = 0; k < HELD_RESPONSES + 2 * PIPES; k++)
      schedule(k % PIPES, s0 + 12 * k, command_item_of(rejected_command()));
    wait_edge(s0 + 12 * (HELD_RESPONSES + 2 * PIPES) + 100);

    // A request on every input in every cycle, under a tag that no command holds, so that a response to one of
    // them would match nothing.
    c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
    c.tag = allocate_tag();
    request = build_config(c);
    bulk = 1;
    window_open = 0;
    core_checking = 0;
    cpu_checking = 0;
    @(negedge clk_core);
    for (int p = 0; p < PIPES; p++) begin
      hdr_in_valid[p] = 1'b1;
      hdr_in_data[p] = request;
      hdr_in_len[p] = 16'd64;
      hdr_in_port[p] = CPU_PORT;
    end
    first_edge = edge_count + 1;
    #(real'(WRAP_CYCLES) * period);
    for (int p = 0; p < PIPES; p++)
      hdr_in_valid[p] = 1'b0;
    if (edge_count != first_edge + WRAP_CYCLES - 1)
      fail($sformatf("requests held from edge %0d to %0d, not %0d edges", first_edge, edge_count, WRAP_CYCLES));
    for (int p = 0; p < PIPES; p++) begin
      last_header_edge[p] = edge_count;
      header_held[p] = 0;
    end
    repeat (20)
      @(negedge clk_core);
    activity_seen = activity_now();
    bulk = 0;
    core_checking = 1;
    cpu_checking = 1;
    model.count_request_drops(PIPES * WRAP_CYCLES);
    requests_dropped += PIPES * WRAP_CYCLES;

    tready_mode = 0;
    wait_quiet();
    max_outstanding = 2;
    wrapped = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
    run(wrapped);
    run(make_command(TABLE_STATUS, OP_CLEAR, 0, 0, 64'd0));
    cleared = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
    run(cleared);
    $display("request drop wrap: %0d requests dropped, status %h, after a clear %h", PIPES * WRAP_CYCLES, wrapped.response,
             cleared.response);
    if (wrapped.response !== 64'h1_0000_0000 || cleared.response !== 64'd0)
      fail($sformatf("status %h after %0d dropped requests and %h after a clear, expected 100000000 and 0",
                     wrapped.response, PIPES * WRAP_CYCLES, cleared.response));
  endtask

  // Ingress_E-CID check

  int planned [PIPES][8];
  int forward_index [2];
  logic [63:0] forward_count [PIPES][2];

  function automatic pipe_item ingress_frame(int index, int position, bit vlan_after, logic [19:0] ingress,
                                             logic [1:0] grp = 2'd0);
    symbols_t symbols;
    logic [63:0] entry;
    logic [19:0] ecid;
    logic [15:0] port;
    entry = intent[index];
    ecid = entry[62:43];
    port = entry[42:27];
    if (entry == 64'd0) begin
      ecid = 20'($urandom());
      ecid[8:0] = 9'(index);
      port = foreign_port();
    end
    symbols = vlan_tags(position);
    symbols.push_back(SYMBOL_ETAG);
    if (vlan_after)
      symbols.push_back(SYMBOL_VLAN);
    return frame_item_of(build_header(symbols, ecid, grp, plain_ethertype(), ingress), frame_length(), port);
  endfunction

  // the model must give the reason that the frame was built for
  function automatic void plan_frame(int p, pipe_item item, int reason);
    parse_t r;
    int got;
    r = parse_header(item.data, item.len, item.port);
    got = final_reason(r, item.port, r.etagged ? intent[r.index] : 64'd0);
    if (got != reason)
      fail($sformatf("frame built for reason %0d has reason %0d in the model (ingress E-CID %h, position %0d)",
                     reason, got, r.ingress_ecid, r.first_etag));
    planned[p][reason]++;
    directed[p].push_back(item);
  endfunction

  task automatic clear_drop_counts();
    for (int p = 0; p < PIPES; p++)
      for (int r = 1; r <= 6; r++) begin
        enqueue(make_command(TABLE_DROP, OP_CLEAR, p, r, 64'd0));
        planned[p][r] = 0;
      end
    wait_quiet();
  endtask

  // drop counters against the frames sent, then cleared
  task automatic check_drop_counts(string section);
    command_item reads [PIPES][7];
    for (int p = 0; p < PIPES; p++)
      for (int r = 1; r <= 6; r++) begin
        reads[p][r] = make_command(TABLE_DROP, OP_READ, p, r, 64'd0);
        enqueue(reads[p][r]);
      end
    wait_quiet();
    for (int p = 0; p < PIPES; p++)
      for (int r = 1; r <= 6; r++)
        if (reads[p][r].response !== 64'(planned[p][r]))
          fail($sformatf("%s: pipe %0d drop counter %0d reads %0d, %0d frames were sent for it", section, p, r,
                         reads[p][r].response, planned[p][r]));
    $display("%s: drop counter 5 of pipes 0 to 3 read %0d %0d %0d %0d", section, reads[0][REASON_CHECK].response,
             reads[1][REASON_CHECK].response, reads[2][REASON_CHECK].response, reads[3][REASON_CHECK].response);
    clear_drop_counts();
  endtask

  task automatic ingress_positions();
    logic [19:0] values [$];
    pipe_item item;
    int offset;
    values.push_back(20'd0);
    for (int b = 0; b < 20; b++)
      values.push_back(20'd1 << b);
    for (int choice = 0; choice < 3; choice++)
      values.push_back(nonzero_ingress(choice));
    values.push_back(20'h0_0FFF);
    values.push_back(20'hF_F000);
    values.push_back(20'hF_FFFF);
    for (int p = 0; p < PIPES; p++)
      for (int position = 0; position <= TAG_POSITIONS - 2; position++)
        foreach (values[k]) begin
          item = ingress_frame(pool_pick(), position, k % 2, values[k]);
          plan_frame(p, item, values[k] == 0 ? 0 : REASON_CHECK);

          // zero, with the E-PCP, E-DEI and reserved bits beside the fields set
          item = ingress_frame(pool_pick(), position, k % 2 == 0, 20'd0);
          offset = 12 + 4 * position;
          item.data = set_byte(item.data, offset + 2, item.data[8*(offset + 2) +: 8] | 8'hF0);
          item.data = set_byte(item.data, offset + 4, item.data[8*(offset + 4) +: 8] | 8'hC0);
          plan_frame(p, item, 0);
        end
    wait_quiet();
    check_drop_counts("positions");
  endtask

  task automatic ingress_with_reasons();
    symbols_t symbols;
    logic [63:0] entry;
    logic [19:0] ingress;
    logic [19:0] ecid;
    logic [15:0] port;
    pipe_item item;
    command_item c;
    int index;
    int position;
    for (int p = 0; p < PIPES; p++)
      for (int variant = 0; variant < 4; variant++) begin
        ingress = variant < 3 ? nonzero_ingress(variant) : 20'd0;

        // malformed, at every position
        for (position = 0; position <= TAG_POSITIONS - 2; position++) begin
          item = ingress_frame(pool_pick(), position, $urandom_range(0, 1), ingress);
          item.len = 16'($urandom_range(0, parse_header(item.data, 16'd1500, item.port).stack_end + 1));
          plan_frame(p, item, REASON_MALFORMED);
        end

        // too deep: a tag at the further position behind the E-tag, the E-tag at P-1, and VVVVEVE
        position = $urandom_range(0, TAG_POSITIONS - 2);
        index = pool_pick();
        entry = intent[index];
        symbols = vlan_tags(position);
        symbols.push_back(SYMBOL_ETAG);
        symbols = {symbols, vlan_tags(TAG_POSITIONS - position)};
        plan_frame(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress), frame_length(),
                                    entry[42:27]), REASON_TOO_DEEP);
        plan_frame(p, frame_item_of(build_header(too_deep_stack(0), entry[62:43], 2'd0, plain_ethertype(), ingress),
                                    frame_length(), entry[42:27]), REASON_TOO_DEEP);
        plan_frame(p, frame_item_of(build_header(too_deep_stack(2), entry[62:43], 2'd0, plain_ethertype(), ingress),
                                    frame_length(), entry[42:27]), REASON_TOO_DEEP);

        // second E-tag
        for (int choice = 0; choice < 5; choice++)
          plan_frame(p, frame_item_of(build_header(second_etag_stack(choice), entry[62:43], 2'd0, plain_ethertype(), ingress),
                                      frame_length(), entry[42:27]), REASON_SECOND_ETAG);

        // context not valid, written so or never written
        index = invalid_pool.size() > 0 ? invalid_pool[$urandom_range(0, invalid_pool.size() - 1)] : unused_index();
        plan_frame(p, ingress_frame(index, $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1), ingress), REASON_NOT_VALID);
        plan_frame(p, ingress_frame(unused_index(), $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), REASON_NOT_VALID);

        // the Ingress_E-CID alone, then with GRP, E-CID and port mismatches, each counted once
        index = pool_pick();
        position = $urandom_range(0, TAG_POSITIONS - 2);
        plan_frame(p, ingress_frame(index, position, $urandom_range(0, 1), ingress), ingress != 20'd0 ? REASON_CHECK : 0);
        plan_frame(p, ingress_frame(index, position, 0, ingress, 2'($urandom_range(1, 3))), REASON_CHECK);
        entry = intent[index];
        ecid = entry[62:43] ^ (20'd1 << $urandom_range(9, 19));
        symbols = vlan_tags(position);
        symbols.push_back(SYMBOL_ETAG);
        plan_frame(p, frame_item_of(build_header(symbols, ecid, 2'd0, plain_ethertype(), ingress), frame_length(),
                                    entry[42:27]), REASON_CHECK);
        port = entry[42:27] ^ (16'd1 << $urandom_range(0, 15));
        plan_frame(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress), frame_length(),
                                    port), REASON_CHECK);

        // untagged frames with the bytes of a first E-tag's fields set are forwarded
        symbols = vlan_tags(variant < 3 ? variant : TAG_POSITIONS);
        item = frame_item_of(build_header(symbols, 20'd0, 2'd0, plain_ethertype()), frame_length(), foreign_port());
        item.data = set_byte(item.data, 14 + 4 * symbols.size(), 8'h0F);
        item.data = set_byte(item.data, 15 + 4 * symbols.size(), 8'hFF);
        item.data = set_byte(item.data, 18 + 4 * symbols.size(), 8'hFF);
        plan_frame(p, item, 0);

        // configuration from another port, which has no E-tag
        c = make_command(TABLE_STATUS, OP_READ, 0, 0, 64'd0);
        c.tag = 8'($urandom());
        plan_frame(p, frame_item_of(build_config(c), 16'd64, foreign_port()), REASON_FOREIGN_CONFIG);
      end
    wait_quiet();
    check_drop_counts("reasons");
  endtask

  // one accepted (A, B) or failed (X, Y) frame on context a or b, G with GRP set too, . an idle slot
  function automatic void forward_step(int p, byte symbol);
    pipe_item item;
    int which;
    bit pass;
    which = symbol == "B" || symbol == "Y";
    pass = symbol == "A" || symbol == "B";
    if (symbol == ".") begin
      directed[p].push_back(idle_item());
      return;
    end
    item = ingress_frame(forward_index[which], $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1),
                         pass ? 20'd0 : nonzero_ingress($urandom_range(0, 2)), symbol == "G" ? 2'd1 : 2'd0);
    item.len = pass ? 16'($urandom_range(60, 1518)) : 16'($urandom_range(9000, 16000));
    if (pass)
      forward_count[p][which] = counter_add(forward_count[p][which], item.len);
    plan_frame(p, item, pass ? 0 : REASON_CHECK);
  endfunction

  task automatic ingress_forwarding();
    string patterns [$];
    string pattern;
    logic [63:0] preset;
    command_item reads [PIPES][2];
    patterns = '{"AXA", "AXXA", "XAXAX", "ABXA", "AXBA", "AGA", "AX.A", "AXAA", "AYA", "BXYB", "AXA.XA", "AXAXAXA"};
    forward_index[0] = pool_pick();
    forward_index[1] = pool_pick_other(forward_index[0]);
    for (int p = 0; p < PIPES; p++)
      for (int which = 0; which < 2; which++) begin
        preset = {28'($urandom_range(0, 1000)), 36'($urandom())};
        forward_count[p][which] = preset;
        enqueue(make_command(TABLE_COUNTER, OP_WRITE, p, forward_index[which], preset));
      end
    wait_quiet();

    for (int p = 0; p < PIPES; p++) begin
      patterns.shuffle();
      foreach (patterns[k]) begin
        pattern = patterns[k];
        for (int i = 0; i < pattern.len(); i++)
          forward_step(p, pattern[i]);
        repeat ($urandom_range(0, 3))
          directed[p].push_back(idle_item());
      end
    end
    wait_quiet();

    for (int p = 0; p < PIPES; p++)
      for (int which = 0; which < 2; which++) begin
        reads[p][which] = make_command(TABLE_COUNTER, OP_READ, p, forward_index[which], 64'd0);
        enqueue(reads[p][which]);
      end
    wait_quiet();
    for (int p = 0; p < PIPES; p++)
      for (int which = 0; which < 2; which++) begin
        if (reads[p][which].response !== forward_count[p][which])
          fail($sformatf("forwarding: pipe %0d counter %0d reads %h, the accepted frames make %h", p, forward_index[which],
                         reads[p][which].response, forward_count[p][which]));
        $display("forwarding: pipe %0d counter %0d reads %h", p, forward_index[which], reads[p][which].response);
      end
    check_drop_counts("forwarding");
  endtask

  // full load, rich in failed checks
  task automatic ingress_traffic();
    mix_weights = '{4, 4, 40, 6, 30, 4, 4, 4, 2, 2};
    start_traffic(1000, 1500);
    wait_quiet();
    default_mix();
  endtask

  task automatic test_ingress_ecid();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "all";
    if (!(part inside {"all", "positions", "reasons", "forwarding", "traffic"})) begin
      fail($sformatf("unknown part %s", part));
      return;
    end
    // release 1.1's rule: every context keeps bit 15 of its flags clear, so a nonzero Ingress_E-CID fails
    exempt_flag = 0;
    power_up(20.0);
    configure(8, 24, 8);
    clear_drop_counts();
    if (part == "all" || part == "positions")
      ingress_positions();
    if (part == "all" || part == "reasons")
      ingress_with_reasons();
    if (part == "all" || part == "forwarding")
      ingress_forwarding();
    if (part == "all" || part == "traffic")
      ingress_traffic();
    read_counters(24);
  endtask

  // Ingress_E-CID exemption by bit 15 of the context's flags (release 1.3)

  localparam int EXEMPT_BEFORE = 3;
  localparam int EXEMPT_AFTER = 3;

  // contexts of the run: exempt_index[b] has bit 15 set and strict_index[b] has it clear, both valid and in
  // bank b; exempt_index[b] shares its bank address with strict_index[1-b]. idle_index[b] is not valid with
  // bit 15 set.
  int exempt_index [2];
  int strict_index [2];
  int idle_index [2];
  int tracked [$];
  logic [63:0] exempt_count [PIPES][int];

  // a bank address whose entries are free in both banks
  function automatic int free_address();
    int address;
    for (int attempt = 0; attempt < 200; attempt++) begin
      address = $urandom_range(0, CONTEXTS / 2 - 1);
      if (intent[address] == 64'd0 && intent[address + CONTEXTS / 2] == 64'd0 &&
          !write_pending(TABLE_CONTEXT, address) && !write_pending(TABLE_CONTEXT, address + CONTEXTS / 2))
        return address;
    end
    fail("no free context address for the exemption run");
    return 0;
  endfunction

  function automatic logic [63:0] exempt_entry(int index, bit valid, logic [15:0] flags);
    logic [63:0] entry;
    entry = random_context(index, valid);
    entry[15:0] = flags;
    return entry;
  endfunction

  function automatic void write_context(int index, logic [63:0] entry);
    command_item c;
    c = make_command(TABLE_CONTEXT, OP_WRITE, $urandom_range(0, 3), index, entry);
    note_intent(c);
    enqueue(c);
  endfunction

  // a frame whose first E-tag, at the position given, carries the entry's E-CID and is sent from its port
  function automatic pipe_item entry_frame(logic [63:0] entry, int position, bit vlan_after, logic [19:0] ingress,
                                           logic [1:0] grp = 2'd0);
    symbols_t symbols;
    symbols = vlan_tags(position);
    symbols.push_back(SYMBOL_ETAG);
    if (vlan_after)
      symbols.push_back(SYMBOL_VLAN);
    return frame_item_of(build_header(symbols, entry[62:43], grp, plain_ethertype(), ingress), frame_length(), entry[42:27]);
  endfunction

  // The reason is the one that the specification gives the frame against the entry; the model must agree.
  // A frame accepted on a tracked context counts in its counter. A slot of -1 queues the frame.
  function automatic void plan_exempt(int p, pipe_item item, logic [63:0] entry, int reason, int slot = -1);
    parse_t r;
    int got;
    r = parse_header(item.data, item.len, item.port);
    got = final_reason(r, item.port, r.etagged ? entry : 64'd0);
    if (got != reason)
      fail($sformatf("exemption: frame built for reason %0d has reason %0d in the model (ingress E-CID %h, flags %h)",
                     reason, got, r.ingress_ecid, entry[15:0]));
    planned[p][reason]++;
    if (reason == 0 && r.etagged && exempt_count[p].exists(r.index))
      exempt_count[p][r.index] = counter_add(exempt_count[p][r.index], item.len);
    if (slot >= 0)
      schedule(p, slot, item);
    else
      directed[p].push_back(item);
  endfunction

  // counters of the contexts given, preset in every pipe, then counted by plan_exempt
  task automatic track_counters(int indices [$]);
    logic [63:0] preset;
    tracked = indices;
    for (int p = 0; p < PIPES; p++)
      foreach (indices[k]) begin
        preset = {28'($urandom_range(0, 1000)), 36'($urandom())};
        exempt_count[p][indices[k]] = preset;
        enqueue(make_command(TABLE_COUNTER, OP_WRITE, p, indices[k], preset));
      end
    wait_quiet();
  endtask

  // tracked counters against the accepted frames, then drop counters against the planned reasons
  task automatic check_exempt_counts(string section);
    command_item reads [PIPES][$];
    for (int p = 0; p < PIPES; p++)
      foreach (tracked[k]) begin
        reads[p].push_back(make_command(TABLE_COUNTER, OP_READ, p, tracked[k], 64'd0));
        enqueue(reads[p][k]);
      end
    wait_quiet();
    for (int p = 0; p < PIPES; p++)
      foreach (tracked[k])
        if (reads[p][k].response !== exempt_count[p][tracked[k]])
          fail($sformatf("%s: pipe %0d counter %0d reads %h, the accepted frames make %h", section, p, tracked[k],
                         reads[p][k].response, exempt_count[p][tracked[k]]));
    for (int p = 0; p < PIPES; p++)
      exempt_count[p].delete();
    tracked.delete();
    check_drop_counts(section);
  endtask

  task automatic exempt_contexts();
    int a;
    int b;
    logic [15:0] flags;
    a = free_address();
    exempt_index[0] = a;
    strict_index[1] = a + CONTEXTS / 2;
    write_context(exempt_index[0], exempt_entry(exempt_index[0], 1, 16'($urandom()) | 16'h8000));
    write_context(strict_index[1], exempt_entry(strict_index[1], 1, 16'h7FFF));
    wait_commands();
    b = free_address();
    exempt_index[1] = b + CONTEXTS / 2;
    strict_index[0] = b;
    write_context(exempt_index[1], exempt_entry(exempt_index[1], 1, 16'($urandom()) | 16'h8000));
    write_context(strict_index[0], exempt_entry(strict_index[0], 1, 16'($urandom()) & 16'h7FFF));
    wait_commands();
    a = free_address();
    idle_index[0] = a;
    idle_index[1] = a + CONTEXTS / 2;
    for (int k = 0; k < 2; k++)
      write_context(idle_index[k], exempt_entry(idle_index[k], 0, 16'($urandom()) | 16'h8000));
    wait_commands();
    for (int k = 0; k < 2; k++)
      $display("exemption: bank %0d contexts %0d (bit 15 set, flags %h), %0d (clear, flags %h), %0d (not valid, set)", k,
               exempt_index[k], intent[exempt_index[k]][15:0], strict_index[k], intent[strict_index[k]][15:0], idle_index[k]);
  endtask

  // a nonzero Ingress_E-CID at every accepted position, on the contexts of both banks with the bit set and clear
  task automatic exempt_banks();
    logic [19:0] values [$];
    int indices [$];
    int order [4];
    int index;
    values.push_back(20'd0);
    for (int bit_number = 0; bit_number < 20; bit_number++)
      values.push_back(20'd1 << bit_number);
    for (int choice = 0; choice < 3; choice++)
      values.push_back(nonzero_ingress(choice));
    values.push_back(20'hF_FFFF);
    indices = '{exempt_index[0], exempt_index[1], strict_index[0], strict_index[1]};
    track_counters(indices);
    order = '{0, 1, 2, 3};
    for (int p = 0; p < PIPES; p++)
      for (int position = 0; position <= TAG_POSITIONS - 2; position++)
        foreach (values[v]) begin
          order.shuffle();
          foreach (order[k]) begin
            index = indices[order[k]];
            plan_exempt(p, entry_frame(intent[index], position, $urandom_range(0, 1), values[v]), intent[index],
                        values[v] != 20'd0 && !intent[index][15] ? REASON_CHECK : 0);
          end
        end
    wait_quiet();
    check_exempt_counts("banks");
  endtask

  // with bit 15 set every other rule still fails the frame, and the parser's reasons come first
  task automatic exempt_other_rules();
    logic [63:0] entry;
    logic [19:0] ingress;
    logic [19:0] ecid;
    logic [15:0] port;
    symbols_t symbols;
    pipe_item item;
    int position;
    int indices [$];
    indices = '{exempt_index[0], exempt_index[1]};
    track_counters(indices);
    for (int p = 0; p < PIPES; p++)
      for (int b = 0; b < 2; b++)
        for (int variant = 0; variant < 4; variant++) begin
          ingress = variant < 3 ? nonzero_ingress(variant) : 20'd0;
          entry = intent[exempt_index[b]];
          position = $urandom_range(0, TAG_POSITIONS - 2);

          // accepted, then GRP, E-CID and port each wrong
          plan_exempt(p, entry_frame(entry, position, $urandom_range(0, 1), ingress), entry, 0);
          for (logic [1:0] grp = 2'd1; grp != 2'd0; grp++)
            plan_exempt(p, entry_frame(entry, position, $urandom_range(0, 1), ingress, grp), entry, REASON_CHECK);
          symbols = vlan_tags(position);
          symbols.push_back(SYMBOL_ETAG);
          repeat (2) begin
            ecid = entry[62:43] ^ (20'd1 << $urandom_range(9, 19));
            plan_exempt(p, frame_item_of(build_header(symbols, ecid, 2'd0, plain_ethertype(), ingress), frame_length(),
                                         entry[42:27]), entry, REASON_CHECK);
            port = entry[42:27] ^ (16'd1 << $urandom_range(0, 15));
            plan_exempt(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress),
                                         frame_length(), port), entry, REASON_CHECK);
          end

          // a context that is not valid, with its fields matching, with GRP set, and with another port
          entry = intent[idle_index[b]];
          plan_exempt(p, entry_frame(entry, position, $urandom_range(0, 1), ingress), entry, REASON_NOT_VALID);
          plan_exempt(p, entry_frame(entry, position, 0, ingress, 2'($urandom_range(1, 3))), entry, REASON_NOT_VALID);
          item = entry_frame(entry, position, 0, ingress);
          item.port = item.port ^ 16'h0001;
          plan_exempt(p, item, entry, REASON_NOT_VALID);

          // parser reasons on an exempt context
          entry = intent[exempt_index[b]];
          item = entry_frame(entry, position, $urandom_range(0, 1), ingress);
          item.len = 16'($urandom_range(0, parse_header(item.data, 16'd1500, item.port).stack_end + 1));
          plan_exempt(p, item, entry, REASON_MALFORMED);
          symbols = vlan_tags(position);
          symbols.push_back(SYMBOL_ETAG);
          symbols = {symbols, vlan_tags(TAG_POSITIONS - position)};
          plan_exempt(p, frame_item_of(build_header(symbols, entry[62:43], 2'd0, plain_ethertype(), ingress), frame_length(),
                                       entry[42:27]), entry, REASON_TOO_DEEP);
          plan_exempt(p, frame_item_of(build_header(too_deep_stack(0), entry[62:43], 2'd0, plain_ethertype(), ingress),
                                       frame_length(), entry[42:27]), entry, REASON_TOO_DEEP);
          plan_exempt(p, frame_item_of(build_header(second_etag_stack(variant), entry[62:43], 2'd0, plain_ethertype(), ingress),
                                       frame_length(), entry[42:27]), entry, REASON_SECOND_ETAG);
        end
    wait_quiet();
    check_exempt_counts("other rules");
  endtask

  // a looped-back frame (Ingress_E-CID 0x00042) on a context whose flags are 0x0000, then 0x8000, then 0x0000
  task automatic exempt_loopback();
    int address;
    int indices [$];
    logic [63:0] entry [2];
    logic [15:0] flags;
    address = free_address();
    indices = '{address, address + CONTEXTS / 2};
    for (int step = 0; step < 3; step++) begin
      flags = step == 1 ? 16'h8000 : 16'h0000;
      for (int b = 0; b < 2; b++) begin
        entry[b] = step == 0 ? exempt_entry(indices[b], 1, flags) : {intent[indices[b]][63:16], flags};
        write_context(indices[b], entry[b]);
      end
      wait_commands();
      track_counters(indices);
      for (int p = 0; p < PIPES; p++)
        for (int b = 0; b < 2; b++)
          for (int position = 0; position <= TAG_POSITIONS - 2; position++) begin
            plan_exempt(p, entry_frame(entry[b], position, $urandom_range(0, 1), 20'h0_0042), entry[b],
                        flags[15] ? 0 : REASON_CHECK);
            plan_exempt(p, entry_frame(entry[b], position, 0, 20'd0), entry[b], 0);
          end
      wait_quiet();
      check_exempt_counts($sformatf("loopback, flags %h", flags));
    end
  endtask

  // A context write that sets or clears bit 15 while frames of that context fill every pipe: each pipe is kept
  // busy so that the token takes the one free slot, frames in earlier slots see the old entry and frames in later
  // slots the new one. After the response every pipe uses the new entry.
  task automatic exempt_write_in_flight(int index, bit set, int filler);
    int q;
    int s0;
    int gap;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [19:0] ingress;
    logic [19:0] pattern [$];
    int indices [$];
    command_item c;
    old_entry = intent[index];
    new_entry = old_entry;
    new_entry[15] = set;
    if (old_entry[15] == set)
      fail($sformatf("write in flight: context %0d already has bit 15 at %0d", index, set));
    indices = '{index, filler};
    track_counters(indices);
    q = $urandom_range(0, PIPES - 1);
    c = make_command(TABLE_CONTEXT, OP_WRITE, $urandom_range(0, 3), index, new_entry);
    s0 = edge_count + 4;
    schedule(q, s0, command_item_of(c));
    for (int p = 0; p < PIPES; p++) begin
      gap = s0 + 41 + 2 * p;
      pattern = '{nonzero_ingress($urandom_range(0, 2)), 20'd0, nonzero_ingress($urandom_range(0, 2))};
      for (int s = s0 + (p == q ? 1 : 0); s < gap - EXEMPT_BEFORE; s++)
        plan_exempt(p, entry_frame(intent[filler], $urandom_range(0, TAG_POSITIONS - 2), 0, 20'd0), intent[filler], 0, s);
      for (int k = 0; k < EXEMPT_BEFORE; k++) begin
        ingress = pattern[k % pattern.size()];
        plan_exempt(p, entry_frame(old_entry, $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), old_entry,
                    ingress != 20'd0 && !old_entry[15] ? REASON_CHECK : 0, gap - EXEMPT_BEFORE + k);
      end
      schedule(p, gap, idle_item());
      for (int k = 0; k < EXEMPT_AFTER; k++) begin
        ingress = pattern[k % pattern.size()];
        plan_exempt(p, entry_frame(new_entry, $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), new_entry,
                    ingress != 20'd0 && !new_entry[15] ? REASON_CHECK : 0, gap + 1 + k);
      end
      for (int k = 0; k < 4; k++)
        plan_exempt(p, entry_frame(intent[filler], 0, 0, 20'd0), intent[filler], 0, gap + 1 + EXEMPT_AFTER + k);
    end
    wait_quiet();
    if (intent[index] !== new_entry)
      fail($sformatf("write in flight: context %0d was not written as planned", index));
    for (int p = 0; p < PIPES; p++)
      for (int k = 0; k < 2; k++)
        plan_exempt(p, entry_frame(new_entry, $urandom_range(0, TAG_POSITIONS - 2), 0, nonzero_ingress(k)), new_entry,
                    set ? 0 : REASON_CHECK);
    wait_quiet();
    check_exempt_counts($sformatf("bit 15 %s in flight on context %0d", set ? "set" : "cleared", index));
  endtask

  // counts from the counter bypass: accepted frames with a nonzero Ingress_E-CID back to back, and frames that
  // fail between them, among them the context at the same address in the other bank with bit 15 clear
  // E exempt with the Ingress_E-CID set, A exempt with it zero, G exempt with GRP set, S and T the other bank's
  // strict context with the Ingress_E-CID set and zero, . an idle slot
  function automatic void exempt_step(int p, int bank, byte symbol);
    pipe_item item;
    logic [63:0] entry;
    logic [19:0] ingress;
    bit pass;
    if (symbol == ".") begin
      directed[p].push_back(idle_item());
      return;
    end
    entry = symbol == "S" || symbol == "T" ? intent[strict_index[1 - bank]] : intent[exempt_index[bank]];
    ingress = symbol == "A" || symbol == "T" ? 20'd0 : nonzero_ingress($urandom_range(0, 2));
    pass = symbol inside {"E", "A", "T"};
    item = entry_frame(entry, $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1), ingress,
                       symbol == "G" ? 2'($urandom_range(1, 3)) : 2'd0);
    item.len = pass ? 16'($urandom_range(60, 1518)) : 16'($urandom_range(9000, 16000));
    plan_exempt(p, item, entry, pass ? 0 : REASON_CHECK);
  endfunction

  task automatic exempt_forwarding();
    string patterns [$];
    string pattern;
    int indices [$];
    patterns = '{"EE", "EEE", "EAE", "ESE", "EGE", "E.E", "ESSE", "ETE", "TET", "EE.E", "SES", "EGGE", "ETSE", "AEEA"};
    indices = '{exempt_index[0], exempt_index[1], strict_index[0], strict_index[1]};
    track_counters(indices);
    for (int p = 0; p < PIPES; p++)
      for (int bank = 0; bank < 2; bank++) begin
        patterns.shuffle();
        foreach (patterns[k]) begin
          pattern = patterns[k];
          for (int i = 0; i < pattern.len(); i++)
            exempt_step(p, bank, pattern[i]);
          repeat ($urandom_range(0, 2))
            directed[p].push_back(idle_item());
        end
      end
    wait_quiet();
    check_exempt_counts("forwarding");
  endtask

  // The first frames after a core reset find every entry 0, so not valid and with bit 15 clear; the contexts
  // written again then permit the Ingress_E-CID as before.
  task automatic exempt_after_reset();
    int indices [$];
    logic [63:0] saved [$];
    int accept;
    int index;
    logic [19:0] ingress;
    pipe_item item;
    indices = '{exempt_index[0], exempt_index[1], strict_index[0], strict_index[1], idle_index[0], idle_index[1]};
    foreach (indices[k])
      saved.push_back(intent[indices[k]]);
    stop_traffic();
    wait_quiet();
    pulse_reset(1, 0, 20.0);
    // every drop counter and counter is 0 after the reset
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < 8; r++)
        planned[p][r] = 0;
      foreach (indices[k])
        exempt_count[p][indices[k]] = 64'd0;
    end
    tracked = indices;
    accept = core_accept_edge;
    wait_edge(accept - 8);
    for (int p = 0; p < PIPES; p++)
      for (int k = 0; k < 8; k++) begin
        ingress = k < 6 ? nonzero_ingress(k % 3) : 20'd0;
        item = entry_frame(saved[k % saved.size()], $urandom_range(0, TAG_POSITIONS - 2), $urandom_range(0, 1), ingress);
        plan_exempt(p, item, 64'd0, REASON_NOT_VALID, accept + k);
      end
    wait_quiet();
    for (int p = 0; p < PIPES; p++)
      foreach (indices[k])
        enqueue(make_command(TABLE_CONTEXT, OP_READ, p, indices[k], 64'd0));
    wait_quiet();
    check_exempt_counts("first frames after a core reset");

    foreach (indices[k])
      write_context(indices[k], saved[k]);
    wait_commands();
    track_counters(indices);
    for (int p = 0; p < PIPES; p++)
      foreach (indices[k]) begin
        ingress = nonzero_ingress($urandom_range(0, 2));
        plan_exempt(p, entry_frame(saved[k], $urandom_range(0, TAG_POSITIONS - 2), 0, ingress), saved[k],
                    !saved[k][63] ? REASON_NOT_VALID : saved[k][15] ? 0 : REASON_CHECK);
      end
    wait_quiet();
    check_exempt_counts("written again after a core reset");
  endtask

  // full load with the exemption set on about half of the contexts
  task automatic exempt_traffic();
    mix_weights = '{4, 4, 40, 6, 30, 4, 4, 4, 2, 2};
    start_traffic(1000, 600);
    wait_quiet();
    default_mix();
    clear_drop_counts();
  endtask

  task automatic test_ecid_exempt();
    power_up(20.0);
    configure(8, 16, 4);
    exempt_contexts();
    clear_drop_counts();
    exempt_banks();
    exempt_other_rules();
    exempt_loopback();
    exempt_write_in_flight(strict_index[0], 1, exempt_index[1]);
    exempt_write_in_flight(strict_index[0], 0, exempt_index[1]);
    exempt_write_in_flight(exempt_index[1], 0, strict_index[0]);
    exempt_write_in_flight(exempt_index[1], 1, strict_index[0]);
    exempt_write_in_flight(exempt_index[0], 0, strict_index[1]);
    exempt_write_in_flight(exempt_index[0], 1, strict_index[1]);
    exempt_forwarding();
    exempt_traffic();
    exempt_after_reset();
    read_counters(8);
  endtask

  // run

  bit started = 0;
  bit known_test;
  string test_names [12] = '{"workload", "counters", "parser", "config", "fifo", "reset_traffic", "reset_min", "reset_cdc", "random",
                              "drop_count", "ingress_ecid", "ecid_exempt"};

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9411;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));

    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    cpu_half_ps = 2000;
    cpu_phase_ps = $urandom_range(1, 3999);
    $display("test %s seed %0d clk_core %0d ps clk_cpu %0d ps", test_name, seed, core_high_ps + core_low_ps, 2 * cpu_half_ps);

    model = new();
    errors = 0;
    wait_kind = 0;
    wait_met = 0;
    wait_count = 0;
    edge_count = 0;
    cpu_edge = 0;
    core_rise_time = core_low_ps * 1ps - (core_high_ps + core_low_ps) * 1ps;
    cpu_rise_time = cpu_phase_ps * 1ps - 2 * cpu_half_ps * 1ps;
    tready_pulse = 0;
    core_checking = 0;
    cpu_checking = 0;
    core_in_reset = 1;
    cpu_in_reset = 1;
    core_episode_start = 1;
    core_accept_edge = 32'h7fff_ffff;
    cpu_assert_edge = 1;
    cpu_release_edge = 0;
    cpu_ready_edge = 32'h7fff_ffff;
    core_resets = 0;
    cpu_resets = 0;
    max_outstanding = 2;
    next_tag = $urandom_range(0, 255);
    cpu_background = 0;
    quiet_inputs = 0;
    tready_mode = 0;
    tready_permille = 1000;
    tready_value = 1'b1;
    rx_have_head = 0;
    rx_head = '0;
    rx_head_presented = 0;
    present_edge = 0;
    last_valid = 0;
    last_ready = 0;
    last_data = '0;
    last_tlast = 1'b0;
    lost_headers = 0;
    lost_descriptors = 0;
    max_header_latency = 0;
    max_descriptor_latency = 0;
    measure_from = 0;
    measure_to = 0;
    responses_checked = 0;
    commands_sent = 0;
    requests_dropped = 0;
    held_responses = 0;
    window_open = 0;
    cpu_quiet_edge = 0;
    idle_cycles = 0;
    windows_checked = 0;
    bulk = 0;
    sram_activity::core_fall = 0.0;
    sram_activity::core_low = core_low_ps / 1000.0;
    for (int p = 0; p < PIPES; p++) begin
      last_header_edge[p] = 0;
      background_load[p] = 0;
      background_from[p] = 0;
      background_until[p] = 0;
      header_epoch[p] = 0;
      descriptor_epoch[p] = 0;
      header_total[p] = 0;
      descriptor_total[p] = 0;
      header_held[p] = 0;
      measured[p] = 0;
      ingress_set[p] = 0;
      ingress_checked[p] = 0;
    end
    for (int i = 0; i < CONTEXTS; i++)
      intent[i] = '0;
    default_mix();
    default_commands();
    bench_ready = 1'b1;

    case (test_name)
      "workload": watchdog_ns = 40000;
      "reset_cdc": watchdog_ns = 200000;
      "drop_count": watchdog_ns = 20000000;
      default: watchdog_ns = 120000;
    endcase

    fork
      run_core_clock();
      run_cpu_clock();
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    known_test = 0;
    foreach (test_names[k])
      known_test |= test_name == test_names[k];
    if (!known_test) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // a process per test keeps the compiled code of each test apart, which keeps the build short
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "counters") begin
      test_counters();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "parser") begin
      test_parser();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fifo") begin
      test_fifo();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_traffic") begin
      test_reset_traffic();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_cdc") begin
      test_reset_cdc();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "drop_count") begin
      test_drop_count();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ingress_ecid") begin
      test_ingress_ecid();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecid_exempt") begin
      test_ecid_exempt();
      finish_run();
    end
  end

  task automatic finish_run();
    cpu_background = 0;
    stop_traffic();
    tready_mode = 0;
    wait_quiet();
    cycles(20);
    for (int p = 0; p < PIPES; p++) begin
      $display("pipe %0d: %0d hdr_out beats, %0d desc_out beats in all, %0d and %0d since the last core reset",
               p, header_total[p], descriptor_total[p], header_epoch[p], descriptor_epoch[p]);
      if (header_epoch[p] != descriptor_epoch[p])
        fail($sformatf("pipe %0d: %0d hdr_out beats but %0d desc_out beats", p, header_epoch[p], descriptor_epoch[p]));
    end
    for (int p = 0; p < PIPES; p++)
      $display("pipe %0d: %0d frames accepted, dropped for reasons 1 to 6: %0d %0d %0d %0d %0d %0d", p, model.accepted[p],
               model.dropped[p][1], model.dropped[p][2], model.dropped[p][3], model.dropped[p][4], model.dropped[p][5],
               model.dropped[p][6]);
    for (int p = 0; p < PIPES; p++)
      $display("pipe %0d: %0d E-tagged frames with the Ingress_E-CID set, %0d of them without a parser reason", p,
               ingress_set[p], ingress_checked[p]);
    foreach (live[k])
      fail($sformatf("%s never answered", live[k].name()));
    $display("%0d commands, %0d responses checked, %0d requests dropped, %0d held responses after resets, %0d reads not predictable",
             commands_sent, responses_checked, requests_dropped, held_responses, model.unchecked);
    $display("%0d core resets, %0d CPU resets, %0d headers and %0d descriptors cut by resets",
             core_resets, cpu_resets, lost_headers, lost_descriptors);
    $display("SRAM activity: %0d idle pipe cycles and %0d windows between quiet points checked", idle_cycles, windows_checked);
    if (idle_cycles == 0)
      fail("no idle cycle was checked for SRAM activity");
    $display("FIGURE cycles %0d", edge_count);
    $display("FIGURE hdr_latency_cycles %0d", max_header_latency);
    $display("FIGURE desc_latency_cycles %0d", max_descriptor_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

endmodule
