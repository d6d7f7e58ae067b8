// IEEE 1149.1 test access port with BIST control and status.
module tpu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       test_mode,

  output logic       bist_request,     // tck level
  output logic       bist_clk_sel,     // static
  input  logic [4:0] bist_status       // clk_timer levels
);

endmodule
