// Capture buffer: a two-port macro used as an asynchronous FIFO.
module tpu_capture_buffer (
  input  logic        clk_timer,
  input  logic        rst_timer_n,     // synchronized timer reset
  input  logic        clk_host,
  input  logic        rst_host_n,      // synchronized host reset
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        bist_clk_sel,    // static: 1 clocks port B from clk_timer

  // WRITE SIDE, clk_timer
  input  logic        push_valid,
  input  logic [31:0] push_data,
  input  logic [8:0]  threshold,
  output logic [8:0]  level,
  output logic        full,
  output logic        level_request,   // threshold not 0 and level at least threshold, registered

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

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_MACRO,
    READ_DATA
  } read_state_t;

  // WRITE SIDE SIGNALS
  logic        write_clk;
  logic        write_enable;
  logic [1:0]  reset_hold;
  logic        host_ready;           // host side out of reset, as seen here
  logic        write_ready;
  logic        write_active;         // the write gate was open on the last edge
  logic        read_active_seen;     // read_active, synchronized
  logic [1:0]  read_sync_hold;
  logic        read_sync_enable;
  logic        read_sync_clk;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_sync;
  logic [8:0]  read_pointer_seen;    // extra stage after the synchronizer
  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  write_level;
  logic        accept;
  logic        level_reached;
  logic        a_enable;
  logic [7:0]  a_addr;
  logic [31:0] a_din;

  // READ SIDE SIGNALS
  logic        b_clk;
  logic        timer_ready;          // timer side out of reset, as seen here
  logic        stop;
  logic        stopped;
  logic        read_clear;
  logic        read_active;          // a pop or a clear moves the read pointer
  logic        write_active_seen;    // write_active, synchronized
  logic [1:0]  write_sync_hold;
  logic        write_sync_enable;
  logic        write_sync_clk;
  logic [8:0]  write_gray_sync;
  logic [8:0]  write_sync;
  logic [8:0]  write_pointer_seen;   // extra stage after the synchronizer
  logic [8:0]  read_pointer;
  logic [8:0]  read_gray;
  logic [8:0]  read_level;
  logic        read_empty;
  logic        read_start;
  read_state_t read_state;
  logic        b_enable;
  logic [7:0]  b_addr;
  logic [31:0] b_dout;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // MACRO
  tpu_sram_2p u_sram (
    .a_clk       (write_clk),
    .a_men       (a_enable),
    .a_wen       (a_enable),
    .a_ren       (1'b0),
    .a_addr      (a_addr),
    .a_din       (a_din),
    .a_bm        ({32{1'b1}}),
    .a_dout      (cap_dout_a),
    .b_clk       (b_clk),
    .b_men       (b_enable),
    .b_wen       (1'b0),
    .b_ren       (b_enable),
    .b_addr      (b_addr),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (b_dout),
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
    .b_bist_din  (b_bist_din)
  );

  assign cap_dout_b = b_dout;

  tpu_clock_mux u_b_clock_mux (
    .clk0    (clk_host),
    .clk1    (clk_timer),
    .select  (bist_clk_sel),
    .clk_out (b_clk)
  );

  // WRITE SIDE SYNCHRONIZERS
  // The read pointer's synchronizer has a clock gate of its own, so that it
  // stops while the host side is still. read_active is high from the edge
  // that moves the read Gray pointer for two clk_host cycles, long enough
  // for clk_timer to sample it. Once its synchronized copy falls, the gate
  // passes two more edges, on which the last pointer is sampled by both
  // stages. While the host side is in reset its pointer is 0 and the gate
  // stays open.
  tpu_sync u_read_active_sync (
    .clk   (clk_timer),
    .rst_n (rst_timer_n),
    .d     (read_active),
    .q     (read_active_seen)
  );

  always_ff @(posedge clk_timer or negedge rst_timer_n) begin
    if (!rst_timer_n) begin
      read_sync_hold <= 2'b00;
    end else begin
      read_sync_hold <= {read_sync_hold[0], read_active_seen};
    end
  end

  assign read_sync_enable = !rst_timer_n
                         || read_active_seen
                         || read_sync_hold != 2'b00
                         || !host_ready;

  tpu_clock_gate u_read_sync_gate (
    .clk         (clk_timer),
    .enable      (read_sync_enable),
    .test_enable (scan_en),
    .gclk        (read_sync_clk)
  );

  tpu_sync #(
    .WIDTH (9)
  ) u_read_pointer_sync (
    .clk   (read_sync_clk),
    .rst_n (rst_timer_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  tpu_sync u_host_ready_sync (
    .clk   (clk_timer),
    .rst_n (rst_timer_n),
    .d     (rst_host_n),
    .q     (host_ready)
  );

  tpu_sync u_stop_ack_sync (
    .clk   (clk_timer),
    .rst_n (rst_timer_n),
    .d     (stopped),
    .q     (bist_stop_ack)
  );

  // WRITE SIDE CLOCK GATE
  // The gate is held open in reset and two clocks after it, so the macro pin
  // registers clear synchronously.
  always_ff @(posedge clk_timer) begin
    if (!rst_timer_n) begin
      reset_hold <= 2'b11;
    end else begin
      reset_hold <= {reset_hold[0], 1'b0};
    end
  end

  assign read_sync = gray_to_binary(read_gray_sync);

  assign write_enable = !rst_timer_n
                     || reset_hold != 2'b00
                     || push_valid
                     || a_enable
                     || read_sync != read_pointer_seen
                     || !host_ready
                     || bist_stop_req
                     || bist_clear
                     || bist_en;

  tpu_clock_gate u_write_gate (
    .clk         (clk_timer),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // WRITE ACTIVITY
  // The write Gray pointer moves only on an edge that the write gate passes.
  // write_active is high after every such edge, and since the enable is high
  // for at least two clocks around a write, for at least two clk_timer
  // cycles, which clk_host samples at least once.
  always_ff @(posedge clk_timer or negedge rst_timer_n) begin
    if (!rst_timer_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= write_enable;
    end
  end

  // WRITE POINTER
  // A host reset or a BIST session clears the write side. The other domain's
  // reset comes through two flops and the pointers through three, so the
  // clear always arrives before a pointer disturbed by that reset.
  assign write_ready = host_ready && !bist_stop_req;
  assign write_level = write_ready ? write_pointer - read_pointer_seen : 9'd0;
  assign accept      = push_valid && write_ready && !write_level[8];

  always_ff @(posedge write_clk or negedge rst_timer_n) begin
    if (!rst_timer_n) begin
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_seen <= '0;
    end else begin
      if (!write_ready) begin
        read_pointer_seen <= '0;
      end else begin
        read_pointer_seen <= read_sync;
      end

      // The Gray pointer follows one clock after the binary one, on the edge
      // that writes the entry into the macro.
      if (!host_ready || bist_clear) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else begin
        if (accept) begin
          write_pointer <= write_pointer + 9'd1;
        end
        if (a_enable) begin
          write_gray <= write_pointer ^ (write_pointer >> 1);
        end
      end
    end
  end

  // PORT A REGISTERS
  always_ff @(posedge write_clk) begin
    if (!rst_timer_n) begin
      a_enable <= 1'b0;
    end else begin
      a_enable <= accept;
    end
    if (accept) begin
      a_addr <= write_pointer[7:0];
      a_din  <= push_data;
    end
  end

  // WRITE SIDE STATUS
  assign level         = write_level;
  assign full          = write_level[8];
  assign level_reached = threshold != 9'd0 && write_level >= threshold;

  // LEVEL REQUEST
  // Registered beside the buffer, so that only a flop output travels to the
  // dma_req registers at the north edge. The flop runs on the free clock,
  // because a THRESHOLD write or a settling read pointer changes the request
  // on edges that the write gate does not pass.
  always_ff @(posedge clk_timer or negedge rst_timer_n) begin
    if (!rst_timer_n) begin
      level_request <= 1'b0;
    end else begin
      level_request <= level_reached;
    end
  end

  // READ SIDE SYNCHRONIZERS
  // The write pointer's synchronizer and the extra stage after it have a
  // clock gate of their own, opened by write_active and held open for two
  // edges after its synchronized copy falls, so that the last pointer
  // passes both stages and the extra stage. A clear of the read side opens
  // it too.
  tpu_sync u_write_active_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (write_active),
    .q     (write_active_seen)
  );

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      write_sync_hold <= 2'b00;
    end else begin
      write_sync_hold <= {write_sync_hold[0], write_active_seen || read_clear};
    end
  end

  assign write_sync_enable = !rst_host_n
                          || write_active_seen
                          || write_sync_hold != 2'b00
                          || read_clear;

  tpu_clock_gate u_write_sync_gate (
    .clk         (clk_host),
    .enable      (write_sync_enable),
    .test_enable (scan_en),
    .gclk        (write_sync_clk)
  );

  tpu_sync #(
    .WIDTH (9)
  ) u_write_pointer_sync (
    .clk   (write_sync_clk),
    .rst_n (rst_host_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // The read side's view of the timer reset falls with that reset, so that
  // no pop or status read is answered once it is asserted.
  tpu_reset_sync u_timer_reset_sync (
    .clk        (clk_host),
    .rst_n      (rst_timer_n),
    .test_mode  (test_mode),
    .rst_sync_n (timer_ready)
  );

  tpu_sync u_stop_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (bist_stop_req),
    .q     (stop)
  );

  assign write_sync = gray_to_binary(write_gray_sync);

  // BIST STOP
  // A stop is taken between reads. While stopped, the read side stays empty,
  // and it resumes one clock after the request falls, after the cleared
  // write pointer has settled.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      stopped <= 1'b0;
    end else if (!stop) begin
      stopped <= 1'b0;
    end else if (read_state == READ_IDLE && !rd_ack) begin
      stopped <= 1'b1;
    end
  end

  // READ POINTER
  assign read_clear = !timer_ready || stopped;
  assign read_level = write_pointer_seen - read_pointer;
  assign read_empty = read_level == 9'd0;
  assign read_start = read_state == READ_IDLE && rd_valid && !rd_ack && !read_clear && !stop;

  always_ff @(posedge write_sync_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      write_pointer_seen <= '0;
    end else if (read_clear) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= write_sync;
    end
  end

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_state == READ_MACRO) begin
      read_pointer <= read_pointer + 9'd1;
      read_gray    <= (read_pointer + 9'd1) ^ ((read_pointer + 9'd1) >> 1);
    end
  end

  // READ ACTIVITY
  // The read Gray pointer moves on the edge that leaves READ_MACRO and on
  // the edges of a clear. read_active is high after each of them and stays
  // high for two clk_host cycles after a pop, one after a clear; clk_timer
  // samples either at least once.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= read_state != READ_IDLE || read_clear;
    end
  end

  // READ SEQUENCE
  // A pop reads the macro on one edge, registers B_DOUT on the next and
  // acknowledges on the clock after. No acknowledge is given while either
  // side is in reset, and a read caught by a timer reset is made again.
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      read_state <= READ_IDLE;
      rd_ack     <= 1'b0;
    end else begin
      rd_ack <= 1'b0;
      unique case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            if (rd_status || read_empty) begin
              rd_ack <= 1'b1;
            end else begin
              read_state <= READ_MACRO;
            end
          end
        end

        READ_MACRO: read_state <= READ_DATA;

        READ_DATA: begin
          rd_ack     <= !read_clear;
          read_state <= READ_IDLE;
        end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_host) begin
    if (read_state == READ_DATA) begin
      rd_data <= b_dout;
    end else if (read_state == READ_IDLE && rd_valid && !rd_ack) begin
      rd_data <= rd_status ? {14'b0, read_level[8], read_empty, 7'b0, read_level} : '0;
    end
  end

  // PORT B REGISTERS
  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      b_enable <= 1'b0;
    end else begin
      b_enable <= read_start && !rd_status && !read_empty;
    end
    if (read_start) begin
      b_addr <= read_pointer[7:0];
    end
  end


endmodule
