// Report FIFO and the valid/ready port register
module report_if (
  input  logic        clk,
  input  logic        rst,

  input  logic        report_push,
  input  logic [63:0] report_word,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  output logic        report_pop,
  output logic        report_sent
);

  logic [63:0] entries [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        load_port;

  // The port register is refilled only once it is empty, so rpt_ready reaches
  // no more than rpt_valid. Reports then leave at most every other cycle,
  // which is still far more often than resources finish.
  assign load_port = (count != 4'd0) && !rpt_valid;

  always_ff @(posedge clk) begin
    if (report_push)
      entries[write_pointer] <= report_word;
  end

  always_ff @(posedge clk) begin
    if (load_port)
      rpt_data <= entries[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      rpt_valid     <= 1'b0;
      report_pop    <= 1'b0;
      report_sent   <= 1'b0;
    end else begin
      report_pop  <= load_port;
      report_sent <= rpt_valid && rpt_ready;

      if (report_push)
        write_pointer <= write_pointer + 3'd1;

      if (load_port)
        read_pointer <= read_pointer + 3'd1;

      if (report_push && !load_port)
        count <= count + 4'd1;
      else if (!report_push && load_port)
        count <= count - 4'd1;

      if (load_port)
        rpt_valid <= 1'b1;
      else if (rpt_ready)
        rpt_valid <= 1'b0;
    end
  end

  // The sequencer starts no resource without room for its report
  always_ff @(posedge clk) begin
    if (!rst && report_push)
      assert (count != 4'd8)
        else $error("report FIFO overflow");
  end

endmodule
