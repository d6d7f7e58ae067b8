// Host port, address decode and block registers.
module tpu_host_if #(
  parameter int HR_UNITS = 32
) (
  input  logic        clk_host,
  input  logic        rst_n,           // synchronized host reset
  input  logic        rst_timer_n,     // synchronized timer reset, timer domain
  input  logic        test_mode,

  // HOST PORT
  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // BRIDGE
  output logic        bridge_req,
  output logic        bridge_we,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,      // clk_timer level
  input  logic        bridge_busy,     // clk_timer level, the bridge uses the access registers
  input  logic [31:0] bridge_rdata,

  // CAPTURE BUFFERS
  output logic [1:0]  cap_rd_valid,
  output logic        cap_rd_status,
  input  logic [1:0]  cap_rd_ack,
  input  logic [1:0][31:0] cap_rd_data,

  // BIST STATUS, clk_timer
  input  logic [4:0]  bist_status      // [0] e0 done [1] e0 fail [2] e1 done [3] e1 fail [4] active
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CAPTURE,
    ENGINE_WAIT,
    ENGINE_REQUEST
  } host_state_t;

  localparam logic [31:0] ID_VALUE = 32'h7A01_0100;

  host_state_t state;
  logic        timer_ready;
  logic        bridge_done;
  logic        bridge_held;          // bridge_busy, synchronized
  logic [4:0]  status;
  logic        timer_reset;          // sticky TIMER_RESET
  logic        start;
  logic        start_engine;
  logic        start_capture;
  logic        access_block;
  logic        capture;
  logic        answer;
  logic [31:0] answer_data;
  logic [31:0] local_rdata;

  // SYNCHRONIZERS
  // timer_ready falls with the timer reset itself and rises two clk_host
  // edges after its release, so that no engine or capture access is
  // acknowledged once the timer reset is asserted.
  tpu_reset_sync u_timer_reset_sync (
    .clk        (clk_host),
    .rst_n      (rst_timer_n),
    .test_mode  (test_mode),
    .rst_sync_n (timer_ready)
  );

  // The busy flag is not cleared by a host reset, because the bridge can
  // still be making an access that a host reset abandoned.
  tpu_sync u_bridge_busy_sync (
    .clk   (clk_host),
    .rst_n (timer_ready),
    .d     (bridge_busy),
    .q     (bridge_held)
  );

  tpu_sync u_bridge_ack_sync (
    .clk   (clk_host),
    .rst_n (rst_n),
    .d     (bridge_ack),
    .q     (bridge_done)
  );

  tpu_sync #(
    .WIDTH (5)
  ) u_bist_status_sync (
    .clk   (clk_host),
    .rst_n (rst_n),
    .d     (bist_status),
    .q     (status)
  );

  // ADDRESS DECODE
  // host_req is ignored while host_ack is high, because the host drops or
  // changes its request only after it has sampled the acknowledge. No access
  // is taken in reset, when the access registers would load under an access
  // that the bridge may still start, and a new access waits while the bridge
  // reads them.
  assign start         = rst_n && state == IDLE && host_req && !host_ack && !bridge_held;
  assign start_engine  = !host_addr[11] || host_addr[11:9] == 3'b100;
  assign start_capture = host_addr[11:8] == 4'hA && host_addr[6:1] == 6'd0 && !host_we;
  assign access_block  = bridge_addr[11:2] == 10'h300;
  assign capture       = bridge_addr[7];

  // ACCESS REGISTERS
  always_ff @(posedge clk_host) begin
    if (start) begin
      bridge_we    <= host_we;
      bridge_addr  <= host_addr;
      bridge_wdata <= host_wdata;
    end
  end

  assign cap_rd_status = bridge_addr[0];

  // BLOCK REGISTERS
  always_comb begin
    local_rdata = '0;
    if (access_block && !bridge_we) begin
      unique case (bridge_addr[1:0])
        2'd0: local_rdata = ID_VALUE;
        2'd1: local_rdata = {30'b0, timer_reset, timer_ready};
        2'd2: local_rdata = {27'b0, status};
        2'd3: local_rdata = 32'(HR_UNITS);
        default: local_rdata = '0;
      endcase
    end
  end

  // The host side cannot see a timer reset that ends while the host side is
  // itself in reset, so the flag is also set by every host reset.
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      timer_reset <= 1'b1;
    end else if (!timer_ready) begin
      timer_reset <= 1'b1;
    end else if (state == LOCAL && access_block && bridge_we && bridge_addr[1:0] == 2'd1 && bridge_wdata[1]) begin
      timer_reset <= 1'b0;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      bridge_req   <= 1'b0;
      cap_rd_valid <= 2'b00;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            if (start_engine) begin
              state <= ENGINE_WAIT;
            end else if (start_capture) begin
              cap_rd_valid[host_addr[7]] <= 1'b1;
              state                      <= CAPTURE;
            end else begin
              state <= LOCAL;
            end
          end
        end

        LOCAL: state <= IDLE;

        CAPTURE: begin
          if (cap_rd_ack[capture] && timer_ready) begin
            cap_rd_valid <= 2'b00;
            state        <= IDLE;
          end
        end

        // An engine access waits for the timer domain and for the end of the
        // previous handshake. Other accesses need not wait for that end. A
        // timer reset abandons the request, which is made again after it.
        ENGINE_WAIT: begin
          if (timer_ready && !bridge_done) begin
            bridge_req <= 1'b1;
            state      <= ENGINE_REQUEST;
          end
        end

        ENGINE_REQUEST: begin
          if (!timer_ready) begin
            bridge_req <= 1'b0;
            state      <= ENGINE_WAIT;
          end else if (bridge_done) begin
            bridge_req <= 1'b0;
            state      <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ACKNOWLEDGE
  always_comb begin
    answer      = 1'b0;
    answer_data = '0;
    unique case (state)
      LOCAL: begin
        answer      = 1'b1;
        answer_data = local_rdata;
      end
      CAPTURE: begin
        answer      = cap_rd_ack[capture] && timer_ready;
        answer_data = cap_rd_data[capture];
      end
      ENGINE_REQUEST: begin
        answer      = timer_ready && bridge_done;
        answer_data = bridge_we ? '0 : bridge_rdata;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_host or negedge rst_n) begin
    if (!rst_n) begin
      host_ack   <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= answer;
      if (answer || host_ack) begin
        host_rdata <= answer_data;
      end
    end
  end

endmodule
