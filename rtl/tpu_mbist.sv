// March C- memory BIST controller for one engine's five macros.
module tpu_mbist (
  input  logic             clk_timer,
  input  logic             rst_n,          // synchronized timer reset
  input  logic             scan_en,
  input  logic             request,        // TAP REQUEST, tck domain

  // ENTRY AND EXIT
  output logic             bist_hold,      // to the engine
  input  logic             seq_idle,
  output logic             stop_req,       // to the capture buffer
  input  logic             stop_ack,
  output logic             clear,          // one cycle, empties the capture buffer

  // MACRO BIST PINS, shared by the five macros
  output logic             bist_en,
  output logic             a_bist_men,
  output logic             a_bist_wen,
  output logic             a_bist_ren,
  output logic [7:0]       a_bist_addr,
  output logic [31:0]      a_bist_din,
  output logic             b_bist_men,
  output logic             b_bist_wen,
  output logic             b_bist_ren,
  output logic [7:0]       b_bist_addr,
  output logic [31:0]      b_bist_din,
  input  logic [3:0][31:0] prog_dout_a,
  input  logic [3:0][31:0] prog_dout_b,
  input  logic [31:0]      cap_dout_a,
  input  logic [31:0]      cap_dout_b,

  // RESULT, clk_timer
  output logic             active,
  output logic             done,
  output logic             fail
);

endmodule
