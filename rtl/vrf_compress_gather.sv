// One step of a bank's partial-sum chain. Synthesis keeps each step as a block of its own, so that
// the chain is not balanced into a tree whose inputs come from the whole band.
(* keep_hierarchy *)
module vrf_compress_gather
  import vrf_pkg::*;
#(
  parameter int INPUTS = 1
) (
  input  logic [ELEMENT_BITS-1:0]           sum_in,
  input  logic [INPUTS-1:0]                 select,
  input  logic [INPUTS*ELEMENT_BITS-1:0]    lane_data,
  output logic [ELEMENT_BITS-1:0]           sum_out
);

  always_comb begin
    sum_out = sum_in;
    for (int i = 0; i < INPUTS; i++) begin
      sum_out = sum_out | ({ELEMENT_BITS{select[i]}} & lane_data[i*ELEMENT_BITS+:ELEMENT_BITS]);
    end
  end

endmodule
