// Program sequencer of one engine with its four program macros.
module tpu_sequencer #(
  parameter int HR_UNITS = 24
) (
  input  logic                     clk,           // sequencer unit clock, gated
  input  logic                     rst_n,         // synchronized timer reset
  input  logic                     scan_en,

  // LOOP CONTROL
  input  logic                     run,           // RUN and not held by BIST
  input  logic                     loop_pending,  // level, cleared by the engine on loop_start
  input  logic [7:0]               start_addr,
  input  logic [23:0]              time_base,
  output logic                     loop_start,    // one cycle, on the e0 edge of the first read
  output logic                     loop_end,      // one cycle, when the END instruction executes
  output logic                     busy,          // a loop is executing
  output logic                     in_flight,     // a read, execute or write-back is under way

  // PIN UNITS
  input  logic [31:0]              rise_flag,
  input  logic [31:0]              fall_flag,
  input  logic [HR_UNITS-1:0][31:0] hr_stamp,
  output logic [31:0]              clear_rise,    // applied at the e2 edge
  output logic [31:0]              clear_fall,

  // RESULTS, REGISTERED AT e2
  output logic                     action_valid,
  output logic [4:0]               action_pin,
  output logic [1:0]               action_kind,
  output logic [7:0]               action_delay,
  output logic                     match_irq,
  output logic                     match_dma,
  output logic                     push_valid,
  output logic [31:0]              push_data,

  // HOST ACCESS TO PROGRAM MEMORY ON PORT B
  input  logic                     pm_valid,      // level, held until pm_ack
  input  logic                     pm_we,
  input  logic [9:0]               pm_addr,       // [9:8] field, [7:0] word
  input  logic [31:0]              pm_wdata,
  output logic                     pm_ack,        // one cycle
  output logic [31:0]              pm_rdata,

  // BIST
  input  logic                     bist_hold,     // answer pm accesses without the macros
  input  logic                     bist_en,
  input  logic                     a_bist_men,
  input  logic                     a_bist_wen,
  input  logic                     a_bist_ren,
  input  logic [7:0]               a_bist_addr,
  input  logic [31:0]              a_bist_din,
  input  logic                     b_bist_men,
  input  logic                     b_bist_wen,
  input  logic                     b_bist_ren,
  input  logic [7:0]               b_bist_addr,
  input  logic [31:0]              b_bist_din,
  output logic [3:0][31:0]         prog_dout_a,
  output logic [3:0][31:0]         prog_dout_b
);

endmodule
