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

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    WAIT_IDLE,
    STOP,
    ENTER,
    MARCH,
    FLUSH,
    FINISHED,
    LEAVE,
    CLEAR,
    RELEASE
  } bist_state_t;

  localparam int MACROS = 5;

  logic             clk;
  logic             enable;
  logic             requested;
  logic [1:0]       reset_hold;
  bist_state_t      state;

  // MARCH POSITION
  logic             port;            // 0 port A, 1 port B
  logic [2:0]       element;
  logic             step;            // second operation of a two-operation element
  logic [7:0]       address;
  logic             issue;
  logic             operation_read;
  logic             operation_value;
  logic             descending;
  logic             element_end;
  logic             address_end;

  // MACRO PIN REGISTERS
  logic             a_enable;
  logic             b_enable;
  logic             read;
  logic             write;
  logic [7:0]       pin_address;
  logic             pin_value;

  // COMPARE PIPELINE
  logic             check;
  logic             check_port;
  logic             check_expect;
  logic             compare;
  logic             compare_expect;
  logic [MACROS-1:0][31:0] read_data;
  logic [MACROS-1:0][31:0] dout_a;
  logic [MACROS-1:0][31:0] dout_b;
  logic             mismatch;
  logic             pipeline_empty;

  // REQUEST SYNCHRONIZER
  tpu_sync u_request_sync (
    .clk   (clk_timer),
    .rst_n (rst_n),
    .d     (request),
    .q     (requested)
  );

  // CLOCK GATE
  // Open in reset and for two clocks after it, so that the BIST pin
  // registers clear synchronously.
  always_ff @(posedge clk_timer) begin
    if (!rst_n) begin
      reset_hold <= 2'b11;
    end else begin
      reset_hold <= {reset_hold[0], 1'b0};
    end
  end

  assign enable = !rst_n || reset_hold != 2'b00 || requested || state != IDLE;

  tpu_clock_gate u_gate (
    .clk         (clk_timer),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (clk)
  );

  // OPERATION DECODE
  // March C-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.
  assign descending      = element == 3'd3 || element == 3'd4;
  assign operation_read  = element == 3'd5 || (element != 3'd0 && !step);
  assign operation_value = operation_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign element_end     = element == 3'd0 || element == 3'd5 || step;
  assign address_end     = descending ? address == 8'd0 : address == 8'd255;
  assign issue           = state == MARCH && requested;

  // SEQUENCE
  // The macros take no access on the edge before or after a BIST_EN change,
  // so ENTER and LEAVE change it only with every BIST_MEN low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bist_hold <= 1'b0;
      stop_req  <= 1'b0;
      clear     <= 1'b0;
      active    <= 1'b0;
      done      <= 1'b0;
      port      <= 1'b0;
      element   <= 3'd0;
      step      <= 1'b0;
      address   <= 8'd0;
    end else begin
      clear <= 1'b0;
      unique case (state)
        // A new run waits until the capture buffer has left the last one
        IDLE: begin
          if (requested && !stop_ack) begin
            bist_hold <= 1'b1;
            active    <= 1'b1;
            done      <= 1'b0;
            state     <= HOLD;
          end
        end

        HOLD: state <= WAIT_IDLE;

        WAIT_IDLE: begin
          if (!requested) begin
            state <= RELEASE;
          end else if (seq_idle) begin
            stop_req <= 1'b1;
            state    <= STOP;
          end
        end

        // The stop handshake is finished even when the request falls, so
        // that both sides of the capture buffer are emptied together.
        STOP: begin
          if (stop_ack && requested) begin
            state <= ENTER;
          end else if (stop_ack) begin
            clear <= 1'b1;
            state <= CLEAR;
          end
        end

        ENTER: begin
          port    <= 1'b0;
          element <= 3'd0;
          step    <= 1'b0;
          address <= 8'd0;
          state   <= MARCH;
        end

        MARCH: begin
          if (!requested) begin
            state <= LEAVE;
          end else if (!element_end) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!address_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (!port) begin
              port    <= 1'b1;
              element <= 3'd0;
              address <= 8'd0;
            end else begin
              state <= FLUSH;
            end
          end
        end

        FLUSH: begin
          if (!requested) begin
            state <= LEAVE;
          end else if (pipeline_empty) begin
            done  <= 1'b1;
            state <= FINISHED;
          end
        end

        FINISHED: begin
          if (!requested) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          clear <= 1'b1;
          state <= CLEAR;
        end

        CLEAR: state <= RELEASE;

        RELEASE: begin
          bist_hold <= 1'b0;
          stop_req  <= 1'b0;
          active    <= 1'b0;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // BIST ENABLE
  // In reset the pin enables fall first and BIST_EN one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!a_enable && !b_enable) begin
        bist_en <= 1'b0;
      end
    end else if (state == ENTER) begin
      bist_en <= 1'b1;
    end else if (state == LEAVE) begin
      bist_en <= 1'b0;
    end
  end

  // MACRO PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      a_enable <= issue && !port;
      b_enable <= issue && port;
    end
    if (issue) begin
      read        <= operation_read;
      write       <= !operation_read;
      pin_address <= address;
      pin_value   <= operation_value;
    end
  end

  assign a_bist_men  = a_enable;
  assign a_bist_wen  = write;
  assign a_bist_ren  = read;
  assign a_bist_addr = pin_address;
  assign a_bist_din  = {32{pin_value}};
  assign b_bist_men  = b_enable;
  assign b_bist_wen  = write;
  assign b_bist_ren  = read;
  assign b_bist_addr = pin_address;
  assign b_bist_din  = {32{pin_value}};

  // READ DATA
  // One register per macro beside its DOUT pins, shared by both ports
  assign dout_a = {cap_dout_a, prog_dout_a};
  assign dout_b = {cap_dout_b, prog_dout_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check          <= 1'b0;
      check_port     <= 1'b0;
      check_expect   <= 1'b0;
      compare        <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      check          <= (a_enable || b_enable) && read;
      check_port     <= b_enable;
      check_expect   <= pin_value;
      compare        <= check;
      compare_expect <= check_expect;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      read_data <= check_port ? dout_b : dout_a;
    end
  end

  // COMPARE
  always_comb begin
    mismatch = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      mismatch = mismatch || read_data[m] != {32{compare_expect}};
    end
  end

  assign pipeline_empty = !a_enable && !b_enable && !check && !compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE && requested && !stop_ack) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
