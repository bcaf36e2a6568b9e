// A load_valid pulse that the transform takes in reset reaches only the load queue entry at
// queue_tail, since queue_data is the one register on the load path without a reset. The checker
// marks that entry as stale and shows that no stale entry is read while hold_valid is high, and that
// the pulse neither counts as a group nor starts the forward pass, because every counter of the
// queue and the load is being reset in that cycle.
module hold_registers_check (
  input logic       clk,
  input logic       rst,
  input logic       load_valid,
  input logic       hold_valid,
  input logic [1:0] queue_head,
  input logic [1:0] queue_tail,
  input logic [2:0] queue_count,
  input logic [5:0] load_count,
  input logic       load_pending,
  input logic       loaded,
  input logic       start_forward
);
  logic       started = 1'b0;
  logic       past_rst;
  logic       extra_next;
  logic       extra;
  logic       past_extra = 1'b0;
  logic       was_extra = 1'b0;
  logic [3:0] stale = '0;

  // extra is free. It sits in a register, because an undriven net would give each of its
  // readers a value of its own.
  always_ff @(posedge clk) begin
    started    <= 1'b1;
    past_rst   <= rst;
    extra      <= extra_next;
    past_extra <= extra && !load_valid;
    if (extra && !load_valid) was_extra <= 1'b1;
    if (load_valid)
      stale[queue_tail] <= 1'b0;
    else if (extra)
      stale[queue_tail] <= 1'b1;
  end

  always_comb begin
    assume (!extra || (started && rst && past_rst));

    // Nothing stale leaves the queue
    if (hold_valid) assert (!stale[queue_head]);

    // The pulse is not counted
    if (past_extra)
      assert (queue_count == 3'd0 && queue_head == queue_tail && load_count == 6'd0 &&
              !load_pending && !loaded && !start_forward);

    cover (extra && !load_valid);
    cover (hold_valid && was_extra);
  end
endmodule

bind fft_engine hold_registers_check u_hold_registers_check (.*);
