// ---------------------------------------------------------------------------
// acq_group_sums.sv: sums of averaging groups within one beat
// ---------------------------------------------------------------------------

module acq_group_sums (
  input  logic [3:0][12:0]   term,
  input  logic signed [15:0] carry,
  input  logic [1:0]         first_end,
  input  logic [1:0]         second_end,
  input  logic [1:0]         last_end,
  input  logic               no_end,
  input  logic               drop_carry,
  output logic signed [15:0] first_sum,
  output logic signed [15:0] second_sum,
  output logic signed [15:0] next_carry
);

  logic signed [15:0] prefix [4];
  logic signed [15:0] carry_addend;

  // running sums over the lanes
  always_comb begin
    prefix[0] = 16'(signed'(term[0]));
    for (int k = 1; k < 4; k++) begin
      prefix[k] = prefix[k - 1] + 16'(signed'(term[k]));
    end
  end

  // A group's sum is the difference of the running sums at its ends.
  assign first_sum = carry + prefix[first_end];
  assign second_sum = prefix[second_end] - prefix[first_end];
  assign carry_addend = no_end ? carry : -prefix[last_end];
  assign next_carry = drop_carry ? 16'sd0 : prefix[3] + carry_addend;

endmodule
