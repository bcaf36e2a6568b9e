// Reset synchronizer followed by two release flops, active-high outputs
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_early
);

  logic [1:0] sync_stage;
  logic [1:0] release_stage;

  // These two flops are the only ones with an asynchronous clear, and they
  // are left off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      sync_stage <= 2'b00;
    else
      sync_stage <= {sync_stage[0], 1'b1};
  end

  // Two ordinary flops keep the asynchronous assertion away from every
  // functional D input. The first one also masks the register port's
  // acknowledge and holds the core's enable, an edge ahead of rst.
  always_ff @(posedge clk)
    release_stage <= {release_stage[0], sync_stage[1]};

  assign rst       = ~release_stage[1];
  assign rst_early = ~release_stage[0];

endmodule
