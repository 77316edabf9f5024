module palisade_vrf
  import vrf_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_mask,
  input  logic [4:0]   in_reg,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [4:0]   cmd_reg,
  input  logic [4:0]   cmd_beats,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [4:0]   done_reg,
  output logic [8:0]   done_count,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [4:0]   rd_reg,
  input  logic [3:0]   rd_beat,
  input  logic         rd_source,
  output logic         rd_data_valid,
  output logic         rd_data_source,
  output logic [511:0] rd_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  localparam int BEAT_BITS = LANES * ELEMENT_BITS;
  localparam int GROUP_BITS = BANKS_PER_GROUP * ELEMENT_BITS;
  localparam int CHAINS = SCAN_CHAINS_PER_PARTITION;

  logic                              reset_n;
  logic                              axi_reset_n;

  logic                              compress_enable;
  logic                              read_enable;
  logic                              count_enable;
  logic                              write_first;
  logic [7:0]                        starvation_limit;

  logic                              pair_valid;
  logic                              pair_empty;
  logic                              pair_first;
  logic                              pair_last;
  logic [REGISTER_BITS-1:0]          pair_reg;
  logic                              pair_take;
  logic                              pair_active;
  logic [1:0]                        held_beats;
  logic [2:0]                        beats_owed;
  logic                              beat_accepted;
  logic                              beat_mismatch;
  logic                              ingress_busy;

  logic                              beat_valid;
  logic                              beat_ready;
  logic [BEAT_BITS-1:0]              beat_data;
  logic [LANES-1:0]                  beat_mask;
  logic [REGISTER_BITS-1:0]          beat_reg;
  logic                              beat_first;
  logic                              beat_last;
  logic [BEAT_BITS/2-1:0]            east_data;
  logic [LANES/2-1:0]                east_mask;

  logic [BANKS-1:0]                  credit_return;
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS*ELEMENT_BITS-1:0]     bank_data;
  logic [BANKS*ROW_ADDRESS_BITS-1:0] bank_row;
  logic [BANKS-1:0]                  bank_half;
  logic                              retire_valid;
  logic [8:0]                        retire_count;
  logic                              replay;

  logic [BANKS-1:0]                  write_done;
  logic [BEAT_BITS-1:0]              bank_read_data;
  logic                              issue_valid;
  logic [ROW_ADDRESS_BITS-1:0]       issue_row;
  logic                              issue_half;

  logic [COMMAND_QUEUE_DEPTH-1:0]    entry_valid;
  logic [REGISTER_BITS-1:0]          entry_reg [COMMAND_QUEUE_DEPTH];
  logic [COMMAND_QUEUE_DEPTH-1:0]    entry_written;
  logic [COMMAND_QUEUE_DEPTH-1:0]    entry_accepted;
  logic [COMMAND_QUEUE_DEPTH-1:0]    entry_empty;
  logic                              outstanding;
  logic                              reads_issued;
  logic                              read_waiting;
  logic [2:0]                        commands;
  logic                              done_taken;

  logic [4:0]                        status;
  logic [31:0]                       beats;
  logic [31:0]                       elements;
  logic [31:0]                       dones;
  logic [31:0]                       reads;
  logic [31:0]                       replays;
  logic [31:0]                       mismatches;

  // reset synchronisers
  vrf_sync u_reset_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(reset_n)
  );

  vrf_sync u_axi_reset_sync (
    .clk     (aclk),
    .async_in(aresetn),
    .sync_out(axi_reset_n)
  );

  // ingress staging
  vrf_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .compress_enable(compress_enable),
    .beats_owed     (beats_owed),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_mask        (in_mask),
    .in_reg         (in_reg),
    .pair_valid     (pair_valid),
    .pair_empty     (pair_empty),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_reg       (pair_reg),
    .pair_take      (pair_take),
    .pair_active    (pair_active),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .beat_reg       (beat_reg),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .east_data      (east_data),
    .east_mask      (east_mask),
    .held_beats     (held_beats),
    .beat_accepted  (beat_accepted),
    .beat_mismatch  (beat_mismatch),
    .busy           (ingress_busy)
  );

  // commands, completion and done
  vrf_command_queue u_command_queue (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .compress_enable(compress_enable),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_reg        (cmd_reg),
    .cmd_beats      (cmd_beats),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_reg       (done_reg),
    .done_count     (done_count),
    .reads_issued   (reads_issued),
    .pair_valid     (pair_valid),
    .pair_empty     (pair_empty),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_reg       (pair_reg),
    .pair_take      (pair_take),
    .pair_active    (pair_active),
    .held_beats     (held_beats),
    .bank_valid     (bank_valid),
    .retire_valid   (retire_valid),
    .retire_count   (retire_count),
    .write_done     (write_done),
    .entry_valid    (entry_valid),
    .entry_reg      (entry_reg),
    .entry_written  (entry_written),
    .entry_accepted (entry_accepted),
    .entry_empty    (entry_empty),
    .beats_owed     (beats_owed),
    .outstanding    (outstanding),
    .commands       (commands),
    .done_taken     (done_taken)
  );

  // aligned read port
  vrf_read_port u_read_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .write_first     (write_first),
    .starvation_limit(starvation_limit),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_reg          (rd_reg),
    .rd_beat         (rd_beat),
    .rd_source       (rd_source),
    .rd_data_valid   (rd_data_valid),
    .rd_data_source  (rd_data_source),
    .rd_data         (rd_data),
    .entry_valid     (entry_valid),
    .entry_reg       (entry_reg),
    .entry_written   (entry_written),
    .entry_accepted  (entry_accepted),
    .entry_empty     (entry_empty),
    .outstanding     (outstanding),
    .issue_valid     (issue_valid),
    .issue_row       (issue_row),
    .issue_half      (issue_half),
    .bank_read_data  (bank_read_data),
    .reads_issued    (reads_issued),
    .read_waiting    (read_waiting)
  );

  // status and event counters
  vrf_event_counters u_event_counters (
    .clk          (clk),
    .reset_n      (reset_n),
    .count_enable (count_enable),
    .beat_accepted(beat_accepted),
    .write_done   (write_done),
    .done_taken   (done_taken),
    .read_returned(rd_data_valid),
    .replay       (replay),
    .beat_mismatch(beat_mismatch),
    .ingress_busy (ingress_busy),
    .read_waiting (read_waiting),
    .commands     (commands),
    .beats        (beats),
    .elements     (elements),
    .dones        (dones),
    .reads        (reads),
    .replays      (replays),
    .mismatches   (mismatches),
    .status       (status)
  );

  // AXI4-Lite registers on aclk
  vrf_axi_registers u_axi_registers (
    .aclk            (aclk),
    .reset_n         (axi_reset_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .compress_enable (compress_enable),
    .read_enable     (read_enable),
    .count_enable    (count_enable),
    .write_first     (write_first),
    .starvation_limit(starvation_limit),
    .status          (status),
    .beats           (beats),
    .elements        (elements),
    .dones           (dones),
    .reads           (reads),
    .replays         (replays),
    .mismatches      (mismatches)
  );

  // compress partition
  vrf_compress u_compress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*CHAINS +: CHAINS]),
    .scan_out     (scan_out[4*CHAINS +: CHAINS]),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_mask    (beat_mask),
    .beat_reg     (beat_reg),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .east_data    (east_data),
    .east_mask    (east_mask),
    .credit_return(credit_return),
    .bank_valid   (bank_valid),
    .bank_data    (bank_data),
    .bank_row     (bank_row),
    .bank_half    (bank_half),
    .retire_valid (retire_valid),
    .retire_count (retire_count),
    .replay       (replay)
  );

  // bank partitions, group k holding banks 4k to 4k+3
  vrf_bank_group u_bank_group_0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*CHAINS +: CHAINS]),
    .scan_out     (scan_out[0*CHAINS +: CHAINS]),
    .wr_valid     (bank_valid[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .wr_data      (bank_data[0*GROUP_BITS +: GROUP_BITS]),
    .wr_row       (bank_row[0*BANKS_PER_GROUP*ROW_ADDRESS_BITS +: BANKS_PER_GROUP*ROW_ADDRESS_BITS]),
    .wr_half      (bank_half[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_issue     (issue_valid),
    .rd_row       (issue_row),
    .rd_half      (issue_half),
    .credit_return(credit_return[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .write_done   (write_done[0*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_data      (bank_read_data[0*GROUP_BITS +: GROUP_BITS])
  );

  vrf_bank_group u_bank_group_1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*CHAINS +: CHAINS]),
    .scan_out     (scan_out[1*CHAINS +: CHAINS]),
    .wr_valid     (bank_valid[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .wr_data      (bank_data[1*GROUP_BITS +: GROUP_BITS]),
    .wr_row       (bank_row[1*BANKS_PER_GROUP*ROW_ADDRESS_BITS +: BANKS_PER_GROUP*ROW_ADDRESS_BITS]),
    .wr_half      (bank_half[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_issue     (issue_valid),
    .rd_row       (issue_row),
    .rd_half      (issue_half),
    .credit_return(credit_return[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .write_done   (write_done[1*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_data      (bank_read_data[1*GROUP_BITS +: GROUP_BITS])
  );

  vrf_bank_group u_bank_group_2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*CHAINS +: CHAINS]),
    .scan_out     (scan_out[2*CHAINS +: CHAINS]),
    .wr_valid     (bank_valid[2*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .wr_data      (bank_data[2*GROUP_BITS +: GROUP_BITS]),
    .wr_row       (bank_row[2*BANKS_PER_GROUP*ROW_ADDRESS_BITS +: BANKS_PER_GROUP*ROW_ADDRESS_BITS]),
    .wr_half      (bank_half[2*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_issue     (issue_valid),
    .rd_row       (issue_row),
    .rd_half      (issue_half),
    .credit_return(credit_return[2*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .write_done   (write_done[2*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_data      (bank_read_data[2*GROUP_BITS +: GROUP_BITS])
  );

  vrf_bank_group u_bank_group_3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*CHAINS +: CHAINS]),
    .scan_out     (scan_out[3*CHAINS +: CHAINS]),
    .wr_valid     (bank_valid[3*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .wr_data      (bank_data[3*GROUP_BITS +: GROUP_BITS]),
    .wr_row       (bank_row[3*BANKS_PER_GROUP*ROW_ADDRESS_BITS +: BANKS_PER_GROUP*ROW_ADDRESS_BITS]),
    .wr_half      (bank_half[3*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_issue     (issue_valid),
    .rd_row       (issue_row),
    .rd_half      (issue_half),
    .credit_return(credit_return[3*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .write_done   (write_done[3*BANKS_PER_GROUP +: BANKS_PER_GROUP]),
    .rd_data      (bank_read_data[3*GROUP_BITS +: GROUP_BITS])
  );

  // chain 15 belongs to aclk and is stitched in the flow
  assign scan_out[15] = 1'b0;

endmodule
