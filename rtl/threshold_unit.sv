// Noise floor, threshold and sums of one resource, on powers formed by the transform's multipliers. During
// the last forward stage each lane brings the power of the one noise-window tap of its butterfly. During the
// threshold, capture or fused inverse pass each pair of words brings its one signal tap, which survives when
// its power is above the threshold. The survivor bit is ready one cycle after the power, in time for the
// write-back. At one lane the last forward stage runs one butterfly a slot, so the noise sum takes power[0].
module threshold_unit #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             noise_valid,
  input  logic             noise_first,
  input  logic             test_valid,
  input  logic             test_first,
  input  logic             test_last,
  input  logic [1:0]       candidate,
  input  logic [1:0][47:0] power,
  input  logic [2:0]       shift,
  input  logic [15:0]      tag,

  output logic [1:0]       survive,

  output logic             result_valid,
  output logic [55:0]      result_rsrp,
  output logic [49:0]      result_floor,
  output logic [15:0]      result_tag
);

  logic [54:0]      noise_sum;
  logic [2:0]       shift_held;
  logic [15:0]      tag_held;
  logic [47:0]      floor_value;
  logic [54:0]      tau;

  logic             test_valid_5;
  logic             test_first_5;
  logic             test_last_5;
  logic [1:0][47:0] gain_5;
  logic [55:0]      rsrp_sum;

  always_comb begin
    floor_value = noise_sum[54:7];
    tau = 55'(floor_value) << shift_held;
  end

  // noise window
  always_ff @(posedge clk) begin
    if (noise_valid) begin
      noise_sum <= (noise_first ? 55'd0 : noise_sum) + 55'(power[0]) + (LANES == 2 ? 55'(power[1]) : 55'd0);
    end
    if (noise_valid && noise_first) begin
      shift_held <= shift;
      tag_held <= tag;
    end
  end

  // Survivors, and what each would add to rsrp_lin. The gain is only kept for a survivor, whose power is
  // above the floor.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      survive[lane] <= test_valid && candidate[lane] && (55'(power[lane]) > tau);
      gain_5[lane] <= power[lane] - floor_value;
    end
  end

  always_ff @(posedge clk) begin
    if (test_valid_5) begin
      rsrp_sum <= (test_first_5 ? 56'd0 : rsrp_sum) + 56'(survive[0] ? gain_5[0] : 48'd0) +
                  56'(survive[1] ? gain_5[1] : 48'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid_5 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      test_valid_5 <= test_valid;
      result_valid <= test_valid_5 && test_last_5;
    end
  end

  always_ff @(posedge clk) begin
    test_first_5 <= test_first;
    test_last_5 <= test_last;
  end

  assign result_rsrp = rsrp_sum;
  assign result_floor = {2'b00, floor_value};
  assign result_tag = tag_held;

endmodule
