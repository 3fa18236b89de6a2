package tge_model;

  localparam int SLOTS = 32;
  localparam int BANKS = 16;
  localparam int MAX_OUTSTANDING = 64;
  localparam int DRAIN_CYCLES = 1024;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;

  // ring frame
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_UNMAPPED = 2;
  localparam int STATUS_ANSWERED = 7;

  // ring registers
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_FOLD_MASK = 8'h01;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_DROPPED_DESCRIPTORS = 8'h04;
  localparam logic [7:0] REG_DROPPED_RETURNS = 8'h05;
  localparam logic [7:0] REG_REFUSED_WRITES = 8'h06;
  localparam logic [31:0] IDENT_VALUE = 32'h5447_4531;
  localparam logic [5:0] FOLD_MASK_RESET = 6'h3f;
  localparam logic [3:0] AGE_LIMIT_RESET = 4'd8;

  typedef struct {
    logic [33:0] base;
    logic [33:0] element_stride;
    logic [33:0] row_stride;
    int unsigned width;
    int unsigned height;
    logic transpose;
    logic [7:0] user;
    logic [8:0] reserved;
  } descriptor_t;

  typedef struct {
    descriptor_t descriptor;
    int unsigned number;
    int unsigned group;
    int unsigned column;
    bit last_tile;
    logic [7:0] requested;
    logic [7:0] returned;
    longint last_return_cycle;
  } tile_t;

  // ring frame, byte i in bits 8i+7:8i
  typedef logic [55:0] frame_t;

  // descriptor fields

  function automatic descriptor_t decode_descriptor(logic [127:0] bits);
    descriptor_t d;
    d.base = bits[33:0];
    d.element_stride = bits[67:34];
    d.row_stride = bits[101:68];
    d.width = int'(bits[104:102]) + 1;
    d.height = int'(bits[109:105]) + 1;
    d.transpose = bits[110];
    d.user = bits[118:111];
    d.reserved = bits[127:119];
    return d;
  endfunction

  function automatic logic [127:0] encode_descriptor(descriptor_t d);
    logic [127:0] bits;
    bits[33:0] = d.base;
    bits[67:34] = d.element_stride;
    bits[101:68] = d.row_stride;
    bits[104:102] = 3'(d.width - 1);
    bits[109:105] = 5'(d.height - 1);
    bits[110] = d.transpose;
    bits[118:111] = d.user;
    bits[127:119] = d.reserved;
    return bits;
  endfunction

  function automatic int unsigned descriptor_lines(descriptor_t d);
    return 8 * d.height * d.width;
  endfunction

  // address map

  function automatic logic [33:0] line_address(descriptor_t d, int unsigned row, int unsigned column);
    logic [33:0] row_offset;
    logic [33:0] column_offset;
    row_offset = 34'(row) * d.row_stride;
    column_offset = 34'(column) * d.element_stride;
    return d.base + row_offset + column_offset;
  endfunction

  function automatic logic [3:0] fold_bank(logic [33:0] address, logic [5:0] mask);
    logic [3:0] bank;
    bank = address[8:5];
    for (int i = 0; i < 6; i++) begin
      if (mask[i]) bank = bank ^ address[4 * i + 9 +: 4];
    end
    return bank;
  endfunction

  function automatic logic [24:0] dram_row(logic [33:0] address);
    return address[33:9];
  endfunction

  // read data returned by the channel for a line address
  function automatic logic [31:0] element_value(logic [33:0] address, int unsigned element);
    logic [63:0] mix;
    mix = {27'd0, address, 3'(element)};
    mix = mix * 64'h9e37_79b9_7f4a_7c15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hbf58_476d_1ce4_e5b9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  function automatic logic [255:0] line_data(logic [33:0] address);
    logic [255:0] data;
    for (int e = 0; e < 8; e++) data[32 * e +: 32] = element_value(address, e);
    return data;
  endfunction

  // output line k of tile (group, column)
  function automatic logic [255:0] tile_line(descriptor_t d, int unsigned group, int unsigned column, int unsigned k);
    logic [255:0] data;
    if (!d.transpose) return line_data(line_address(d, 8 * group + k, column));
    for (int j = 0; j < 8; j++) begin
      data[32 * j +: 32] = element_value(line_address(d, 8 * group + j, column), k);
    end
    return data;
  endfunction

  // ring frames

  function automatic frame_t make_frame(logic [1:0] op, logic [5:0] hop, logic [7:0] address, logic [7:0] status,
                                        logic [31:0] data);
    return {data, status, address, op, hop};
  endfunction

  function automatic logic [7:0] frame_byte(frame_t frame, int index);
    return frame[8 * index +: 8];
  endfunction

  function automatic logic [31:0] frame_data(frame_t frame);
    return frame[55:24];
  endfunction

  function automatic bit register_mapped(logic [7:0] address);
    return address <= REG_REFUSED_WRITES;
  endfunction

  function automatic bit register_writable(logic [7:0] address);
    return address == REG_FOLD_MASK || address == REG_AGE_LIMIT;
  endfunction

  // a read or write frame with hop count 0 that no node has answered
  function automatic bit frame_taken(frame_t frame);
    return (frame[7:6] == OP_READ || frame[7:6] == OP_WRITE) && frame[5:0] == 0 && !frame[16 + STATUS_ANSWERED];
  endfunction

  // a frame that the node does not take, as it leaves the node
  function automatic frame_t forwarded_frame(frame_t frame);
    frame_t forwarded;
    forwarded = frame;
    if ((frame[7:6] == OP_READ || frame[7:6] == OP_WRITE) && frame[5:0] != 0) forwarded[5:0] = frame[5:0] - 6'd1;
    return forwarded;
  endfunction

  // status byte of a frame taken by the node
  function automatic logic [7:0] answer_status(frame_t frame, bit refused);
    logic [2:0] flags;
    if (frame[7:6] == OP_READ) flags = register_mapped(frame[15:8]) ? 3'b001 : 3'b100;
    else if (!register_writable(frame[15:8])) flags = 3'b100;
    else flags = refused ? 3'b010 : 3'b001;
    return {1'b1, frame[22:19], flags};
  endfunction

  function automatic string frame_text(frame_t frame);
    return $sformatf("%02x %02x %02x %08x", frame[7:0], frame[15:8], frame[23:16], frame[55:24]);
  endfunction

  // values a mirrored register may show, each with the times it may be seen from and until
  localparam realtime FOREVER = 1.0e18;
  localparam realtime UNTIL_RELEASE = 1.0e17;
  localparam logic [31:0] ANY_VALUE = 32'hffff_ffff;

  class value_history;
    logic [31:0] values[$];
    realtime appear[$];
    realtime expire[$];
    logic [31:0] width_mask;

    function new(logic [31:0] mask);
      width_mask = mask;
    endfunction

    function void restart(logic [31:0] value, realtime now);
      values.delete();
      appear.delete();
      expire.delete();
      add(value, now, FOREVER);
    endfunction

    function void add(logic [31:0] value, realtime from, realtime expiry);
      values.push_back(value);
      appear.push_back(from);
      expire.push_back(expiry);
      while (values.size() > 1024) begin
        void'(values.pop_front());
        void'(appear.pop_front());
        void'(expire.pop_front());
      end
    endfunction

    // every current value may still be read until now + bound
    function void change(logic [31:0] value, realtime now, realtime bound);
      bit same;
      same = 0;
      foreach (values[i]) begin
        if (expire[i] >= FOREVER) begin
          if (values[i] == value && !same) same = 1;
          else expire[i] = now + bound;
        end
      end
      if (!same) add(value, now, FOREVER);
    endfunction

    // a value that may or may not have replaced the current one
    function void add_possible(logic [31:0] value, realtime now);
      foreach (values[i]) begin
        if (expire[i] >= FOREVER && values[i] == value) return;
      end
      add(value, now, FOREVER);
    endfunction

    // values held through a reset stay readable until the first publication after it
    function void release_held(realtime expiry);
      foreach (expire[i]) begin
        if (expire[i] >= UNTIL_RELEASE && expire[i] < FOREVER) expire[i] = expiry;
      end
    endfunction

    // settle on one of the current values, returns 0 if it is not one of them
    function bit resolve(logic [31:0] value, realtime now);
      bit found;
      found = 0;
      foreach (values[i]) begin
        if (expire[i] >= FOREVER) begin
          if (((values[i] ^ value) & width_mask) == 0) found = 1;
          else expire[i] = now;
        end
      end
      return found;
    endfunction

    function bit settled();
      int count;
      count = 0;
      foreach (expire[i]) if (expire[i] >= FOREVER) count++;
      return count == 1;
    endfunction

    function logic [31:0] current();
      for (int i = values.size() - 1; i >= 0; i--) begin
        if (expire[i] >= FOREVER) return values[i];
      end
      return values[$];
    endfunction

    // a read whose header arrived at header and which samples by header + window
    function bit allows(logic [31:0] value, realtime header, realtime window);
      foreach (values[i]) begin
        if (appear[i] <= header + window && header < expire[i]) begin
          if (values[i] == ANY_VALUE) return 1;
          if (((values[i] ^ value) & width_mask) == 0) return 1;
        end
      end
      return 0;
    endfunction

    function string text();
      string s;
      s = "";
      for (int i = values.size() > 8 ? values.size() - 8 : 0; i < values.size(); i++) begin
        if (expire[i] >= FOREVER) s = {s, $sformatf(" %0h from %0.1f ns", values[i], appear[i])};
        else s = {s, $sformatf(" %0h %0.1f..%0.1f ns", values[i], appear[i], expire[i])};
      end
      return s;
    endfunction
  endclass

  // transaction-level reference of the core
  class engine_model;
    tile_t tiles[$];
    longint released;
    int unsigned line_index;
    int unsigned descriptors_kept;
    logic [33:0] outstanding_address[logic [7:0]];
    logic [24:0] open_row[BANKS];
    bit open_row_valid[BANKS];
    logic [24:0] precharge_row[BANKS];
    bit precharge_pending[BANKS];
    int unsigned bank_last_descriptor[BANKS];
    int unsigned bank_last_line[BANKS];
    bit bank_last_valid[BANKS];
    longint requests;
    longint lines_out;

    function new();
      clear();
    endfunction

    function void clear();
      tiles.delete();
      outstanding_address.delete();
      released = 0;
      line_index = 0;
      descriptors_kept = 0;
      for (int b = 0; b < BANKS; b++) begin
        open_row_valid[b] = 0;
        precharge_pending[b] = 0;
        bank_last_valid[b] = 0;
        open_row[b] = '0;
        precharge_row[b] = '0;
        bank_last_descriptor[b] = 0;
        bank_last_line[b] = 0;
      end
    endfunction

    // returns 0 for a descriptor that must be dropped
    function bit add_descriptor(logic [127:0] bits);
      descriptor_t d;
      tile_t t;
      d = decode_descriptor(bits);
      if (d.reserved != 0) return 0;
      for (int unsigned g = 0; g < d.height; g++) begin
        for (int unsigned c = 0; c < d.width; c++) begin
          t.descriptor = d;
          t.number = descriptors_kept;
          t.group = g;
          t.column = c;
          t.last_tile = (g == d.height - 1) && (c == d.width - 1);
          t.requested = '0;
          t.returned = '0;
          t.last_return_cycle = 0;
          tiles.push_back(t);
        end
      end
      descriptors_kept++;
      return 1;
    endfunction

    function bit idle();
      return tiles.size() == 0 && outstanding_address.size() == 0;
    endfunction

    function int unsigned slots_in_use_bound();
      return tiles.size() < SLOTS ? tiles.size() : SLOTS;
    endfunction

    // index into tiles of the tile that holds a slot, or -1
    function int tile_index(logic [4:0] slot);
      int index;
      index = (int'(slot) - int'(released % SLOTS) + SLOTS) % SLOTS;
      if (index >= tiles.size()) return -1;
      return index;
    endfunction

    // a slot that no pending tile can hold
    function bit slot_free(logic [4:0] slot);
      return tile_index(slot) < 0;
    endfunction

    function string check_request(logic [47:0] data, logic [5:0] fold_mask);
      logic [7:0] tag;
      logic [33:0] address;
      logic [33:0] expected_address;
      logic [3:0] bank;
      logic [24:0] row;
      int index;
      int unsigned line;
      bit expected_hit;
      string problems;
      tag = data[45:38];
      address = data[33:0];
      problems = "";
      requests++;
      if (outstanding_address.exists(tag)) problems = {problems, $sformatf(" tag %02x is already outstanding;", tag)};
      index = tile_index(tag[7:3]);
      if (index < 0) begin
        problems = {problems, $sformatf(" tag %02x names slot %0d, which holds no tile;", tag, tag[7:3])};
      end else begin
        tile_t t;
        t = tiles[index];
        expected_address = line_address(t.descriptor, 8 * t.group + tag[2:0], t.column);
        if (address != expected_address) begin
          problems = {problems, $sformatf(" address %09h, expected %09h (descriptor %0d row %0d column %0d);", address,
                                          expected_address, t.number, 8 * t.group + tag[2:0], t.column)};
        end
        if (t.requested[tag[2:0]]) problems = {problems, $sformatf(" line of tag %02x requested twice;", tag)};
        tiles[index].requested[tag[2:0]] = 1'b1;
        line = (8 * t.group + tag[2:0]) * t.descriptor.width + t.column;
        bank = fold_bank(address, fold_mask);
        if (bank_last_valid[bank] && bank_last_descriptor[bank] == t.number && line <= bank_last_line[bank]) begin
          problems = {problems, $sformatf(" bank %0d line %0d of descriptor %0d after line %0d;", bank, line, t.number,
                                          bank_last_line[bank])};
        end
        bank_last_valid[bank] = 1;
        bank_last_descriptor[bank] = t.number;
        bank_last_line[bank] = line;
      end
      bank = fold_bank(address, fold_mask);
      row = dram_row(address);
      if (data[37:34] != bank) problems = {problems, $sformatf(" bank %0d, expected %0d;", data[37:34], bank)};
      expected_hit = open_row_valid[bank] && open_row[bank] == row;
      if (data[46] != expected_hit) problems = {problems, $sformatf(" row hit %0b, expected %0b;", data[46], expected_hit)};
      if (precharge_pending[bank] && precharge_row[bank] == row) begin
        problems = {problems, $sformatf(" bank %0d row %07h follows a precharge hint for the same row;", bank, row)};
      end
      open_row[bank] = row;
      open_row_valid[bank] = 1;
      precharge_pending[bank] = data[47];
      precharge_row[bank] = row;
      outstanding_address[tag] = address;
      if (outstanding_address.size() > MAX_OUTSTANDING) begin
        problems = {problems, $sformatf(" %0d requests outstanding;", outstanding_address.size())};
      end
      return problems;
    endfunction

    // returns 1 when the engine must take the return
    function bit take_return(logic [7:0] tag, longint cycle);
      int index;
      if (!outstanding_address.exists(tag)) return 0;
      outstanding_address.delete(tag);
      index = tile_index(tag[7:3]);
      if (index >= 0) begin
        tiles[index].returned[tag[2:0]] = 1'b1;
        tiles[index].last_return_cycle = cycle;
      end
      return 1;
    endfunction

    function bit head_complete();
      return tiles.size() > 0 && tiles[0].returned == 8'hff;
    endfunction

    function string check_output(logic [255:0] data, logic last, logic [7:0] user);
      tile_t t;
      logic [255:0] expected;
      bit expected_last;
      string problems;
      problems = "";
      if (tiles.size() == 0) return " output line with no tile expected;";
      t = tiles[0];
      if (t.returned != 8'hff) problems = {problems, $sformatf(" tile leaves with rows %08b returned;", t.returned)};
      expected = tile_line(t.descriptor, t.group, t.column, line_index);
      expected_last = t.last_tile && line_index == 7;
      if (data != expected) begin
        for (int j = 0; j < 8; j++) begin
          if (data[32 * j +: 32] != expected[32 * j +: 32]) begin
            problems = {problems, $sformatf(" element %0d %08h, expected %08h;", j, data[32 * j +: 32],
                                            expected[32 * j +: 32])};
          end
        end
      end
      if (last != expected_last) problems = {problems, $sformatf(" tile_last %0b, expected %0b;", last, expected_last)};
      if (user != t.descriptor.user) problems = {problems, $sformatf(" tile_user %02x, expected %02x;", user, t.descriptor.user)};
      if (problems != "") begin
        problems = {$sformatf(" descriptor %0d tile (%0d, %0d) line %0d %s:", t.number, t.group, t.column, line_index,
                              t.descriptor.transpose ? "column" : "row"), problems};
      end
      lines_out++;
      line_index++;
      if (line_index == 8) begin
        line_index = 0;
        void'(tiles.pop_front());
        released++;
      end
      return problems;
    endfunction
  endclass

  // grant order of the scheduler for lines that all wait in the bank queues before the first grant
  typedef struct {
    logic [7:0] tag;
    logic [24:0] row;
    bit hit;
  } queued_line_t;

  class scheduler_model;
    queued_line_t queue[BANKS][$];
    logic [24:0] last_row[BANKS];
    bit last_row_valid[BANKS];
    longint head_order[BANKS];
    int pass_count[BANKS];
    bit aged[BANKS];
    int last_group;
    int age_limit;
    longint order_next;
    int aging_decisions;

    // open rows and the group of the last grant, as the requests so far left them
    function void start(int limit, int group, logic [24:0] rows[BANKS], bit rows_valid[BANKS]);
      age_limit = limit;
      last_group = group;
      order_next = 0;
      aging_decisions = 0;
      for (int b = 0; b < BANKS; b++) begin
        queue[b].delete();
        last_row[b] = rows[b];
        last_row_valid[b] = rows_valid[b];
        pass_count[b] = 0;
        aged[b] = 0;
      end
    endfunction

    function void push(int bank, logic [24:0] row, logic [7:0] tag);
      queued_line_t line;
      line.tag = tag;
      line.row = row;
      line.hit = last_row_valid[bank] && last_row[bank] == row;
      last_row[bank] = row;
      last_row_valid[bank] = 1;
      if (queue[bank].size() == 0) become_head(bank);
      queue[bank].push_back(line);
    endfunction

    function void become_head(int bank);
      head_order[bank] = order_next++;
      pass_count[bank] = 0;
      aged[bank] = age_limit == 0;
    endfunction

    function bit other_group(int bank);
      return last_group < 0 || bank / 4 != last_group;
    endfunction

    // rules 1 to 4 of the scheduler, with or without the aged rule
    function bit preferred(int rival, int bank, bit use_aged);
      if (use_aged && aged[rival] != aged[bank]) return aged[rival];
      if (!(use_aged && aged[rival])) begin
        if (other_group(rival) != other_group(bank)) return other_group(rival);
        if (queue[rival][0].hit != queue[bank][0].hit) return queue[rival][0].hit;
      end
      return head_order[rival] < head_order[bank];
    endfunction

    function int winner(bit use_aged);
      for (int bank = 0; bank < BANKS; bank++) begin
        bit wins;
        if (queue[bank].size() == 0) continue;
        wins = 1;
        for (int rival = 0; rival < BANKS; rival++) begin
          if (rival != bank && queue[rival].size() > 0 && preferred(rival, bank, use_aged)) wins = 0;
        end
        if (wins) return bank;
      end
      return -1;
    endfunction

    // the next grant, with its tag, and the state after it
    function int grant(output logic [7:0] tag);
      int bank;
      bank = winner(1);
      tag = '0;
      if (bank < 0) return bank;
      if (bank != winner(0)) aging_decisions++;
      tag = queue[bank][0].tag;
      void'(queue[bank].pop_front());
      for (int b = 0; b < BANKS; b++) begin
        if (b != bank && queue[b].size() > 0) begin
          if (pass_count[b] < 15) pass_count[b]++;
          aged[b] = pass_count[b] >= age_limit;
        end
      end
      if (queue[bank].size() > 0) become_head(bank);
      last_group = bank / 4;
      return bank;
    endfunction
  endclass

endpackage
