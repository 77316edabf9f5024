module vrf_compress
  import vrf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [SCAN_CHAINS_PER_PARTITION-1:0]    scan_in,
  output logic [SCAN_CHAINS_PER_PARTITION-1:0]    scan_out,

  input  logic                                    beat_valid,
  output logic                                    beat_ready,
  input  logic [LANES*ELEMENT_BITS-1:0]           beat_data,
  input  logic [LANES-1:0]                        beat_mask,
  input  logic [REGISTER_BITS-1:0]                beat_reg,
  input  logic                                    beat_first,
  input  logic                                    beat_last,
  input  logic [LANES/2*ELEMENT_BITS-1:0]         east_data,
  input  logic [LANES/2-1:0]                      east_mask,

  input  logic [BANKS-1:0]                        credit_return,
  output logic [BANKS-1:0]                        bank_valid,
  output logic [BANKS*ELEMENT_BITS-1:0]           bank_data,
  output logic [BANKS*ROW_ADDRESS_BITS-1:0]       bank_row,
  output logic [BANKS-1:0]                        bank_half,

  output logic                                    retire_valid,
  output logic [8:0]                              retire_count,
  output logic                                    replay
);

  localparam int HALF_DATA_BITS = LANES / 2 * ELEMENT_BITS;

  assign scan_out = '0;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input buffer control
  // An entry is written whenever it is the target, and the valid bit is captured with the
  // data, so no port drives logic ahead of its register. The ready is planned as if every
  // offered slot were taken. head points at the older entry and is registered because it
  // selects every lane of the buffer.
  logic [1:0]               load_enable;
  logic [1:0]               load_enable_next;
  logic                     captured_0;
  logic                     captured_1;
  logic [1:0]               consumed;
  logic [1:0]               occupied;
  logic [1:0]               pop;
  logic [1:0]               stay;
  logic [1:0]               free_next;
  logic                     head;
  logic                     head_valid;
  logic                     take;

  assign occupied = {captured_1, captured_0} & ~consumed;
  assign head_valid = |occupied;
  assign pop = {take & head, take & ~head};
  assign stay = occupied & ~pop;
  assign free_next = ~load_enable & ~stay;
  assign load_enable_next = {free_next[1] & ~free_next[0], free_next[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_enable <= '0;
      consumed <= '1;
      head <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      load_enable <= load_enable_next;
      consumed <= ~load_enable & (consumed | pop);
      head <= (|stay) ? ((&stay) ? head : stay[1]) : load_enable[1];
      beat_ready <= |load_enable_next;
    end
  end

  // input buffer control fields
  logic                     entry_clk_0;
  logic                     entry_clk_1;
  logic [REGISTER_BITS-1:0] entry_reg_0;
  logic [REGISTER_BITS-1:0] entry_reg_1;
  logic                     entry_first_0;
  logic                     entry_first_1;
  logic                     entry_last_0;
  logic                     entry_last_1;

  vrf_clock_gate u_entry_gate_0 (
    .clk      (clk),
    .enable   (load_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(entry_clk_0)
  );

  vrf_clock_gate u_entry_gate_1 (
    .clk      (clk),
    .enable   (load_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(entry_clk_1)
  );

  // captured needs no reset, because consumed masks it until the entry's first write
  always_ff @(posedge entry_clk_0) begin
    captured_0 <= beat_valid;
    entry_reg_0 <= beat_reg;
    entry_first_0 <= beat_first;
    entry_last_0 <= beat_last;
  end

  always_ff @(posedge entry_clk_1) begin
    captured_1 <= beat_valid;
    entry_reg_1 <= beat_reg;
    entry_first_1 <= beat_first;
    entry_last_1 <= beat_last;
  end

  logic [REGISTER_BITS-1:0] head_reg;
  logic                     head_first;
  logic                     head_last;

  assign head_reg = head ? entry_reg_1 : entry_reg_0;
  assign head_first = head ? entry_first_1 : entry_first_0;
  assign head_last = head ? entry_last_1 : entry_last_0;

  // lane storage
  logic [LANES/2-1:0]       west_head_mask;
  logic [LANES/2-1:0]       east_head_mask;
  logic [LANES/2-1:0]       upper_head_mask;
  logic [HALF_DATA_BITS-1:0] west_lane_data;
  logic [HALF_DATA_BITS-1:0] east_lane_data;
  logic [HALF_DATA_BITS-1:0] upper_lane_data;

  vrf_compress_lanes u_west_lanes (
    .clk        (clk),
    .scan_en    (scan_en),
    .port_data  (beat_data[HALF_DATA_BITS-1:0]),
    .port_mask  (beat_mask[LANES/2-1:0]),
    .load_enable(load_enable),
    .head       (head),
    .take       (take),
    .head_mask  (west_head_mask),
    .lane_data  (west_lane_data)
  );

  vrf_compress_lanes u_east_lanes (
    .clk        (clk),
    .scan_en    (scan_en),
    .port_data  (east_data),
    .port_mask  (east_mask),
    .load_enable(load_enable),
    .head       (head),
    .take       (take),
    .head_mask  (east_head_mask),
    .lane_data  (east_lane_data)
  );

  vrf_compress_lanes u_upper_lanes (
    .clk        (clk),
    .scan_en    (scan_en),
    .port_data  (beat_data[LANES*ELEMENT_BITS-1:HALF_DATA_BITS]),
    .port_mask  (beat_mask[LANES-1:LANES/2]),
    .load_enable(load_enable),
    .head       (head),
    .take       (take),
    .head_mask  (upper_head_mask),
    .lane_data  (upper_lane_data)
  );

  east_copy_matches: assert property (@(posedge clk) disable iff (!reset_n)
    !head_valid || east_head_mask == west_head_mask);

  // beat element count
  logic [4:0] head_count;

  always_comb begin
    head_count = '0;
    for (int l = 0; l < LANES / 2; l++) begin
      head_count = head_count + 5'(west_head_mask[l]) + 5'(upper_head_mask[l]);
    end
  end

  // grant
  logic [BANKS-1:0] bank_grant;
  logic             stage_valid;
  logic             beat_cleared;
  logic [7:0]       base;
  logic [3:0]       entry_base;

  vrf_compress_grant u_grant (
    .clk          (clk),
    .reset_n      (reset_n),
    .credit_return(credit_return),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_count   (head_count),
    .bank_grant   (bank_grant),
    .take         (take),
    .stage_valid  (stage_valid),
    .beat_cleared (beat_cleared),
    .base         (base),
    .entry_base   (entry_base)
  );

  // rank stage control
  logic [REGISTER_BITS-1:0] stage_reg;
  logic                     stage_last;
  logic [8:0]               compress_total;
  logic                     retire;

  assign retire = stage_valid & stage_last & beat_cleared;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_reg <= '0;
      stage_last <= 1'b0;
      compress_total <= '0;
      retire_valid <= 1'b0;
      retire_count <= '0;
      replay <= 1'b0;
    end else begin
      if (take) begin
        stage_reg <= head_reg;
        stage_last <= head_last;
        compress_total <= (head_first ? 9'd0 : compress_total) + 9'(head_count);
      end
      retire_valid <= retire;
      if (retire) begin
        retire_count <= compress_total;
      end
      replay <= stage_valid & ~beat_cleared;
    end
  end

  // west half, banks 0 to 7
  vrf_compress_half #(
    .FIRST_BANK(0)
  ) u_west (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .head_mask  ({upper_head_mask, west_head_mask}),
    .lane_data  ({upper_lane_data, west_lane_data}),
    .take       (take),
    .entry_base (entry_base),
    .stage_valid(stage_valid),
    .bank_grant (bank_grant[BANKS/2-1:0]),
    .base       (base),
    .stage_reg  (stage_reg),
    .bank_valid (bank_valid[BANKS/2-1:0]),
    .bank_data  (bank_data[BANKS/2*ELEMENT_BITS-1:0]),
    .bank_row   (bank_row[BANKS/2*ROW_ADDRESS_BITS-1:0]),
    .bank_half  (bank_half[BANKS/2-1:0])
  );

  // east half, banks 8 to 15, with its own copy of lanes 0 to 7
  vrf_compress_half #(
    .FIRST_BANK(BANKS / 2)
  ) u_east (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .head_mask  ({upper_head_mask, east_head_mask}),
    .lane_data  ({upper_lane_data, east_lane_data}),
    .take       (take),
    .entry_base (entry_base),
    .stage_valid(stage_valid),
    .bank_grant (bank_grant[BANKS-1:BANKS/2]),
    .base       (base),
    .stage_reg  (stage_reg),
    .bank_valid (bank_valid[BANKS-1:BANKS/2]),
    .bank_data  (bank_data[BANKS*ELEMENT_BITS-1:BANKS/2*ELEMENT_BITS]),
    .bank_row   (bank_row[BANKS*ROW_ADDRESS_BITS-1:BANKS/2*ROW_ADDRESS_BITS]),
    .bank_half  (bank_half[BANKS-1:BANKS/2])
  );

endmodule
