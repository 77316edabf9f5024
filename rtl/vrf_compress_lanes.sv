module vrf_compress_lanes
  import vrf_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [LANES/2*ELEMENT_BITS-1:0]     port_data,
  input  logic [LANES/2-1:0]                  port_mask,
  input  logic [1:0]                          load_enable,
  input  logic                                head,
  input  logic                                take,
  output logic [LANES/2-1:0]                  head_mask,
  output logic [LANES/2*ELEMENT_BITS-1:0]     lane_data
);

  // input buffer entries
  logic                                entry_clk_0;
  logic                                entry_clk_1;
  logic [LANES/2*ELEMENT_BITS-1:0]     entry_data_0;
  logic [LANES/2*ELEMENT_BITS-1:0]     entry_data_1;
  logic [LANES/2-1:0]                  entry_mask_0;
  logic [LANES/2-1:0]                  entry_mask_1;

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

  always_ff @(posedge entry_clk_0) begin
    entry_data_0 <= port_data;
    entry_mask_0 <= port_mask;
  end

  always_ff @(posedge entry_clk_1) begin
    entry_data_1 <= port_data;
    entry_mask_1 <= port_mask;
  end

  assign head_mask = head ? entry_mask_1 : entry_mask_0;

  // rank stage data
  logic lane_clk;

  vrf_clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= head ? entry_data_1 : entry_data_0;
  end

endmodule
