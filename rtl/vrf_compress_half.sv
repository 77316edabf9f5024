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

  for (genvar j = 0; j < BANKS / 2; j++) begin : g_bank
    localparam logic [3:0] BANK = 4'(FIRST_BANK + j);

    logic [LANES-1:0]        select;
    logic [ELEMENT_BITS-1:0] data;
    logic [3:0]              number_high;

    always_comb begin
      data = '0;
      for (int l = 0; l < LANES; l++) begin
        select[l] = lane_active[l] & (lane_bank[l] == BANK);
        data = data | ({ELEMENT_BITS{select[l]}} & lane_data[l*ELEMENT_BITS+:ELEMENT_BITS]);
      end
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
