module vrf_event_counters
  import vrf_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               count_enable,

  input  logic               beat_accepted,
  input  logic [BANKS-1:0]   write_done,
  input  logic               done_taken,
  input  logic               read_returned,
  input  logic               replay,
  input  logic               beat_mismatch,

  input  logic               ingress_busy,
  input  logic               read_waiting,
  input  logic [2:0]         commands,

  output logic [31:0]        beats,
  output logic [31:0]        elements,
  output logic [31:0]        dones,
  output logic [31:0]        reads,
  output logic [31:0]        replays,
  output logic [31:0]        mismatches,
  output logic [4:0]         status
);

  logic       beat_event;
  logic       done_event;
  logic       read_event;
  logic       replay_event;
  logic       mismatch_event;
  logic [4:0] written_elements;
  logic [4:0] written_now;

  always_comb begin
    written_now = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      written_now = written_now + 5'(write_done[bank]);
    end
  end

  // event capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_event <= 1'b0;
      done_event <= 1'b0;
      read_event <= 1'b0;
      replay_event <= 1'b0;
      mismatch_event <= 1'b0;
      written_elements <= '0;
    end else begin
      beat_event <= beat_accepted;
      done_event <= done_taken;
      read_event <= read_returned;
      replay_event <= replay;
      mismatch_event <= beat_mismatch;
      written_elements <= written_now;
    end
  end

  // counters, read over the timed crossing to aclk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats <= '0;
      elements <= '0;
      dones <= '0;
      reads <= '0;
      replays <= '0;
      mismatches <= '0;
    end else if (count_enable) begin
      beats <= beats + 32'(beat_event);
      elements <= elements + 32'(written_elements);
      dones <= dones + 32'(done_event);
      reads <= reads + 32'(read_event);
      replays <= replays + 32'(replay_event);
      mismatches <= mismatches + 32'(mismatch_event);
    end
  end

  // status fields
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= {commands, read_waiting, ingress_busy | (commands != 3'd0)};
    end
  end

endmodule
