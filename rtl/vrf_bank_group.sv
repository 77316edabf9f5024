module vrf_bank_group
  import vrf_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [SCAN_CHAINS_PER_PARTITION-1:0]         scan_in,
  output logic [SCAN_CHAINS_PER_PARTITION-1:0]         scan_out,
  input  logic [BANKS_PER_GROUP-1:0]                   wr_valid,
  input  logic [BANKS_PER_GROUP*ELEMENT_BITS-1:0]      wr_data,
  input  logic [BANKS_PER_GROUP*ROW_ADDRESS_BITS-1:0]  wr_row,
  input  logic [BANKS_PER_GROUP-1:0]                   wr_half,
  input  logic                                         rd_issue,
  input  logic [ROW_ADDRESS_BITS-1:0]                  rd_row,
  input  logic                                         rd_half,
  output logic [BANKS_PER_GROUP-1:0]                   credit_return,
  output logic [BANKS_PER_GROUP-1:0]                   write_done,
  output logic [BANKS_PER_GROUP*ELEMENT_BITS-1:0]      rd_data
);

  logic                        reset_n;
  logic                        read_issue;
  logic [ROW_ADDRESS_BITS-1:0] read_row;
  logic                        read_half;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // shared read input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issue <= 1'b0;
    end else begin
      read_issue <= rd_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= rd_row;
    read_half <= rd_half;
  end

  vrf_bank u_bank_0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[0]),
    .wr_data      (wr_data[0*ELEMENT_BITS +: ELEMENT_BITS]),
    .wr_row       (wr_row[0*ROW_ADDRESS_BITS +: ROW_ADDRESS_BITS]),
    .wr_half      (wr_half[0]),
    .read_issue   (read_issue),
    .read_row     (read_row),
    .read_half    (read_half),
    .credit_return(credit_return[0]),
    .write_done   (write_done[0]),
    .read_data    (rd_data[0*ELEMENT_BITS +: ELEMENT_BITS])
  );

  vrf_bank u_bank_1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[1]),
    .wr_data      (wr_data[1*ELEMENT_BITS +: ELEMENT_BITS]),
    .wr_row       (wr_row[1*ROW_ADDRESS_BITS +: ROW_ADDRESS_BITS]),
    .wr_half      (wr_half[1]),
    .read_issue   (read_issue),
    .read_row     (read_row),
    .read_half    (read_half),
    .credit_return(credit_return[1]),
    .write_done   (write_done[1]),
    .read_data    (rd_data[1*ELEMENT_BITS +: ELEMENT_BITS])
  );

  vrf_bank u_bank_2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[2]),
    .wr_data      (wr_data[2*ELEMENT_BITS +: ELEMENT_BITS]),
    .wr_row       (wr_row[2*ROW_ADDRESS_BITS +: ROW_ADDRESS_BITS]),
    .wr_half      (wr_half[2]),
    .read_issue   (read_issue),
    .read_row     (read_row),
    .read_half    (read_half),
    .credit_return(credit_return[2]),
    .write_done   (write_done[2]),
    .read_data    (rd_data[2*ELEMENT_BITS +: ELEMENT_BITS])
  );

  vrf_bank u_bank_3 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid[3]),
    .wr_data      (wr_data[3*ELEMENT_BITS +: ELEMENT_BITS]),
    .wr_row       (wr_row[3*ROW_ADDRESS_BITS +: ROW_ADDRESS_BITS]),
    .wr_half      (wr_half[3]),
    .read_issue   (read_issue),
    .read_row     (read_row),
    .read_half    (read_half),
    .credit_return(credit_return[3]),
    .write_done   (write_done[3]),
    .read_data    (rd_data[3*ELEMENT_BITS +: ELEMENT_BITS])
  );

endmodule
