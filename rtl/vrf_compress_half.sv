module vrf_compress_half
  import vrf_pkg::*;
#(
  parameter int FIRST_BANK = 0
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic [LANES-1:0]                      head_mask,
  input  logic [LANES*ELEMENT_BITS-1:0]         lane_data,
  input  logic                                  take,
  input  logic [3:0]                            entry_base,
  input  logic                                  stage_valid,
  input  logic [BANKS/2-1:0]                    bank_grant,
  input  logic [7:0]                            base,
  input  logic [REGISTER_BITS-1:0]              stage_reg,
  output logic [BANKS/2-1:0]                    bank_valid,
  output logic [BANKS/2*ELEMENT_BITS-1:0]       bank_data,
  output logic [BANKS/2*ROW_ADDRESS_BITS-1:0]   bank_row,
  output logic [BANKS/2-1:0]                    bank_half
);

  // prefix count of the head mask
  logic [LANES-1:0][4:0] mask_prefix;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      mask_prefix[l] = 5'(head_mask[l]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int l = LANES - 1; l > 0; l--) begin
        if (l >= (1 << level)) begin
          mask_prefix[l] = mask_prefix[l] + mask_prefix[l-(1<<level)];
        end
      end
    end
  end

  // bank of each lane, (base + rank) mod 16
  // base + rank does not change when a partial grant advances base and lowers every rank by
  // the same amount, so the lane-to-bank select is held for the beat's whole stay
  logic [LANES-1:0][3:0] head_bank;
  logic [LANES-1:0][3:0] lane_bank;
  logic [LANES-1:0]      lane_active;
  logic                  select_clk;

  always_comb begin
    head_bank[0] = entry_base;
    for (int l = 1; l < LANES; l++) begin
      head_bank[l] = entry_base + 4'(mask_prefix[l-1]);
    end
  end

  vrf_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    lane_bank <= head_bank;
    lane_active <= head_mask;
  end

  // bank output registers
  logic output_clk;

  vrf_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (stage_valid),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_grant;
    end
  end

  logic [3:0] element_high;
  logic [3:0] element_high_next;

  assign element_high = base[7:4];
  assign element_high_next = base[7:4] + 4'd1;

  // lanes by position
  // Lane l of the half stands at position l mod 8 along the band. In the west half, lanes 8 to 15
  // come from the east half and are gathered at the centre, as the remote term. In the east half,
  // its own lanes 8 to 15 and the copy of lanes 0 to 7 share the positions.
  localparam bit REMOTE_UPPER = (FIRST_BANK == 0);
  localparam int POSITION_LANES = REMOTE_UPPER ? 1 : 2;

  logic [BANKS/2-1:0][POSITION_LANES*ELEMENT_BITS-1:0] position_data;

  for (genvar k = 0; k < BANKS / 2; k++) begin : g_position
    if (REMOTE_UPPER) begin : g_one
      assign position_data[k] = lane_data[k*ELEMENT_BITS+:ELEMENT_BITS];
    end else begin : g_two
      assign position_data[k] = {lane_data[(k+8)*ELEMENT_BITS+:ELEMENT_BITS], lane_data[k*ELEMENT_BITS+:ELEMENT_BITS]};
    end
  end

  for (genvar j = 0; j < BANKS / 2; j++) begin : g_bank
    localparam logic [3:0] BANK = 4'(FIRST_BANK + j);

    logic [LANES-1:0]                          select;
    logic [BANKS/2-1:0][POSITION_LANES-1:0]    position_select;
    logic [ELEMENT_BITS-1:0]                   remote;
    logic [ELEMENT_BITS-1:0]                   data;
    logic [3:0]                                number_high;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        select[l] = lane_active[l] & (lane_bank[l] == BANK);
      end
      remote = '0;
      if (REMOTE_UPPER) begin
        for (int l = 8; l < LANES; l++) begin
          remote = remote | ({ELEMENT_BITS{select[l]}} & lane_data[l*ELEMENT_BITS+:ELEMENT_BITS]);
        end
      end
    end

    for (genvar k = 0; k < BANKS / 2; k++) begin : g_position_select
      if (REMOTE_UPPER) begin : g_one
        assign position_select[k] = select[k];
      end else begin : g_two
        assign position_select[k] = {select[k+8], select[k]};
      end
    end

    // partial sums along the band
    // The bank's element is gathered by one chain from each side of its position, so that a cut
    // across the band carries one partial element of each bank rather than every lane.
    for (genvar k = 0; k <= j; k++) begin : g_low
      logic [ELEMENT_BITS-1:0] sum;

      if (k == 0) begin : g_first
        always_comb begin
          sum = '0;
          for (int i = 0; i < POSITION_LANES; i++) begin
            sum = sum | ({ELEMENT_BITS{position_select[k][i]}} & position_data[k][i*ELEMENT_BITS+:ELEMENT_BITS]);
          end
        end
      end else begin : g_next
        vrf_compress_gather #(
          .INPUTS(POSITION_LANES)
        ) u_gather (
          .sum_in   (g_low[k-1].sum),
          .select   (position_select[k]),
          .lane_data(position_data[k]),
          .sum_out  (sum)
        );
      end
    end

    for (genvar k = BANKS / 2 - 1; k > j; k--) begin : g_high
      logic [ELEMENT_BITS-1:0] sum;

      if (k == BANKS / 2 - 1 && !REMOTE_UPPER) begin : g_first
        always_comb begin
          sum = '0;
          for (int i = 0; i < POSITION_LANES; i++) begin
            sum = sum | ({ELEMENT_BITS{position_select[k][i]}} & position_data[k][i*ELEMENT_BITS+:ELEMENT_BITS]);
          end
        end
      end else if (k == BANKS / 2 - 1) begin : g_remote
        vrf_compress_gather #(
          .INPUTS(POSITION_LANES)
        ) u_gather (
          .sum_in   (remote),
          .select   (position_select[k]),
          .lane_data(position_data[k]),
          .sum_out  (sum)
        );
      end else begin : g_next
        vrf_compress_gather #(
          .INPUTS(POSITION_LANES)
        ) u_gather (
          .sum_in   (g_high[k+1].sum),
          .select   (position_select[k]),
          .lane_data(position_data[k]),
          .sum_out  (sum)
        );
      end
    end

    if (j == BANKS / 2 - 1) begin : g_last
      assign data = g_low[j].sum | remote;
    end else begin : g_inner
      assign data = g_low[j].sum | g_high[j+1].sum;
    end

    // element number base + ((b - base) mod 16), taken mod 256
    assign number_high = ({1'b0, BANK} < {1'b0, base[3:0]}) ? element_high_next : element_high;

    always_ff @(posedge output_clk) begin
      bank_data[j*ELEMENT_BITS+:ELEMENT_BITS] <= data;
      bank_row[j*ROW_ADDRESS_BITS+:ROW_ADDRESS_BITS] <= {stage_reg, number_high[3:1]};
      bank_half[j] <= number_high[0];
    end

    one_lane_per_bank: assert property (@(posedge clk) disable iff (!reset_n)
      !stage_valid || (select & (select - 1'b1)) == '0);

    granted_bank_has_lane: assert property (@(posedge clk) disable iff (!reset_n)
      !bank_grant[j] || select != '0);
  end

endmodule
