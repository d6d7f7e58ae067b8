// Capture buffer: a two-port macro used as an asynchronous FIFO.
module tpu_capture_buffer (
  input  logic        clk_timer,
  input  logic        rst_timer_n,     // synchronized timer reset
  input  logic        clk_host,
  input  logic        rst_host_n,      // synchronized host reset
  input  logic        scan_en,
  input  logic        bist_clk_sel,    // static: 1 clocks port B from clk_timer

  // WRITE SIDE, clk_timer
  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic [8:0]  threshold,
  output logic [8:0]  level,
  output logic        full,
  output logic        level_request,   // threshold not 0 and level at least threshold

  // READ SIDE, clk_host
  input  logic        rd_valid,        // level, held until rd_ack
  input  logic        rd_status,       // 1 status, 0 data (pop)
  output logic        rd_ack,          // one cycle
  output logic [31:0] rd_data,

  // BIST, clk_timer
  input  logic        bist_stop_req,   // stop the host side
  output logic        bist_stop_ack,   // synchronized into clk_timer
  input  logic        bist_clear,      // one cycle: empty both sides
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  output logic [31:0] cap_dout_a,
  output logic [31:0] cap_dout_b
);

endmodule
