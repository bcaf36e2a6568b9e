// Least-squares estimates y * (a - jb) of four tones, with a and b taken from the reference
module descrambler (
  input  logic         clk,
  input  logic         rst,
  input  logic         desc_valid,
  input  logic [127:0] desc_tones,
  input  logic [5:0]   desc_group,
  input  logic [511:0] ref_active,
  output logic         load_valid,
  output logic [143:0] load_data
);

  logic [7:0] ref_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= desc_valid;
    end
  end

  // desc_group names the group that enters desc_tones at the edge that loads these bits
  always_ff @(posedge clk) begin
    ref_bits <= ref_active[8*desc_group +: 8];
  end

  // A reference bit of 1 stands for -1. Each negation is an inversion plus a carry-in, so a
  // part is one three-input add.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [17:0] y_i;
      logic [17:0] y_q;
      logic        neg_a;
      logic        neg_b;
      y_i   = {{2{desc_tones[32*j+15]}}, desc_tones[32*j +: 16]};
      y_q   = {{2{desc_tones[32*j+31]}}, desc_tones[32*j+16 +: 16]};
      neg_a = ref_bits[2*j];
      neg_b = ref_bits[2*j+1];
      load_data[36*j +: 18]    <= (y_i ^ {18{neg_a}}) + (y_q ^ {18{neg_b}}) + {17'd0, neg_a} + {17'd0, neg_b};
      load_data[36*j+18 +: 18] <= (y_q ^ {18{neg_a}}) + (y_i ^ {18{~neg_b}}) + {17'd0, neg_a} + {17'd0, ~neg_b};
    end
  end

endmodule
