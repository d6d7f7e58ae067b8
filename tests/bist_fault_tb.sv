`timescale 1ns/1ps

module bist_fault_tb;

  logic        clk_timer = 1'b0;
  logic        clk_host = 1'b0;
  logic        tck = 1'b0;
  logic        rst_timer_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [63:0] pin_out;
  logic [63:0] pin_oe;
  logic [3:0]  irq;
  logic [3:0]  dma_req;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic [9:0]  scan_out;

  always #3.571 clk_timer = ~clk_timer;
  always #5.0   clk_host = ~clk_host;
  always #20.0  tck = ~tck;

  riom_tpu dut (
    .clk_timer   (clk_timer),
    .rst_timer_n (rst_timer_n),
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .pin_in      (64'h0),
    .pin_out     (pin_out),
    .pin_oe      (pin_oe),
    .irq         (irq),
    .dma_req     (dma_req),
    .host_req    (1'b0),
    .host_we     (1'b0),
    .host_addr   (12'h000),
    .host_wdata  (32'h0000_0000),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'h000),
    .scan_out    (scan_out)
  );

  // TAP DRIVER
  // tms and tdi change on the falling edge of tck and tdo is sampled on the
  // rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_shift(input bit instruction, input logic [31:0] data, input int length,
                           output logic [31:0] captured);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    if (instruction)
      tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic write_bist_ctrl(input logic clock_select, input logic request);
    logic [31:0] captured;
    tap_shift(1'b1, 32'b1000, 4, captured);
    tap_shift(1'b0, {30'b0, clock_select, request}, 2, captured);
  endtask

  task automatic read_bist_status(output logic [4:0] status);
    logic [31:0] captured;
    tap_shift(1'b1, 32'b1001, 4, captured);
    tap_shift(1'b0, 32'b0, 5, captured);
    status = captured[4:0];
  endtask

  // RUN
  initial begin
    logic [4:0] status;
    logic       sampled;
    int         polls;
    #200.0;
    rst_timer_n = 1'b1;
    #3.3;
    rst_host_n = 1'b1;
    #7.7;
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    tap_step(1'b0, 1'b0, sampled);

    write_bist_ctrl(1'b1, 1'b0);
    write_bist_ctrl(1'b1, 1'b1);
    #30000.0;
    polls = 0;
    read_bist_status(status);
    while (!(status[0] && status[2]) && polls < 20) begin
      #2000.0;
      read_bist_status(status);
      polls++;
    end
    $display("BIST_STATUS %b", status);
    write_bist_ctrl(1'b1, 1'b0);
    write_bist_ctrl(1'b0, 1'b0);
    repeat (200) @(posedge clk_timer);
    read_bist_status(status);
    $display("BIST_EXIT %b", status);
    $finish;
  end

endmodule
