// Riom-TPU timer coprocessor: two timer engines, host port, TAP and BIST.
module riom_tpu #(
  parameter int HR_UNITS    = 24,
  parameter int SCAN_CHAINS = 10
) (
  // CLOCKS AND RESETS
  input  logic                   clk_timer,
  input  logic                   rst_timer_n,
  input  logic                   clk_host,
  input  logic                   rst_host_n,

  // TIMER PINS
  input  logic [63:0]            pin_in,
  output logic [63:0]            pin_out,
  output logic [63:0]            pin_oe,

  // INTERRUPT AND DMA
  output logic [3:0]             irq,
  output logic [3:0]             dma_req,

  // HOST PORT
  input  logic                   host_req,
  input  logic                   host_we,
  input  logic [11:0]            host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_ack,
  output logic [31:0]            host_rdata,

  // JTAG
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
