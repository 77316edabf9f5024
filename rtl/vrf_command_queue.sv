module vrf_command_queue
  import vrf_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             compress_enable,

  input  logic                             cmd_valid,
  output logic                             cmd_ready,
  input  logic [REGISTER_BITS-1:0]         cmd_reg,
  input  logic [4:0]                       cmd_beats,

  output logic                             done_valid,
  input  logic                             done_ready,
  output logic [REGISTER_BITS-1:0]         done_reg,
  output logic [8:0]                       done_count,

  input  logic                             reads_issued,

  output logic                             pair_valid,
  output logic                             pair_empty,
  output logic                             pair_first,
  output logic                             pair_last,
  output logic [REGISTER_BITS-1:0]         pair_reg,
  input  logic                             pair_take,
  input  logic                             pair_active,
  input  logic [1:0]                       held_beats,

  input  logic [BANKS-1:0]                 bank_valid,
  input  logic                             retire_valid,
  input  logic [8:0]                       retire_count,
  input  logic [BANKS-1:0]                 write_done,

  output logic [COMMAND_QUEUE_DEPTH-1:0]   entry_valid,
  output logic [REGISTER_BITS-1:0]         entry_reg [COMMAND_QUEUE_DEPTH],
  output logic [COMMAND_QUEUE_DEPTH-1:0]   entry_written,
  output logic [COMMAND_QUEUE_DEPTH-1:0]   entry_accepted,
  output logic [COMMAND_QUEUE_DEPTH-1:0]   entry_empty,
  output logic [2:0]                       beats_owed,
  output logic                             outstanding,

  output logic [2:0]                       commands,
  output logic                             done_taken
);

  localparam int DEPTH = COMMAND_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = COMPLETION_COUNT_BITS;
  localparam int OUTSTANDING_LIMIT = WRITE_QUEUE_DEPTH + 4;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  logic [DEPTH-1:0]          paired;
  logic [DEPTH-1:0]          retired;
  logic [4:0]                beats [DEPTH];
  logic [8:0]                element_count [DEPTH];
  count_t [BANKS-1:0]        stored_grants [DEPTH];

  pointer_t                  head;
  pointer_t                  tail;
  pointer_t                  pair_pointer;
  pointer_t                  retire_pointer;
  pointer_t                  write_pointer;
  logic [POINTER_BITS:0]     occupancy;
  logic [4:0]                taken;

  count_t [BANKS-1:0]        grants;
  count_t [BANKS-1:0]        writes;
  count_t [BANKS-1:0]        grants_next;
  count_t [BANKS-1:0]        write_target;
  count_t [BANKS-1:0]        written_target;
  count_t [BANKS-1:0]        held_target;
  pointer_t                  next_write_pointer;
  logic                      next_retires;
  logic                      oldest_retires;

  logic                      ready_q;
  logic                      done_valid_q;
  logic                      accept;
  logic                      pop;
  pointer_t                  head_next;
  logic [POINTER_BITS:0]     occupancy_next;
  logic [BANKS-1:0]          reached;
  logic                      oldest_retired;
  logic                      becomes_written;
  logic [DEPTH-1:0]          retired_next;
  logic [DEPTH-1:0]          written_next;
  logic [DEPTH-1:0]          retire_load;
  logic [DEPTH-1:0]          accepted_now;
  logic                      pending_now;
  logic                      active_taken;

  // handshakes
  assign cmd_ready = ready_q & reads_issued & reset_n;
  assign done_valid = done_valid_q & reset_n;
  assign accept = cmd_valid & cmd_ready;
  assign pop = done_valid & done_ready;
  assign done_taken = pop;

  assign head_next = head + pointer_t'(pop);
  assign occupancy_next = occupancy + (POINTER_BITS+1)'(accept) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= compress_enable & (occupancy_next != (POINTER_BITS+1)'(DEPTH));
    end
  end

  // pairing of beats with the oldest command still taking them
  assign pair_valid = entry_valid[pair_pointer] & !paired[pair_pointer];
  assign pair_reg = entry_reg[pair_pointer];
  assign pair_empty = beats[pair_pointer] == 5'd0;
  assign pair_first = taken == 5'd0;
  assign pair_last = pair_empty | (taken + 5'd1 == beats[pair_pointer]);

  // per-bank completion counters
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    count_t writes_next;
    count_t grants_incremented;
    count_t writes_incremented;
    count_t grants_difference;
    count_t stored_difference;
    count_t target_difference;
    count_t gap;
    logic   grants_reached;
    logic   stored_reached;
    logic   target_reached;
    logic   written_reached;
    logic   held_reached;

    assign grants_incremented = grants[bank] + count_t'(1);
    assign writes_incremented = writes[bank] + count_t'(1);
    assign grants_next[bank] = bank_valid[bank] ? grants_incremented : grants[bank];
    assign writes_next = write_done[bank] ? writes_incremented : writes[bank];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        grants[bank] <= '0;
        writes[bank] <= '0;
      end else begin
        grants[bank] <= grants_next[bank];
        writes[bank] <= writes_next;
      end
    end

    // reached flag for next cycle's target
    // The bank has caught up when its write count is not behind the target, modulo 256. The flag is
    // registered from next cycle's counts against each target that the oldest unwritten command can
    // have then. write_done, bank_valid and retire_valid cross the die, so the differences are taken
    // between registers and those inputs only select among the results, as becomes_written does.
    assign grants_difference = writes[bank] - grants[bank];
    assign stored_difference = writes[bank] - stored_grants[next_write_pointer][bank];
    assign target_difference = writes[bank] - write_target[bank];

    always_comb begin
      count_t grants_gap;
      count_t stored_gap;
      count_t target_gap;

      case ({write_done[bank], bank_valid[bank]})
        2'b10: grants_gap = grants_difference + count_t'(1);
        2'b01: grants_gap = grants_difference - count_t'(1);
        default: grants_gap = grants_difference;
      endcase
      stored_gap = write_done[bank] ? stored_difference + count_t'(1) : stored_difference;
      target_gap = write_done[bank] ? target_difference + count_t'(1) : target_difference;
      grants_reached = !grants_gap[COUNT_BITS-1];
      stored_reached = !stored_gap[COUNT_BITS-1];
      target_reached = !target_gap[COUNT_BITS-1];
    end

    assign written_reached = next_retires ? grants_reached : stored_reached;
    assign held_reached = oldest_retires ? grants_reached : target_reached;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reached[bank] <= 1'b1;
      end else begin
        reached[bank] <= becomes_written ? written_reached : held_reached;
      end
    end

    // invariants
    // The target is loaded from an entry whose grant counts are not yet stored once the oldest
    // command is written, so in a four-state simulation the flag and the compare are both unknown
    // until that command retires, and they are compared by identity.
    assign gap = writes[bank] - write_target[bank];

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (count_t'(grants[bank] - writes[bank]) <= count_t'(OUTSTANDING_LIMIT));
        assert (reached[bank] === !gap[COUNT_BITS-1]);
      end
    end
  end

  // grant counts of the oldest unwritten command
  assign next_write_pointer = write_pointer + pointer_t'(1);
  assign next_retires = retire_valid & (retire_pointer == next_write_pointer);
  assign oldest_retires = retire_valid & (retire_pointer == write_pointer);
  assign written_target = next_retires ? grants_next : stored_grants[next_write_pointer];
  assign held_target = oldest_retires ? grants_next : write_target;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_target <= '0;
    end else begin
      write_target <= becomes_written ? written_target : held_target;
    end
  end

  assign becomes_written = oldest_retired & (&reached);

  always_comb begin
    retired_next = retired;
    retired_next[retire_pointer] = retired[retire_pointer] | retire_valid;
    retired_next[head] = retired_next[head] & !pop;
    written_next = entry_written;
    written_next[write_pointer] = entry_written[write_pointer] | becomes_written;
    written_next[head] = written_next[head] & !pop;
  end

  // the oldest unwritten command has retired, registered like the reached flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest_retired <= 1'b0;
    end else if (becomes_written) begin
      oldest_retired <= retired_next[next_write_pointer] & !written_next[next_write_pointer];
    end else begin
      oldest_retired <= retired_next[write_pointer] & !written_next[write_pointer];
    end
  end

  // queue pointers and entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      pair_pointer <= '0;
      retire_pointer <= '0;
      write_pointer <= '0;
      occupancy <= '0;
      taken <= '0;
      active_taken <= 1'b0;
      entry_valid <= '0;
      paired <= '0;
      retired <= '0;
      entry_written <= '0;
    end else begin
      occupancy <= occupancy_next;
      retired <= retired_next;
      entry_written <= written_next;

      if (accept) begin
        tail <= tail + pointer_t'(1);
        entry_valid[tail] <= 1'b1;
      end

      if (pair_take) begin
        active_taken <= !pair_last & (active_taken | pair_active);
        if (pair_last) begin
          taken <= '0;
          paired[pair_pointer] <= 1'b1;
          pair_pointer <= pair_pointer + pointer_t'(1);
        end else begin
          taken <= taken + 5'd1;
        end
      end

      if (retire_valid) begin
        retire_pointer <= retire_pointer + pointer_t'(1);
      end

      if (becomes_written) begin
        write_pointer <= write_pointer + pointer_t'(1);
      end

      if (pop) begin
        head <= head + pointer_t'(1);
        entry_valid[head] <= 1'b0;
        paired[head] <= 1'b0;
      end
    end
  end

  // entry fields
  // A command that writes nothing is marked empty, at its acceptance or once its last beat is
  // paired, since it counts as written only once every earlier command is, and reads of its
  // register must not wait for that.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    count_t [BANKS-1:0] grants_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_reg[entry] <= '0;
        beats[entry] <= '0;
        element_count[entry] <= '0;
        entry_empty[entry] <= 1'b0;
      end else begin
        if (accept && tail == pointer_t'(entry)) begin
          entry_reg[entry] <= cmd_reg;
          beats[entry] <= cmd_beats;
          entry_empty[entry] <= cmd_beats == 5'd0;
        end
        if (pair_take && pair_last && pair_pointer == pointer_t'(entry)) begin
          entry_empty[entry] <= !(active_taken | pair_active);
        end
        if (retire_load[entry]) begin
          element_count[entry] <= retire_count;
        end
      end
    end

    // grant counts including this cycle's grants, held until the command is written
    assign retire_load[entry] = retire_valid & (retire_pointer == pointer_t'(entry));

    vrf_clock_gate u_gate (
      .clk      (clk),
      .enable   (retire_load[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      grants_q <= grants_next;
    end

    assign stored_grants[entry] = grants_q;
  end

  // done register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid_q <= 1'b0;
      done_reg <= '0;
      done_count <= '0;
    end else begin
      done_valid_q <= written_next[head_next];
      done_reg <= entry_reg[head_next];
      done_count <= element_count[head_next];
    end
  end

  // beats of each command already accepted at ingress, for source reads
  always_comb begin
    logic [2:0] needed;
    logic [2:0] sum;
    logic [4:0] remaining;
    pointer_t   slot;

    needed = 3'd0;
    accepted_now = '0;
    for (int position = 0; position < DEPTH; position++) begin
      slot = pair_pointer + pointer_t'(position);
      remaining = beats[slot];
      if (position == 0) begin
        remaining = beats[slot] - taken;
      end
      if (!entry_valid[slot] || paired[slot]) begin
        remaining = '0;
      end
      sum = needed + ((remaining > 5'd2) ? 3'd3 : {1'b0, remaining[1:0]});
      needed = (sum > 3'd3) ? 3'd3 : sum;
      accepted_now[slot] = entry_valid[slot] & (paired[slot] | (needed <= {1'b0, held_beats}));
    end
    beats_owed = needed;
  end

  always_comb begin
    pending_now = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pending_now = pending_now | (grants[bank] != writes[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_accepted <= '0;
      outstanding <= 1'b0;
    end else begin
      entry_accepted <= accepted_now;
      outstanding <= pending_now;
    end
  end

  assign commands = occupancy;

  // invariants
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!accept || occupancy != (POINTER_BITS+1)'(DEPTH));
      assert (!done_valid_q || (entry_valid[head] && entry_written[head]));
      assert (!retire_valid || (entry_valid[retire_pointer] && paired[retire_pointer] && !retired[retire_pointer]));
      assert (!becomes_written || entry_valid[write_pointer]);
      assert (oldest_retired == (retired[write_pointer] & !entry_written[write_pointer]));
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_valid[entry] && retired[entry]) begin
          assert (entry_empty[entry] == (element_count[entry] == 9'd0));
        end
      end
    end
  end

endmodule
