module vrf_bank
  import vrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        wr_valid,
  input  logic [ELEMENT_BITS-1:0]     wr_data,
  input  logic [ROW_ADDRESS_BITS-1:0] wr_row,
  input  logic                        wr_half,
  input  logic                        read_issue,
  input  logic [ROW_ADDRESS_BITS-1:0] read_row,
  input  logic                        read_half,
  output logic                        credit_return,
  output logic                        write_done,
  output logic [ELEMENT_BITS-1:0]     read_data
);

  logic                        staged_valid;
  logic [ELEMENT_BITS-1:0]     staged_data;
  logic [ROW_ADDRESS_BITS-1:0] staged_row;
  logic                        staged_half;
  logic                        take;
  logic                        head_valid;
  logic [ELEMENT_BITS-1:0]     head_data;
  logic [ROW_ADDRESS_BITS-1:0] head_row;
  logic                        head_half;
  logic                        pop;
  logic                        sram_enable;
  logic                        sram_write;
  logic [ROW_ADDRESS_BITS-1:0] sram_address;
  logic [ROW_BITS-1:0]         sram_write_data;
  logic [ROW_BITS-1:0]         sram_read_data;

  vrf_bank_queue u_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_row      (wr_row),
    .wr_half     (wr_half),
    .take        (take),
    .pop         (pop),
    .staged_valid(staged_valid),
    .staged_data (staged_data),
    .staged_row  (staged_row),
    .staged_half (staged_half),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_row    (head_row),
    .head_half   (head_half)
  );

  vrf_bank_sequencer u_sequencer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .staged_valid   (staged_valid),
    .staged_data    (staged_data),
    .staged_row     (staged_row),
    .staged_half    (staged_half),
    .take           (take),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_row       (head_row),
    .head_half      (head_half),
    .pop            (pop),
    .read_issue     (read_issue),
    .read_row       (read_row),
    .read_half      (read_half),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data (sram_read_data),
    .credit_return  (credit_return),
    .write_done     (write_done),
    .read_data      (read_data)
  );

  vrf_sram u_sram (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

endmodule
