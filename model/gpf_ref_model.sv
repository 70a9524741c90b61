package gpf_ref_model;

  localparam int NUM_LANES = 8;
  localparam int NUM_TAGS = 64;
  localparam int NUM_SLICES = 4;

  // error sources as ERR_INFO.SOURCE codes them
  localparam int SOURCE_OFFSET = 0;

  typedef bit [39:0] address_t;
  typedef bit [33:0] line_address_t;
  typedef bit [511:0] line_t;

  // property line index to lane
  function automatic int lane_of_line(bit [27:0] line);
    bit [7:0] folded;
    folded = line[7:0] ^ line[15:8] ^ line[23:16] ^ {4'b0, line[27:24]};
    return int'(folded) % NUM_LANES;
  endfunction

  function automatic int lane_of_neighbor(bit [31:0] neighbor);
    return lane_of_line(neighbor[31:4]);
  endfunction

  // lane of a neighbor for a slice built with a given lane count (4 to 8)
  function automatic int lane_of_neighbor_at(bit [31:0] neighbor, int lanes);
    bit [7:0] folded;
    bit [27:0] line;
    line = neighbor[31:4];
    folded = line[7:0] ^ line[15:8] ^ line[23:16] ^ {4'b0, line[27:24]};
    return int'(folded) % lanes;
  endfunction

  function automatic int set_of_line(bit [27:0] line);
    return int'(line[8:3]);
  endfunction

  // xorshift generator, so every simulator draws the same graph from a seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    // uniform in [low, high]
    function int unsigned range(int unsigned low, int unsigned high);
      bit [63:0] span;
      if (high <= low) return low;
      span = 64'(high) - 64'(low) + 1;
      return low + int'(64'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // csr graph in memory, as the three AXI ports see it
  class graph_memory;
    address_t offset_base;
    address_t edge_base;
    address_t prop_base;
    bit [31:0] offsets[];
    bit [31:0] edges[];
    bit [31:0] property_salt;
    bit error_lines[line_address_t];

    function new();
      offset_base = 40'h1a_0000_0000;
      edge_base = 40'h2b_0000_0000;
      prop_base = 40'h40_0000_0000;
      property_salt = 32'h5a17_c3e1;
    endfunction

    function bit [31:0] property_of(bit [31:0] neighbor);
      bit [31:0] x;
      x = neighbor ^ property_salt;
      x = x ^ (x >> 16);
      x = x * 32'h7feb_352d;
      x = x ^ (x >> 15);
      x = x * 32'h846c_a68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function bit [31:0] degree_word(int unsigned vertex, int index);
      return offsets[vertex + index];
    endfunction

    function line_address_t offset_line(bit [31:0] vertex);
      return line_address_t'((offset_base + 40'(vertex) * 4) >> 6);
    endfunction

    function line_address_t edge_line(bit [31:0] edge_index);
      return line_address_t'((edge_base + 40'(edge_index) * 4) >> 6);
    endfunction

    function line_address_t prop_line(bit [31:0] neighbor);
      return line_address_t'((prop_base + 40'(neighbor) * 4) >> 6);
    endfunction

    function bit is_error_line(line_address_t line);
      return error_lines.exists(line);
    endfunction

    function void set_error_line(line_address_t line);
      error_lines[line] = 1'b1;
    endfunction

    // region of an address: 0 outside, 1 offsets, 2 edges, 3 properties; arrays keep one page of margin
    function int region_of(address_t address);
      bit [41:0] offset_end;
      bit [41:0] edge_end;
      offset_end = 42'(offset_base) + 42'(offsets.size()) * 4 + 4096;
      edge_end = 42'(edge_base) + 42'(edges.size()) * 4 + 4096;
      if (address >= offset_base && 42'(address) < offset_end) return 1;
      if (address >= edge_base && 42'(address) < edge_end) return 2;
      if (address >= prop_base && 42'(address) < 42'(prop_base) + (42'(1) << 34)) return 3;
      return 0;
    endfunction

    function bit [31:0] word_at(address_t address);
      bit [41:0] index;
      int position;
      case (region_of(address))
        1: begin
          index = (42'(address) - 42'(offset_base)) >> 2;
          position = int'(index);
          if (index < 42'(offsets.size())) return offsets[position];
          return 32'h0;
        end
        2: begin
          index = (42'(address) - 42'(edge_base)) >> 2;
          position = int'(index);
          if (index < 42'(edges.size())) return edges[position];
          return 32'h0;
        end
        3: return property_of(32'((address - prop_base) >> 2));
        default: return 32'hdead_beef;
      endcase
    endfunction

    function line_t line_at(line_address_t line);
      line_t data;
      address_t address;
      address = address_t'(line) << 6;
      for (int i = 0; i < 16; i++) begin
        data[32*i +: 32] = word_at(address + 40'(4 * i));
      end
      return data;
    endfunction
  endclass

  // expected outcome of one frontier in flight
  class frontier_expect;
    int unsigned pairs[bit [63:0]];
    int unsigned pair_total;
    int unsigned issued;
    int unsigned vertices;
    bit error;
    bit last_seen;
    int serial;
  endclass

  class gpf_model;
    graph_memory memory;
    frontier_expect frontier[NUM_TAGS];
    int serial_next;

    // lane counts that every pair seen so far agrees with
    bit lane_count_possible[9];

    // ERR_INFO as the register interface should record it
    bit err_valid;
    int err_source;
    int err_tag;
    int line_user[line_address_t];

    function new(graph_memory memory_in);
      memory = memory_in;
      serial_next = 0;
      err_valid = 0;
      for (int lanes = 4; lanes <= 8; lanes++) lane_count_possible[lanes] = 1;
    endfunction

    function int lane_count();
      for (int lanes = 8; lanes >= 4; lanes--) if (lane_count_possible[lanes]) return lanes;
      return 0;
    endfunction

    function bit in_flight(int tag);
      return frontier[tag] != null;
    endfunction

    function int flight_count();
      int count;
      count = 0;
      for (int t = 0; t < NUM_TAGS; t++) if (frontier[t] != null) count++;
      return count;
    endfunction

    local function void note_user(line_address_t line, int tag);
      line_user[line] = tag;
    endfunction

    // expectation of one accepted vertex; returns an empty string or the reason it breaks the source rules
    function string add_vertex(int tag, bit [31:0] vertex, bit last);
      frontier_expect f;
      bit [31:0] low;
      bit [31:0] high;
      line_address_t line;
      bit [31:0] neighbor;
      bit [63:0] key;
      if (frontier[tag] == null) begin
        frontier[tag] = new();
        frontier[tag].serial = serial_next;
        serial_next++;
      end
      f = frontier[tag];
      if (f.last_seen) return $sformatf("vertex %0d sent with tag %0d after its last vertex and before fd", vertex, tag);
      f.vertices++;
      if (last) f.last_seen = 1;

      // offsets
      if (memory.is_error_line(memory.offset_line(vertex)) || memory.is_error_line(memory.offset_line(vertex + 1))) begin
        note_user(memory.offset_line(vertex), tag);
        note_user(memory.offset_line(vertex + 1), tag);
        f.error = 1;
        return "";
      end
      low = memory.word_at(memory.offset_base + 40'(vertex) * 4);
      high = memory.word_at(memory.offset_base + 40'(vertex) * 4 + 4);
      if (high < low) begin
        f.error = 1;
        return "";
      end

      // gathers
      for (bit [32:0] e = 33'(low); e < 33'(high); e++) begin
        f.issued++;
        line = memory.edge_line(e[31:0]);
        if (memory.is_error_line(line)) begin
          note_user(line, tag);
          f.error = 1;
          continue;
        end
        neighbor = memory.word_at(memory.edge_base + 40'(e[31:0]) * 4);
        line = memory.prop_line(neighbor);
        if (memory.is_error_line(line)) begin
          note_user(line, tag);
          f.error = 1;
          continue;
        end
        key = {memory.property_of(neighbor), neighbor};
        if (f.pairs.exists(key)) f.pairs[key] = f.pairs[key] + 1;
        else f.pairs[key] = 1;
        f.pair_total++;
      end
      return "";
    endfunction

    // one pair seen at an output slot; returns an empty string when it was expected
    function string take_pair(int slot, int tag, bit [31:0] neighbor, bit [31:0] value);
      frontier_expect f;
      bit [63:0] key;
      f = frontier[tag];
      if (f == null) return $sformatf("pair (%0d, %08h) carries tag %0d, which has no frontier in flight", neighbor, value, tag);
      for (int lanes = 4; lanes <= 8; lanes++) begin
        if (slot != lane_of_neighbor_at(neighbor, lanes)) lane_count_possible[lanes] = 0;
      end
      if (lane_count() == 0) return $sformatf("pair (%0d, %08h) tag %0d in slot %0d, which is not its lane at any lane count from 4 to 8 consistent with earlier pairs (lane %0d at 8 lanes, %0d at 4)", neighbor, value, tag, slot, lane_of_neighbor_at(neighbor, 8), lane_of_neighbor_at(neighbor, 4));
      if (value != memory.property_of(neighbor)) return $sformatf("pair (%0d, %08h) tag %0d has the wrong property, expected %08h", neighbor, value, tag, memory.property_of(neighbor));
      key = {value, neighbor};
      if (!f.pairs.exists(key)) return $sformatf("pair (%0d, %08h) tag %0d is not expected or is duplicated", neighbor, value, tag);
      if (f.pairs[key] == 1) f.pairs.delete(key);
      else f.pairs[key] = f.pairs[key] - 1;
      f.pair_total--;
      return "";
    endfunction

    // an fd transfer; returns an empty string when it was expected
    function string take_done(int tag, bit error);
      frontier_expect f;
      string reason;
      f = frontier[tag];
      if (f == null) return $sformatf("fd for tag %0d, which has no frontier in flight", tag);
      if (!f.last_seen) return $sformatf("fd for tag %0d before its last vertex was sent", tag);
      reason = "";
      if (f.pair_total != 0) reason = $sformatf("fd for tag %0d with %0d pairs still missing", tag, f.pair_total);
      else if (error != f.error) reason = $sformatf("fd for tag %0d has error %0d, expected %0d", tag, error, f.error);
      frontier[tag] = null;
      return reason;
    endfunction

    function int unsigned pairs_missing(int tag);
      if (frontier[tag] == null) return 0;
      return frontier[tag].pair_total;
    endfunction

    function bit expected_error(int tag);
      if (frontier[tag] == null) return 0;
      return frontier[tag].error;
    endfunction

    // a core reset cuts every frontier
    function void cut_all();
      for (int t = 0; t < NUM_TAGS; t++) frontier[t] = null;
      err_valid = 0;
      line_user.delete();
    endfunction

    // error response seen at a port: source 0 is the offset port, 1 to 4 the slices
    function void axi_error(int source, line_address_t line);
      if (err_valid) return;
      err_valid = 1;
      err_source = source;
      err_tag = -1;
      if (line_user.exists(line)) err_tag = line_user[line];
    endfunction

    function void clear_error();
      err_valid = 0;
    endfunction

    // ERR_INFO read value check; returns an empty string when it matches
    function string check_err_info(bit [31:0] value);
      if (!err_valid) begin
        if (value != 0) return $sformatf("ERR_INFO %08h, expected 0", value);
        return "";
      end
      if (!value[31]) return $sformatf("ERR_INFO %08h is not valid after an error at source %0d", value, err_source);
      if (int'(value[10:8]) != err_source) return $sformatf("ERR_INFO %08h has source %0d, expected %0d", value, value[10:8], err_source);
      if (err_tag >= 0 && int'(value[5:0]) != err_tag) return $sformatf("ERR_INFO %08h has tag %0d, expected %0d", value, value[5:0], err_tag);
      if ((value & 32'h7fff_f8c0) != 0) return $sformatf("ERR_INFO %08h has bits set outside its fields", value);
      return "";
    endfunction
  endclass

endpackage
