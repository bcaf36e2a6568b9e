// Coefficient select of release 2.2 in front of release 2.1's. Codes 12 and 14 of a
// KCOEF field take c[1] / 2 and c[3] / 2, every other code the released select.
module coefficient_patch (
  input  logic k0_n,
  input  logic k1_n,
  input  logic k2_n,
  input  logic k3_n,
  input  logic m0_n,
  input  logic m1_n,
  input  logic m2_n,
  input  logic m3_n,
  input  logic released,
  output logic coefficient_bit
);

  localparam logic [15:0] COEF_17 = 16'd13777;
  localparam logic [15:0] COEF_19 = 16'd9742;

  logic [3:0] code;
  logic [3:0] bit_index;

  // The base layout offers the registers' inverted outputs.
  assign code      = ~{k3_n, k2_n, k1_n, k0_n};
  assign bit_index = ~{m3_n, m2_n, m1_n, m0_n};

  always_comb begin
    case (code)
      4'd12: coefficient_bit = COEF_17[bit_index];
      4'd14: coefficient_bit = COEF_19[bit_index];
      default: coefficient_bit = released;
    endcase
  end

endmodule
