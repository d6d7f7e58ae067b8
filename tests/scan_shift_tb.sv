`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int LONGEST = 1000;
  localparam int BITS = 2 * LONGEST;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       pin_out;
  logic [63:0]       pin_oe;
  logic [3:0]        irq;
  logic [3:0]        dma_req;
  logic              host_ack;
  logic [31:0]       host_rdata;
  logic              tdo;

  logic [BITS-1:0]   sent [CHAINS];
  logic [BITS-1:0]   seen [CHAINS];
  int                failures = 0;

  always #20.0 shift_clock = ~shift_clock;

  riom_tpu dut (
    .clk_timer   (shift_clock),
    .rst_timer_n (1'b1),
    .clk_host    (shift_clock),
    .rst_host_n  (1'b1),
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
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // Inputs change on the falling edge, outputs are sampled before the
  // rising edge that shifts the next bit in.
  initial begin
    int seed;
    int chain_length;
    bit follows;
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < BITS; bit_index++)
        sent[chain][bit_index] = $random(seed);
    for (int cycle = 0; cycle < BITS; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      @(posedge shift_clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    // LENGTH AND CONTENT
    // A chain of chain_length L shows bit c of its input at cycle c + L - 1. Every
    // bit after the chain has filled must follow, with none unknown.
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length = 0;
      for (int candidate = 1; candidate <= LONGEST && chain_length == 0; candidate++) begin
        follows = 1;
        for (int cycle = candidate - 1; cycle < BITS && follows; cycle++)
          if (seen[chain][cycle] !== sent[chain][cycle - candidate + 1])
            follows = 0;
        if (follows)
          chain_length = candidate;
      end
      if (chain_length == 0) begin
        $display("SCAN FAIL chain %0d: scan_out does not follow scan_in at any chain_length up to %0d", chain, LONGEST);
        failures++;
      end else begin
        $display("SCAN chain %0d shifts, chain_length %0d", chain, chain_length);
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains shift", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
