package eic_model_pkg;

  localparam int PIPES = 4;
  localparam int TAG_POSITIONS = 6;
  localparam logic [15:0] CPU_PORT = 16'hFFFF;
  localparam int CONTEXTS = 512;
  localparam int ATTRIBUTES = 2048;
  localparam int SLOT_RING = 65536;

  localparam int TABLE_CONTEXT = 0;
  localparam int TABLE_ATTRIBUTE = 1;
  localparam int TABLE_COUNTER = 2;
  localparam int TABLE_DROP = 3;
  localparam int TABLE_STATUS = 4;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CLEAR = 2;

  localparam int REASON_MALFORMED = 1;
  localparam int REASON_TOO_DEEP = 2;
  localparam int REASON_SECOND_ETAG = 3;
  localparam int REASON_NOT_VALID = 4;
  localparam int REASON_CHECK = 5;
  localparam int REASON_FOREIGN_CONFIG = 6;
  localparam int REASON_REQUEST = 7;

  typedef logic [511:0] beat_t;

  typedef struct {
    int depth;
    int stack_end;
    int first_etag;
    bit second_etag;
    bit etagged;
    bit config_packet;
    bit request;
    int reason;
    int etag_offset;
    logic [19:0] ecid;
    logic [19:0] ingress_ecid;
    logic [1:0] grp;
    logic [2:0] pcp;
    logic dei;
    int index;
  } parse_t;

  // header parsing, with functions out of line so that the compiled bench stays small

  function automatic logic [7:0] get_byte(beat_t data, int i);
    /*verilator no_inline_task*/
    return data[8*i +: 8];
  endfunction

  function automatic parse_t parse_header(beat_t data, logic [15:0] len, logic [15:0] port,
                                          int positions = TAG_POSITIONS);
    /*verilator no_inline_task*/
    parse_t r;
    int offset;
    logic [15:0] tpid;
    logic [7:0] fields;
    r.depth = 0;
    r.first_etag = -1;
    r.second_etag = 0;
    r.etagged = 0;
    r.config_packet = 0;
    r.request = 0;
    r.reason = 0;
    r.etag_offset = 0;
    r.ecid = '0;
    r.ingress_ecid = '0;
    r.grp = '0;
    r.pcp = '0;
    r.dei = 1'b0;
    r.index = 0;
    offset = 12;
    tpid = '0;
    for (int position = 0; position <= positions; position++) begin
      tpid = {get_byte(data, offset), get_byte(data, offset + 1)};
      if (tpid == 16'h8100 || tpid == 16'h88A8) begin
        r.depth++;
        offset += 4;
      end else if (tpid == 16'h893F) begin
        if (r.first_etag < 0)
          r.first_etag = position;
        else if (position <= positions - 1)
          r.second_etag = 1;
        r.depth++;
        offset += 8;
      end else begin
        break;
      end
    end
    r.stack_end = offset;
    r.config_packet = r.depth == 0 && tpid == 16'h88B5;

    if (r.stack_end + 2 > int'(len) || (r.config_packet && len < 16'd28))
      r.reason = REASON_MALFORMED;
    else if (r.depth == positions + 1 || r.first_etag == positions - 1)
      r.reason = REASON_TOO_DEEP;
    else if (r.second_etag)
      r.reason = REASON_SECOND_ETAG;
    else if (r.config_packet && port != CPU_PORT)
      r.reason = REASON_FOREIGN_CONFIG;

    r.etagged = r.first_etag >= 0 && r.first_etag <= positions - 2;
    r.request = r.config_packet && r.reason == 0;

    if (r.etagged) begin
      r.etag_offset = 12 + 4 * r.first_etag;
      fields = get_byte(data, r.etag_offset + 2);
      r.pcp = fields[7:5];
      r.dei = fields[4];
      r.ingress_ecid = {get_byte(data, r.etag_offset + 6), fields[3:0], get_byte(data, r.etag_offset + 3)};
      fields = get_byte(data, r.etag_offset + 4);
      r.grp = fields[5:4];
      r.ecid = {get_byte(data, r.etag_offset + 7), fields[3:0], get_byte(data, r.etag_offset + 5)};
      r.index = int'({fields[0], get_byte(data, r.etag_offset + 5)});
    end
    return r;
  endfunction

  function automatic bit tag_removed(parse_t r);
    /*verilator no_inline_task*/
    return r.etagged && r.reason != REASON_MALFORMED;
  endfunction

  function automatic beat_t realign_header(beat_t data, parse_t r);
    /*verilator no_inline_task*/
    beat_t result;
    result = data;
    if (tag_removed(r)) begin
      for (int i = r.etag_offset; i < 64; i++)
        result[8*i +: 8] = i < 56 ? data[8*(i+8) +: 8] : 8'h00;
    end
    return result;
  endfunction

  // ingress check and descriptors

  // flag bit of a context entry that permits a nonzero Ingress_E-CID (from release 1.3)
  localparam int FLAG_ECID_EXEMPT = 15;

  function automatic bit ingress_exempt(logic [63:0] entry);
    /*verilator no_inline_task*/
    return entry[FLAG_ECID_EXEMPT] === 1'b1;
  endfunction

  // A nonzero Ingress_E-CID fails the check (release 1.1) unless the entry's flag bit 15 permits it
  // (release 1.3); every other rule stands whatever the bit.
  function automatic int final_reason(parse_t r, logic [15:0] port, logic [63:0] entry);
    /*verilator no_inline_task*/
    if (r.reason != 0)
      return r.reason;
    if (!r.etagged)
      return 0;
    if (!entry[63])
      return REASON_NOT_VALID;
    if (r.grp != 2'd0 || (r.ingress_ecid != 20'd0 && !ingress_exempt(entry)) || r.ecid != entry[62:43] ||
        port != entry[42:27])
      return REASON_CHECK;
    return 0;
  endfunction

  function automatic logic [95:0] frame_descriptor(parse_t r, logic [15:0] len, logic [15:0] port,
                                                   int reason, logic [63:0] entry);
    /*verilator no_inline_task*/
    logic [95:0] word;
    word = '0;
    word[95] = reason != 0;
    word[94:92] = 3'(reason);
    word[63:61] = 3'(r.depth);
    word[31:16] = tag_removed(r) ? len - 16'd8 : len;
    word[15:0] = port;
    if (r.etagged) begin
      word[91] = 1'b1;
      word[90:88] = 3'(r.first_etag);
      word[87:85] = r.pcp;
      word[84] = r.dei;
      word[83:64] = r.ecid;
      word[60:59] = r.grp;
      word[58:48] = entry[26:16];
      word[47:32] = entry[15:0];
    end
    return word;
  endfunction

  function automatic logic [134:0] request_descriptor();
    /*verilator no_inline_task*/
    logic [134:0] word;
    word = '0;
    word[95] = 1'b1;
    word[94:92] = 3'(REASON_REQUEST);
    return word;
  endfunction

  function automatic string describe_descriptor(logic [134:0] expected, logic [134:0] seen);
    /*verilator no_inline_task*/
    string s;
    s = "";
    if (expected[134:96] !== seen[134:96])
      s = {s, $sformatf(" attribute %h/%h", expected[134:96], seen[134:96])};
    if (expected[95:92] !== seen[95:92])
      s = {s, $sformatf(" drop,reason %0d,%0d/%0d,%0d", expected[95], expected[94:92], seen[95], seen[94:92])};
    if (expected[91:88] !== seen[91:88])
      s = {s, $sformatf(" etagged,position %0d,%0d/%0d,%0d", expected[91], expected[90:88], seen[91], seen[90:88])};
    if (expected[87:84] !== seen[87:84])
      s = {s, $sformatf(" pcp,dei %h/%h", expected[87:84], seen[87:84])};
    if (expected[83:64] !== seen[83:64])
      s = {s, $sformatf(" ecid %h/%h", expected[83:64], seen[83:64])};
    if (expected[63:61] !== seen[63:61])
      s = {s, $sformatf(" depth %0d/%0d", expected[63:61], seen[63:61])};
    if (expected[60:59] !== seen[60:59])
      s = {s, $sformatf(" grp %0d/%0d", expected[60:59], seen[60:59])};
    if (expected[58:48] !== seen[58:48])
      s = {s, $sformatf(" gvp %h/%h", expected[58:48], seen[58:48])};
    if (expected[47:32] !== seen[47:32])
      s = {s, $sformatf(" flags %h/%h", expected[47:32], seen[47:32])};
    if (expected[31:16] !== seen[31:16])
      s = {s, $sformatf(" length %0d/%0d", expected[31:16], seen[31:16])};
    if (expected[15:0] !== seen[15:0])
      s = {s, $sformatf(" port %h/%h", expected[15:0], seen[15:0])};
    return {"expected/seen:", s};
  endfunction

  // commands

  function automatic bit command_rejected(int table_id, int op, int index);
    /*verilator no_inline_task*/
    case (table_id)
      TABLE_CONTEXT: return !((op == OP_READ || op == OP_WRITE) && index < CONTEXTS);
      TABLE_ATTRIBUTE: return !(op == OP_READ || op == OP_WRITE);
      TABLE_COUNTER: return !((op == OP_READ || op == OP_WRITE || op == OP_CLEAR) && index < CONTEXTS);
      TABLE_DROP: return !((op == OP_READ || op == OP_CLEAR) && index >= 1 && index <= 6);
      TABLE_STATUS: return !((op == OP_READ || op == OP_CLEAR) && index == 0);
      default: return 1;
    endcase
  endfunction

  function automatic logic [63:0] counter_add(logic [63:0] value, logic [15:0] len);
    /*verilator no_inline_task*/
    logic [27:0] frames;
    logic [35:0] bytes;
    frames = value[63:36] + 28'd1;
    bytes = value[35:0] + 36'(len);
    return {frames, bytes};
  endfunction

  class command_item;
    int table_id;
    int op;
    int pipe;
    int index;
    logic [7:0] tag;
    logic [63:0] data;
    logic [7:0] control;
    logic [7:0] spare;
    logic [15:0] index_field;
    logic [7:0] pipe_field;
    bit rejected;
    int issue_pipe;
    int issue_cycle;
    int slot_hint;
    int cancelled;
    int cancel_limit;
    bit may_drop;
    bit answered;
    bit dropped;
    bit sent;
    bit headed;
    int order;
    logic [15:0] len;
    logic [63:0] response;

    function new(int table_id, int op, int pipe, int index, logic [63:0] data);
      this.table_id = table_id;
      this.op = op;
      this.pipe = pipe;
      this.index = index;
      this.data = data;
      control = {1'b0, 3'(table_id), 2'b00, 2'(op)};
      spare = 8'h00;
      index_field = 16'(index);
      pipe_field = 8'(pipe);
      rejected = command_rejected(table_id, op, index);
      tag = '0;
      issue_pipe = 0;
      issue_cycle = 0;
      slot_hint = -1;
      cancelled = 0;
      cancel_limit = 0;
      may_drop = 0;
      answered = 0;
      dropped = 0;
      sent = 0;
      headed = 0;
      order = 0;
      len = 16'd64;
      response = '0;
    endfunction

    function command_item copy();
      command_item c;
      c = new(table_id, op, pipe, index, data);
      c.control = control;
      c.spare = spare;
      c.index_field = index_field;
      c.pipe_field = pipe_field;
      c.len = len;
      return c;
    endfunction

    function logic [63:0] head();
      logic [63:0] h;
      h = '0;
      h[63:56] = tag;
      h[55:53] = 3'(table_id);
      h[52:51] = 2'(op);
      h[50:49] = 2'(pipe);
      h[48:46] = rejected ? 3'd1 : 3'd0;
      h[45:35] = 11'(index);
      return h;
    endfunction

    function string name();
      string tables [8] = '{"context", "attribute", "counter", "drop", "status", "table5", "table6", "table7"};
      string ops [4] = '{"read", "write", "clear", "op3"};
      return $sformatf("tag %02h %s %s pipe %0d index %0d", tag, tables[table_id], ops[op], pipe, index);
    endfunction
  endclass

  class frame_item;
    int pipe;
    int cycle;
    beat_t data;
    logic [15:0] len;
    logic [15:0] port;
    parse_t parse;
    beat_t header;
    command_item command;

    function new(int pipe, beat_t data, logic [15:0] len, logic [15:0] port);
      this.pipe = pipe;
      this.data = data;
      this.len = len;
      this.port = port;
      parse = parse_header(data, len, port);
      header = realign_header(data, parse);
      command = null;
      cycle = 0;
    endfunction
  endclass

  class pending_write;
    command_item command;
    int table_id;
    int index;
    logic [63:0] value;
    bit applied [PIPES];
    logic [63:0] prior [PIPES];
    logic [63:0] prior_known [PIPES];
  endclass

  // tables, counters and status as seen at the ports

  class eic_model;
    logic [63:0] context_value [PIPES][CONTEXTS];
    logic [63:0] context_known [PIPES][CONTEXTS];
    logic [38:0] attribute_value [PIPES][ATTRIBUTES];
    bit attribute_known [PIPES][ATTRIBUTES];

    logic [63:0] counter_base [PIPES][CONTEXTS];
    bit counter_known [PIPES][CONTEXTS];
    int counter_users [PIPES][CONTEXTS];
    int counter_cycles [PIPES][CONTEXTS][$];
    logic [15:0] counter_lengths [PIPES][CONTEXTS][$];

    logic [31:0] drop_base [PIPES][8];
    bit drop_known [PIPES][8];
    int drop_users [PIPES][8];
    int drop_cycles [PIPES][8][$];

    logic [15:0] status_drops;
    logic [15:0] status_waits;
    bit status_lost;
    bit status_known;
    // A read and clear cut off by a CPU reset before its response head was seen may have acted or not. Each
    // such clear keeps the word counted from it, {flag, waits, drops}, as a second candidate for the next read.
    logic [32:0] status_since [$];

    pending_write pending [$];
    bit busy [PIPES][SLOT_RING];

    int unchecked;
    int accepted [PIPES];
    int dropped [PIPES][8];
    string note;

    logic [63:0] candidate_value [$];
    logic [63:0] candidate_known [$];
    int candidate_source [$];

    function new();
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < ATTRIBUTES; i++) begin
          attribute_value[p][i] = '0;
          attribute_known[p][i] = 0;
        end
        for (int s = 0; s < SLOT_RING; s++)
          busy[p][s] = 0;
      end
      unchecked = 0;
      note = "";
      for (int p = 0; p < PIPES; p++) begin
        accepted[p] = 0;
        for (int r = 0; r < 8; r++)
          dropped[p][r] = 0;
      end
      reset_core();
      status_known = 0;
    endfunction

    function void reset_core();
      pending_write kept [$];
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < CONTEXTS; i++) begin
          context_value[p][i] = '0;
          context_known[p][i] = '1;
          counter_base[p][i] = '0;
          counter_known[p][i] = 1;
          counter_users[p][i] = 0;
          counter_cycles[p][i].delete();
          counter_lengths[p][i].delete();
        end
        for (int r = 0; r < 8; r++) begin
          drop_base[p][r] = '0;
          drop_known[p][r] = 1;
          drop_users[p][r] = 0;
          drop_cycles[p][r].delete();
        end
      end
      status_drops = '0;
      status_waits = '0;
      status_lost = 0;
      status_known = 1;
      status_since.delete();
      foreach (pending[k])
        if (pending[k].table_id == TABLE_ATTRIBUTE)
          kept.push_back(pending[k]);
      pending = kept;
    endfunction

    function void slot(int p, int cycle, bit valid);
      busy[p][cycle % SLOT_RING] = valid;
    endfunction

    function bit free_slot(int p, int low, int high, int hint);
      if (hint >= 0)
        return low < hint && hint < high && !busy[p][hint % SLOT_RING];
      if (high - low > SLOT_RING)
        return 1;
      for (int s = low + 1; s < high; s++)
        if (!busy[p][s % SLOT_RING])
          return 1;
      return 0;
    endfunction

    // effects of frames

    function void log_counter(int p, int index, int cycle, logic [15:0] len);
      accepted[p]++;
      if (counter_users[p][index] == 0) begin
        counter_base[p][index] = counter_add(counter_base[p][index], len);
      end else begin
        counter_cycles[p][index].push_back(cycle);
        counter_lengths[p][index].push_back(len);
      end
    endfunction

    function void log_drop(int p, int reason, int cycle);
      dropped[p][reason]++;
      if (drop_users[p][reason] == 0)
        drop_base[p][reason] = drop_base[p][reason] + 32'd1;
      else
        drop_cycles[p][reason].push_back(cycle);
    endfunction

    function void fold_counter(int p, int i);
      while (counter_cycles[p][i].size() > 0) begin
        counter_base[p][i] = counter_add(counter_base[p][i], counter_lengths[p][i].pop_front());
        void'(counter_cycles[p][i].pop_front());
      end
    endfunction

    function void fold_drop(int p, int r);
      while (drop_cycles[p][r].size() > 0) begin
        drop_base[p][r] = drop_base[p][r] + 32'd1;
        void'(drop_cycles[p][r].pop_front());
      end
    endfunction

    // table state with writes in flight

    function void gather_contexts(int p, int index, bit with_before);
      candidate_value.delete();
      candidate_known.delete();
      candidate_source.delete();
      if (with_before) begin
        foreach (pending[k])
          if (pending[k].table_id == TABLE_CONTEXT && pending[k].index == index) begin
            candidate_value.push_back(pending[k].prior[p]);
            candidate_known.push_back(pending[k].prior_known[p]);
            candidate_source.push_back(-2);
          end
      end
      candidate_value.push_back(context_value[p][index]);
      candidate_known.push_back(context_known[p][index]);
      candidate_source.push_back(-1);
      foreach (pending[k])
        if (pending[k].table_id == TABLE_CONTEXT && pending[k].index == index && !pending[k].applied[p]) begin
          candidate_value.push_back(pending[k].value);
          candidate_known.push_back('1);
          candidate_source.push_back(k);
        end
    endfunction

    function void gather_attributes(int p, int index, bit with_before);
      candidate_value.delete();
      candidate_known.delete();
      candidate_source.delete();
      if (with_before) begin
        foreach (pending[k])
          if (pending[k].table_id == TABLE_ATTRIBUTE && pending[k].index == index) begin
            candidate_value.push_back(pending[k].prior[p]);
            candidate_known.push_back(pending[k].prior_known[p]);
            candidate_source.push_back(-2);
          end
      end
      candidate_value.push_back(64'(attribute_value[p][index]));
      candidate_known.push_back(attribute_known[p][index] ? '1 : 64'h0);
      candidate_source.push_back(-1);
      foreach (pending[k])
        if (pending[k].table_id == TABLE_ATTRIBUTE && pending[k].index == index && !pending[k].applied[p]) begin
          candidate_value.push_back(pending[k].value);
          candidate_known.push_back('1);
          candidate_source.push_back(k);
        end
    endfunction

    function void apply_pending(int p, int source);
      int table_id;
      int index;
      if (source < 0)
        return;
      table_id = pending[source].table_id;
      index = pending[source].index;
      for (int k = 0; k <= source; k++)
        if (pending[k].table_id == table_id && pending[k].index == index)
          pending[k].applied[p] = 1;
      if (table_id == TABLE_CONTEXT) begin
        context_value[p][index] = pending[source].value;
        context_known[p][index] = '1;
      end else begin
        attribute_value[p][index] = pending[source].value[38:0];
        attribute_known[p][index] = 1;
      end
    endfunction

    function void commit_write(command_item c);
      pending_write kept [$];
      logic [63:0] value;
      value = c.table_id == TABLE_CONTEXT ? c.data : 64'(c.data[38:0]);
      for (int p = 0; p < PIPES; p++) begin
        if (c.table_id == TABLE_CONTEXT) begin
          context_value[p][c.index] = value;
          context_known[p][c.index] = '1;
        end else begin
          attribute_value[p][c.index] = value[38:0];
          attribute_known[p][c.index] = 1;
        end
      end
      foreach (pending[k])
        if (!(pending[k].table_id == c.table_id && pending[k].index == c.index &&
              pending[k].command.issue_cycle <= c.issue_cycle))
          kept.push_back(pending[k]);
      pending = kept;
    endfunction

    function bit withdraw_write(command_item c);
      pending_write kept [$];
      bit used;
      used = 0;
      foreach (pending[k]) begin
        if (pending[k].command == c) begin
          for (int p = 0; p < PIPES; p++)
            used |= pending[k].applied[p];
        end else begin
          kept.push_back(pending[k]);
        end
      end
      pending = kept;
      return !used;
    endfunction

    // frames

    function bit check_frame(frame_item f, logic [134:0] seen);
      logic [134:0] expected;
      logic [134:0] mask;
      logic [95:0] descriptor;
      logic [63:0] entry;
      logic [63:0] known;
      logic [63:0] context_values [$];
      logic [63:0] context_knowns [$];
      int context_sources [$];
      int reason;
      int p;
      int gvp;
      int match_context;
      int match_attribute;
      int match_reason;
      logic [134:0] first_expected;
      bit first;

      p = f.pipe;
      note = "";
      if ($isunknown(seen)) begin
        note = $sformatf("unknown bits in descriptor %h", seen);
        return 0;
      end

      if (f.command != null) begin
        expected = request_descriptor();
        if (seen !== expected) begin
          note = {"configuration request ", describe_descriptor(expected, seen)};
          return 0;
        end
        return 1;
      end

      if (!f.parse.etagged) begin
        reason = f.parse.reason;
        expected = {39'd0, frame_descriptor(f.parse, f.len, f.port, reason, 64'd0)};
        if (reason >= 1 && reason <= 6)
          log_drop(p, reason, f.cycle);
        if (seen !== expected) begin
          note = describe_descriptor(expected, seen);
          return 0;
        end
        return 1;
      end

      gather_contexts(p, f.parse.index, 0);
      context_values = candidate_value;
      context_knowns = candidate_known;
      context_sources = candidate_source;
      match_context = -1;
      match_attribute = -1;
      match_reason = 0;
      first = 1;
      first_expected = '0;
      foreach (context_values[c]) begin
        entry = context_values[c];
        known = context_knowns[c];
        reason = final_reason(f.parse, f.port, entry);
        descriptor = frame_descriptor(f.parse, f.len, f.port, reason, entry);
        mask = '1;
        mask[58:32] = known[26:0];
        if (reason == 0) begin
          gvp = int'(entry[26:16]);
          gather_attributes(p, gvp, 0);
          foreach (candidate_value[a]) begin
            expected = {candidate_value[a][38:0], descriptor};
            mask[134:96] = candidate_known[a][38:0];
            if (first) begin
              first_expected = expected;
              first = 0;
            end
            if (match_context < 0 && ((seen ^ expected) & mask) == '0) begin
              match_context = c;
              match_attribute = candidate_source[a];
              match_reason = 0;
              if (candidate_known[a] == 0) begin
                attribute_value[p][gvp] = seen[134:96];
                attribute_known[p][gvp] = 1;
              end
            end
          end
        end else begin
          expected = {39'd0, descriptor};
          if (first) begin
            first_expected = expected;
            first = 0;
          end
          if (match_context < 0 && ((seen ^ expected) & mask) == '0) begin
            match_context = c;
            match_reason = reason;
          end
        end
        if (match_context >= 0)
          break;
      end

      if (match_context < 0) begin
        note = describe_descriptor(first_expected, seen);
        reason = int'(first_expected[94:92]);
        if (reason == 0)
          log_counter(p, f.parse.index, f.cycle, f.len);
        else if (reason <= 6)
          log_drop(p, reason, f.cycle);
        return 0;
      end

      if (context_sources[match_context] >= 0) begin
        apply_pending(p, context_sources[match_context]);
      end else if (context_known[p][f.parse.index] != '1) begin
        entry = context_value[p][f.parse.index];
        known = context_known[p][f.parse.index];
        for (int b = 0; b < 27; b++)
          if (!known[b]) begin
            entry[b] = seen[32 + b];
            known[b] = 1'b1;
          end
        context_value[p][f.parse.index] = entry;
        context_known[p][f.parse.index] = known;
      end
      if (match_reason == 0) begin
        if (match_attribute >= 0)
          apply_pending(p, match_attribute);
        log_counter(p, f.parse.index, f.cycle, f.len);
      end else if (match_reason <= 6) begin
        log_drop(p, match_reason, f.cycle);
      end
      return 1;
    endfunction

    // commands

    function void issue(command_item c);
      pending_write w;
      if (c.rejected)
        return;
      case (c.table_id)
        TABLE_CONTEXT, TABLE_ATTRIBUTE: begin
          if (c.op == OP_WRITE) begin
            w = new();
            w.command = c;
            w.table_id = c.table_id;
            w.index = c.index;
            w.value = c.table_id == TABLE_CONTEXT ? c.data : 64'(c.data[38:0]);
            for (int p = 0; p < PIPES; p++) begin
              w.applied[p] = 0;
              if (c.table_id == TABLE_CONTEXT) begin
                w.prior[p] = context_value[p][c.index];
                w.prior_known[p] = context_known[p][c.index];
              end else begin
                w.prior[p] = 64'(attribute_value[p][c.index]);
                w.prior_known[p] = attribute_known[p][c.index] ? '1 : 64'h0;
              end
            end
            pending.push_back(w);
          end
        end
        TABLE_COUNTER: counter_users[c.pipe][c.index]++;
        TABLE_DROP: drop_users[c.pipe][c.index]++;
        default: ;
      endcase
    endfunction

    function void release_users(command_item c);
      if (c.rejected)
        return;
      if (c.table_id == TABLE_COUNTER && counter_users[c.pipe][c.index] > 0) begin
        counter_users[c.pipe][c.index]--;
        if (counter_users[c.pipe][c.index] == 0)
          fold_counter(c.pipe, c.index);
      end
      if (c.table_id == TABLE_DROP && drop_users[c.pipe][c.index] > 0) begin
        drop_users[c.pipe][c.index]--;
        if (drop_users[c.pipe][c.index] == 0)
          fold_drop(c.pipe, c.index);
      end
    endfunction

    // a command that ended without a response, by a CPU reset, may or may not have acted
    function void cancel(command_item c);
      if (c.rejected)
        return;
      case (c.table_id)
        TABLE_COUNTER: begin
          if (c.op != OP_READ)
            counter_known[c.pipe][c.index] = 0;
        end
        TABLE_DROP: begin
          if (c.op != OP_READ)
            drop_known[c.pipe][c.index] = 0;
        end
        TABLE_STATUS: begin
          if (c.op == OP_CLEAR && c.headed)
            clear_status();
          else if (c.op == OP_CLEAR && status_known)
            status_since.push_back('0);
        end
        default: ;
      endcase
      release_users(c);
    endfunction

    // status word

    function logic [32:0] status_now();
      return {status_lost, status_waits, status_drops};
    endfunction

    function void clear_status();
      status_drops = '0;
      status_waits = '0;
      status_lost = 0;
      status_known = 1;
      status_since.delete();
    endfunction

    // requests dropped at full holding registers, which set the flag
    function void count_request_drops(int count);
      if (count == 0)
        return;
      status_drops = status_drops + 16'(count);
      status_lost = 1;
      foreach (status_since[k])
        status_since[k] = {1'b1, status_since[k][31:16], status_since[k][15:0] + 16'(count)};
    endfunction

    function void count_late_command();
      status_waits = status_waits + 16'd1;
      foreach (status_since[k])
        status_since[k][31:16] = status_since[k][31:16] + 16'd1;
    endfunction

    function bit check_status(command_item c, logic [63:0] data);
      bit matched;
      matched = 1;
      if (!status_known) begin
        unchecked++;
        {status_lost, status_waits, status_drops} = data[32:0];
        status_known = 1;
      end else if (data[32:0] !== status_now()) begin
        matched = 0;
        foreach (status_since[k])
          if (data[32:0] === status_since[k]) begin
            {status_lost, status_waits, status_drops} = data[32:0];
            matched = 1;
          end
        if (!matched) begin
          note = $sformatf("status %h, expected %h", data, 64'(status_now()));
          foreach (status_since[k])
            note = {note, $sformatf(" or %h", 64'(status_since[k]))};
        end
      end

      // checked whether or not the word was known
      if (data[63:33] !== '0) begin
        note = $sformatf("status upper bits %h", data);
        matched = 0;
      end else if (data[15:0] !== 16'd0 && data[32] !== 1'b1) begin
        note = $sformatf("status %h: drop count %0d with the lost-request flag clear", data, data[15:0]);
        matched = 0;
      end

      status_since.delete();
      if (c.op == OP_CLEAR)
        clear_status();
      return matched;
    endfunction

    // a request that the top dropped never acts
    function bit withdraw(command_item c);
      bit clean;
      clean = 1;
      if (c.table_id <= TABLE_ATTRIBUTE && c.op == OP_WRITE && !c.rejected)
        clean = withdraw_write(c);
      release_users(c);
      return clean;
    endfunction

    function bit resolve_counter(command_item c, logic [63:0] data, int arrival);
      int p;
      int i;
      int n;
      int found;
      int low;
      int high;
      logic [63:0] value;
      logic [63:0] written;
      p = c.pipe;
      i = c.index;
      n = counter_cycles[p][i].size();
      written = c.op == OP_READ ? data : (c.op == OP_WRITE ? c.data : 64'd0);
      if (!counter_known[p][i]) begin
        unchecked++;
        counter_base[p][i] = written;
        counter_known[p][i] = n == 0;
        counter_cycles[p][i].delete();
        counter_lengths[p][i].delete();
        release_users(c);
        return 1;
      end
      value = counter_base[p][i];
      found = -1;
      for (int k = 0; k <= n; k++) begin
        low = k == 0 ? c.issue_cycle : (counter_cycles[p][i][k-1] > c.issue_cycle ? counter_cycles[p][i][k-1] : c.issue_cycle);
        high = k == n ? arrival : counter_cycles[p][i][k];
        if (value == data && free_slot(p, low, high, c.slot_hint)) begin
          found = k;
          break;
        end
        if (k < n)
          value = counter_add(value, counter_lengths[p][i][k]);
      end
      if (found < 0) begin
        value = counter_base[p][i];
        note = $sformatf("counter %0d/%0d read %h, candidates %h", p, i, data, value);
        found = 0;
        for (int k = 0; k < n; k++) begin
          value = counter_add(value, counter_lengths[p][i][k]);
          if (k < 6)
            note = {note, $sformatf(" %h", value)};
          if (c.slot_hint >= 0 && counter_cycles[p][i][k] < c.slot_hint)
            found = k + 1;
        end
        if (c.slot_hint >= 0)
          note = {note, $sformatf(" (token slot %0d, %0d frames before it)", c.slot_hint, found)};
        if (c.op == OP_READ)
          written = value;
        for (int k = 0; k < found; k++) begin
          void'(counter_cycles[p][i].pop_front());
          void'(counter_lengths[p][i].pop_front());
        end
        counter_base[p][i] = written;
        release_users(c);
        return 0;
      end
      for (int k = 0; k < found; k++) begin
        void'(counter_cycles[p][i].pop_front());
        void'(counter_lengths[p][i].pop_front());
      end
      counter_base[p][i] = written;
      release_users(c);
      return 1;
    endfunction

    function bit resolve_drop(command_item c, logic [63:0] data, int arrival);
      int p;
      int r;
      int n;
      int found;
      int low;
      int high;
      logic [31:0] value;
      p = c.pipe;
      r = c.index;
      n = drop_cycles[p][r].size();
      if (data[63:32] != 32'd0) begin
        note = $sformatf("drop counter %0d/%0d upper half %h", p, r, data[63:32]);
        release_users(c);
        return 0;
      end
      if (!drop_known[p][r]) begin
        unchecked++;
        drop_base[p][r] = c.op == OP_READ ? data[31:0] : 32'd0;
        drop_known[p][r] = n == 0;
        drop_cycles[p][r].delete();
        release_users(c);
        return 1;
      end
      value = drop_base[p][r];
      found = -1;
      for (int k = 0; k <= n; k++) begin
        low = k == 0 ? c.issue_cycle : (drop_cycles[p][r][k-1] > c.issue_cycle ? drop_cycles[p][r][k-1] : c.issue_cycle);
        high = k == n ? arrival : drop_cycles[p][r][k];
        if (value == data[31:0] && free_slot(p, low, high, c.slot_hint)) begin
          found = k;
          break;
        end
        if (k < n)
          value = value + 32'd1;
      end
      if (found < 0) begin
        note = $sformatf("drop counter %0d/%0d read %0d, expected %0d to %0d", p, r, data[31:0], drop_base[p][r], drop_base[p][r] + n);
        found = 0;
        if (c.slot_hint >= 0)
          for (int k = 0; k < n; k++)
            if (drop_cycles[p][r][k] < c.slot_hint)
              found = k + 1;
        value = drop_base[p][r] + 32'(found);
      end
      for (int k = 0; k < found; k++)
        void'(drop_cycles[p][r].pop_front());
      drop_base[p][r] = c.op == OP_READ ? value : 32'd0;
      release_users(c);
      return found >= 0 && note == "";
    endfunction

    function bit check_read(int table_id, int p, int index, logic [63:0] data);
      logic [63:0] entry;
      logic [63:0] known;
      if (table_id == TABLE_CONTEXT)
        gather_contexts(p, index, 1);
      else
        gather_attributes(p, index, 1);
      foreach (candidate_value[k])
        if (((data ^ candidate_value[k]) & candidate_known[k]) == '0) begin
          if (candidate_source[k] == -1 && candidate_known[k] != '1) begin
            if (table_id == TABLE_CONTEXT) begin
              context_value[p][index] = data;
              context_known[p][index] = '1;
            end else begin
              attribute_value[p][index] = data[38:0];
              attribute_known[p][index] = 1;
            end
          end
          return 1;
        end
      note = $sformatf("read %h, expected %h (known bits %h)", data, candidate_value[0], candidate_known[0]);
      for (int k = 1; k < candidate_value.size(); k++)
        note = {note, $sformatf(" or %h", candidate_value[k])};
      return 0;
    endfunction

    function bit check_response(command_item c, logic [63:0] head, logic [63:0] data, int arrival);
      note = "";
      if (head !== c.head()) begin
        note = $sformatf("response head %h, expected %h", head, c.head());
        return 0;
      end
      if ($isunknown(data)) begin
        note = $sformatf("unknown bits in response data %h", data);
        return 0;
      end
      if (c.rejected) begin
        if (data !== 64'd0) begin
          note = $sformatf("rejected command returned data %h", data);
          return 0;
        end
        return 1;
      end

      // a command cut off by a core reset ran against state that the reset has since cleared
      if (c.cancelled == 1) begin
        if (c.op == OP_WRITE && c.table_id <= TABLE_ATTRIBUTE) begin
          if (c.table_id == TABLE_ATTRIBUTE)
            commit_write(c);
          if (data !== 64'd0) begin
            note = $sformatf("write returned data %h", data);
            return 0;
          end
          return 1;
        end
        if (c.table_id == TABLE_ATTRIBUTE) begin
          if (data[63:39] !== '0) begin
            note = $sformatf("attribute read upper bits %h", data);
            return 0;
          end
          return check_read(TABLE_ATTRIBUTE, c.pipe, c.index, data);
        end
        unchecked++;
        return 1;
      end

      case (c.table_id)
        TABLE_CONTEXT: begin
          if (c.op == OP_WRITE) begin
            commit_write(c);
            if (data !== 64'd0) begin
              note = $sformatf("context write returned data %h", data);
              return 0;
            end
            return 1;
          end
          return check_read(TABLE_CONTEXT, c.pipe, c.index, data);
        end
        TABLE_ATTRIBUTE: begin
          if (c.op == OP_WRITE) begin
            commit_write(c);
            if (data !== 64'd0) begin
              note = $sformatf("attribute write returned data %h", data);
              return 0;
            end
            return 1;
          end
          if (data[63:39] !== '0) begin
            note = $sformatf("attribute read upper bits %h", data);
            return 0;
          end
          return check_read(TABLE_ATTRIBUTE, c.pipe, c.index, data);
        end
        TABLE_COUNTER: return resolve_counter(c, data, arrival);
        TABLE_DROP: return resolve_drop(c, data, arrival);
        TABLE_STATUS: return check_status(c, data);
        default: begin
          note = "response to an unknown table";
          return 0;
        end
      endcase
    endfunction

    function logic [63:0] counter_now(int p, int i);
      logic [63:0] value;
      value = counter_base[p][i];
      for (int k = 0; k < counter_lengths[p][i].size(); k++)
        value = counter_add(value, counter_lengths[p][i][k]);
      return value;
    endfunction
  endclass

endpackage
