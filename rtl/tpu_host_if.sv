// Host port, address decode and block registers.
module tpu_host_if #(
  parameter int HR_UNITS = 24
) (
  input  logic        clk_host,
  input  logic        rst_n,           // synchronized host reset
  input  logic        rst_timer_n,     // synchronized timer reset, timer domain

  // HOST PORT
  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // BRIDGE
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,      // clk_timer level
  input  logic [31:0] bridge_rdata,

  // CAPTURE BUFFERS
  output logic [1:0]  cap_rd_valid,
  output logic        cap_rd_status,
  input  logic [1:0]  cap_rd_ack,
  input  logic [1:0][31:0] cap_rd_data,

  // BIST STATUS, clk_timer
  input  logic [4:0]  bist_status      // [0] e0 done [1] e0 fail [2] e1 done [3] e1 fail [4] active
);

endmodule
