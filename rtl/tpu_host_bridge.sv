// Timer side of the host request/acknowledge handshake.
module tpu_host_bridge (
  input  logic        clk_timer,
  input  logic        rst_n,           // synchronized timer reset

  // HOST SIDE, held stable while req is high
  input  logic        req,             // clk_host level
  input  logic        we,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,             // clk_timer level
  output logic        busy,            // clk_timer level, addr, we and wdata in use
  output logic [31:0] rdata,           // held while ack is high

  // ENGINES
  output logic [1:0]  engine_valid,
  output logic        engine_we,
  output logic        engine_prog,
  output logic [9:0]  engine_addr,
  output logic [31:0] engine_wdata,
  input  logic [1:0]  engine_ack,
  input  logic [1:0][31:0] engine_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } bridge_state_t;

  bridge_state_t state;
  logic          request;
  logic          abandoned;       // req fell during the access
  logic          engine;
  logic          engine_done;

  // REQUEST SYNCHRONIZER
  tpu_sync u_request_sync (
    .clk   (clk_timer),
    .rst_n (rst_n),
    .d     (req),
    .q     (request)
  );

  // ADDRESS DECODE
  // Address and data are held by the host side for the whole handshake, so
  // they reach the engines without a register here.
  assign engine      = addr[11] ? addr[8] : addr[10];
  assign engine_prog = !addr[11];
  assign engine_addr = addr[11] ? {2'b00, addr[7:0]} : addr[9:0];
  assign engine_we   = we;
  assign engine_wdata = wdata;
  assign engine_done = |(engine_ack & engine_valid);

  // HANDSHAKE
  // A host reset drops req in the middle of an access. The engine access is
  // finished, but not acknowledged, so that a new request after the reset
  // never takes the old access's answer. busy tells the host side to leave
  // its access registers alone until then.
  always_ff @(posedge clk_timer or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      engine_valid <= 2'b00;
      abandoned    <= 1'b0;
      ack          <= 1'b0;
      busy         <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (request) begin
            engine_valid[engine] <= 1'b1;
            abandoned            <= 1'b0;
            busy                 <= 1'b1;
            state                <= ACCESS;
          end
        end

        ACCESS: begin
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (engine_done) begin
            engine_valid <= 2'b00;
            busy         <= 1'b0;
            if (request && !abandoned) begin
              ack   <= 1'b1;
              state <= ANSWER;
            end else begin
              state <= IDLE;
            end
          end
        end

        ANSWER: begin
          if (!request) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge clk_timer) begin
    if (state == ACCESS && engine_done) begin
      rdata <= engine_rdata[engine];
    end
  end

endmodule
