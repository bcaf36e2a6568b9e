// The core reset, the tone buffer and the descrambler, with every other input free. The checker
// follows a load_valid that has lost its reset and shows that it differs from the real one only in
// cycles in which rst is high and was high in the cycle before, which the transform spends in reset.
module load_in_reset_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_start,
  input  logic         res_half,
  input  logic [10:0]  res_first_tone,
  input  logic         res_stride12,
  input  logic [8:0]   res_count,
  input  logic [3:0]   half_rotation,
  input  logic         tone_bus_write,
  input  logic [8:0]   tone_bus_beat,
  input  logic [1:0]   tone_bus_pair,
  input  logic         tone_bus_half,
  input  logic [127:0] tone_bus_data,
  input  logic         wb_valid,
  input  logic [43:0]  wb_tone,
  input  logic [3:0]   wb_mask,
  input  logic [135:0] wb_corr,
  input  logic [511:0] ref_active,
  output logic         load_valid,
  output logic [143:0] load_data
);
  logic         rst;
  logic         desc_valid;
  logic [127:0] desc_tones;
  logic [5:0]   desc_group;
  logic         wb_ready;
  logic         wb_idle;
  logic         stall_cycle;

  reset_sync u_rst_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  tone_buffer u_tone_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .res_start      (res_start),
    .res_half       (res_half),
    .res_first_tone (res_first_tone),
    .res_stride12   (res_stride12),
    .res_count      (res_count),
    .half_rotation  (half_rotation),
    .tone_bus_write (tone_bus_write),
    .tone_bus_beat  (tone_bus_beat),
    .tone_bus_pair  (tone_bus_pair),
    .tone_bus_half  (tone_bus_half),
    .tone_bus_data  (tone_bus_data),
    .desc_valid     (desc_valid),
    .desc_tones     (desc_tones),
    .desc_group     (desc_group),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_tone        (wb_tone),
    .wb_mask        (wb_mask),
    .wb_corr        (wb_corr),
    .wb_idle        (wb_idle),
    .stall_cycle    (stall_cycle)
  );

  descrambler u_descrambler (
    .clk        (clk),
    .rst        (rst),
    .desc_valid (desc_valid),
    .desc_tones (desc_tones),
    .desc_group (desc_group),
    .ref_active (ref_active),
    .load_valid (load_valid),
    .load_data  (load_data)
  );

  // Power-up reset of three cycles
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
  end

  always_comb begin
    if (age != 2'd3) assume (!rst_n);
  end
endmodule

module load_in_reset_check (
  input logic clk,
  input logic rst,
  input logic desc_valid,
  input logic load_valid
);
  logic [1:0] age = 2'd0;
  logic       past_rst;
  logic       valid_any;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    past_rst  <= rst;
    valid_any <= desc_valid;
  end

  always_comb begin
    if (age == 2'd3 && valid_any != load_valid) assert (rst && past_rst);
    if (age == 2'd3) cover (valid_any != load_valid);
  end
endmodule

bind descrambler load_in_reset_check u_load_in_reset_check (.*);
