module vrf_bank_queue
  import vrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        wr_valid,
  input  logic [ELEMENT_BITS-1:0]     wr_data,
  input  logic [ROW_ADDRESS_BITS-1:0] wr_row,
  input  logic                        wr_half,
  input  logic                        take,
  input  logic                        pop,
  output logic                        staged_valid,
  output logic [ELEMENT_BITS-1:0]     staged_data,
  output logic [ROW_ADDRESS_BITS-1:0] staged_row,
  output logic                        staged_half,
  output logic                        head_valid,
  output logic [ELEMENT_BITS-1:0]     head_data,
  output logic [ROW_ADDRESS_BITS-1:0] head_row,
  output logic                        head_half
);

  localparam int ENTRY_BITS = ELEMENT_BITS + ROW_ADDRESS_BITS + 1;
  localparam int POINTER_BITS = $clog2(WRITE_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(WRITE_QUEUE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(WRITE_QUEUE_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(WRITE_QUEUE_DEPTH);

  logic [ENTRY_BITS-1:0]   staged_entry;
  logic [ENTRY_BITS-1:0]   entries [WRITE_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_entry <= {wr_half, wr_row, wr_data};
  end

  assign {staged_half, staged_row, staged_data} = staged_entry;

  // enqueue unless taken
  assign push = staged_valid && !take;
  assign head_valid = count != '0;
  assign {head_half, head_row, head_data} = entries[read_pointer];

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // entry storage
  for (genvar entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    vrf_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_BITS'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= staged_entry;
    end

    assign entries[entry] = stored;
  end

  // occupancy checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && !pop && count == FULL));
      assert (!(pop && !head_valid));
      assert (!(take && !staged_valid));
      assert (!(take && head_valid));
      assert (count <= FULL);
    end
  end

endmodule
