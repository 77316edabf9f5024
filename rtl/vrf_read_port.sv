module vrf_read_port
  import vrf_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                read_enable,
  input  logic                                write_first,
  input  logic [7:0]                          starvation_limit,

  input  logic                                rd_valid,
  output logic                                rd_ready,
  input  logic [REGISTER_BITS-1:0]            rd_reg,
  input  logic [3:0]                          rd_beat,
  input  logic                                rd_source,
  output logic                                rd_data_valid,
  output logic                                rd_data_source,
  output logic [LANES*ELEMENT_BITS-1:0]       rd_data,

  input  logic [COMMAND_QUEUE_DEPTH-1:0]      entry_valid,
  input  logic [REGISTER_BITS-1:0]            entry_reg [COMMAND_QUEUE_DEPTH],
  input  logic [COMMAND_QUEUE_DEPTH-1:0]      entry_written,
  input  logic [COMMAND_QUEUE_DEPTH-1:0]      entry_accepted,
  input  logic [COMMAND_QUEUE_DEPTH-1:0]      entry_empty,
  input  logic                                outstanding,

  output logic                                issue_valid,
  output logic [ROW_ADDRESS_BITS-1:0]         issue_row,
  output logic                                issue_half,
  input  logic [LANES*ELEMENT_BITS-1:0]       bank_read_data,

  output logic                                reads_issued,
  output logic                                read_waiting
);

  logic                      ready_q;
  logic                      accept;

  logic                      request_valid;
  logic [REGISTER_BITS-1:0]  request_reg;
  logic [3:0]                request_beat;
  logic                      request_source;

  logic                      parked_valid;
  logic [REGISTER_BITS-1:0]  parked_reg;
  logic [3:0]                parked_beat;

  logic                      request_blocked;
  logic                      parked_blocked;
  logic                      request_issuable;
  logic                      parked_issuable;
  logic                      hold;
  logic                      issue;
  logic                      issue_parked;
  logic                      issue_request;
  logic                      park;
  logic                      request_valid_next;
  logic                      parked_valid_next;

  logic                      write_first_q;
  logic [7:0]                starvation_left;

  logic                      issue_source;
  logic [2:0]                delay_valid;
  logic [2:0]                delay_source;
  logic                      response_valid;

  assign rd_ready = ready_q & reset_n;
  assign accept = rd_valid & rd_ready;

  // ordering hazards against the command queue
  // A command that writes nothing orders no read, though it counts as written only in command order.
  always_comb begin
    request_blocked = 1'b0;
    parked_blocked = 1'b0;
    for (int entry = 0; entry < COMMAND_QUEUE_DEPTH; entry++) begin
      if (entry_valid[entry] && !entry_written[entry] && !entry_empty[entry]) begin
        if (entry_reg[entry] == request_reg && (!request_source || entry_accepted[entry])) begin
          request_blocked = 1'b1;
        end
        if (entry_reg[entry] == parked_reg) begin
          parked_blocked = 1'b1;
        end
      end
    end
  end

  // issue selection, the parked read first
  assign parked_issuable = parked_valid & !parked_blocked;
  assign request_issuable = request_valid & !request_blocked & (request_source | !parked_valid);
  assign hold = write_first_q & outstanding & (starvation_left != 8'd0);
  assign issue = (parked_issuable | request_issuable) & !hold;
  assign issue_parked = issue & parked_issuable;
  assign issue_request = issue & !parked_issuable;
  assign park = request_valid & !request_source & request_blocked & !parked_valid;

  assign request_valid_next = (request_valid & !issue_request & !park) | accept;
  assign parked_valid_next = (parked_valid & !issue_parked) | park;
  assign read_waiting = request_valid | parked_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      reads_issued <= 1'b0;
      request_valid <= 1'b0;
      request_reg <= '0;
      request_beat <= '0;
      request_source <= 1'b0;
      parked_valid <= 1'b0;
      parked_reg <= '0;
      parked_beat <= '0;
    end else begin
      ready_q <= (read_enable | parked_valid_next) & !request_valid_next;
      // no compress is ordered while a read waits
      // this flop is placed with the command logic at the east edge, beside the cmd_ready pin
      reads_issued <= !request_valid_next & !parked_valid_next;
      request_valid <= request_valid_next;
      parked_valid <= parked_valid_next;
      if (accept) begin
        request_reg <= rd_reg;
        request_beat <= rd_beat;
        request_source <= rd_source;
      end
      if (park) begin
        parked_reg <= request_reg;
        parked_beat <= request_beat;
      end
    end
  end

  // write-first mode, bounded by the starvation limit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_first_q <= 1'b0;
      starvation_left <= '0;
    end else begin
      write_first_q <= write_first;
      if ((parked_issuable | request_issuable) & hold) begin
        starvation_left <= starvation_left - 8'd1;
      end else begin
        starvation_left <= starvation_limit;
      end
    end
  end

  // issue register towards the bank groups
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_row <= '0;
      issue_half <= 1'b0;
      issue_source <= 1'b0;
    end else begin
      issue_valid <= issue;
      if (issue_parked) begin
        issue_row <= {parked_reg, parked_beat[3:1]};
        issue_half <= parked_beat[0];
        issue_source <= 1'b0;
      end else if (issue_request) begin
        issue_row <= {request_reg, request_beat[3:1]};
        issue_half <= request_beat[0];
        issue_source <= request_source;
      end
    end
  end

  // bank groups return the data four edges after the issue register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
      delay_source <= '0;
      response_valid <= 1'b0;
      rd_data_source <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[1:0], issue_valid};
      delay_source <= {delay_source[1:0], issue_source};
      response_valid <= delay_valid[2];
      rd_data_source <= delay_source[2];
    end
  end

  // response register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    lane_clk;
    logic [ELEMENT_BITS-1:0] data_q;

    vrf_clock_gate u_gate (
      .clk      (clk),
      .enable   (delay_valid[2]),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= bank_read_data[lane*ELEMENT_BITS +: ELEMENT_BITS];
    end

    assign rd_data[lane*ELEMENT_BITS +: ELEMENT_BITS] = data_q;
  end

  assign rd_data_valid = response_valid & reset_n;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(issue_parked && issue_request));
      assert (!park || !request_source);
    end
  end

endmodule
