// Control, status and flag registers of one engine with its host access.
module tpu_engine_regs (
  input  logic        clk,
  input  logic        rst_n,

  // HOST ACCESS
  input  logic        request,          // level, held until ack
  input  logic        write_enable,
  input  logic [7:0]  offset,
  input  logic [15:0] write_data,
  output logic        ack,              // one cycle
  output logic [31:0] read_data,
  output logic        write,            // accepted write, one cycle
  input  logic [31:0] pin_read_data,    // 0 outside the pin registers

  // LOOP CONTROL
  input  logic        bist_hold,
  input  logic        busy,
  input  logic        loop_start,
  input  logic        loop_tick,
  output logic        run,              // RUN and not held by BIST
  output logic        run_delayed,      // run one clock later, as the sequencer takes it
  output logic        run_rise,
  output logic        loop_pending,
  output logic [7:0]  start_addr,

  // PRESCALERS
  output logic [7:0]  hr_limit,
  output logic [15:0] loop_limit,
  output logic        time_write,
  input  logic [23:0] time_base,

  // FLAG SOURCES
  input  logic        match_irq,
  input  logic        match_dma,
  input  logic        push_valid,
  input  logic        capture_full,
  input  logic [8:0]  capture_level,

  // REQUESTS
  output logic [1:0]  irq,
  output logic        dma_match,
  output logic        dma_level_enable,
  output logic [8:0]  threshold
);

  localparam logic [7:0] OFFSET_CTRL          = 8'h00;
  localparam logic [7:0] OFFSET_STATUS        = 8'h01;
  localparam logic [7:0] OFFSET_FLAGS         = 8'h02;
  localparam logic [7:0] OFFSET_IRQ_ENABLE    = 8'h03;
  localparam logic [7:0] OFFSET_DMA_ENABLE    = 8'h04;
  localparam logic [7:0] OFFSET_THRESHOLD     = 8'h05;
  localparam logic [7:0] OFFSET_HR_PRESCALE   = 8'h06;
  localparam logic [7:0] OFFSET_LOOP_PRESCALE = 8'h07;
  localparam logic [7:0] OFFSET_TIME          = 8'h08;
  localparam logic [7:0] OFFSET_LOOP_COUNT    = 8'h0D;
  localparam logic [7:0] OFFSET_CAPTURE_LEVEL = 8'h0E;

  localparam int FLAG_MATCH     = 0;
  localparam int FLAG_OVERRUN   = 1;
  localparam int FLAG_OVERFLOW  = 2;
  localparam int FLAG_LOOP      = 3;
  localparam int FLAG_MATCH_DMA = 4;

  logic        seen;
  logic        accept;
  logic        write_ctrl;
  logic        run_fall;
  logic        run_bit;
  logic        overrun;
  logic [4:0]  flags;
  logic [4:0]  flag_set;
  logic [4:0]  flag_clear;
  logic [3:0]  irq_enable;
  logic [1:0]  dma_enable;
  logic [15:0] loop_count;
  logic [31:0] register_data;

  // HANDSHAKE
  // A request is accepted on its second clock, so that a halted engine's
  // pin input registers have sampled the pins before PIN_IN is read. The
  // clock after ack is skipped, because the request is still high then.
  assign accept = request & seen & ~ack;
  assign write  = accept & write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      ack  <= 1'b0;
    end else begin
      seen <= request & ~seen & ~ack;
      ack  <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else if (accept) begin
      read_data <= write_enable ? 32'd0 : register_data;
    end
  end

  // CTRL
  assign write_ctrl = write & (offset == OFFSET_CTRL);
  assign run_rise   = write_ctrl & write_data[0] & ~run_bit & ~bist_hold;
  assign run_fall   = bist_hold | (write_ctrl & ~write_data[0]);
  assign run        = run_bit & ~bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_bit <= 1'b0;
    end else if (bist_hold) begin
      run_bit <= 1'b0;
    end else if (write_ctrl) begin
      run_bit <= write_data[0];
    end
  end

  // TIME, the prescalers and the high-resolution delays follow run one clock
  // late, as the sequencer's copy does, so that a halt stops the engine on
  // one edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_addr <= 8'd0;
    end else if (write_ctrl) begin
      start_addr <= write_data[15:8];
    end
  end

  // LOOP CONTROL
  // A tick on the edge of loop_start marks the next loop, so it wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_pending <= 1'b0;
    end else if (run_rise) begin
      loop_pending <= 1'b1;
    end else if (~run | run_fall) begin
      loop_pending <= 1'b0;
    end else if (loop_tick) begin
      loop_pending <= 1'b1;
    end else if (loop_start) begin
      loop_pending <= 1'b0;
    end
  end

  assign overrun = loop_tick & (busy | (loop_pending & ~loop_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_count <= 16'd0;
    end else if (loop_start) begin
      loop_count <= loop_count + 16'd1;
    end
  end

  // FLAGS
  // Set wins over a host clear on the same edge.
  always_comb begin
    flag_set                 = 5'd0;
    flag_set[FLAG_MATCH]     = match_irq;
    flag_set[FLAG_OVERRUN]   = overrun;
    flag_set[FLAG_OVERFLOW]  = push_valid & capture_full;
    flag_set[FLAG_LOOP]      = loop_start;
    flag_set[FLAG_MATCH_DMA] = match_dma;
  end

  assign flag_clear = (write & (offset == OFFSET_FLAGS)) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // ENABLES AND LIMITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else if (write & (offset == OFFSET_IRQ_ENABLE)) begin
      irq_enable <= write_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_enable <= 2'd0;
    end else if (write & (offset == OFFSET_DMA_ENABLE)) begin
      dma_enable <= write_data[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 9'd0;
    end else if (write & (offset == OFFSET_THRESHOLD)) begin
      threshold <= write_data[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hr_limit <= 8'd0;
    end else if (write & (offset == OFFSET_HR_PRESCALE)) begin
      hr_limit <= write_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_limit <= 16'd0;
    end else if (write & (offset == OFFSET_LOOP_PRESCALE)) begin
      loop_limit <= write_data[15:0];
    end
  end

  assign time_write = write & (offset == OFFSET_TIME);

  // READ MULTIPLEXER
  always_comb begin
    case (offset)
      OFFSET_CTRL:          register_data = {16'd0, start_addr, 7'd0, run_bit};
      OFFSET_STATUS:        register_data = {29'd0, bist_hold, busy, run};
      OFFSET_FLAGS:         register_data = {27'd0, flags};
      OFFSET_IRQ_ENABLE:    register_data = {28'd0, irq_enable};
      OFFSET_DMA_ENABLE:    register_data = {30'd0, dma_enable};
      OFFSET_THRESHOLD:     register_data = {23'd0, threshold};
      OFFSET_HR_PRESCALE:   register_data = {24'd0, hr_limit};
      OFFSET_LOOP_PRESCALE: register_data = {16'd0, loop_limit};
      OFFSET_TIME:          register_data = {8'd0, time_base};
      OFFSET_LOOP_COUNT:    register_data = {16'd0, loop_count};
      OFFSET_CAPTURE_LEVEL: register_data = {23'd0, capture_level};
      default:              register_data = pin_read_data;
    endcase
  end

  // REQUESTS
  assign irq[0]           = flags[FLAG_MATCH] & irq_enable[0];
  assign irq[1]           = |(flags[3:1] & irq_enable[3:1]);
  assign dma_match        = dma_enable[1] & flags[FLAG_MATCH_DMA];
  assign dma_level_enable = dma_enable[0];

endmodule
