// Timer engine: sequencer, registers, prescalers and 32 pin units.
module tpu_engine #(
  parameter int ENGINE   = 0,
  parameter int HR_UNITS = 24
) (
  input  logic             clk_timer,        // root clock, ungated
  input  logic             rst_n,            // synchronized timer reset
  input  logic             scan_en,

  // HOST ACCESS FROM THE BRIDGE
  input  logic             host_valid,       // level, held until host_ack
  input  logic             host_we,
  input  logic             host_prog,        // 1 program memory, 0 registers
  input  logic [9:0]       host_addr,        // program [9:8] field [7:0] word, registers [7:0] offset
  input  logic [31:0]      host_wdata,
  output logic             host_ack,         // one cycle
  output logic [31:0]      host_rdata,

  // PINS
  input  logic [31:0]      pin_in,
  output logic [31:0]      pin_out,
  output logic [31:0]      pin_oe,

  // INTERRUPT AND DMA, BEFORE THE NORTH OUTPUT REGISTERS
  output logic [1:0]       irq,              // [0] match, [1] status
  output logic             dma_match,        // DMA_ENABLE[1] and MATCH_DMA
  output logic             dma_level_enable, // DMA_ENABLE[0]
  output logic [8:0]       threshold,

  // CAPTURE BUFFER WRITE SIDE
  output logic             push_valid,
  output logic [31:0]      push_data,
  input  logic [8:0]       capture_level,
  input  logic             capture_full,

  // BIST
  input  logic             bist_hold,        // halt, clear RUN, answer program accesses without the macros
  output logic             seq_idle,         // no instruction in flight
  input  logic             bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [31:0]      a_bist_din,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  input  logic [31:0]      b_bist_din,
  output logic [3:0][31:0] prog_dout_a,
  output logic [3:0][31:0] prog_dout_b
);

endmodule
