module vrf_bank_sequencer
  import vrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        staged_valid,
  input  logic [ELEMENT_BITS-1:0]     staged_data,
  input  logic [ROW_ADDRESS_BITS-1:0] staged_row,
  input  logic                        staged_half,
  output logic                        take,
  input  logic                        head_valid,
  input  logic [ELEMENT_BITS-1:0]     head_data,
  input  logic [ROW_ADDRESS_BITS-1:0] head_row,
  input  logic                        head_half,
  output logic                        pop,
  input  logic                        read_issue,
  input  logic [ROW_ADDRESS_BITS-1:0] read_row,
  input  logic                        read_half,
  output logic                        sram_enable,
  output logic                        sram_write,
  output logic [ROW_ADDRESS_BITS-1:0] sram_address,
  output logic [ROW_BITS-1:0]         sram_write_data,
  input  logic [ROW_BITS-1:0]         sram_read_data,
  output logic                        credit_return,
  output logic                        write_done,
  output logic [ELEMENT_BITS-1:0]     read_data
);

  logic                        current_valid;
  logic                        current_clk;
  logic [ELEMENT_BITS-1:0]     current_data;
  logic [ROW_ADDRESS_BITS-1:0] current_row;
  logic                        current_half;
  logic                        row_read;
  logic                        write_waiting;
  logic                        write_pending;
  logic                        start;
  logic                        write_edge;
  logic                        kept_clk;
  logic [ELEMENT_BITS-1:0]     kept_register;
  logic [ELEMENT_BITS-1:0]     read_kept;
  logic [ELEMENT_BITS-1:0]     kept;
  logic                        read_taken;
  logic                        read_taken_half;
  logic                        read_data_clk;

  // port schedule
  // a group read owns the edge after its input register, so both RMW edges yield to it
  assign write_pending = row_read || write_waiting;
  assign start = !read_issue && !write_pending && (current_valid || staged_valid);
  assign write_edge = write_pending && !read_issue;

  // no access while in reset, so that every write is reported by write_done
  assign sram_enable = reset_n && (read_issue || start || write_edge);
  assign sram_write = write_edge;

  always_comb begin
    if (read_issue) begin
      sram_address = read_row;
    end else if (current_valid) begin
      sram_address = current_row;
    end else begin
      sram_address = staged_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_read <= 1'b0;
      write_waiting <= 1'b0;
      write_done <= 1'b0;
    end else begin
      row_read <= start;
      write_waiting <= write_pending && read_issue;
      write_done <= write_edge;
    end
  end

  assign credit_return = row_read;

  // current element
  // it stays until its write edge and is then refilled from the queue, or from the
  // input register when the queue is empty, so that the next RMW can read at the following edge
  assign pop = write_edge && head_valid;
  assign take = staged_valid && (!current_valid || (write_edge && !head_valid));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (write_edge) begin
      current_valid <= head_valid || staged_valid;
    end else if (take) begin
      current_valid <= 1'b1;
    end
  end

  vrf_clock_gate u_current_gate (
    .clk      (clk),
    .enable   (pop || take),
    .scan_en  (scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (pop) begin
      current_data <= head_data;
      current_row <= head_row;
      current_half <= head_half;
    end else begin
      current_data <= staged_data;
      current_row <= staged_row;
      current_half <= staged_half;
    end
  end

  // merge
  // rd_out changes at every access edge, so the kept half is registered in case a read takes the write edge
  assign read_kept = current_half ? sram_read_data[ELEMENT_BITS-1:0] : sram_read_data[ROW_BITS-1:ELEMENT_BITS];

  vrf_clock_gate u_kept_gate (
    .clk      (clk),
    .enable   (row_read),
    .scan_en  (scan_en),
    .gated_clk(kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_register <= read_kept;
  end

  assign kept = row_read ? read_kept : kept_register;
  assign sram_write_data = current_half ? {current_data, kept} : {kept, current_data};

  // read half select
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_taken <= 1'b0;
      read_taken_half <= 1'b0;
    end else begin
      read_taken <= read_issue;
      read_taken_half <= read_half;
    end
  end

  vrf_clock_gate u_read_data_gate (
    .clk      (clk),
    .enable   (read_taken),
    .scan_en  (scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_taken_half ? sram_read_data[ROW_BITS-1:ELEMENT_BITS] : sram_read_data[ELEMENT_BITS-1:0];
  end

  // port checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(start && write_edge));
      assert (!(read_issue && (start || write_edge)));
      assert (!read_issue || (sram_enable && !sram_write && sram_address == read_row));
      assert (!(row_read && write_waiting));
      assert (!write_pending || current_valid);
      assert (current_valid || !head_valid);
    end
  end

endmodule
