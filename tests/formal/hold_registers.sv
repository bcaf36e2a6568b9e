// A load_valid pulse that the transform takes in reset reaches only hold_data and hold_group, which
// have no reset. The checker marks them as stale after such a pulse, follows hold_group down the
// write_group pipeline, and shows that nothing stale is ever used: hold_sample is read only with
// hold_valid, and write_group[4] only with write_load[4]. It also shows that the pulse cannot start
// the forward pass, because load_count is 0 after a reset edge.
module hold_registers_check (
  input logic       clk,
  input logic       rst,
  input logic       load_valid,
  input logic [5:0] load_count,
  input logic       hold_valid,
  input logic       stall,
  input logic [5:2] write_load
);
  logic       started = 1'b0;
  logic       past_rst;
  logic       extra_next;
  logic       extra;
  logic       was_extra = 1'b0;
  logic       hold_stale = 1'b0;
  logic [4:2] group_stale = '0;

  // extra is free. It sits in a register, because an undriven net would give each of its
  // readers a value of its own.
  always_ff @(posedge clk) begin
    started  <= 1'b1;
    past_rst <= rst;
    extra    <= extra_next;
    if (extra && !load_valid) was_extra <= 1'b1;
    if (load_valid)
      hold_stale <= 1'b0;
    else if (extra)
      hold_stale <= 1'b1;
    if (!stall)
      group_stale <= {group_stale[3:2], hold_stale};
  end

  always_comb begin
    assume (!extra || (started && rst && past_rst));
    if (extra) assert (load_count != 6'd63);
    if (hold_valid) assert (!hold_stale);
    if (write_load[4]) assert (!group_stale[4]);
    cover (extra && !load_valid);
    cover (hold_valid && was_extra);
  end
endmodule

bind fft_engine hold_registers_check u_hold_registers_check (.*);
