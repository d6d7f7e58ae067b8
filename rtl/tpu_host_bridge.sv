// Timer side of the host request/acknowledge handshake.
module tpu_host_bridge (
  input  logic        clk_timer,
  input  logic        rst_n,           // synchronized timer reset

  // HOST SIDE, held stable while req is high
  input  logic        req,             // clk_host level
  input  logic        we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,             // clk_timer level
  output logic [31:0] rdata,           // held while ack is high

  // ENGINES
  output logic [1:0]  engine_valid,
  output logic        engine_we,
  output logic        engine_prog,
  output logic [9:0]  engine_addr,
  output logic [31:0] engine_wdata,
  input  logic [1:0]  engine_ack,
  input  logic [1:0][31:0] engine_rdata
);

endmodule
