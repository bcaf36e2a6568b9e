// The multiplier operand of l3_filter is written in F_PREP and read in F_MUL. A register that took
// the same expression in every state would hold the same value in F_MUL as long as the expression's
// inputs do not change between F_PREP and the end of F_MUL, which is what this checks.
module filter_operand_check (
  input logic               clk,
  input logic               rst,
  input logic [3:0]         state,
  input logic               mul_pass,
  input logic signed [15:0] now_rsrp,
  input logic signed [15:0] now_sinr,
  input logic [23:0]        old_rsrp,
  input logic [23:0]        old_sinr
);
  localparam logic [3:0] F_PREP = 4'd6;
  localparam logic [3:0] F_MUL  = 4'd7;

  logic        started = 1'b0;
  logic [3:0]  past_state;
  logic [80:0] operands;
  logic [80:0] past_operands;

  assign operands = {mul_pass, now_rsrp, now_sinr, old_rsrp, old_sinr};

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    past_state    <= state;
    past_operands <= operands;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started && state == F_MUL) begin
      assert (past_state == F_PREP || past_state == F_MUL);
      assert (operands == past_operands);
    end
    if (started) cover (state == F_MUL && past_state == F_MUL && mul_pass);
  end
endmodule

bind l3_filter filter_operand_check u_filter_operand_check (.*, .state(state));
