// rsrp_sum of the threshold unit, against a copy whose bit 49 is inverted at every edge. While the
// sum stays below 2^49, the copy differs from it in bit 49 alone, and only after an odd number of
// edges since the first beat of a pass. With TIMING set, the checker shows on the whole transform
// that every result comes after an even number; without it, it takes that as given and shows that
// both sums agree whenever result_valid is high.
module rsrp_sum_check #(
  parameter bit TIMING = 1'b0
) (
  input logic             clk,
  input logic             rst,
  input logic             test_valid_5,
  input logic             test_first_5,
  input logic [1:0]       survive,
  input logic [1:0][47:0] gain_5,
  input logic [55:0]      rsrp_sum,
  input logic             result_valid
);
  localparam logic [55:0] BIT_49 = 56'd1 << 49;

  logic        started = 1'b0;
  logic        tracking = 1'b0;
  logic        flipped;
  logic [55:0] sum_any;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (test_valid_5 && test_first_5) begin
      tracking <= 1'b1;
      flipped  <= 1'b1;
    end else begin
      flipped  <= !flipped;
    end
    sum_any <= (test_valid_5 ? (test_first_5 ? 56'd0 : sum_any) + 56'(survive[0] ? gain_5[0] : 48'd0) +
                56'(survive[1] ? gain_5[1] : 48'd0) : sum_any) ^ BIT_49;
  end

  always_comb begin
    if (!started) assume (rst);
    if (TIMING) begin
      if (started && result_valid) assert (tracking && !flipped);
    end else begin
      if (started && result_valid) assume (tracking && !flipped);
      if (tracking) assume (rsrp_sum[55:49] == 7'd0);
      if (tracking) assert ((sum_any ^ rsrp_sum) == (flipped ? BIT_49 : 56'd0));
      if (started && result_valid) assert (sum_any == rsrp_sum);
      if (started) cover (result_valid && rsrp_sum != 56'd0);
    end
  end
endmodule
