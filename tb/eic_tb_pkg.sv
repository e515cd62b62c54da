package eic_tb_pkg;

  import eic_model_pkg::*;

  localparam int SYMBOL_VLAN = 1;
  localparam int SYMBOL_ETAG = 3;

  localparam int KIND_IDLE = 0;
  localparam int KIND_FRAME = 1;
  localparam int KIND_COMMAND = 2;

  localparam int MIX_PLAIN = 0;
  localparam int MIX_VLAN = 1;
  localparam int MIX_ACCEPTED = 2;
  localparam int MIX_NOT_VALID = 3;
  localparam int MIX_CHECK = 4;
  localparam int MIX_MALFORMED = 5;
  localparam int MIX_TOO_DEEP = 6;
  localparam int MIX_SECOND_ETAG = 7;
  localparam int MIX_FOREIGN_CONFIG = 8;
  localparam int MIX_SHORT_CONFIG = 9;
  localparam int MIX_KINDS = 10;

  typedef int symbols_t [$];

  // functions stay out of line because inlined copies of the 512-bit builders made the compiled bench
  // far too large to build quickly

  function automatic symbols_t vlan_tags(int count);
    symbols_t symbols;
    repeat (count)
      symbols.push_back(SYMBOL_VLAN);
    return symbols;
  endfunction

  // stacks that end too deep: an E-tag at the last parsed position, or a tag at the further one
  function automatic symbols_t too_deep_stack(int choice, int positions = TAG_POSITIONS);
    symbols_t symbols;
    case (choice)
      0: begin
        symbols = vlan_tags(positions - 1);
        symbols.push_back(SYMBOL_ETAG);
      end
      1: symbols = vlan_tags(positions + 1);
      2: begin
        symbols = vlan_tags(positions - 2);
        symbols.push_back(SYMBOL_ETAG);
        symbols.push_back(SYMBOL_VLAN);
        symbols.push_back(SYMBOL_ETAG);
      end
      default: begin
        symbols = vlan_tags(positions);
        symbols.push_front(SYMBOL_ETAG);
      end
    endcase
    return symbols;
  endfunction

  // a random stack that ends 4*steps bytes after byte 12, every tag at a parsed position
  function automatic symbols_t stack_of_steps(int steps, int positions = TAG_POSITIONS);
    symbols_t symbols;
    int etags;
    etags = $urandom_range(steps > positions ? steps - positions : 0, steps / 2);
    symbols = vlan_tags(steps - 2 * etags);
    repeat (etags)
      symbols.insert($urandom_range(0, symbols.size()), SYMBOL_ETAG);
    return symbols;
  endfunction

  function automatic symbols_t second_etag_stack(int choice, int positions = TAG_POSITIONS);
    symbols_t symbols;
    case (choice)
      0: symbols = '{SYMBOL_ETAG, SYMBOL_ETAG};
      1: symbols = '{SYMBOL_VLAN, SYMBOL_ETAG, SYMBOL_ETAG};
      2: symbols = '{SYMBOL_ETAG, SYMBOL_VLAN, SYMBOL_ETAG};
      3: begin
        symbols = vlan_tags(positions - 2);
        symbols.push_back(SYMBOL_ETAG);
        symbols.push_back(SYMBOL_ETAG);
      end
      default: begin
        symbols = vlan_tags(positions - 2);
        symbols.push_front(SYMBOL_ETAG);
        symbols.push_back(SYMBOL_ETAG);
      end
    endcase
    return symbols;
  endfunction

  class pipe_item;
    int kind;
    beat_t data;
    logic [15:0] len;
    logic [15:0] port;
    command_item command;

    function new(int kind);
      this.kind = kind;
      data = '0;
      len = '0;
      port = '0;
      command = null;
    endfunction
  endclass

  function automatic beat_t random_beat();
    /*verilator no_inline_task*/
    beat_t b;
    for (int i = 0; i < 16; i++)
      b[32*i +: 32] = $urandom();
    return b;
  endfunction

  function automatic beat_t set_byte(beat_t data, int i, logic [7:0] value);
    /*verilator no_inline_task*/
    beat_t result;
    result = data;
    if (i >= 0 && i < 64)
      result[8*i +: 8] = value;
    return result;
  endfunction

  function automatic logic [15:0] plain_ethertype();
    /*verilator no_inline_task*/
    logic [15:0] t;
    case ($urandom_range(0, 5))
      0: t = 16'h0800;
      1: t = 16'h86DD;
      2: t = 16'h0806;
      3: t = 16'h8847;
      4: t = 16'h88CC;
      default: t = 16'($urandom());
    endcase
    if (t == 16'h8100 || t == 16'h88A8 || t == 16'h893F || t == 16'h88B5)
      t = 16'h0800;
    return t;
  endfunction

  function automatic logic [63:0] context_entry(bit valid, logic [19:0] ecid, logic [15:0] port,
                                                logic [10:0] gvp, logic [15:0] flags);
    /*verilator no_inline_task*/
    return {valid, ecid, port, gvp, flags};
  endfunction

  // the first E-tag of the stack carries ecid, grp and ingress, later ones are random
  function automatic beat_t build_header(int symbols [$], logic [19:0] ecid, logic [1:0] grp,
                                         logic [15:0] ethertype, logic [19:0] ingress = 20'd0);
    /*verilator no_inline_task*/
    beat_t data;
    int offset;
    bit first;
    logic [15:0] tpid;
    logic [19:0] id;
    logic [1:0] g;
    logic [7:0] value;
    data = random_beat();
    offset = 12;
    first = 1;
    foreach (symbols[k]) begin
      if (offset + 2 > 64)
        break;
      if (symbols[k] == SYMBOL_VLAN) begin
        tpid = $urandom_range(0, 1) ? 16'h8100 : 16'h88A8;
        data = set_byte(data, offset, tpid[15:8]);
        data = set_byte(data, offset + 1, tpid[7:0]);
        offset += 4;
      end else begin
        id = first ? ecid : 20'($urandom());
        g = first ? grp : 2'($urandom());
        value = 8'($urandom());
        data = set_byte(data, offset, 8'h89);
        data = set_byte(data, offset + 1, 8'h3F);
        if (first) begin
          data = set_byte(data, offset + 2, {value[5:2], ingress[11:8]});
          data = set_byte(data, offset + 3, ingress[7:0]);
          data = set_byte(data, offset + 6, ingress[19:12]);
        end
        data = set_byte(data, offset + 4, {value[7:6], g, id[11:8]});
        data = set_byte(data, offset + 5, id[7:0]);
        data = set_byte(data, offset + 7, id[19:12]);
        first = 0;
        offset += 8;
      end
    end
    if (offset + 2 <= 64) begin
      data = set_byte(data, offset, ethertype[15:8]);
      data = set_byte(data, offset + 1, ethertype[7:0]);
    end
    return data;
  endfunction

  // a nonzero Ingress_E-CID: 0 base bits alone, 1 extension bits alone, 2 both
  function automatic logic [19:0] nonzero_ingress(int choice);
    /*verilator no_inline_task*/
    logic [19:0] value;
    value = '0;
    case (choice)
      0: value[11:0] = 12'($urandom_range(1, 4095));
      1: value[19:12] = 8'($urandom_range(1, 255));
      default: value = {8'($urandom_range(1, 255)), 12'($urandom_range(1, 4095))};
    endcase
    return value;
  endfunction

  function automatic int stack_end(int symbols [$], int positions = TAG_POSITIONS);
    /*verilator no_inline_task*/
    int offset;
    offset = 12;
    foreach (symbols[k]) begin
      if (k > positions)
        break;
      offset += symbols[k] == SYMBOL_VLAN ? 4 : 8;
    end
    return offset;
  endfunction

  function automatic beat_t build_config(command_item c);
    /*verilator no_inline_task*/
    beat_t data;
    data = random_beat();
    data = set_byte(data, 12, 8'h88);
    data = set_byte(data, 13, 8'hB5);
    data = set_byte(data, 14, c.control);
    data = set_byte(data, 15, c.pipe_field);
    data = set_byte(data, 16, c.tag);
    data = set_byte(data, 17, c.spare);
    data = set_byte(data, 18, c.index_field[15:8]);
    data = set_byte(data, 19, c.index_field[7:0]);
    for (int i = 0; i < 8; i++)
      data = set_byte(data, 20 + i, c.data[63 - 8*i -: 8]);
    return data;
  endfunction

  // bits of the command bytes that the block must ignore
  function automatic void scramble_ignored(command_item c);
    /*verilator no_inline_task*/
    logic [7:0] noise;
    noise = 8'($urandom());
    c.control[7] = noise[7];
    c.control[3:2] = noise[3:2];
    c.spare = 8'($urandom());
    c.index_field[15:11] = 5'($urandom());
  endfunction

  function automatic pipe_item frame_item_of(beat_t data, logic [15:0] len, logic [15:0] port);
    pipe_item item;
    item = new(KIND_FRAME);
    item.data = data;
    item.len = len;
    item.port = port;
    return item;
  endfunction

  function automatic logic [15:0] frame_length();
    /*verilator no_inline_task*/
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 4)
      return 16'($urandom_range(60, 128));
    if (choice < 8)
      return 16'($urandom_range(129, 1518));
    return 16'($urandom_range(1519, 16383));
  endfunction

  function automatic logic [15:0] foreign_port();
    /*verilator no_inline_task*/
    logic [15:0] port;
    port = 16'($urandom());
    if (port == CPU_PORT)
      port = 16'h0001;
    return port;
  endfunction

endpackage
