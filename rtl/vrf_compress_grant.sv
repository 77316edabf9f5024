module vrf_compress_grant
  import vrf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [BANKS-1:0]      credit_return,
  input  logic                  head_valid,
  input  logic                  head_first,
  input  logic [4:0]            head_count,
  output logic [BANKS-1:0]      bank_grant,
  output logic                  take,
  output logic                  stage_valid,
  output logic                  beat_cleared,
  output logic [7:0]            base,
  output logic [3:0]            entry_base
);

  localparam int CREDIT_BITS = $clog2(WRITE_QUEUE_DEPTH + 1);

  // credit return register, which follows the port on every edge and needs no reset
  logic [BANKS-1:0] returned;

  always_ff @(posedge clk) begin
    returned <= credit_return;
  end

  logic [BANKS-1:0] credit_available;

  // waiting[k] is set while the element of rank k is still to be granted
  logic [LANES-1:0] waiting;
  logic [3:0]       end_base;

  // credit run from bank base mod 16
  logic [BANKS-1:0] available_rotated;
  logic [BANKS-1:0] available_run;
  logic [LANES-1:0] granted_rank;
  logic [4:0]       grant_size;

  assign available_rotated = BANKS'({credit_available, credit_available} >> base[3:0]);

  always_comb begin
    available_run = available_rotated;
    for (int level = 0; level < 4; level++) begin
      for (int k = BANKS - 1; k > 0; k--) begin
        if (k >= (1 << level)) begin
          available_run[k] = available_run[k] & available_run[k-(1<<level)];
        end
      end
    end
  end

  assign granted_rank = available_run & waiting;

  assign bank_grant = BANKS'(({granted_rank, granted_rank} << base[3:0]) >> BANKS);

  // count of a thermometer code
  always_comb begin
    grant_size = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int k = 0; k < LANES; k++) begin
        if ((k + 1) % (2 << bit_index) == (1 << bit_index)) begin
          if (k + (1 << bit_index) < LANES) begin
            grant_size[bit_index] = grant_size[bit_index] | (granted_rank[k] & ~granted_rank[k+(1<<bit_index)]);
          end else begin
            grant_size[bit_index] = grant_size[bit_index] | granted_rank[k];
          end
        end
      end
    end
  end

  // beat in the rank stage fully granted
  // checked on the credit bits directly rather than on grant_size, to keep take off the count
  assign beat_cleared = &(available_rotated | ~waiting);

  // an empty stage has nothing waiting, so it counts as cleared
  assign take = head_valid & beat_cleared;

  assign entry_base = head_first ? 4'd0 : end_base;

  // base advance, with the upper half selected by the carry so that it stays off the count
  logic [4:0] base_low_next;
  logic [3:0] base_high_next;

  assign base_low_next = {1'b0, base[3:0]} + grant_size;
  assign base_high_next = base_low_next[4] ? base[7:4] + 4'd1 : base[7:4];

  // rank stage state
  logic [LANES-1:0] head_waiting;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_waiting[k] = k < head_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      waiting <= '0;
      base <= '0;
      end_base <= '0;
    end else begin
      stage_valid <= take | (stage_valid & ~beat_cleared);
      waiting <= take ? head_waiting : waiting >> grant_size;
      base <= (take & head_first) ? 8'd0 : {base_high_next, base_low_next[3:0]};
      if (take) begin
        end_base <= entry_base + head_count[3:0];
      end
    end
  end

  // credit counters
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [CREDIT_BITS-1:0] credit_count;
    logic [CREDIT_BITS-1:0] count_held;
    logic [CREDIT_BITS-1:0] count_granted;
    logic                   above_one;

    assign count_held = credit_count + CREDIT_BITS'(returned[b]);
    assign count_granted = count_held - 1'b1;
    assign above_one = credit_count > CREDIT_BITS'(1);

    // the grant arrives late, so it only selects between precomputed values
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count <= CREDIT_BITS'(WRITE_QUEUE_DEPTH);
        credit_available[b] <= 1'b1;
      end else if (bank_grant[b]) begin
        credit_count <= count_granted;
        credit_available[b] <= returned[b] ? credit_available[b] : above_one;
      end else begin
        credit_count <= count_held;
        credit_available[b] <= credit_available[b] | returned[b];
      end
    end

    credit_in_range: assert property (@(posedge clk) disable iff (!reset_n)
      credit_count <= CREDIT_BITS'(WRITE_QUEUE_DEPTH));

    credit_bit_matches: assert property (@(posedge clk) disable iff (!reset_n)
      credit_available[b] == (credit_count != '0));

    grant_with_credit: assert property (@(posedge clk) disable iff (!reset_n)
      !bank_grant[b] || credit_count != '0);
  end

endmodule
