// The tone buffer and the descrambler, with every input free, and res_start only when the last
// load is complete, as next_guard.sv proves for the transform. Every res_start is then followed by
// at most 64 load groups before the next one, none comes before the first, and none comes in the
// cycle of a res_start.
module load_count_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         res_start,
  input  logic         res_half,
  input  logic [10:0]  res_first_tone,
  input  logic         res_stride12,
  input  logic [8:0]   res_count,
  input  logic         tone_bus_write,
  input  logic [8:0]   tone_bus_beat,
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
  logic         desc_valid;
  logic [127:0] desc_tones;
  logic [5:0]   desc_group;
  logic         wb_ready;
  logic         wb_idle;
  logic         stall_cycle;

  tone_buffer u_tone_buffer (
    .clk            (clk),
    .rst            (rst),
    .res_start      (res_start),
    .res_half       (res_half),
    .res_first_tone (res_first_tone),
    .res_stride12   (res_stride12),
    .res_count      (res_count),
    .tone_bus_write (tone_bus_write),
    .tone_bus_beat  (tone_bus_beat),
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

  logic       started = 1'b0;
  logic [6:0] loads_left;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst)
      loads_left <= 7'd0;
    else if (res_start)
      loads_left <= 7'd64;
    else if (load_valid)
      loads_left <= loads_left - 7'd1;
  end

  // Lemmas on the group slots
  logic       out_active;
  logic [5:0] out_group;
  logic       load_init;

  assign out_active = u_tone_buffer.out_active;
  assign out_group  = u_tone_buffer.out_group;
  assign load_init  = u_tone_buffer.load_init;

  always_comb begin
    if (!started) assume (rst);
    if (started && res_start) assume (loads_left == 7'd0);
    if (started) begin
      assert (loads_left <= 7'd64);
      if (load_init) assert (loads_left == 7'd64 && !out_active && !desc_valid && !load_valid);
      if (out_active) assert (loads_left == 7'd64 - 7'(out_group) + 7'(desc_valid) + 7'(load_valid));
      if (!out_active && !load_init) assert (loads_left == 7'(desc_valid) + 7'(load_valid));
      if (load_valid) assert (loads_left != 7'd0 && !res_start);
    end
    if (started) cover (load_valid && loads_left == 7'd1);
  end
endmodule
