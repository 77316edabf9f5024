package vrf_model_pkg;

  localparam int REGISTERS = 32;
  localparam int ELEMENTS = 256;
  localparam int LANES = 16;
  localparam int MAX_OUTSTANDING = 4;
  localparam int LOG_DEPTH = 16;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_READ_PRIO = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BEATS = 12'h010;
  localparam logic [11:0] ADDR_ELEMENTS = 12'h014;
  localparam logic [11:0] ADDR_DONES = 12'h018;
  localparam logic [11:0] ADDR_READS = 12'h01C;
  localparam logic [11:0] ADDR_REPLAYS = 12'h020;
  localparam logic [11:0] ADDR_MISMATCH = 12'h024;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
  localparam logic [31:0] READ_PRIO_RESET = 32'h0000_1000;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0007;
  localparam logic [31:0] READ_PRIO_FIELDS = 32'h0000_FF01;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    ELEMENT_KNOWN,
    ELEMENT_ANY,
    ELEMENT_CHOICE
  } element_state_t;

  typedef struct {
    int unsigned register_number;
    int unsigned element;
    logic [31:0] value;
  } element_write_t;

  typedef struct {
    int command;
    logic [31:0] value;
  } logged_write_t;

  typedef struct {
    logic [511:0] data;
    logic [15:0] mask;
    logic [4:0] register_number;
    longint accept_edge;
  } beat_t;

  // contents of the 32 x 256 register file, where an element can be unknown
  // (never written since power-up) or one of several values (its write was in
  // flight at a clk-domain reset)
  class register_file;
    logic [31:0] value[REGISTERS][ELEMENTS];
    element_state_t state[REGISTERS][ELEMENTS];
    logic [31:0] options[REGISTERS][ELEMENTS][$];
    int unsigned version[REGISTERS][ELEMENTS];

    function new();
      for (int r = 0; r < REGISTERS; r++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          value[r][e] = '0;
          state[r][e] = ELEMENT_ANY;
          options[r][e].delete();
          version[r][e] = 0;
        end
      end
    endfunction

    function void write(int unsigned r, int unsigned e, logic [31:0] data);
      value[r][e] = data;
      state[r][e] = ELEMENT_KNOWN;
      options[r][e].delete();
      version[r][e]++;
    endfunction

    function void add_option(int unsigned r, int unsigned e, logic [31:0] data);
      if (state[r][e] == ELEMENT_ANY) begin
        return;
      end
      if (state[r][e] == ELEMENT_KNOWN) begin
        if (value[r][e] == data) begin
          return;
        end
        options[r][e].delete();
        options[r][e].push_back(value[r][e]);
        state[r][e] = ELEMENT_CHOICE;
      end
      foreach (options[r][e][i]) begin
        if (options[r][e][i] == data) begin
          return;
        end
      end
      options[r][e].push_back(data);
      version[r][e]++;
    endfunction

    function bit accepts(int unsigned r, int unsigned e, logic [31:0] data);
      if (state[r][e] == ELEMENT_ANY) begin
        return 1'b1;
      end
      if (state[r][e] == ELEMENT_KNOWN) begin
        return value[r][e] == data;
      end
      foreach (options[r][e][i]) begin
        if (options[r][e][i] == data) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void copy_from(register_file other);
      for (int r = 0; r < REGISTERS; r++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          value[r][e] = other.value[r][e];
          state[r][e] = other.state[r][e];
          options[r][e] = other.options[r][e];
          version[r][e] = other.version[r][e] + 1;
        end
      end
    endfunction

    function string describe(int unsigned r, int unsigned e);
      string text;
      if (state[r][e] == ELEMENT_ANY) begin
        return "any value";
      end
      if (state[r][e] == ELEMENT_KNOWN) begin
        return $sformatf("%08h", value[r][e]);
      end
      text = "one of";
      foreach (options[r][e][i]) begin
        text = {text, $sformatf(" %08h", options[r][e][i])};
      end
      return text;
    endfunction
  endclass

  class compress_command;
    int index;
    int unsigned register_number;
    int unsigned beats;
    int unsigned beats_taken;
    int unsigned count;
    bit paired;
    bit done_visible;
    longint accept_edge;
    longint first_beat_edge;
    longint last_beat_edge;
    longint done_edge;
    element_write_t writes[$];

    function new(int index, int unsigned register_number, int unsigned beats, longint accept_edge);
      this.index = index;
      this.register_number = register_number;
      this.beats = beats;
      this.beats_taken = 0;
      this.count = 0;
      this.paired = 1'b0;
      this.done_visible = 1'b0;
      this.accept_edge = accept_edge;
      this.first_beat_edge = -1;
      this.last_beat_edge = -1;
      this.done_edge = -1;
    endfunction
  endclass

  class read_request;
    int index;
    int unsigned register_number;
    int unsigned beat;
    bit source;
    int limit;
    int first_open_command;
    bit resolved;
    bit timed;
    longint accept_edge;
    longint resolve_edge;
    element_state_t state[LANES];
    logic [31:0] value[LANES];
    logic [31:0] options[LANES][$];
    int unsigned paired_version[LANES];
    int unsigned written_version[LANES];
  endclass

  class vrf_model;
    register_file paired;
    register_file written;
    logged_write_t write_log[REGISTERS][ELEMENTS][$];

    compress_command commands[$];
    beat_t held_beats[$];
    int pair_index;
    int done_index;

    read_request ordinary_reads[$];
    read_request source_reads[$];
    read_request unresolved_reads[$];
    int read_index;

    logic [31:0] ctrl;
    logic [31:0] read_prio;
    bit count_enable;
    logic [31:0] beats_counter;
    logic [31:0] elements_counter;
    logic [31:0] dones_counter;
    logic [31:0] reads_counter;
    logic [31:0] mismatch_counter;

    longint current_edge;
    int errors;
    int max_messages;
    string test_name;

    function new();
      paired = new();
      written = new();
      errors = 0;
      max_messages = 30;
      test_name = "";
      current_edge = 0;
      reset_axi();
      reset_clk();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_messages) begin
        $display("ERROR %0t edge %0d test %s: %s", $realtime, current_edge, test_name, message);
      end
    endfunction

    function void clear_log();
      for (int r = 0; r < REGISTERS; r++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          write_log[r][e].delete();
        end
      end
    endfunction

    // clk-domain reset acting: work in flight is dropped, and every element that
    // a command without a visible done would write may or may not hold its value
    function void reset_clk();
      for (int c = done_index; c < commands.size(); c++) begin
        if (commands[c].done_visible) begin
          continue;
        end
        foreach (commands[c].writes[i]) begin
          written.add_option(commands[c].writes[i].register_number,
                             commands[c].writes[i].element,
                             commands[c].writes[i].value);
        end
      end
      paired.copy_from(written);
      commands.delete();
      held_beats.delete();
      ordinary_reads.delete();
      source_reads.delete();
      unresolved_reads.delete();
      clear_log();
      pair_index = 0;
      done_index = 0;
      read_index = 0;
      beats_counter = '0;
      elements_counter = '0;
      dones_counter = '0;
      reads_counter = '0;
      mismatch_counter = '0;
    endfunction

    function void reset_axi();
      ctrl = CTRL_RESET;
      read_prio = READ_PRIO_RESET;
      count_enable = 1'b1;
    endfunction

    function int outstanding();
      return commands.size() - done_index;
    endfunction

    function int held_beat_count();
      return held_beats.size();
    endfunction

    function bit idle();
      return outstanding() == 0 && held_beats.size() == 0 && ordinary_reads.size() == 0 && source_reads.size() == 0;
    endfunction

    // ingress and command pairing
    function void accept_beat(logic [511:0] data, logic [15:0] mask, logic [4:0] register_number);
      beat_t beat;
      beat.data = data;
      beat.mask = mask;
      beat.register_number = register_number;
      beat.accept_edge = current_edge;
      held_beats.push_back(beat);
      if (count_enable) begin
        beats_counter++;
      end
      pair();
    endfunction

    function void accept_command(logic [4:0] register_number, logic [4:0] beats);
      compress_command command;
      if (outstanding() >= MAX_OUTSTANDING) begin
        fail($sformatf("command for v%0d accepted with %0d commands outstanding", register_number, outstanding()));
      end
      command = new(commands.size(), register_number, beats, current_edge);
      commands.push_back(command);
      pair();
    endfunction

    function void pair();
      compress_command command;
      beat_t beat;
      forever begin
        if (pair_index >= commands.size()) begin
          break;
        end
        command = commands[pair_index];
        if (command.beats_taken == command.beats) begin
          complete_pairing(command);
          continue;
        end
        if (held_beats.size() == 0) begin
          break;
        end
        beat = held_beats.pop_front();
        if (command.first_beat_edge < 0) begin
          command.first_beat_edge = beat.accept_edge;
        end
        command.last_beat_edge = beat.accept_edge;
        if (beat.register_number != command.register_number[4:0] && count_enable) begin
          mismatch_counter++;
        end
        for (int s = 0; s < LANES; s++) begin
          if (beat.mask[s]) begin
            element_write_t w;
            logged_write_t entry;
            w.register_number = command.register_number;
            w.element = command.count % ELEMENTS;
            w.value = beat.data[32*s +: 32];
            command.writes.push_back(w);
            entry.command = command.index;
            entry.value = w.value;
            write_log[w.register_number][w.element].push_back(entry);
            if (write_log[w.register_number][w.element].size() > LOG_DEPTH) begin
              void'(write_log[w.register_number][w.element].pop_front());
            end
            command.count++;
          end
        end
        command.beats_taken++;
      end
    endfunction

    function void complete_pairing(compress_command command);
      foreach (command.writes[i]) begin
        paired.write(command.writes[i].register_number, command.writes[i].element, command.writes[i].value);
      end
      command.paired = 1'b1;
      pair_index++;
      for (int i = 0; i < unresolved_reads.size(); i++) begin
        if (unresolved_reads[i].limit <= pair_index) begin
          resolve(unresolved_reads[i]);
          unresolved_reads.delete(i);
          i--;
        end
      end
    endfunction

    // reads
    function void resolve(read_request request);
      int unsigned r;
      int unsigned e;
      r = request.register_number;
      for (int s = 0; s < LANES; s++) begin
        e = 16 * request.beat + s;
        request.state[s] = paired.state[r][e];
        request.value[s] = paired.value[r][e];
        request.options[s] = paired.options[r][e];
        request.paired_version[s] = paired.version[r][e];
        request.written_version[s] = written.version[r][e];
      end
      request.resolved = 1'b1;
      request.resolve_edge = current_edge;
    endfunction

    // source reads are taken before the edge's beats and commands, ordinary
    // reads after them, so that an ordinary read sees a command of its own edge
    function read_request accept_read(logic [4:0] register_number, logic [3:0] beat, bit source, bit timed);
      read_request request;
      request = new();
      request.index = read_index++;
      request.register_number = register_number;
      request.beat = beat;
      request.source = source;
      request.timed = timed;
      request.accept_edge = current_edge;
      request.resolved = 1'b0;
      if (source) begin
        request.first_open_command = pair_index;
        request.limit = pair_index;
        resolve(request);
        source_reads.push_back(request);
      end else begin
        // it waits only for the last command to its register ordered before it
        // that takes beats, since a command without beats writes nothing
        request.limit = 0;
        for (int c = commands.size() - 1; c >= pair_index; c--) begin
          if (commands[c].register_number == register_number && commands[c].beats != 0) begin
            request.limit = c + 1;
            break;
          end
        end
        request.first_open_command = commands.size();
        if (pair_index >= request.limit) begin
          resolve(request);
        end else begin
          unresolved_reads.push_back(request);
        end
        ordinary_reads.push_back(request);
      end
      return request;
    endfunction

    function bit later_write(read_request request, int unsigned e, logic [31:0] data);
      foreach (write_log[request.register_number][e][i]) begin
        if (write_log[request.register_number][e][i].command >= request.first_open_command
            && write_log[request.register_number][e][i].value == data) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function read_request read_response(logic [511:0] data, bit source);
      read_request request;
      int unsigned r;
      int unsigned e;
      logic [31:0] seen;
      bit ok;
      bit from_snapshot;
      string expected;
      int bad;
      if (count_enable) begin
        reads_counter++;
      end
      if (source ? source_reads.size() == 0 : ordinary_reads.size() == 0) begin
        fail($sformatf("%s read response with no such read outstanding", source ? "source" : "ordinary"));
        return null;
      end
      request = source ? source_reads.pop_front() : ordinary_reads.pop_front();
      r = request.register_number;
      if (!request.resolved) begin
        fail($sformatf("read of v%0d beat %0d (accepted at edge %0d) answered before command %0d, which it must see, had all its beats",
                       r, request.beat, request.accept_edge, pair_index));
        return request;
      end
      bad = 0;
      for (int s = 0; s < LANES; s++) begin
        e = 16 * request.beat + s;
        seen = data[32*s +: 32];
        from_snapshot = 1'b0;
        case (request.state[s])
          ELEMENT_ANY: from_snapshot = 1'b1;
          ELEMENT_KNOWN: from_snapshot = request.value[s] == seen;
          default: begin
            foreach (request.options[s][i]) begin
              if (request.options[s][i] == seen) begin
                from_snapshot = 1'b1;
              end
            end
          end
        endcase
        ok = from_snapshot;
        if (!ok && source) begin
          ok = later_write(request, e, seen);
        end
        if (!ok) begin
          bad++;
          if (bad <= 4) begin
            if (request.state[s] == ELEMENT_KNOWN) begin
              expected = $sformatf("%08h", request.value[s]);
            end else begin
              expected = "one of";
              foreach (request.options[s][i]) begin
                expected = {expected, $sformatf(" %08h", request.options[s][i])};
              end
            end
            fail($sformatf("%s read of v%0d beat %0d (accepted at edge %0d): element %0d expected %s, seen %08h",
                           source ? "source" : "ordinary", r, request.beat, request.accept_edge, e, expected, seen));
          end
        end else if (from_snapshot && request.state[s] != ELEMENT_KNOWN) begin
          if (paired.state[r][e] != ELEMENT_KNOWN && paired.version[r][e] == request.paired_version[s]) begin
            paired.write(r, e, seen);
          end
          if (written.state[r][e] != ELEMENT_KNOWN && written.version[r][e] == request.written_version[s]) begin
            written.write(r, e, seen);
          end
        end
      end
      if (bad > 4) begin
        fail($sformatf("read of v%0d beat %0d: %0d elements wrong in all", r, request.beat, bad));
      end
      return request;
    endfunction

    // dones
    function compress_command done_visible(logic [4:0] register_number, logic [8:0] count);
      compress_command command;
      if (done_index >= commands.size()) begin
        fail($sformatf("done_valid for v%0d with no command outstanding", register_number));
        return null;
      end
      command = commands[done_index];
      if (!command.done_visible) begin
        if (!command.paired) begin
          fail($sformatf("done for v%0d (command %0d) given before all %0d of its beats were accepted",
                         command.register_number, command.index, command.beats));
        end
        if (register_number != command.register_number[4:0] || count != command.count[8:0]) begin
          fail($sformatf("done of command %0d: expected v%0d count %0d, seen v%0d count %0d",
                         command.index, command.register_number, command.count, register_number, count));
        end
        command.done_visible = 1'b1;
        command.done_edge = current_edge;
        foreach (command.writes[i]) begin
          written.write(command.writes[i].register_number, command.writes[i].element, command.writes[i].value);
        end
        if (count_enable) begin
          elements_counter += command.count;
        end
      end else if (register_number != command.register_number[4:0] || count != command.count[8:0]) begin
        fail($sformatf("done of command %0d changed while held: v%0d count %0d, seen v%0d count %0d",
                       command.index, command.register_number, command.count, register_number, count));
      end
      return command;
    endfunction

    function void done_taken();
      if (done_index >= commands.size() || !commands[done_index].done_visible) begin
        fail("done taken without a visible done");
        return;
      end
      done_index++;
      if (count_enable) begin
        dones_counter++;
      end
    endfunction

    // a read waits while a command it must see has not had all its beats
    function bit ordinary_read_blocked();
      return unresolved_reads.size() != 0;
    endfunction

    // AXI4-Lite register file
    function bit writable(logic [11:0] address);
      return address[11:2] == ADDR_CTRL[11:2] || address[11:2] == ADDR_READ_PRIO[11:2];
    endfunction

    function bit mapped(logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_CTRL, ADDR_READ_PRIO, ADDR_STATUS, ADDR_BEATS, ADDR_ELEMENTS,
        ADDR_DONES, ADDR_READS, ADDR_REPLAYS, ADDR_MISMATCH: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    function logic [1:0] axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] byte_mask;
      for (int i = 0; i < 4; i++) begin
        byte_mask[8*i +: 8] = {8{strobe[i]}};
      end
      if (!writable(address)) begin
        return RESP_SLVERR;
      end
      if (address[11:2] == ADDR_CTRL[11:2]) begin
        ctrl = ((ctrl & ~byte_mask) | (data & byte_mask)) & CTRL_FIELDS;
      end else begin
        read_prio = ((read_prio & ~byte_mask) | (data & byte_mask)) & READ_PRIO_FIELDS;
      end
      return RESP_OKAY;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      value[0] = outstanding() != 0 || held_beats.size() != 0;
      value[1] = ordinary_reads.size() != 0 || source_reads.size() != 0;
      value[4:2] = outstanding();
      return value;
    endfunction

    // the value a read returns in a quiet state; REPLAYS is left to the test
    function logic [31:0] register_value(logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_CTRL: return ctrl;
        ADDR_READ_PRIO: return read_prio;
        ADDR_STATUS: return status();
        ADDR_BEATS: return beats_counter;
        ADDR_ELEMENTS: return elements_counter;
        ADDR_DONES: return dones_counter;
        ADDR_READS: return reads_counter;
        ADDR_MISMATCH: return mismatch_counter;
        default: return '0;
      endcase
    endfunction
  endclass

endpackage
