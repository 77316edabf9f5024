module vrf_ingress
  import vrf_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                compress_enable,
  input  logic [2:0]                          beats_owed,

  input  logic                                in_valid,
  output logic                                in_ready,
  input  logic [LANES*ELEMENT_BITS-1:0]       in_data,
  input  logic [LANES-1:0]                    in_mask,
  input  logic [REGISTER_BITS-1:0]            in_reg,

  input  logic                                pair_valid,
  input  logic                                pair_empty,
  input  logic                                pair_first,
  input  logic                                pair_last,
  input  logic [REGISTER_BITS-1:0]            pair_reg,
  output logic                                pair_take,
  output logic                                pair_active,

  output logic                                beat_valid,
  input  logic                                beat_ready,
  output logic [LANES*ELEMENT_BITS-1:0]       beat_data,
  output logic [LANES-1:0]                    beat_mask,
  output logic [REGISTER_BITS-1:0]            beat_reg,
  output logic                                beat_first,
  output logic                                beat_last,
  output logic [LANES/2*ELEMENT_BITS-1:0]     east_data,
  output logic [LANES/2-1:0]                  east_mask,

  output logic [1:0]                          held_beats,
  output logic                                beat_accepted,
  output logic                                beat_mismatch,
  output logic                                busy
);

  logic       ready_q;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] held_next;
  logic       push;
  logic       pop;
  logic       load;
  logic       valid_q;
  logic [1:0] push_slot;
  logic [2:0] owed_next;
  logic       owed;

  logic [REGISTER_BITS-1:0] slot_reg [2];
  logic [ELEMENT_BITS-1:0]  slot_data [2][LANES];
  logic [LANES-1:0]         slot_mask [2];

  // skid buffer control
  assign in_ready = ready_q & reset_n;
  assign push = in_valid & in_ready;
  assign push_slot[0] = push & !write_slot;
  assign push_slot[1] = push & write_slot;

  // a beat waits for its command, and a command for no beats sends an empty beat
  assign load = pair_valid & (pair_empty | (held_beats != 2'd0)) & (!valid_q | beat_ready);
  assign pop = load & !pair_empty;
  assign pair_take = load;
  assign pair_active = !pair_empty & (|slot_mask[read_slot]);

  assign held_next = held_beats + {1'b0, push} - {1'b0, pop};

  // with compress disabled, only beats that accepted commands still need
  assign owed_next = beats_owed - {2'b00, pop};
  assign owed = owed_next > {1'b0, held_next};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      held_beats <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      ready_q <= (compress_enable | owed) & (held_next != 2'd2);
      held_beats <= held_next;
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
    end
  end

  // skid buffer entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_reg[slot] <= '0;
      end else if (push_slot[slot]) begin
        slot_reg[slot] <= in_reg;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                    lane_clk;
      logic [ELEMENT_BITS-1:0] data_q;
      logic                    mask_q;

      vrf_clock_gate u_gate (
        .clk      (clk),
        .enable   (push_slot[slot]),
        .scan_en  (scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= in_data[lane*ELEMENT_BITS +: ELEMENT_BITS];
        mask_q <= in_mask[lane];
      end

      assign slot_data[slot][lane] = data_q;
      assign slot_mask[slot][lane] = mask_q;
    end
  end

  // output register towards the compress partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      beat_reg <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      valid_q <= load | (valid_q & !beat_ready);
      if (load) begin
        beat_reg <= pair_reg;
        beat_first <= pair_first;
        beat_last <= pair_last;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out_lane
    logic                    lane_clk;
    logic [ELEMENT_BITS-1:0] data_q;
    logic                    mask_q;

    vrf_clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= slot_data[read_slot][lane];
      mask_q <= slot_mask[read_slot][lane] & !pair_empty;
    end

    assign beat_data[lane*ELEMENT_BITS +: ELEMENT_BITS] = data_q;
    assign beat_mask[lane] = mask_q;
  end

  assign beat_valid = valid_q;

  // second copy of lanes 0 to 7 for the east half of the crossbar
  assign east_data = beat_data[LANES/2*ELEMENT_BITS-1:0];
  assign east_mask = beat_mask[LANES/2-1:0];

  // events and status
  assign beat_accepted = push;
  assign beat_mismatch = pop & (slot_reg[read_slot] != pair_reg);
  assign busy = (held_beats != 2'd0) | valid_q;

endmodule
