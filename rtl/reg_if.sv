// Register port on ctrl_clk: ID, CTRL, KCOEF, KCOEF_SINR and REVISION live here, and every other
// address is carried to the core through a four-phase handshake. The request
// is copied into holding flops one cycle before the crossing request rises,
// so address, data and direction are stable long before the core samples
// them. The core's response comes back the same way through a synchronizer.
module reg_if #(
  parameter int LANES = 2
) (
  input  logic        ctrl_clk,
  input  logic        rst,
  input  logic        rst_early,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,

  output logic        cfg_enable,
  output logic [31:0] cfg_kcoef,
  output logic [31:0] cfg_kcoef_sinr
);

  localparam logic [31:0] BLOCK_ID = 32'h4D454153;
  // Bits 23:16 of REVISION name the variant, 1 for the one-lane derivative
  localparam logic [31:0] REVISION = (LANES == 1) ? 32'h0001_0301 : 32'h0000_0301;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    LAUNCH,
    CROSS,
    DONE
  } state_t;

  state_t      state;
  logic        ack_hold;
  logic [31:0] rdata_hold;
  logic        ack_sync;
  logic        ack_low_seen;
  logic [31:0] local_rdata;

  sync_2ff u_sync_ack (
    .clk (ctrl_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // Local read mux
  always_comb begin
    case (cross_addr)
      12'h000: local_rdata = BLOCK_ID;
      12'h001: local_rdata = {31'b0, cfg_enable};
      12'h002: local_rdata = cfg_kcoef;
      12'h003: local_rdata = cfg_kcoef_sinr;
      12'h004: local_rdata = REVISION;
      default: local_rdata = 32'b0;
    endcase
  end

  // Request holding flops
  always_ff @(posedge ctrl_clk) begin
    if (state == IDLE && reg_req) begin
      cross_we    <= reg_we;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      state        <= IDLE;
      ack_hold     <= 1'b0;
      rdata_hold   <= 32'b0;
      cross_req    <= 1'b0;
      ack_low_seen <= 1'b0;
      cfg_enable   <= 1'b0;
      cfg_kcoef    <= 32'b0;
      cfg_kcoef_sinr <= 32'b0;
    end else begin
      ack_hold   <= 1'b0;
      rdata_hold <= 32'b0;

      if (!ack_sync)
        ack_low_seen <= 1'b1;

      case (state)
        IDLE: begin
          if (reg_req) begin
            if (reg_addr < 12'h010)
              state <= LOCAL;
            else
              state <= LAUNCH;
          end
        end

        LOCAL: begin
          ack_hold   <= 1'b1;
          rdata_hold <= local_rdata;
          if (cross_we && cross_addr == 12'h001)
            cfg_enable <= cross_wdata[0];
          // A KCOEF write sets both codes, so software of release 3.0 filters SINR as before
          if (cross_we && cross_addr == 12'h002) begin
            cfg_kcoef      <= cross_wdata;
            cfg_kcoef_sinr <= cross_wdata;
          end
          if (cross_we && cross_addr == 12'h003)
            cfg_kcoef_sinr <= cross_wdata;
          state <= DONE;
        end

        // A new crossing waits until the core has dropped the previous
        // acknowledge, also after a reset of either side.
        LAUNCH: begin
          if (ack_low_seen || !ack_sync) begin
            cross_req <= 1'b1;
            state     <= CROSS;
          end
        end

        CROSS: begin
          if (ack_sync) begin
            ack_hold     <= 1'b1;
            rdata_hold   <= cross_rdata;
            cross_req    <= 1'b0;
            ack_low_seen <= 1'b0;
            state        <= DONE;
          end
        end

        DONE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Port blocking
  // The first release flop takes the cleared synchronizer at the first edge
  // after ctrl_rst_n falls, so the mask hides an acknowledge raised at that
  // edge or later. It stays on until rst has cleared the port after the rise.
  assign reg_ack   = ack_hold & ~rst_early;
  assign reg_rdata = rdata_hold & {32{~rst_early}};

endmodule
