// Riom-TPU timer coprocessor: two timer engines, host port, TAP and BIST.
module riom_tpu #(
  parameter int HR_UNITS    = 32,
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

  // RESET SYNCHRONIZERS
  logic timer_rst_n;
  logic host_rst_n;

  tpu_reset_sync u_timer_reset_sync (
    .clk        (clk_timer),
    .rst_n      (rst_timer_n),
    .test_mode  (test_mode),
    .rst_sync_n (timer_rst_n)
  );

  tpu_reset_sync u_host_reset_sync (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .test_mode  (test_mode),
    .rst_sync_n (host_rst_n)
  );

  // HOST INTERFACE AND BRIDGE
  logic                  bridge_req;
  logic                  bridge_we;
  logic [11:0]           bridge_addr;
  logic [31:0]           bridge_wdata;
  logic                  bridge_ack;
  logic                  bridge_busy;
  logic [31:0]           bridge_rdata;
  logic [1:0]            engine_valid;
  logic                  engine_we;
  logic                  engine_prog;
  logic [9:0]            engine_addr;
  logic [31:0]           engine_wdata;
  logic [1:0]            engine_ack;
  logic [1:0][31:0]      engine_rdata;
  logic [1:0]            cap_rd_valid;
  logic                  cap_rd_status;
  logic [1:0]            cap_rd_ack;
  logic [1:0][31:0]      cap_rd_data;
  logic [4:0]            bist_status;

  tpu_host_if #(
    .HR_UNITS (HR_UNITS)
  ) u_host_if (
    .clk_host      (clk_host),
    .rst_n         (host_rst_n),
    .rst_timer_n   (timer_rst_n),
    .test_mode     (test_mode),
    .host_req      (host_req),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .bridge_req    (bridge_req),
    .bridge_we     (bridge_we),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_busy   (bridge_busy),
    .bridge_rdata  (bridge_rdata),
    .cap_rd_valid  (cap_rd_valid),
    .cap_rd_status (cap_rd_status),
    .cap_rd_ack    (cap_rd_ack),
    .cap_rd_data   (cap_rd_data),
    .bist_status   (bist_status)
  );

  tpu_host_bridge u_host_bridge (
    .clk_timer    (clk_timer),
    .rst_n        (timer_rst_n),
    .req          (bridge_req),
    .we           (bridge_we),
    .addr         (bridge_addr),
    .wdata        (bridge_wdata),
    .ack          (bridge_ack),
    .busy         (bridge_busy),
    .rdata        (bridge_rdata),
    .engine_valid (engine_valid),
    .engine_we    (engine_we),
    .engine_prog  (engine_prog),
    .engine_addr  (engine_addr),
    .engine_wdata (engine_wdata),
    .engine_ack   (engine_ack),
    .engine_rdata (engine_rdata)
  );

  // TEST ACCESS PORT
  logic bist_request;
  logic bist_clk_sel;

  tpu_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_clk_sel (bist_clk_sel),
    .bist_status  (bist_status)
  );

  // ENGINES
  logic [1:0][1:0]       engine_irq;
  logic [1:0]            dma_match;
  logic [1:0]            dma_level_enable;
  logic [1:0]            level_request;
  logic [1:0]            bist_active;
  logic [1:0]            bist_done;
  logic [1:0]            bist_fail;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic             push_valid;
    logic [31:0]      push_data;
    logic [8:0]       threshold;
    logic [8:0]       capture_level;
    logic             capture_full;
    logic             bist_hold;
    logic             seq_idle;
    logic             stop_req;
    logic             stop_ack;
    logic             clear;
    logic             bist_en;
    logic             a_bist_men;
    logic             a_bist_wen;
    logic             a_bist_ren;
    logic [7:0]       a_bist_addr;
    logic [31:0]      a_bist_din;
    logic             b_bist_men;
    logic             b_bist_wen;
    logic             b_bist_ren;
    logic [7:0]       b_bist_addr;
    logic [31:0]      b_bist_din;
    logic [3:0][31:0] prog_dout_a;
    logic [3:0][31:0] prog_dout_b;
    logic [31:0]      cap_dout_a;
    logic [31:0]      cap_dout_b;

    tpu_engine #(
      .HR_UNITS (HR_UNITS)
    ) u_engine (
      .clk_timer        (clk_timer),
      .rst_n            (timer_rst_n),
      .scan_en          (scan_en),
      .host_valid       (engine_valid[e]),
      .host_we          (engine_we),
      .host_prog        (engine_prog),
      .host_addr        (engine_addr),
      .host_wdata       (engine_wdata),
      .host_ack         (engine_ack[e]),
      .host_rdata       (engine_rdata[e]),
      .pin_in           (pin_in[32*e +: 32]),
      .pin_out          (pin_out[32*e +: 32]),
      .pin_oe           (pin_oe[32*e +: 32]),
      .irq              (engine_irq[e]),
      .dma_match        (dma_match[e]),
      .dma_level_enable (dma_level_enable[e]),
      .threshold        (threshold),
      .push_valid       (push_valid),
      .push_data        (push_data),
      .capture_level    (capture_level),
      .capture_full     (capture_full),
      .bist_hold        (bist_hold),
      .seq_idle         (seq_idle),
      .bist_en          (bist_en),
      .a_bist_men       (a_bist_men),
      .a_bist_wen       (a_bist_wen),
      .a_bist_ren       (a_bist_ren),
      .a_bist_addr      (a_bist_addr),
      .a_bist_din       (a_bist_din),
      .b_bist_men       (b_bist_men),
      .b_bist_wen       (b_bist_wen),
      .b_bist_ren       (b_bist_ren),
      .b_bist_addr      (b_bist_addr),
      .b_bist_din       (b_bist_din),
      .prog_dout_a      (prog_dout_a),
      .prog_dout_b      (prog_dout_b)
    );

    tpu_capture_buffer u_capture_buffer (
      .clk_timer     (clk_timer),
      .rst_timer_n   (timer_rst_n),
      .clk_host      (clk_host),
      .rst_host_n    (host_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .bist_clk_sel  (bist_clk_sel),
      .push_valid    (push_valid),
      .push_data     (push_data),
      .threshold     (threshold),
      .level         (capture_level),
      .full          (capture_full),
      .level_request (level_request[e]),
      .rd_valid      (cap_rd_valid[e]),
      .rd_status     (cap_rd_status),
      .rd_ack        (cap_rd_ack[e]),
      .rd_data       (cap_rd_data[e]),
      .bist_stop_req (stop_req),
      .bist_stop_ack (stop_ack),
      .bist_clear    (clear),
      .bist_en       (bist_en),
      .a_bist_men    (a_bist_men),
      .a_bist_wen    (a_bist_wen),
      .a_bist_ren    (a_bist_ren),
      .a_bist_addr   (a_bist_addr),
      .a_bist_din    (a_bist_din),
      .b_bist_men    (b_bist_men),
      .b_bist_wen    (b_bist_wen),
      .b_bist_ren    (b_bist_ren),
      .b_bist_addr   (b_bist_addr),
      .b_bist_din    (b_bist_din),
      .cap_dout_a    (cap_dout_a),
      .cap_dout_b    (cap_dout_b)
    );

    tpu_mbist u_mbist (
      .clk_timer   (clk_timer),
      .rst_n       (timer_rst_n),
      .scan_en     (scan_en),
      .request     (bist_request),
      .bist_hold   (bist_hold),
      .seq_idle    (seq_idle),
      .stop_req    (stop_req),
      .stop_ack    (stop_ack),
      .clear       (clear),
      .bist_en     (bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .a_bist_addr (a_bist_addr),
      .a_bist_din  (a_bist_din),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .b_bist_addr (b_bist_addr),
      .b_bist_din  (b_bist_din),
      .prog_dout_a (prog_dout_a),
      .prog_dout_b (prog_dout_b),
      .cap_dout_a  (cap_dout_a),
      .cap_dout_b  (cap_dout_b),
      .active      (bist_active[e]),
      .done        (bist_done[e]),
      .fail        (bist_fail[e])
    );
  end

  // NORTH OUTPUT REGISTERS
  always_ff @(posedge clk_timer or negedge timer_rst_n) begin
    if (!timer_rst_n) begin
      irq     <= '0;
      dma_req <= '0;
    end else begin
      irq[0]     <= engine_irq[0][0];
      irq[1]     <= engine_irq[0][1];
      irq[2]     <= engine_irq[1][0];
      irq[3]     <= engine_irq[1][1];
      dma_req[0] <= dma_level_enable[0] && level_request[0];
      dma_req[1] <= dma_match[0];
      dma_req[2] <= dma_level_enable[1] && level_request[1];
      dma_req[3] <= dma_match[1];
    end
  end

  // BIST STATUS
  // The two active bits are merged in a register, so that the synchronizers
  // in the host and test domains sample a single flop.
  logic bist_running;

  always_ff @(posedge clk_timer or negedge timer_rst_n) begin
    if (!timer_rst_n) begin
      bist_running <= 1'b0;
    end else begin
      bist_running <= |bist_active;
    end
  end

  assign bist_status = {bist_running, bist_fail[1], bist_done[1], bist_fail[0], bist_done[0]};

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
