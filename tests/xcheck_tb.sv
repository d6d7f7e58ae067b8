`timescale 1ns/1ps

module xcheck_tb;

  logic        clk_timer = 1'b0;
  logic        clk_host = 1'b0;
  logic        tck = 1'b0;
  logic        rst_timer_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [63:0] pin_in = '0;
  logic [63:0] pin_out;
  logic [63:0] pin_oe;
  logic [3:0]  irq;
  logic [3:0]  dma_req;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        tdo;
  logic [9:0]  scan_out;
  int          unknown = 0;
  int          checked = 0;

  always #3.571 clk_timer = ~clk_timer;
  always #5.0   clk_host = ~clk_host;
  always #20.0  tck = ~tck;

  riom_tpu dut (
    .clk_timer   (clk_timer),
    .rst_timer_n (rst_timer_n),
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .pin_in      (pin_in),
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
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'h000),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled on every timer edge after the resets have been released and
  // the synchronizers have settled.
  always @(posedge clk_timer) begin
    if (checked >= 0 && $time > 400) begin
      checked = checked + 1;
      if ($isunknown({pin_out, pin_oe, irq, dma_req, host_ack, host_rdata, tdo, scan_out})) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XCHECK unknown output at %0t: pin_oe %h irq %b dma_req %b host_ack %b tdo %b",
                   $time, pin_oe, irq, dma_req, host_ack, tdo);
      end
    end
  end

  initial begin
    #100;
    rst_timer_n = 1'b1;
    rst_host_n = 1'b1;
    trst_n = 1'b1;
    #2000;
    if (checked == 0) begin
      $display("XCHECK FAIL no cycle was checked");
    end else if (unknown != 0) begin
      $display("XCHECK FAIL %0d of %0d cycles had an unknown control output", unknown, checked);
    end else begin
      $display("XCHECK PASS %0d cycles with every control output known", checked);
    end
    $finish;
  end

endmodule
