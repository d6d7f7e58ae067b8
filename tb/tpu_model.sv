package tpu_model_pkg;

  // OPCODES AND FIELDS
  localparam int OPCODE_NOP     = 0;
  localparam int OPCODE_COUNT   = 1;
  localparam int OPCODE_ANGLE   = 2;
  localparam int OPCODE_COMPARE = 3;
  localparam int OPCODE_CAPTURE = 4;
  localparam int OPCODE_ADDMOVE = 5;

  localparam int ACTION_NONE   = 0;
  localparam int ACTION_SET    = 1;
  localparam int ACTION_CLEAR  = 2;
  localparam int ACTION_TOGGLE = 3;

  localparam int EDGE_RISING  = 1;
  localparam int EDGE_FALLING = 2;
  localparam int EDGE_BOTH    = 3;

  // ENGINE REGISTER OFFSETS
  localparam int OFFSET_CTRL           = 'h00;
  localparam int OFFSET_STATUS         = 'h01;
  localparam int OFFSET_FLAGS          = 'h02;
  localparam int OFFSET_IRQ_ENABLE     = 'h03;
  localparam int OFFSET_DMA_ENABLE     = 'h04;
  localparam int OFFSET_THRESHOLD      = 'h05;
  localparam int OFFSET_HR_PRESCALE    = 'h06;
  localparam int OFFSET_LOOP_PRESCALE  = 'h07;
  localparam int OFFSET_TIME           = 'h08;
  localparam int OFFSET_PIN_DIR        = 'h09;
  localparam int OFFSET_PIN_OPEN_DRAIN = 'h0A;
  localparam int OFFSET_PIN_OUT        = 'h0B;
  localparam int OFFSET_PIN_IN         = 'h0C;
  localparam int OFFSET_LOOP_COUNT     = 'h0D;
  localparam int OFFSET_CAPTURE_LEVEL  = 'h0E;

  localparam int FLAG_MATCH     = 0;
  localparam int FLAG_OVERRUN   = 1;
  localparam int FLAG_OVERFLOW  = 2;
  localparam int FLAG_LOOP      = 3;
  localparam int FLAG_MATCH_DMA = 4;

  // BLOCK ADDRESSES AND CONSTANTS
  localparam logic [11:0] ADDRESS_ENGINE_REGISTERS = 12'h800;
  localparam logic [11:0] ADDRESS_CAPTURE_DATA     = 12'hA00;
  localparam logic [11:0] ADDRESS_CAPTURE_STATUS   = 12'hA01;
  localparam logic [11:0] ADDRESS_ID               = 12'hC00;
  localparam logic [11:0] ADDRESS_RESET_STATUS     = 12'hC01;
  localparam logic [11:0] ADDRESS_BIST_STATUS      = 12'hC02;
  localparam logic [11:0] ADDRESS_HR_UNITS         = 12'hC03;

  localparam logic [31:0] BLOCK_ID   = 32'h7A01_0100;
  localparam logic [31:0] TAP_IDCODE = 32'h17A0_1001;
  localparam int          CAPTURE_DEPTH = 256;

  // A push may reach the buffer two edges after the push register took it.
  localparam int          PUSH_SLACK_EDGES = 2;

  // A request held through the release of rst_host_n is taken on the third
  // rising clk_host edge after it, and a block register read is acknowledged
  // on the fourth. With both engines idle, BIST raises its stop request on
  // the fifth clk_timer edge after the falling tck edge in Update-DR that
  // sets REQUEST, and a pop taken on the first clk_host edge after that
  // still completes.
  localparam int          HOST_RELEASE_ACK_EDGE = 4;
  localparam int          BIST_STOP_TIMER_EDGES = 5;

  // HOST OPERATION ON ONE ENGINE
  localparam int HOST_NONE  = 0;
  localparam int HOST_WRITE = 1;
  localparam int HOST_READ  = 2;

  typedef struct {
    int          kind;
    bit          memory;
    int          field;
    int          word;
    int          offset;
    logic [31:0] data;
  } host_op_t;

  typedef struct {
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    realtime     edge_ns;
  } candidate_t;

  typedef struct {
    logic [31:0] value;
    realtime     pushed_ns;
    realtime     flush_ns;      // emptied by a reset, may still reach an early pop
    bit          optional;
    int          word;
  } capture_entry_t;

  // PROGRAM WORD ENCODING
  function automatic logic [31:0] word_p0(int opcode, int next, int branch, int target);
    return {opcode[3:0], 4'h0, next[7:0], branch[7:0], target[7:0]};
  endfunction

  function automatic logic [31:0] word_p1(int pin, int action, bit irq, bit dma, bit push, bit last,
                                          int edges, int increment);
    return {increment[15:0], 3'b000, edges[1:0], last, push, dma, irq, action[1:0], pin[4:0]};
  endfunction

  function automatic logic [11:0] program_address(int engine, int field, int word);
    return 12'(engine * 'h400 + field * 'h100 + word);
  endfunction

  function automatic logic [11:0] register_address(int engine, int offset);
    return 12'('h800 + engine * 'h100 + offset);
  endfunction

  // ONE ENGINE, ITS CAPTURE BUFFER AND ITS HOST-VISIBLE STATE
  class engine_model;

    int          engine;
    int          hr_units;
    longint      edge_index;
    realtime     timer_period_ns;
    realtime     host_period_ns;

    // PROGRAM MEMORY
    logic [31:0] memory [4][256];
    bit          memory_known [4][256];
    longint unsigned memory_hash;

    // REGISTERS
    bit          run;
    bit          run_late;          // run one edge late, as TIME, prescalers, delays and sequencer take it
    logic [7:0]  start_word;
    logic [4:0]  flags;
    logic [4:0]  flags_unknown;
    longint      flag_set_edge [5];
    logic [3:0]  irq_enable;
    logic [1:0]  dma_enable;
    logic [8:0]  threshold;
    logic [7:0]  hr_prescale;
    logic [15:0] loop_prescale;
    logic [23:0] time_base;
    logic [31:0] pin_dir;
    logic [31:0] pin_open_drain;
    logic [31:0] pin_state;
    logic [15:0] loop_count;

    // PRESCALERS
    int          hr_count;
    int          loop_tick_count;
    bit          pending;
    bit          pending_seen;      // pending one edge late, as the sequencer takes it

    // SEQUENCER
    bit          phase;
    bit          phase_known;
    bit          busy;
    bit          read_valid;
    logic [7:0]  read_word;
    bit          fetch_valid;
    logic [7:0]  fetch_word;
    logic [31:0] fetch_field [4];
    bit          third_edge;
    bit          writeback_valid;
    logic [7:0]  writeback_word;
    bit          writeback_p2;
    bit          writeback_p3;
    logic [31:0] writeback_data2;
    logic [31:0] writeback_data3;
    bit          action_valid;
    int          action_pin;
    int          action_kind;
    int          action_delay;
    bit          pipe_valid;
    int          pipe_pin;
    int          pipe_kind;
    int          pipe_delay;
    bit          push_valid;
    logic [31:0] push_value;
    int          push_word;

    // PIN UNITS
    logic [31:0] input_now;
    logic [31:0] input_last;
    logic [31:0] rise_flag;
    logic [31:0] fall_flag;
    logic [31:0] stamp [32];
    bit          delay_pending [32];
    longint      delay_due [32];
    int          delay_kind [32];

    // OUTPUT REGISTERS
    logic [31:0] pin_out;
    logic [31:0] pin_oe;
    bit          irq_match;
    bit          irq_status;
    bit          dma_level;
    bit          dma_match;
    longint      dont_care_until [4];
    realtime     dma_level_free_ns;

    // CAPTURE BUFFER
    bit          level_request;     // registered beside the buffer, one edge before dma_req
    capture_entry_t fifo [$];
    int          level_nominal;     // entries certainly written, less acknowledged pops
    int          level_optional;    // entries that may have been dropped
    realtime     pop_seen_by_ns [$];
    bit          pop_in_flight;
    realtime     optional_until_ns;

    // RESET AND BIST
    bit          bist_window;
    realtime     capture_stop_ns;   // write side held by BIST from here, -1 for none
    bit          in_reset;
    int          release_edges;

    // HOST ACCESS IN FLIGHT
    bit          write_landed;
    realtime     landed_ns;
    candidate_t  candidates [$];

    // STATISTICS
    bit          trace;
    longint      loop_start_edge;
    realtime     loop_start_ns;
    longint      loop_starts;
    string       lost_reason;

    function new(int engine_index, int hr, realtime timer_ns, realtime host_ns);
      engine = engine_index;
      hr_units = hr;
      timer_period_ns = timer_ns;
      host_period_ns = host_ns;
      edge_index = 0;
      memory_hash = 0;
      for (int f = 0; f < 4; f++)
        for (int w = 0; w < 256; w++) begin
          memory[f][w] = '0;
          memory_known[f][w] = 0;
        end
      reset_timer_domain();
      fifo.delete();
      level_nominal = 0;
      level_optional = 0;
      pop_seen_by_ns.delete();
      pop_in_flight = 0;
      optional_until_ns = 0;
      write_landed = 0;
      landed_ns = 0;
      candidates.delete();
      loop_starts = 0;
      loop_start_edge = -1;
      loop_start_ns = 0;
      lost_reason = "";
    endfunction

    function engine_model copy();
      engine_model twin;
      twin = new this;
      return twin;
    endfunction

    // RESET OF THE TIMER DOMAIN, PROGRAM MEMORY KEPT
    function void reset_timer_domain();
      run = 0;
      run_late = 0;
      start_word = '0;
      flags = '0;
      flags_unknown = '0;
      for (int f = 0; f < 5; f++) flag_set_edge[f] = -100;
      irq_enable = '0;
      dma_enable = '0;
      threshold = '0;
      hr_prescale = '0;
      loop_prescale = '0;
      time_base = '0;
      pin_dir = '0;
      pin_open_drain = '0;
      pin_state = '0;
      loop_count = '0;
      hr_count = 0;
      loop_tick_count = 0;
      pending = 0;
      pending_seen = 0;
      phase = 0;
      phase_known = 1;
      busy = 0;
      read_valid = 0;
      read_word = '0;
      fetch_valid = 0;
      fetch_word = '0;
      for (int f = 0; f < 4; f++) fetch_field[f] = '0;
      third_edge = 0;
      writeback_valid = 0;
      writeback_word = '0;
      writeback_p2 = 0;
      writeback_p3 = 0;
      writeback_data2 = '0;
      writeback_data3 = '0;
      action_valid = 0;
      action_pin = 0;
      action_kind = 0;
      action_delay = 0;
      pipe_valid = 0;
      pipe_pin = 0;
      pipe_kind = 0;
      pipe_delay = 0;
      push_valid = 0;
      push_value = '0;
      push_word = 0;
      input_now = '0;
      input_last = '0;
      rise_flag = '0;
      fall_flag = '0;
      for (int p = 0; p < 32; p++) begin
        stamp[p] = '0;
        delay_pending[p] = 0;
        delay_due[p] = 0;
        delay_kind[p] = 0;
      end
      pin_out = '0;
      pin_oe = '0;
      irq_match = 0;
      irq_status = 0;
      dma_level = 0;
      dma_match = 0;
      level_request = 0;
      for (int i = 0; i < 4; i++) dont_care_until[i] = 0;
      dma_level_free_ns = 0;
      bist_window = 0;
      capture_stop_ns = -1;
      in_reset = 0;
      release_edges = 0;
    endfunction

    // CAPTURE BUFFER EMPTIED BY EITHER RESET
    // Entries stay for a pop that reached the host side before the reset did.
    function void empty_capture_buffer(realtime optional_ns, realtime flush_ns = 0);
      for (int i = 0; i < fifo.size(); i++) begin
        fifo[i].optional = 1;
        if (fifo[i].flush_ns == 0 || fifo[i].flush_ns > flush_ns)
          fifo[i].flush_ns = flush_ns;
      end
      while (fifo.size() > 0 && fifo[0].flush_ns != 0 && fifo[0].flush_ns < 0.001)
        void'(fifo.pop_front());
      level_nominal = 0;
      level_optional = 0;
      pop_seen_by_ns.delete();
      pop_in_flight = 0;
      if (optional_ns > optional_until_ns)
        optional_until_ns = optional_ns;
    endfunction

    function void assert_timer_reset(realtime flush_ns = 0);
      reset_timer_domain();
      in_reset = 1;
      empty_capture_buffer(0, flush_ns);
    endfunction

    function void release_timer_reset();
      in_reset = 0;
      release_edges = 2;
    endfunction

    function void lose(string reason);
      if (lost_reason == "")
        lost_reason = reason;
    endfunction

    // MEMORY WITH A RUNNING HASH
    function longint unsigned cell_hash(int field, int word, logic [31:0] value);
      longint unsigned h;
      h = {32'(field * 256 + word + 1), value} * 64'h9E37_79B9_7F4A_7C15;
      h = h ^ (h >> 29);
      return h * 64'hBF58_476D_1CE4_E5B9;
    endfunction

    function void memory_write(int field, int word, logic [31:0] value);
      memory_hash = memory_hash - cell_hash(field, word, memory[field][word]) + cell_hash(field, word, value);
      memory[field][word] = value;
      memory_known[field][word] = 1;
    endfunction

    function void load_word(int word, logic [31:0] p0, logic [31:0] p1, logic [31:0] p2, logic [31:0] p3);
      memory_write(0, word, p0);
      memory_write(1, word, p1);
      memory_write(2, word, p2);
      memory_write(3, word, p3);
    endfunction

    function void forget_memory();
      for (int f = 0; f < 4; f++)
        for (int w = 0; w < 256; w++)
          memory_known[f][w] = 0;
    endfunction

    // SEQUENCER STATE
    function bit sequencer_active();
      return read_valid || fetch_valid || third_edge;
    endfunction

    function bit quiet();
      return !run && !run_late && !sequencer_active() && !pending && !pending_seen && !action_valid && !pipe_valid
             && !any_delay_pending();
    endfunction

    function bit any_delay_pending();
      for (int p = 0; p < 32; p++)
        if (delay_pending[p])
          return 1;
      return 0;
    endfunction

    function bit host_edge_allowed(bit is_memory);
      if (in_reset || release_edges != 0)
        return 0;
      if (is_memory && sequencer_active())
        return phase == 1;
      return 1;
    endfunction

    // FILL LEVEL SEEN BY THE WRITE SIDE
    function void level_range(realtime now_ns, output int low, output int high);
      int unseen;
      unseen = 0;
      foreach (pop_seen_by_ns[i])
        if (pop_seen_by_ns[i] > now_ns)
          unseen++;
      high = level_nominal + level_optional + unseen;
      low = level_nominal - (pop_in_flight ? 1 : 0);
      if (low < 0)
        low = 0;
    endfunction

    // The write side reads as empty from the BIST stop request until exit.
    function bit capture_stopped(realtime now_ns);
      return bist_window && capture_stop_ns >= 0 && now_ns >= capture_stop_ns;
    endfunction

    function void prune_pops(realtime now_ns);
      while (pop_seen_by_ns.size() > 0 && pop_seen_by_ns[0] <= now_ns)
        void'(pop_seen_by_ns.pop_front());
    endfunction

    // REGISTER READ VALUE AT AN EDGE
    function candidate_t register_candidate(int offset, realtime now_ns);
      candidate_t c;
      int low;
      int high;
      c.mask = '1;
      c.edge_ns = now_ns;
      c.low = '0;
      case (offset)
        OFFSET_CTRL:           c.low = {16'h0, start_word, 7'h0, run};
        OFFSET_STATUS: begin
          c.low = {29'h0, 1'b0, busy, run};
          if (bist_window)
            c.mask = 32'hFFFF_FFFA;
        end
        OFFSET_FLAGS: begin
          c.low = {27'h0, flags};
          c.mask = {27'h7FF_FFFF, ~flags_unknown};
        end
        OFFSET_IRQ_ENABLE:     c.low = {28'h0, irq_enable};
        OFFSET_DMA_ENABLE:     c.low = {30'h0, dma_enable};
        OFFSET_THRESHOLD:      c.low = {23'h0, threshold};
        OFFSET_HR_PRESCALE:    c.low = {24'h0, hr_prescale};
        OFFSET_LOOP_PRESCALE:  c.low = {16'h0, loop_prescale};
        OFFSET_TIME:           c.low = {8'h0, time_base};
        OFFSET_PIN_DIR:        c.low = pin_dir;
        OFFSET_PIN_OPEN_DRAIN: c.low = pin_open_drain;
        OFFSET_PIN_OUT:        c.low = pin_state;
        OFFSET_PIN_IN:         c.low = input_now;
        OFFSET_LOOP_COUNT:     c.low = {16'h0, loop_count};
        OFFSET_CAPTURE_LEVEL: begin
          if (capture_stopped(now_ns)) begin
            c.low = '0;
            c.high = '0;
            return c;
          end
          level_range(now_ns, low, high);
          foreach (fifo[i])
            if (fifo[i].flush_ns == 0 && !fifo[i].optional
                && fifo[i].pushed_ns > now_ns - (2 + PUSH_SLACK_EDGES) * timer_period_ns)
              low = low - 1;
          if (low < 0 || bist_window)
            low = 0;
          c.low = 32'(low);
          c.high = 32'(high);
          return c;
        end
        default:               c.low = '0;
      endcase
      c.high = c.low;
      return c;
    endfunction

    // HOST WRITE TO A REGISTER, APPLIED AT AN EDGE
    function void register_write(int offset, logic [31:0] data, longint at_edge,
                                 ref logic [4:0] flags_clear, ref bit time_written,
                                 ref logic [23:0] time_value, ref bit state_written,
                                 ref logic [31:0] state_value, ref bit run_set, ref bit run_cleared);
      case (offset)
        OFFSET_CTRL: begin
          if (data[0] && !run)
            run_set = 1;
          if (!data[0] && run)
            run_cleared = 1;
          run = data[0];
          start_word = data[15:8];
        end
        OFFSET_FLAGS: begin
          flags_clear = data[4:0];

          // The outputs still show an open flag for two edges after its clear.
          if (flags_unknown[FLAG_MATCH] && data[FLAG_MATCH] && dont_care_until[0] < at_edge + 2)
            dont_care_until[0] = at_edge + 2;
          if ((flags_unknown[2:1] & data[2:1]) != 0 && dont_care_until[1] < at_edge + 2)
            dont_care_until[1] = at_edge + 2;
          if (flags_unknown[FLAG_MATCH_DMA] && data[FLAG_MATCH_DMA] && dont_care_until[3] < at_edge + 2)
            dont_care_until[3] = at_edge + 2;
          flags_unknown = flags_unknown & ~data[4:0];
          // The edge that sets MATCH, MATCH_DMA, OVERRUN and OVERFLOW is not
          // fixed, so a clear next to a set leaves the flag open.
          for (int f = 0; f < 5; f++)
            if (f != FLAG_LOOP && data[f] && flag_set_edge[f] >= at_edge - 2)
              flags_unknown[f] = 1;
        end
        OFFSET_IRQ_ENABLE:     irq_enable = data[3:0];
        OFFSET_DMA_ENABLE:     dma_enable = data[1:0];
        OFFSET_THRESHOLD:      threshold = data[8:0];
        OFFSET_HR_PRESCALE:    hr_prescale = data[7:0];
        OFFSET_LOOP_PRESCALE:  loop_prescale = data[15:0];
        OFFSET_TIME: begin
          time_written = 1;
          time_value = data[23:0];
        end
        OFFSET_PIN_DIR:        pin_dir = data;
        OFFSET_PIN_OPEN_DRAIN: pin_open_drain = data;
        OFFSET_PIN_OUT: begin
          state_written = 1;
          state_value = data;
        end
        default: ;
      endcase
    endfunction

    // ONE TIMER EDGE
    function void step(longint at_edge, realtime edge_ns, logic [31:0] pins, host_op_t op);
      bit          hr_tick;
      bit          loop_tick;
      logic [23:0] time_next;
      int          hr_count_next;
      int          loop_tick_next;
      bit          pending_next;
      bit          busy_next;
      logic [4:0]  flag_set;
      logic [4:0]  flags_clear;
      bit          time_written;
      logic [23:0] time_value;
      bit          state_written;
      logic [31:0] state_value;
      bit          run_set;
      bit          run_cleared;
      bit          run_before;
      bit          pending_before;
      bit          arming;
      bit          read_now;
      logic [7:0]  read_now_word;
      bit          loop_start;
      logic [31:0] clear_rise;
      logic [31:0] clear_fall;
      logic [31:0] rise_set;
      logic [31:0] fall_set;
      logic [31:0] state_next;
      logic [31:0] action_mask;
      bit          fetch_next_valid;
      logic [7:0]  fetch_next_word;
      logic [31:0] fetch_next_field [4];
      bit          third_next;
      bit          writeback_next_valid;
      logic [7:0]  writeback_next_word;
      bit          writeback_next_p2;
      bit          writeback_next_p3;
      logic [31:0] writeback_next_data2;
      logic [31:0] writeback_next_data3;
      bit          action_next_valid;
      int          action_next_pin;
      int          action_next_kind;
      int          action_next_delay;
      bit          push_next_valid;
      logic [31:0] push_next_value;
      bit          irq_match_next;
      bit          irq_status_next;
      bit          level_request_next;
      bit          dma_level_next;
      bit          dma_match_next;
      bit          host_memory_write;
      int          low;
      int          high;
      logic [4:0]  flags_before;
      logic [3:0]  irq_enable_before;
      logic [1:0]  dma_enable_before;
      logic [8:0]  threshold_before;

      edge_index = at_edge;
      prune_pops(edge_ns);

      // RESET HOLD
      if (in_reset || release_edges != 0) begin
        if (!in_reset)
          release_edges--;
        input_now = pins;
        input_last = pins;
        return;
      end

      flags_before = flags;
      irq_enable_before = irq_enable;
      dma_enable_before = dma_enable;
      threshold_before = threshold;
      flag_set = '0;
      flags_clear = '0;
      time_written = 0;
      time_value = '0;
      state_written = 0;
      state_value = '0;
      run_set = 0;
      run_cleared = 0;
      run_before = run;
      pending_before = pending;
      host_memory_write = 0;

      // HOST READ SAMPLES THE STATE BEFORE THE EDGE
      if (op.kind == HOST_READ && !op.memory)
        candidates.push_back(register_candidate(op.offset, edge_ns));

      // PRESCALERS
      hr_tick = 0;
      loop_tick = 0;
      time_next = time_base;
      hr_count_next = hr_count;
      loop_tick_next = loop_tick_count;
      if (run_late) begin
        if (hr_count >= hr_prescale) begin
          hr_count_next = 0;
          hr_tick = 1;
        end else begin
          hr_count_next = hr_count + 1;
        end
        if (hr_tick) begin
          time_next = time_base + 24'd1;
          if (loop_tick_count >= loop_prescale) begin
            loop_tick_next = 0;
            loop_tick = 1;
          end else begin
            loop_tick_next = loop_tick_count + 1;
          end
        end
      end

      // PORT A WRITE-BACK AND PORT B ACCESS AT AN ODD EDGE
      if (op.kind == HOST_WRITE && op.memory && !bist_window)
        host_memory_write = 1;
      if (writeback_valid) begin
        if (writeback_p2 && !(host_memory_write && op.field == 2 && op.word == writeback_word))
          memory_write(2, writeback_word, writeback_data2);
        if (writeback_p3 && !(host_memory_write && op.field == 3 && op.word == writeback_word))
          memory_write(3, writeback_word, writeback_data3);
      end
      if (host_memory_write)
        memory_write(op.field, op.word, op.data);
      if (op.kind == HOST_READ && op.memory) begin
        candidate_t c;
        c.low = memory[op.field][op.word];
        c.high = c.low;
        c.mask = memory_known[op.field][op.word] ? '1 : '0;
        c.edge_ns = edge_ns;
        candidates.push_back(c);
      end

      // FETCH
      fetch_next_valid = 0;
      fetch_next_word = fetch_word;
      for (int f = 0; f < 4; f++) fetch_next_field[f] = fetch_field[f];
      if (read_valid) begin
        fetch_next_valid = 1;
        fetch_next_word = read_word;
        for (int f = 0; f < 4; f++) begin
          fetch_next_field[f] = memory[f][read_word];
          if (!memory_known[f][read_word])
            lose($sformatf("engine %0d fetched word %0d field %0d that was never written", engine, read_word, f));
        end
      end

      // EXECUTE
      read_now = 0;
      read_now_word = '0;
      loop_start = 0;
      third_next = 0;
      writeback_next_valid = 0;
      writeback_next_word = '0;
      writeback_next_p2 = 0;
      writeback_next_p3 = 0;
      writeback_next_data2 = '0;
      writeback_next_data3 = '0;
      action_next_valid = 0;
      action_next_pin = 0;
      action_next_kind = 0;
      action_next_delay = 0;
      push_next_valid = 0;
      push_next_value = '0;
      clear_rise = '0;
      clear_fall = '0;
      pending_next = pending;
      busy_next = busy;
      if (fetch_valid) begin
        logic [31:0] p0;
        logic [31:0] p1;
        logic [31:0] d;
        logic [31:0] e;
        int          opcode;
        int          pin;
        int          action;
        logic [1:0]  edges;
        logic [15:0] increment;
        bit          last;
        bit          match;
        bit          edge_seen;
        bit          writes_p2;
        logic [31:0] new_p2;
        logic [31:0] stamp_value;
        logic [23:0] difference;
        p0 = fetch_field[0];
        p1 = fetch_field[1];
        d = fetch_field[2];
        e = fetch_field[3];
        opcode = p0[31:28];
        pin = p1[4:0];
        action = p1[6:5];
        edges = p1[12:11];
        increment = p1[31:16];
        last = p1[10];
        edge_seen = (edges[0] && rise_flag[pin]) || (edges[1] && fall_flag[pin]);
        match = 0;
        writes_p2 = 0;
        new_p2 = d;
        third_next = 1;
        case (opcode)
          OPCODE_COUNT: begin
            match = d >= e;
            writes_p2 = 1;
            new_p2 = match ? 32'h0 : d + {16'h0, increment};
          end
          OPCODE_ANGLE: begin
            match = edge_seen && d >= e;
            if (match) begin
              writes_p2 = 1;
              new_p2 = 32'h0;
            end else if (edge_seen) begin
              writes_p2 = 1;
              new_p2 = d + 32'd1;
            end
            if (edges[0]) clear_rise[pin] = 1;
            if (edges[1]) clear_fall[pin] = 1;
          end
          OPCODE_COMPARE: begin
            difference = time_base - d[31:8];
            match = !difference[23];
            if (match && increment[0]) begin
              writes_p2 = 1;
              new_p2 = d + e;
            end
          end
          OPCODE_CAPTURE: begin
            match = edge_seen;
            stamp_value = (pin < hr_units) ? stamp[pin] : {time_base, 8'h00};
            if (match) begin
              writes_p2 = 1;
              new_p2 = stamp_value;
              writeback_next_p3 = 1;
              writeback_next_data3 = d;
            end
            if (edges[0]) clear_rise[pin] = 1;
            if (edges[1]) clear_fall[pin] = 1;
          end
          OPCODE_ADDMOVE: begin
            match = 1;
            writeback_next_valid = 1;
            writeback_next_word = p0[7:0];
            writeback_next_p2 = 1;
            writeback_next_data2 = d + e;
          end
          default: ;
        endcase
        if (writes_p2) begin
          writeback_next_valid = 1;
          writeback_next_word = fetch_word;
          writeback_next_p2 = 1;
          writeback_next_data2 = new_p2;
        end
        if (writeback_next_p3) begin
          writeback_next_valid = 1;
          writeback_next_word = fetch_word;
        end
        if (match) begin
          if (action != ACTION_NONE) begin
            action_next_valid = 1;
            action_next_pin = pin;
            action_next_kind = action;
            action_next_delay = (opcode == OPCODE_COMPARE) ? int'(d[7:0]) : 0;
          end
          if (p1[7]) flag_set[FLAG_MATCH] = 1;
          if (p1[8]) flag_set[FLAG_MATCH_DMA] = 1;
          if (p1[9]) begin
            push_next_valid = 1;
            push_next_value = (opcode == OPCODE_ADDMOVE) ? d + e : (writes_p2 ? new_p2 : d);
          end
          if (p1[7] || p1[8]) begin
            if (dont_care_until[0] < at_edge + 2) dont_care_until[0] = at_edge + 2;
            if (dont_care_until[3] < at_edge + 2) dont_care_until[3] = at_edge + 2;
          end
        end
        if (last) begin
          busy_next = 0;
          if (pending_seen && run_late) begin
            read_now = 1;
            read_now_word = start_word;
            loop_start = 1;
          end
        end else if (run_late) begin
          read_now = 1;
          read_now_word = match ? p0[15:8] : p0[23:16];
        end else begin
          busy_next = 0;
        end
      end

      // IDLE START OF A PENDING LOOP
      // The first edge that sees the pending mark while idle sets the phase,
      // so START is read on the edge after it.
      arming = pending && !pending_seen && !busy && !read_valid && !fetch_valid;
      if (!fetch_valid && !read_valid && !third_edge && run_late && pending_seen && !phase_known) begin
        lose($sformatf("engine %0d has a loop pending with the sequencer phase unknown", engine));
      end else if (!fetch_valid && !read_valid && !third_edge && run_late && pending_seen && phase == 0) begin
        read_now = 1;
        read_now_word = start_word;
        loop_start = 1;
      end
      if (loop_start) begin
        pending_next = 0;
        busy_next = 1;
        flag_set[FLAG_LOOP] = 1;
        loop_count = loop_count + 16'd1;
        loop_start_edge = at_edge;
        loop_start_ns = edge_ns;
        loop_starts++;
      end

      // LOOP TICK
      if (loop_tick) begin
        pending_next = 1;
        if (busy || (pending && !loop_start)) begin
          flag_set[FLAG_OVERRUN] = 1;
          if (dont_care_until[1] < at_edge + 3) dont_care_until[1] = at_edge + 3;
        end
      end

      // PHASE
      if (arming) begin
        phase = 0;
        phase_known = 1;
      end else if (sequencer_active() || read_now) begin
        phase = !phase;
        phase_known = 1;
      end else if (op.kind != HOST_NONE) begin
        phase_known = 0;
      end

      // CAPTURE BUFFER WRITE
      if (push_valid) begin
        level_range(edge_ns, low, high);
        if (high < CAPTURE_DEPTH) begin
          capture_entry_t entry;
          entry.value = push_value;
          entry.pushed_ns = edge_ns;
          entry.flush_ns = 0;
          entry.word = push_word;
          entry.optional = edge_ns <= optional_until_ns;
          fifo.push_back(entry);
          if (entry.optional)
            level_optional++;
          else
            level_nominal++;
        end else if (low >= CAPTURE_DEPTH) begin
          if (trace)
            $display("TRACE %0.1f ns engine %0d push %08h dropped, level %0d to %0d", edge_ns, engine, push_value, low, high);
          flag_set[FLAG_OVERFLOW] = 1;
          if (dont_care_until[1] < at_edge + 3) dont_care_until[1] = at_edge + 3;
        end else begin
          capture_entry_t entry;
          entry.value = push_value;
          entry.pushed_ns = edge_ns;
          entry.flush_ns = 0;
          entry.word = push_word;
          entry.optional = 1;
          fifo.push_back(entry);
          level_optional++;
          flags_unknown[FLAG_OVERFLOW] = 1;
          if (trace)
            $display("TRACE %0.1f ns engine %0d push %08h may drop, level %0d to %0d", edge_ns, engine, push_value, low, high);
        end
        if (dont_care_until[2] < at_edge + 4 + PUSH_SLACK_EDGES)
          dont_care_until[2] = at_edge + 4 + PUSH_SLACK_EDGES;
      end

      // HOST REGISTER WRITE
      if (op.kind == HOST_WRITE && !op.memory)
        register_write(op.offset, op.data, at_edge, flags_clear, time_written, time_value,
                       state_written, state_value, run_set, run_cleared);
      if (!run_before)
        pending_next = 0;
      if (run_set) begin
        hr_count_next = 0;
        loop_tick_next = 0;
        pending_next = 1;
      end
      if (run_cleared)
        pending_next = 0;
      if (time_written)
        time_next = time_value;

      // PIN UNITS
      rise_set = input_now & ~input_last;
      fall_set = ~input_now & input_last;
      for (int p = 0; p < hr_units && p < 32; p++)
        if ((rise_set[p] && !(rise_flag[p] && !clear_rise[p])) || (fall_set[p] && !(fall_flag[p] && !clear_fall[p])))
          stamp[p] = {time_base, 8'(hr_count)};
      rise_flag = (rise_flag & ~clear_rise) | rise_set;
      fall_flag = (fall_flag & ~clear_fall) | fall_set;
      input_last = input_now;
      input_now = pins;

      state_next = pin_state;
      action_mask = '0;
      for (int p = 0; p < 32; p++) begin
        if (run_late && delay_pending[p] && delay_due[p] == at_edge && !(pipe_valid && pipe_pin == p)) begin
          state_next[p] = apply_action(delay_kind[p], state_next[p]);
          action_mask[p] = 1;
        end
        if (!run_late || delay_due[p] == at_edge)
          delay_pending[p] = 0;
      end
      if (pipe_valid) begin
        if (pipe_delay == 0 || pipe_pin >= hr_units) begin
          state_next[pipe_pin] = apply_action(pipe_kind, pin_state[pipe_pin]);
          action_mask[pipe_pin] = 1;
          delay_pending[pipe_pin] = 0;
        end else if (run_late) begin
          delay_pending[pipe_pin] = 1;
          delay_due[pipe_pin] = at_edge + pipe_delay;
          delay_kind[pipe_pin] = pipe_kind;
        end
      end
      if (state_written)
        state_next = (state_value & ~action_mask) | (state_next & action_mask);
      pin_state = state_next;
      pin_out = pin_state & ~pin_open_drain;
      pin_oe = pin_dir & ~(pin_open_drain & pin_state);

      // ACTION PIPELINE
      pipe_valid = action_valid;
      pipe_pin = action_pin;
      pipe_kind = action_kind;
      pipe_delay = action_delay;
      action_valid = action_next_valid;
      action_pin = action_next_pin;
      action_kind = action_next_kind;
      action_delay = action_next_delay;
      push_valid = push_next_valid;
      push_value = push_next_value;
      push_word = fetch_word;

      // FLAGS AND OUTPUT REGISTERS
      for (int f = 0; f < 5; f++)
        if (flag_set[f])
          flag_set_edge[f] = at_edge;
      flags = (flags & ~flags_clear) | flag_set;
      level_range(edge_ns, low, high);
      irq_match_next = flags_before[FLAG_MATCH] && irq_enable_before[0];
      irq_status_next = |(flags_before[3:1] & irq_enable_before[3:1]);
      dma_match_next = flags_before[FLAG_MATCH_DMA] && dma_enable_before[1];
      level_request_next = threshold_before != 0 && level_nominal >= int'(threshold_before)
                           && !capture_stopped(edge_ns);
      dma_level_next = dma_enable_before[0] && level_request;
      irq_match = irq_match_next;
      irq_status = irq_status_next;
      dma_match = dma_match_next;
      dma_level = dma_level_next;
      level_request = level_request_next;

      // SEQUENCER REGISTERS
      third_edge = third_next;
      fetch_valid = fetch_next_valid;
      fetch_word = fetch_next_word;
      for (int f = 0; f < 4; f++) fetch_field[f] = fetch_next_field[f];
      read_valid = read_now;
      read_word = read_now_word;
      writeback_valid = writeback_next_valid;
      writeback_word = writeback_next_word;
      writeback_p2 = writeback_next_p2;
      writeback_p3 = writeback_next_p3;
      writeback_data2 = writeback_next_data2;
      writeback_data3 = writeback_next_data3;
      pending = pending_next;
      pending_seen = pending_before;
      run_late = run_before;
      busy = busy_next;
      time_base = time_next;
      hr_count = hr_count_next;
      loop_tick_count = loop_tick_next;
    endfunction

    function logic apply_action(int kind, logic value);
      case (kind)
        ACTION_SET:    return 1'b1;
        ACTION_CLEAR:  return 1'b0;
        ACTION_TOGGLE: return !value;
        default:       return value;
      endcase
    endfunction

    // OUTPUT CHECK, EMPTY WHEN EVERY OUTPUT AGREES
    function string check_outputs(realtime now_ns, logic [31:0] dut_out, logic [31:0] dut_oe,
                                  logic dut_irq_match, logic dut_irq_status,
                                  logic dut_dma_level, logic dut_dma_match);
      if (dut_out !== pin_out)
        return $sformatf("pin_out %08h, expected %08h", dut_out, pin_out);
      if (dut_oe !== pin_oe)
        return $sformatf("pin_oe %08h, expected %08h", dut_oe, pin_oe);
      if (edge_index > dont_care_until[0] && !flags_unknown[FLAG_MATCH] && dut_irq_match !== irq_match)
        return $sformatf("match irq %b, expected %b", dut_irq_match, irq_match);
      if (edge_index > dont_care_until[1] && flags_unknown[2:1] == 0 && dut_irq_status !== irq_status)
        return $sformatf("status irq %b, expected %b", dut_irq_status, irq_status);
      if (edge_index > dont_care_until[2] && now_ns > dma_level_free_ns && !pop_in_flight
          && pop_seen_by_ns.size() == 0 && level_optional == 0 && dut_dma_level !== dma_level)
        return $sformatf("capture dma_req %b, expected %b (level %0d)", dut_dma_level, dma_level, level_nominal);
      if (edge_index > dont_care_until[3] && !flags_unknown[FLAG_MATCH_DMA] && dut_dma_match !== dma_match)
        return $sformatf("match dma_req %b, expected %b", dut_dma_match, dma_match);
      return "";
    endfunction

    // CAPTURE BUFFER POP ON THE HOST SIDE, 0 MEANS A MISMATCH
    function int pop(realtime sampled_ns, realtime acked_ns, logic [31:0] data, realtime dma_bound_ns,
                     output string reason);
      realtime visible_ns;
      visible_ns = 3 * host_period_ns + (1 + PUSH_SLACK_EDGES) * timer_period_ns;
      reason = "";
      while (fifo.size() > 0 && fifo[0].flush_ns != 0 && fifo[0].flush_ns < sampled_ns)
        void'(fifo.pop_front());
      while (fifo.size() > 0 && fifo[0].optional && data !== fifo[0].value
             && !(data === 32'h0 && fifo[0].pushed_ns + visible_ns > sampled_ns)) begin
        if (fifo[0].flush_ns == 0)
          level_optional--;
        void'(fifo.pop_front());
      end
      if (fifo.size() > 0 && data === fifo[0].value && fifo[0].pushed_ns - 2 * timer_period_ns < acked_ns) begin
        if (data === 32'h0 && fifo[0].pushed_ns + visible_ns > sampled_ns)
          return 2;
        if (fifo[0].flush_ns == 0 && fifo[0].optional)
          level_optional--;
        else if (fifo[0].flush_ns == 0)
          level_nominal--;
        void'(fifo.pop_front());
        pop_seen_by_ns.push_back(acked_ns + dma_bound_ns);
        return 1;
      end
      if (data === 32'h0) begin
        if (fifo.size() == 0)
          return 1;
        if (fifo[0].pushed_ns + visible_ns > sampled_ns)
          return 1;
        reason = $sformatf("capture buffer %0d pop returned 0 with entry %08h pushed at %0.1f ns",
                           engine, fifo[0].value, fifo[0].pushed_ns);
        return 0;
      end
      if (fifo.size() == 0)
        reason = $sformatf("capture buffer %0d pop returned %08h, expected empty", engine, data);
      else
        reason = $sformatf("capture buffer %0d pop returned %08h, expected %08h pushed by word %0d at %0.1f ns",
                           engine, data, fifo[0].value, fifo[0].word, fifo[0].pushed_ns);
      return 0;
    endfunction

    function void pop_taken(realtime acked_ns, realtime dma_bound_ns);
      if (fifo[0].optional)
        level_optional--;
      else
        level_nominal--;
      void'(fifo.pop_front());
      pop_seen_by_ns.push_back(acked_ns + dma_bound_ns);
    endfunction

    // HOST-SIDE FILL LEVEL RANGE
    function void host_level_range(realtime sampled_ns, realtime acked_ns, output int low, output int high);
      realtime visible_ns;
      visible_ns = 3 * host_period_ns + (1 + PUSH_SLACK_EDGES) * timer_period_ns;
      low = 0;
      high = 0;
      foreach (fifo[i]) begin
        if (fifo[i].flush_ns != 0 && fifo[i].flush_ns < sampled_ns)
          continue;
        if (fifo[i].pushed_ns + visible_ns <= sampled_ns && !fifo[i].optional)
          low++;
        if (fifo[i].pushed_ns - 2 * timer_period_ns < acked_ns)
          high++;
      end
    endfunction

    function string summary();
      return $sformatf("run %0d pend %0d ph %0d/%0d busy %0d rd %0d:%0d ft %0d:%0d hr %0d lp %0d time %0d flags %02h pins %08h fifo %0d loops %0d landed %0d@%0.1f",
                       run, pending, phase, phase_known, busy, read_valid, read_word, fetch_valid, fetch_word,
                       hr_count, loop_tick_count, time_base, flags, pin_state, fifo.size(), loop_starts,
                       write_landed, landed_ns);
    endfunction

    // EQUALITY FOR MERGING HYPOTHESES
    function bit same(engine_model other);
      if (memory_hash != other.memory_hash) return 0;
      if (run != other.run || start_word != other.start_word) return 0;
      if (flags != other.flags || flags_unknown != other.flags_unknown) return 0;
      if (irq_enable != other.irq_enable || dma_enable != other.dma_enable) return 0;
      if (threshold != other.threshold || hr_prescale != other.hr_prescale) return 0;
      if (loop_prescale != other.loop_prescale || time_base != other.time_base) return 0;
      if (pin_dir != other.pin_dir || pin_open_drain != other.pin_open_drain) return 0;
      if (pin_state != other.pin_state || loop_count != other.loop_count) return 0;
      if (hr_count != other.hr_count || loop_tick_count != other.loop_tick_count) return 0;
      if (pending != other.pending || phase != other.phase || phase_known != other.phase_known) return 0;
      if (pending_seen != other.pending_seen || run_late != other.run_late || busy != other.busy) return 0;
      if (read_valid != other.read_valid || read_word != other.read_word) return 0;
      if (fetch_valid != other.fetch_valid || fetch_word != other.fetch_word) return 0;
      if (third_edge != other.third_edge || writeback_valid != other.writeback_valid) return 0;
      if (writeback_valid && (writeback_word != other.writeback_word || writeback_p2 != other.writeback_p2
          || writeback_p3 != other.writeback_p3 || writeback_data2 != other.writeback_data2
          || writeback_data3 != other.writeback_data3)) return 0;
      if (action_valid != other.action_valid || pipe_valid != other.pipe_valid) return 0;
      if (action_valid && (action_pin != other.action_pin || action_kind != other.action_kind
          || action_delay != other.action_delay)) return 0;
      if (pipe_valid && (pipe_pin != other.pipe_pin || pipe_kind != other.pipe_kind
          || pipe_delay != other.pipe_delay)) return 0;
      if (push_valid != other.push_valid || (push_valid && push_value != other.push_value)) return 0;
      if (input_now != other.input_now || input_last != other.input_last) return 0;
      if (rise_flag != other.rise_flag || fall_flag != other.fall_flag) return 0;
      for (int p = 0; p < 32; p++) begin
        if (stamp[p] != other.stamp[p]) return 0;
        if (delay_pending[p] != other.delay_pending[p]) return 0;
        if (delay_pending[p] && (delay_due[p] != other.delay_due[p] || delay_kind[p] != other.delay_kind[p]))
          return 0;
      end
      if (pin_out != other.pin_out || pin_oe != other.pin_oe) return 0;
      if (irq_match != other.irq_match || irq_status != other.irq_status) return 0;
      if (dma_level != other.dma_level || dma_match != other.dma_match) return 0;
      if (level_request != other.level_request) return 0;
      if (fifo.size() != other.fifo.size() || level_nominal != other.level_nominal) return 0;
      if (level_optional != other.level_optional) return 0;
      foreach (fifo[i])
        if (fifo[i].value != other.fifo[i].value || fifo[i].optional != other.fifo[i].optional) return 0;
      if (in_reset != other.in_reset || release_edges != other.release_edges) return 0;
      if (write_landed != other.write_landed || bist_window != other.bist_window) return 0;
      if (capture_stop_ns != other.capture_stop_ns) return 0;
      if (lost_reason != other.lost_reason) return 0;
      return 1;
    endfunction

  endclass

endpackage
