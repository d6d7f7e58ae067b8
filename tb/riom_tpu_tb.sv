`timescale 1ns/1ps
`include "tpu_model.sv"

module riom_tpu_tb;
  import tpu_model_pkg::*;

  // HOST ACCESS OPTIONS
  localparam int HOLD_STALE   = 1;    // request held through the edge after host_ack
  localparam int MAY_BLOCK    = 2;    // reset or BIST may hold the access
  localparam int NO_CHECK     = 4;
  localparam int KEEP_REQUEST = 8;    // host_req stays high for the next access

  // CLOCKS
  realtime timer_period_ns = 7.142;
  realtime host_period_ns  = 10.0;
  realtime tck_period_ns   = 40.0;
  string   test_name       = "workload";

  logic clk_timer = 1'b0;
  logic clk_host  = 1'b0;
  logic tck       = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      timer_period_ns = period;
    #1.3;
    forever #(timer_period_ns / 2.0) clk_timer = ~clk_timer;
  end

  initial begin
    #3.7;
    forever #(host_period_ns / 2.0) clk_host = ~clk_host;
  end

  initial begin
    #11.9;
    forever #(tck_period_ns / 2.0) tck = ~tck;
  end

  // DESIGN
  logic        rst_timer_n = 1'b0;
  logic        rst_host_n  = 1'b0;
  logic        trst_n      = 1'b0;
  logic [63:0] pin_in      = '0;
  logic [63:0] pin_out;
  logic [63:0] pin_oe;
  logic [3:0]  irq;
  logic [3:0]  dma_req;
  logic        host_req    = 1'b0;
  logic        host_we     = 1'b0;
  logic [11:0] host_addr   = '0;
  logic [31:0] host_wdata  = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        tms         = 1'b1;
  logic        tdi         = 1'b0;
  logic        tdo;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [9:0]  scan_in     = '0;
  logic [9:0]  scan_out;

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
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULTS
  int failures = 0;
  bit trace = 0;
  bit traced_crowd = 0;
  real trace_from_ns = 0;
  int hr_units = 24;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish(0);
  endtask

  // EDGE TIMES
  longint      timer_edge = 0;
  realtime     timer_edge_ns = 0;
  realtime     host_posedge_ns = 0;
  realtime     driver_negedge_ns = -1;
  logic [63:0] pins_sampled = '0;
  realtime     tck_negedge_ns = 0;

  always @(posedge clk_timer) begin
    timer_edge = timer_edge + 1;
    timer_edge_ns = $realtime;
    pins_sampled = pin_in;
  end

  always @(posedge clk_host)
    host_posedge_ns = $realtime;

  // PIN STIMULUS AND LOOPBACK
  int          stimulus_mode = 0;
  bit          bist_pause = 0;
  bit          tap_disturbed = 0;
  realtime     last_ack_ns = 0;
  logic [63:0] pin_out_previous = '0;
  logic [63:0] pin_oe_previous = '0;
  longint      pin_change_edge [64];
  logic [63:0] stimulus = '0;
  logic [63:0] loopback = '0;
  logic [63:0] pull_up  = '0;

  function automatic logic [63:0] pad_value();
    return (pin_oe & pin_out) | (~pin_oe & pull_up);
  endfunction

  // TRACKER
  engine_model hypotheses [2][$];
  bit          tracking [2];
  bit          loss_expected [2];
  bit          tracker_enabled = 0;
  int          hypothesis_peak = 0;

  bit          flight_active [2];
  host_op_t    flight_op [2];
  bit          flight_sampled [2];
  realtime     flight_sample_ns [2];
  realtime     flight_orphan_ns [2];
  realtime     landed_first_ns [2];
  realtime     landed_last_ns [2];

  initial begin
    for (int e = 0; e < 2; e++) begin
      tracking[e] = 0;
      loss_expected[e] = 0;
      flight_active[e] = 0;
      flight_sampled[e] = 0;
      flight_sample_ns[e] = 0;
      flight_orphan_ns[e] = 0;
      flight_op[e].kind = HOST_NONE;
      flight_op[e].memory = 0;
      flight_op[e].field = 0;
      flight_op[e].word = 0;
      flight_op[e].offset = 0;
      flight_op[e].data = '0;
    end
  end

  function automatic void start_model(int e, bit in_reset);
    engine_model m;
    m = new(e, hr_units, timer_period_ns, host_period_ns);
    if (hypotheses[e].size() > 0)
      for (int f = 0; f < 2; f++)
        for (int w = 0; w < 256; w++)
          if (hypotheses[e][0].memory_known[f][w])
            m.memory_write(f, w, hypotheses[e][0].memory[f][w]);
    if (in_reset)
      m.assert_timer_reset();
    m.trace = trace;
    hypotheses[e].delete();
    hypotheses[e].push_back(m);
    tracking[e] = 1;
    loss_expected[e] = 0;
  endfunction

  function automatic engine_model model(int e);
    return hypotheses[e][0];
  endfunction

  function automatic void merge(int e);
    engine_model kept [$];
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      bit duplicate;
      duplicate = 0;
      for (int j = 0; j < kept.size(); j++)
        if (kept[j].same(hypotheses[e][i])) begin
          duplicate = 1;
          foreach (hypotheses[e][i].candidates[c])
            kept[j].candidates.push_back(hypotheses[e][i].candidates[c]);
          break;
        end
      if (!duplicate)
        kept.push_back(hypotheses[e][i]);
    end
    hypotheses[e] = kept;
  endfunction

  function automatic void step_hypothesis(engine_model h, ref engine_model stepped [$], input bit in_flight,
                                input host_op_t op, input logic [31:0] pins);
    host_op_t none;
    none.kind = HOST_NONE;
    none.memory = 0;
    none.field = 0;
    none.word = 0;
    none.offset = 0;
    none.data = '0;
    if (in_flight && op.kind == HOST_WRITE && !h.write_landed && h.host_edge_allowed(op.memory)
        && op.memory && h.quiet()) begin
      h.write_landed = 1;
      h.landed_ns = timer_edge_ns;
      h.step(timer_edge, timer_edge_ns, pins, op);
      stepped.push_back(h);
      return;
    end
    if (in_flight && op.kind == HOST_WRITE && !h.write_landed && h.host_edge_allowed(op.memory)) begin
      engine_model twin;
      twin = h.copy();
      twin.write_landed = 1;
      twin.landed_ns = timer_edge_ns;
      twin.step(timer_edge, timer_edge_ns, pins, op);
      stepped.push_back(twin);
    end
    if (in_flight && op.kind == HOST_READ && h.host_edge_allowed(op.memory))
      h.step(timer_edge, timer_edge_ns, pins, op);
    else
      h.step(timer_edge, timer_edge_ns, pins, none);
    stepped.push_back(h);
  endfunction

  function automatic bit edge_in_flight(int e);
    return flight_active[e] && flight_sampled[e] && timer_edge_ns > flight_sample_ns[e];
  endfunction

  // A timer reset that falls between a rising edge and the model's step at
  // the falling edge comes after that edge's updates, so the edge is stepped
  // first. Its outputs are not judged, because the reset has cleared them.
  // A reset on the edge itself keeps both orders.
  function automatic void step_before_reset(int e);
    engine_model stepped [$];
    engine_model kept [$];
    if (!tracker_enabled || !tracking[e] || hypotheses[e].size() == 0
        || hypotheses[e][0].edge_index >= timer_edge)
      return;
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      engine_model h;
      h = hypotheses[e][i];
      if ($realtime - timer_edge_ns < 0.001)
        kept.push_back(h.copy());
      step_hypothesis(h, stepped, edge_in_flight(e), flight_op[e], pins_sampled[32*e +: 32]);
    end
    foreach (stepped[i])
      if (stepped[i].lost_reason == "")
        kept.push_back(stepped[i]);
    if (kept.size() > 0)
      hypotheses[e] = kept;
  endfunction

  function automatic void track_engine(int e);
    engine_model stepped [$];
    engine_model survivors [$];
    bit          in_flight;
    string       first_reason;
    string       lost;
    logic [31:0] pins;
    pins = pins_sampled[32*e +: 32];
    in_flight = edge_in_flight(e);
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      engine_model h;
      h = hypotheses[e][i];
      step_hypothesis(h, stepped, in_flight, flight_op[e], pins);
    end
    first_reason = "";
    lost = "";
    for (int i = 0; i < stepped.size(); i++) begin
      string reason;
      if (stepped[i].lost_reason != "") begin
        lost = stepped[i].lost_reason;
        continue;
      end
      reason = stepped[i].check_outputs($realtime, pin_out[32*e +: 32], pin_oe[32*e +: 32],
                                        irq[2*e], irq[2*e+1], dma_req[2*e], dma_req[2*e+1]);
      if (reason == "")
        survivors.push_back(stepped[i]);
      else if (first_reason == "")
        first_reason = reason;
    end
    if (trace && survivors.size() < stepped.size() && $realtime > trace_from_ns)
      $display("TRACE %0.1f ns engine %0d %0d of %0d hypotheses left: %s", $realtime, e, survivors.size(),
               stepped.size(), first_reason);
    if (survivors.size() == 0) begin
      tracking[e] = 0;
      if (first_reason == "" && lost != "") begin
        if (loss_expected[e])
          note($sformatf("engine %0d no longer tracked: %s", e, lost));
        else
          fail($sformatf("engine %0d model cannot follow: %s", e, lost));
      end else begin
        fail($sformatf("engine %0d after timer edge %0d: %s", e, timer_edge, first_reason));
        if (trace)
          for (int i = 0; i < stepped.size() && i < 8; i++)
            $display("TRACE hypothesis %0d: %s: %s", i, stepped[i].summary(),
                     stepped[i].check_outputs($realtime, pin_out[32*e +: 32], pin_oe[32*e +: 32],
                                              irq[2*e], irq[2*e+1], dma_req[2*e], dma_req[2*e+1]));
      end
      return;
    end
    hypotheses[e] = survivors;
    if (hypotheses[e].size() > 24)
      merge(e);
    if (trace && hypotheses[e].size() > 40 && !traced_crowd) begin
      traced_crowd = 1;
      for (int i = 0; i < hypotheses[e].size() && i < 12; i++)
        $display("TRACE engine %0d hypothesis %0d: %s", e, i, hypotheses[e][i].summary());
    end
    if (hypotheses[e].size() > hypothesis_peak)
      hypothesis_peak = hypotheses[e].size();
    if (hypotheses[e].size() > 240) begin
      fail($sformatf("engine %0d has %0d open hypotheses", e, hypotheses[e].size()));
      tracking[e] = 0;
    end
    if (flight_orphan_ns[e] != 0 && $realtime > flight_orphan_ns[e]) begin
      for (int i = 0; i < hypotheses[e].size(); i++) begin
        hypotheses[e][i].write_landed = 0;
        hypotheses[e][i].candidates.delete();
      end
      flight_active[e] = 0;
      flight_orphan_ns[e] = 0;
      merge(e);
    end
  endfunction

  // TIMER NEGEDGE: MODEL STEP, CHECK, NEXT PIN VALUES
  longint pin0_last_toggle [2];
  longint loop_cycles_max = 0;
  longint loop_cycles_min = 0;
  int     loop_spacings = 0;
  longint match_latency_max = -1;
  longint loop_irq_edge [2];
  bit     measuring = 0;
  logic   pin0_previous [2];
  logic   loop_irq_previous [2];

  always @(negedge clk_timer) begin
    if (tracker_enabled)
      for (int e = 0; e < 2; e++)
        if (tracking[e])
          track_engine(e);
    measure_loop();
    check_wait();
    if (stimulus_mode != 0)
      pins_stimulus();
    pin_in = (loopback & pad_value()) | (~loopback & stimulus);
  end

  function automatic void measure_loop();
    for (int e = 0; e < 2; e++) begin
      logic pin0;
      logic loop_irq;
      pin0 = pin_out[32*e];
      loop_irq = irq[2*e+1];
      if (measuring) begin
        if (loop_irq === 1'b1 && loop_irq_previous[e] === 1'b0)
          loop_irq_edge[e] = timer_edge - 1;
        if (pin0 !== pin0_previous[e]) begin
          if (pin0_last_toggle[e] >= 0) begin
            longint spacing;
            spacing = timer_edge - pin0_last_toggle[e];
            if (spacing > loop_cycles_max)
              loop_cycles_max = spacing;
            if (loop_cycles_min == 0 || spacing < loop_cycles_min)
              loop_cycles_min = spacing;
            loop_spacings++;
          end
          pin0_last_toggle[e] = timer_edge;
          if (loop_irq_edge[e] >= 0) begin
            if (timer_edge - loop_irq_edge[e] > match_latency_max)
              match_latency_max = timer_edge - loop_irq_edge[e];
            loop_irq_edge[e] = -1;
          end
        end
      end
      pin0_previous[e] = pin0;
      loop_irq_previous[e] = loop_irq;
    end
  endfunction

  initial begin
    for (int e = 0; e < 2; e++) begin
      pin0_last_toggle[e] = -1;
      loop_irq_edge[e] = -1;
      pin0_previous[e] = 1'b0;
      loop_irq_previous[e] = 1'b0;
    end
  end

  // EVENTS IN THE LOOP WAIT
  // Engine 0 in the partial run waits about 256 clocks per loop with its
  // sequencer gate closed. Offsets count timer edges from the toggle of pin 0
  // by word 0, which comes after edge e0+4 of the loop.
  localparam int WAIT_PULSE_PIN    = 11;     // its CAPTURE at word 43 pushes
  localparam int WAIT_PULSE_RISE   = 296;
  localparam int WAIT_PULSE_FALL   = 336;
  localparam int WAIT_COMPARE_PIN  = 5;
  localparam int WAIT_COMPARE_WORD = 120;
  localparam int WAIT_DELAY        = 200;

  bit          wait_checking = 0;
  longint      wait_reference = -1;
  bit          wait_toggle_due = 0;
  logic        wait_pin0_previous = 1'b0;
  logic        wait_compare_previous = 1'b0;
  logic [31:0] wait_stamps [$];
  int          wait_toggles = 0;
  int          wait_stamps_checked = 0;

  function automatic void check_wait();
    logic   pin0;
    logic   compare_pin;
    longint offset;
    pin0 = pin_out[0];
    compare_pin = pin_out[WAIT_COMPARE_PIN];
    if (!wait_checking || !tracking[0]) begin
      wait_reference = -1;
      wait_toggle_due = 0;
      wait_pin0_previous = pin0;
      wait_compare_previous = compare_pin;
      return;
    end

    // Loop reference
    if (pin0 !== wait_pin0_previous) begin
      if (wait_toggle_due)
        fail($sformatf("pin %0d missed its delayed toggle in the wait before edge %0d", WAIT_COMPARE_PIN,
                       timer_edge));
      wait_reference = timer_edge;
      wait_toggle_due = 1;
    end
    offset = timer_edge - wait_reference;
    if (wait_reference >= 0 && offset inside {WAIT_PULSE_RISE, WAIT_PULSE_FALL, 2 * WAIT_COMPARE_WORD + WAIT_DELAY}
        && model(0).sequencer_active())
      fail($sformatf("edge %0d after the loop toggle of pin 0 is not in the loop wait", offset));

    // Delayed COMPARE action
    if (wait_reference >= 0 && compare_pin !== wait_compare_previous) begin
      if (offset == 2 * WAIT_COMPARE_WORD + WAIT_DELAY) begin
        wait_toggle_due = 0;
        wait_toggles++;
      end else if (offset != 2 * WAIT_COMPARE_PIN) begin
        fail($sformatf("pin %0d toggled %0d edges after the loop toggle of pin 0, expected %0d or %0d",
                       WAIT_COMPARE_PIN, offset, 2 * WAIT_COMPARE_PIN, 2 * WAIT_COMPARE_WORD + WAIT_DELAY));
      end
    end

    // Input pulse and its stamp
    if (wait_reference >= 0) begin
      if (offset == WAIT_PULSE_RISE)
        stimulus[WAIT_PULSE_PIN] = 1'b1;
      if (offset == WAIT_PULSE_FALL + 1)
        wait_stamps.push_back({model(0).time_base, 8'h00});    // phase 0 at HR_PRESCALE 0
      if (offset == WAIT_PULSE_FALL)
        stimulus[WAIT_PULSE_PIN] = 1'b0;
    end
    wait_pin0_previous = pin0;
    wait_compare_previous = compare_pin;
  endfunction

  // The model only tells which word pushed the head entry. The expected
  // stamp is TIME as the end of the pulse reached the input register,
  // because the falling edge loads the stamp again while its own flag is
  // clear.
  function automatic void check_wait_stamp(int e, logic [31:0] read_data);
    logic [31:0] expected;
    if (!wait_checking || e != 0 || read_data === 32'h0 || hypotheses[0][0].fifo.size() == 0
        || hypotheses[0][0].fifo[0].word != 32 + WAIT_PULSE_PIN)
      return;
    if (wait_stamps.size() == 0) begin
      fail($sformatf("word %0d pushed %08h with no pulse on pin %0d", 32 + WAIT_PULSE_PIN, read_data,
                     WAIT_PULSE_PIN));
      return;
    end
    expected = wait_stamps.pop_front();
    wait_stamps_checked++;
    if (read_data !== expected)
      fail($sformatf("pin %0d stamp %08h, expected %08h from the falling edge in the wait (%0d clocks off)",
                     WAIT_PULSE_PIN, read_data, expected, int'(signed'(read_data[31:8] - expected[31:8]))));
  endfunction

  // HOST MONITOR
  bit      host_checking = 0;
  longint  accesses_started = 0;
  longint  acks_seen = 0;
  logic    ack_previous = 1'b0;
  bit      host_abort = 0;
  realtime timer_reset_assert_ns = -1;
  realtime host_reset_assert_ns = -1;
  realtime host_reset_release_ns = -1;
  realtime timer_reset_release_ns = -1;
  realtime capture_hold_from_ns = -1;
  realtime capture_hold_until_ns = -1;

  always @(negedge clk_host) begin
    if (host_checking) begin
      if (host_ack === 1'b1) begin
        acks_seen++;
        if (acks_seen > accesses_started)
          fail("host_ack without an open request");
        if (ack_previous === 1'b1)
          fail("host_ack high for two cycles");
        if (rst_host_n !== 1'b1 && host_reset_assert_ns < $realtime)
          fail("host_ack during the host reset");
      end else if (host_ack !== 1'b0) begin
        fail($sformatf("host_ack is %b", host_ack));
      end else if (host_rdata !== 32'h0) begin
        fail($sformatf("host_rdata %08h without host_ack", host_rdata));
      end
    end
    ack_previous = host_ack;
  end

  // A reset that falls on the sampling edge of an acknowledge cycle meets an
  // acknowledge given before it, which the asynchronous assertion must clear.
  always @(negedge rst_host_n) begin
    #1.0;
    if (host_checking && rst_host_n === 1'b0 && host_ack !== 1'b0)
      fail($sformatf("host_ack is %b 1 ns into the host reset", host_ack));
  end

  // HOST PORT DRIVER
  realtime worst_engine_latency_ns = 0;
  realtime worst_block_latency_ns = 0;
  longint  engine_accesses = 0;
  bit      reset_status_known = 1;
  bit      sticky_known = 1;
  logic    timer_reset_sticky = 1'b1;
  bit      bist_status_known = 1;
  logic [4:0] bist_status_expected = '0;
  bit      in_bist = 0;

  task automatic host_edge();
    @(negedge clk_host);
    driver_negedge_ns = $realtime;
  endtask

  task automatic host_cycles(int count);
    repeat (count) host_edge();
  endtask

  function automatic int engine_of(logic [11:0] address);
    if (address < 12'h800)
      return address[10];
    if (address < 12'hA00)
      return address[8];
    return -1;
  endfunction

  // Every access goes through one server process, so the driver exists once.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          options;
  } host_request_t;

  host_request_t request_queue [$];
  longint        requests_posted = 0;
  longint        requests_served = 0;
  logic [31:0]   reply_data [longint];
  bit            reply_acked [longint];
  event          request_posted;
  event          request_served;

  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit acked, input int options);
    host_request_t request;
    longint ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.options = options;
    request_queue.push_back(request);
    requests_posted++;
    ticket = requests_posted;
    -> request_posted;
    while (requests_served < ticket)
      @(request_served);
    read_data = reply_data[ticket];
    acked = reply_acked[ticket];
    reply_data.delete(ticket);
    reply_acked.delete(ticket);
  endtask

  initial begin : host_server
    host_request_t request;
    logic [31:0] read_data;
    bit acked;
    forever begin
      while (request_queue.size() == 0)
        @(request_posted);
      request = request_queue.pop_front();
      serve_request(request.write, request.address, request.data, read_data, acked, request.options);
      reply_data[requests_served + 1] = read_data;
      reply_acked[requests_served + 1] = acked;
      requests_served++;
      -> request_served;
      if (request.options & KEEP_REQUEST) begin
        #0.01;
        if (request_queue.size() == 0) begin
          host_req <= 1'b0;
          host_we <= 1'b0;
        end
      end
    end
  end

  task automatic serve_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit acked, input int options);
    int       engine;
    int       capture;
    bit       pop;
    bit       capture_status;
    host_op_t op;
    realtime  sample_ns;
    realtime  ack_ns;
    realtime  latency_ns;
    int       cycles;
    int       limit;
    acked = 0;
    read_data = '0;
    if ($realtime - driver_negedge_ns > 1.0 || clk_host !== 1'b0)
      host_edge();
    while (rst_host_n !== 1'b1 || host_abort)
      host_edge();
    engine = engine_of(address);
    pop = !write && (address == ADDRESS_CAPTURE_DATA || address == ADDRESS_CAPTURE_DATA + 12'h80);
    capture_status = !write && (address == ADDRESS_CAPTURE_STATUS || address == ADDRESS_CAPTURE_STATUS + 12'h80);
    capture = (address == 12'hA80 || address == 12'hA81) ? 1 : 0;
    op.kind = write ? HOST_WRITE : HOST_READ;
    op.memory = address < 12'h800;
    op.field = address[9:8];
    op.word = address[7:0];
    op.offset = address[7:0];
    op.data = data;
    if (engine >= 0) begin
      flight_active[engine] = 1;
      flight_op[engine] = op;
      flight_sampled[engine] = 0;
      flight_orphan_ns[engine] = 0;
    end
    if (pop && tracking[capture])
      for (int i = 0; i < hypotheses[capture].size(); i++)
        hypotheses[capture][i].pop_in_flight = 1;
    accesses_started++;
    host_req <= 1'b1;
    host_we <= write;
    host_addr <= address;
    host_wdata <= write ? data : $urandom;
    cycles = 0;
    sample_ns = 0;
    limit = (options & MAY_BLOCK) ? 30000 : 400;
    forever begin
      host_edge();
      if (cycles == 0) begin
        sample_ns = host_posedge_ns;
        if (engine >= 0) begin
          flight_sampled[engine] = 1;
          flight_sample_ns[engine] = sample_ns;
        end
      end
      cycles++;
      if (host_abort)
        break;
      if (host_ack === 1'b1) begin
        acked = 1;
        break;
      end
      if (cycles > limit) begin
        fail($sformatf("no host_ack for %s of %03h after %0d cycles", write ? "write" : "read", address, cycles));
        break;
      end
    end
    ack_ns = host_posedge_ns;
    read_data = host_rdata;
    if (acked)
      last_ack_ns = ack_ns;
    if (acked) begin
      latency_ns = ack_ns - sample_ns;
      if (engine >= 0 || pop || capture_status) begin
        if (timer_reset_assert_ns >= 0 && ack_ns > timer_reset_assert_ns
            && (timer_reset_release_ns < timer_reset_assert_ns || ack_ns < timer_reset_release_ns))
          fail($sformatf("host_ack for %03h rose %0.1f ns after rst_timer_n fell, inside the timer reset", address,
                         ack_ns - timer_reset_assert_ns));
      end
      if ((pop || capture_status) && capture_hold_from_ns >= 0 && ack_ns > capture_hold_from_ns
          && (capture_hold_until_ns < 0 || ack_ns < capture_hold_until_ns))
        fail($sformatf("capture-buffer access %03h acknowledged during BIST", address));
      if (!(options & MAY_BLOCK)) begin
        if (engine >= 0) begin
          engine_accesses++;
          if (latency_ns > worst_engine_latency_ns)
            worst_engine_latency_ns = latency_ns;
          if (latency_ns > 8 * host_period_ns + 16 * timer_period_ns + 0.01)
            fail($sformatf("engine access %03h took %0.1f ns", address, latency_ns));
        end else begin
          if (latency_ns > worst_block_latency_ns)
            worst_block_latency_ns = latency_ns;
          if (latency_ns > 6 * host_period_ns + 0.01)
            fail($sformatf("block access %03h took %0.1f ns", address, latency_ns));
        end
      end
      if (write && read_data !== 32'h0)
        fail($sformatf("host_rdata %08h on a write", read_data));
      if (!(options & NO_CHECK))
        judge_access(write, address, data, read_data, sample_ns, ack_ns, engine, pop, capture_status, capture);
      else if (engine >= 0)
        release_flight(engine, ack_ns);
      if (pop && (options & NO_CHECK) && tracking[capture])
        for (int i = 0; i < hypotheses[capture].size(); i++)
          hypotheses[capture][i].pop_in_flight = 0;
    end else begin
      accesses_started--;
      if (engine >= 0)
        flight_orphan_ns[engine] = $realtime + 60 * timer_period_ns + 60 * host_period_ns;
      if (pop && tracking[capture])
        for (int i = 0; i < hypotheses[capture].size(); i++)
          hypotheses[capture][i].pop_in_flight = 0;
    end
    if (options & HOLD_STALE)
      host_edge();
    if (!(options & KEEP_REQUEST) || !acked) begin
      host_req <= 1'b0;
      host_we <= 1'b0;
    end
  endtask

  // Keep every hypothesis when the read is not judged.
  function automatic void release_flight(int e, realtime ack_ns);
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      hypotheses[e][i].candidates.delete();
      hypotheses[e][i].write_landed = 0;
    end
    flight_active[e] = 0;
    merge(e);
  endfunction

  function automatic string candidate_text(engine_model h);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int j = 0; j < h.candidates.size() && shown < 6; j++) begin
      if (j > 0 && h.candidates[j].low == h.candidates[j-1].low && h.candidates[j].high == h.candidates[j-1].high)
        continue;
      if (h.candidates[j].low == h.candidates[j].high)
        text = {text, $sformatf(" %08h", h.candidates[j].low & h.candidates[j].mask)};
      else
        text = {text, $sformatf(" %0d..%0d", h.candidates[j].low, h.candidates[j].high)};
      shown++;
    end
    return text;
  endfunction

  function automatic void judge_access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] read_data,
                             realtime sample_ns, realtime ack_ns, int engine, bit pop, bit capture_status,
                             int capture);
    if (engine >= 0) begin
      judge_engine_access(engine, write, address, read_data, ack_ns);
      return;
    end
    if (pop) begin
      judge_pop(capture, read_data, sample_ns, ack_ns);
      return;
    end
    if (capture_status) begin
      judge_capture_status(capture, read_data, sample_ns, ack_ns);
      return;
    end
    if (write) begin
      if (address == ADDRESS_RESET_STATUS && data[1]) begin
        timer_reset_sticky = 1'b0;
        sticky_known = 1;
      end
      return;
    end
    case (address)
      ADDRESS_ID:
        if (read_data !== BLOCK_ID)
          fail($sformatf("ID reads %08h", read_data));
      ADDRESS_HR_UNITS:
        if (read_data !== 32'(hr_units))
          fail($sformatf("HR_UNITS reads %08h, first read %0d", read_data, hr_units));
      ADDRESS_RESET_STATUS:
        if (reset_status_known && (read_data & {30'h3FFF_FFFF, sticky_known, 1'b1})
            !== ({30'h0, timer_reset_sticky, rst_timer_n} & {30'h3FFF_FFFF, sticky_known, 1'b1}))
          fail($sformatf("RESET_STATUS reads %08h, expected %08h", read_data, {30'h0, timer_reset_sticky, 1'b1}));
      ADDRESS_BIST_STATUS:
        if (bist_status_known && read_data !== {27'h0, bist_status_expected})
          fail($sformatf("BIST_STATUS reads %08h, expected %08h", read_data, {27'h0, bist_status_expected}));
      default:
        if (read_data !== 32'h0)
          fail($sformatf("unmapped address %03h reads %08h", address, read_data));
    endcase
  endfunction

  function automatic void judge_engine_access(int e, bit write, logic [11:0] address, logic [31:0] read_data,
                                    realtime ack_ns);
    engine_model survivors [$];
    string expected;
    if (!tracking[e]) begin
      release_flight(e, ack_ns);
      return;
    end
    expected = "";
    landed_first_ns[e] = -1;
    landed_last_ns[e] = -1;
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      engine_model h;
      h = hypotheses[e][i];
      if (write) begin
        if (h.write_landed && h.landed_ns < ack_ns) begin
          survivors.push_back(h);
          if (landed_first_ns[e] < 0 || h.landed_ns < landed_first_ns[e])
            landed_first_ns[e] = h.landed_ns;
          if (h.landed_ns > landed_last_ns[e])
            landed_last_ns[e] = h.landed_ns;
        end
      end else begin
        bit matched;
        matched = 0;
        for (int j = 0; j < h.candidates.size(); j++) begin
          candidate_t c;
          c = h.candidates[j];
          if (c.edge_ns < ack_ns && (read_data & c.mask) >= (c.low & c.mask)
              && (read_data & c.mask) <= (c.high & c.mask))
            matched = 1;
        end
        if (matched)
          survivors.push_back(h);
        else if (expected == "")
          expected = candidate_text(h);
      end
    end
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      hypotheses[e][i].write_landed = 0;
      hypotheses[e][i].candidates.delete();
    end
    flight_active[e] = 0;
    if (survivors.size() == 0) begin
      if (write)
        fail($sformatf("write to %03h acknowledged with no timer edge to land on", address));
      else
        fail($sformatf("read of %03h returned %08h, expected one of%s", address, read_data, expected));
      return;
    end
    hypotheses[e] = survivors;
    merge(e);
    if (trace)
      $display("TRACE %0.1f ns engine %0d %s %03h data %08h, %0d hypotheses, landed %0.1f to %0.1f",
               $realtime, e, write ? "write" : "read", address, read_data, hypotheses[e].size(),
               landed_first_ns[e], landed_last_ns[e]);
  endfunction

  function automatic void judge_pop(int e, logic [31:0] read_data, realtime sample_ns, realtime ack_ns);
    engine_model survivors [$];
    string reason;
    string first_reason;
    realtime bound_ns;
    bound_ns = 3 * host_period_ns + 8 * timer_period_ns;
    if (!tracking[e])
      return;
    check_wait_stamp(e, read_data);
    first_reason = "";
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      engine_model h;
      int verdict;
      h = hypotheses[e][i];
      h.pop_in_flight = 0;
      verdict = h.pop(sample_ns, ack_ns, read_data, bound_ns, reason);
      if (verdict == 1) begin
        survivors.push_back(h);
      end else if (verdict == 2) begin
        engine_model twin;
        twin = h.copy();
        twin.pop_taken(ack_ns, bound_ns);
        survivors.push_back(h);
        survivors.push_back(twin);
      end else if (first_reason == "") begin
        first_reason = reason;
      end
    end
    if (trace)
      $display("TRACE %0.1f ns pop %0d data %08h sampled %0.1f, %0d survivors, model level %0d fifo %0d",
               $realtime, e, read_data, sample_ns, survivors.size(),
               survivors.size() > 0 ? survivors[0].level_nominal : -1,
               survivors.size() > 0 ? survivors[0].fifo.size() : -1);
    if (survivors.size() == 0) begin
      fail(first_reason);
      tracking[e] = 0;
      return;
    end
    hypotheses[e] = survivors;
    merge(e);
  endfunction

  function automatic void judge_capture_status(int e, logic [31:0] read_data, realtime sample_ns, realtime ack_ns);
    engine_model survivors [$];
    int level;
    int low;
    int high;
    level = read_data[8:0];
    if (read_data[31:18] !== 0 || read_data[15:9] !== 0 || read_data[16] !== (level == 0)
        || read_data[17] !== (level == CAPTURE_DEPTH) || level > CAPTURE_DEPTH)
      fail($sformatf("capture buffer %0d STATUS reads %08h", e, read_data));
    if (!tracking[e])
      return;
    if (trace) begin
      hypotheses[e][0].host_level_range(sample_ns, ack_ns, low, high);
      $display("TRACE %0.1f ns capture %0d STATUS %08h, model %0d to %0d", $realtime, e, read_data, low, high);
    end
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      hypotheses[e][i].host_level_range(sample_ns, ack_ns, low, high);
      if (level >= low && level <= high)
        survivors.push_back(hypotheses[e][i]);
    end
    if (survivors.size() == 0) begin
      hypotheses[e][0].host_level_range(sample_ns, ack_ns, low, high);
      fail($sformatf("capture buffer %0d level %0d, expected %0d to %0d", e, level, low, high));
      return;
    end
    hypotheses[e] = survivors;
  endfunction

  // HOST SHORTHANDS
  task automatic host_write(logic [11:0] address, logic [31:0] data, int options = 0);
    logic [31:0] read_data;
    bit acked;
    host_access(1'b1, address, data, read_data, acked, options);
  endtask

  task automatic host_read(logic [11:0] address, output logic [31:0] data, input int options = 0);
    bit acked;
    host_access(1'b0, address, 32'h0, data, acked, options);
  endtask

  task automatic host_check(logic [11:0] address);
    logic [31:0] data;
    host_read(address, data);
  endtask

  task automatic write_register(int e, int offset, logic [31:0] value, int options = 0);
    host_write(register_address(e, offset), value, options);
  endtask

  task automatic read_register(int e, int offset, output logic [31:0] value, input int options = 0);
    host_read(register_address(e, offset), value, options);
  endtask

  task automatic check_register(int e, int offset);
    logic [31:0] value;
    host_read(register_address(e, offset), value);
  endtask

  task automatic write_word(int e, int word, logic [31:0] p0, logic [31:0] p1, logic [31:0] p2, logic [31:0] p3);
    host_write(program_address(e, 0, word), p0);
    host_write(program_address(e, 1, word), p1);
    host_write(program_address(e, 2, word), p2);
    host_write(program_address(e, 3, word), p3);
  endtask

  task automatic check_words(int e, int first, int last);
    for (int w = first; w <= last; w++)
      for (int f = 0; f < 4; f++)
        host_check(program_address(e, f, w));
  endtask

  task automatic pop(int e, output logic [31:0] value, input int options = 0);
    host_read(12'(ADDRESS_CAPTURE_DATA + e * 'h80), value, options);
  endtask

  task automatic drain(int e, int most, output int popped);
    logic [31:0] value;
    popped = 0;
    for (int i = 0; i < most; i++) begin
      pop(e, value);
      if (value === 32'h0)
        break;
      popped++;
    end
  endtask

  // TIMER WAITS
  task automatic timer_cycles(int count);
    repeat (count) @(negedge clk_timer);
  endtask

  function automatic bit model_idle(int e);
    if (!tracking[e])
      return 1;
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      engine_model h;
      h = hypotheses[e][i];
      if (h.sequencer_active() || h.action_valid || h.pipe_valid || h.push_valid)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit model_quiet_for(int e, int edges);
    engine_model h;
    if (!tracking[e])
      return 1;
    if (!model_idle(e))
      return 0;
    for (int i = 0; i < hypotheses[e].size(); i++) begin
      int remaining;
      h = hypotheses[e][i];
      if (h.pending && h.run)
        return 0;
      remaining = (int'(h.loop_prescale) - h.loop_tick_count) * (int'(h.hr_prescale) + 1);
      if (h.run && remaining < edges)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_loop_start(int e, int timeout_edges = 100000);
    longint starts;
    int waited;
    starts = model(e).loop_starts;
    waited = 0;
    while (tracking[e] && model(e).loop_starts == starts) begin
      @(negedge clk_timer);
      waited++;
      if (waited > timeout_edges) begin
        fail($sformatf("engine %0d started no loop in %0d cycles", e, timeout_edges));
        return;
      end
    end
  endtask

  task automatic wait_loops(int e, int count);
    repeat (count) wait_loop_start(e);
  endtask

  // Halting with an instruction in flight has no single outcome, so a halt
  // is issued only when the next loop is far enough away.
  task automatic halt_engine(int e);
    int waited;
    waited = 0;
    while (tracking[e] && !model_quiet_for(e, 40)) begin
      @(negedge clk_timer);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("engine %0d never idle for a halt", e));
        return;
      end
    end
    write_register(e, OFFSET_CTRL, {16'h0, model(e).start_word, 8'h00});
    check_register(e, OFFSET_TIME);
  endtask

  task automatic wait_idle(int e);
    int waited;
    waited = 0;
    while (tracking[e] && !model_idle(e)) begin
      @(negedge clk_timer);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("engine %0d never idle", e));
        return;
      end
    end
  endtask

  // RESETS
  bit      timer_reset_during_host_reset = 0;

  task automatic timer_reset_assert();
    rst_timer_n = 1'b0;
    timer_reset_assert_ns = $realtime;
    reset_status_known = 0;
    timer_reset_sticky = 1'b1;
    sticky_known = 1;
    if (!rst_host_n)
      timer_reset_during_host_reset = 1;
    for (int e = 0; e < 2; e++) begin
      engine_model kept [$];
      if (!tracking[e]) begin
        start_model(e, 1);
        continue;
      end
      step_before_reset(e);
      for (int i = 0; i < hypotheses[e].size(); i++) begin
        engine_model h;
        h = hypotheses[e][i];

        // An engine access that is not acknowledged yet is made again after
        // the release, so a landing before the reset does not count for it.
        if (host_ack !== 1'b1)
          h.write_landed = 0;

        if (h.writeback_valid) begin
          engine_model twin;
          twin = h.copy();
          if (twin.writeback_p2)
            twin.memory_write(2, twin.writeback_word, twin.writeback_data2);
          if (twin.writeback_p3)
            twin.memory_write(3, twin.writeback_word, twin.writeback_data3);
          twin.assert_timer_reset($realtime);
          kept.push_back(twin);
        end
        h.assert_timer_reset($realtime);
        kept.push_back(h);
      end
      hypotheses[e] = kept;
      merge(e);
    end
  endtask

  task automatic timer_reset_release();
    rst_timer_n = 1'b1;
    timer_reset_release_ns = $realtime;
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < hypotheses[e].size(); i++)
        hypotheses[e][i].release_timer_reset();
  endtask

  task automatic timer_reset_pulse(realtime length_ns);
    timer_reset_assert();
    #(length_ns);
    timer_reset_release();
  endtask

  task automatic settle_reset_status();
    host_cycles(12);
    timer_cycles(8);
    reset_status_known = 1;
  endtask

  // Every caller starts on a host falling edge plus a multiple of 0.1 ns,
  // so the 0.05 ns step keeps the reset off the edge at which the bench
  // samples host_ack, where the order of the processes would decide.
  task automatic host_reset_assert();
    #0.05;
    rst_host_n = 1'b0;
    host_abort = 1;
    host_reset_assert_ns = $realtime;
    timer_reset_during_host_reset = !rst_timer_n;
    reset_status_known = 0;
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < hypotheses[e].size(); i++) begin
        hypotheses[e][i].empty_capture_buffer(1.0e12, 0.0001);
        // An enabled level request falls only after the timer side has seen
        // the reset, so it is judged again from the bound that the release sets.
        if (hypotheses[e][i].dma_enable[0])
          hypotheses[e][i].dma_level_free_ns = 1.0e12;
      end
  endtask

  task automatic host_reset_release();
    realtime optional_ns;
    rst_host_n = 1'b1;
    host_reset_release_ns = $realtime;
    optional_ns = $realtime + 4 * timer_period_ns + 4 * host_period_ns;
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < hypotheses[e].size(); i++) begin
        hypotheses[e][i].optional_until_ns = optional_ns;
        hypotheses[e][i].dma_level_free_ns = optional_ns + 8 * timer_period_ns;
      end
    timer_reset_sticky = timer_reset_during_host_reset || !rst_timer_n;
    sticky_known = timer_reset_sticky;
    #0.01;
    host_abort = 0;
  endtask

  task automatic host_reset_pulse(realtime length_ns);
    host_reset_assert();
    #(length_ns);
    host_reset_release();
  endtask

  // FIRST ACCESS AFTER A HOST RESET
  // The driver is bypassed, because it waits for the release before it
  // raises host_req. Here the ID read is held through the release, which
  // comes offset_ns after a falling edge of clk_host.
  task automatic held_request_release(realtime offset_ns);
    int edges;
    while (request_queue.size() != 0 || requests_served != requests_posted)
      host_edge();
    host_edge();
    host_reset_assert();
    #(40.0);
    host_edge();
    host_req <= 1'b1;
    host_we <= 1'b0;
    host_addr <= ADDRESS_ID;
    accesses_started++;
    host_edge();
    #(offset_ns);
    host_reset_release();
    edges = 0;
    while (edges < HOST_RELEASE_ACK_EDGE + 4 && host_ack !== 1'b1) begin
      @(posedge clk_host);
      #0.5;
      edges++;
    end
    if (edges != HOST_RELEASE_ACK_EDGE)
      fail($sformatf("ID read held through the host reset release acknowledged on edge %0d, expected %0d",
                     edges, HOST_RELEASE_ACK_EDGE));
    else if (host_rdata !== BLOCK_ID)
      fail($sformatf("ID read held through the host reset release returned %08h", host_rdata));
    host_edge();
    host_req <= 1'b0;
    settle_reset_status();
  endtask

  // TAP MODEL
  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  int          tap_state = TAP_RESET;
  logic [3:0]  tap_ir = IR_IDCODE;
  logic [3:0]  tap_ir_shift = '0;
  logic [63:0] tap_dr_shift = '0;
  int          tap_dr_length = 1;
  bit          tap_dr_known = 1;
  logic [1:0]  tap_bist_ctrl = '0;
  int          tap_release_edges = 0;
  logic        tap_expected_tdo = 1'b0;
  bit          tap_expected_known = 1;
  bit          tap_checking = 0;
  realtime     request_rise_ns = -1;
  realtime     request_fall_ns = -1;
  realtime     stop_request_ns = -1;
  logic        tdo_sampled = 1'b0;

  function automatic int tap_next(int state, logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(negedge trst_n) begin
    if (tap_bist_ctrl[0])
      bist_released();
    tap_state = TAP_RESET;
    tap_ir = IR_IDCODE;
    tap_bist_ctrl = '0;
    tap_release_edges = 2;
    tap_expected_tdo = 1'b0;
  end

  always @(posedge tck) begin
    tdo_sampled = tdo;
    if (tap_checking && tap_expected_known && tdo !== tap_expected_tdo)
      fail($sformatf("tdo %b, expected %b in TAP state %0d", tdo, tap_expected_tdo, tap_state));
    if (trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
      tap_ir = IR_IDCODE;
      tap_bist_ctrl = '0;
      tap_release_edges = 2;
    end else if (tap_release_edges > 0) begin
      tap_release_edges--;
    end else begin
      case (tap_state)
        TAP_CAPTURE_DR: begin
          tap_dr_known = 1;
          case (tap_ir)
            IR_IDCODE: begin
              tap_dr_shift = {32'h0, TAP_IDCODE};
              tap_dr_length = 32;
            end
            IR_BIST_CTRL: begin
              tap_dr_shift = {62'h0, tap_bist_ctrl};
              tap_dr_length = 2;
            end
            IR_BIST_STATUS: begin
              tap_dr_shift = '0;
              tap_dr_length = 5;
              tap_dr_known = 0;
            end
            default: begin
              tap_dr_shift = '0;
              tap_dr_length = 1;
            end
          endcase
        end
        TAP_SHIFT_DR: begin
          tap_dr_shift = tap_dr_shift >> 1;
          tap_dr_shift[tap_dr_length-1] = tdi;
        end
        TAP_CAPTURE_IR: tap_ir_shift = 4'b0001;
        TAP_SHIFT_IR:   tap_ir_shift = {tdi, tap_ir_shift[3:1]};
        default: ;
      endcase
      tap_state = tap_next(tap_state, tms);
    end
  end

  // The instruction and BIST_CTRL update on the falling edge
  always @(negedge tck) begin
    tck_negedge_ns = $realtime;
    if (tap_release_edges == 0 && trst_n === 1'b1) begin
      if (tap_state == TAP_RESET) begin
        if (tap_bist_ctrl[0])
          bist_released();
        tap_ir = IR_IDCODE;
        tap_bist_ctrl = '0;
      end
      if (tap_state == TAP_UPDATE_IR)
        tap_ir = tap_ir_shift;
      if (tap_state == TAP_UPDATE_DR && tap_ir == IR_BIST_CTRL) begin
        if (tap_dr_shift[0] && !tap_bist_ctrl[0])
          bist_requested();
        if (!tap_dr_shift[0] && tap_bist_ctrl[0])
          bist_released();
        tap_bist_ctrl = tap_dr_shift[1:0];
      end
    end
    tap_expected_known = 1;
    if (tap_state == TAP_SHIFT_DR) begin
      tap_expected_tdo = tap_dr_shift[0];
      tap_expected_known = tap_dr_known;
    end else if (tap_state == TAP_SHIFT_IR) begin
      tap_expected_tdo = tap_ir_shift[0];
    end else begin
      tap_expected_tdo = 1'b0;
    end
  end

  // TAP DRIVER
  // TAP operations run in one server process, like host accesses.
  localparam int TAP_OPERATION_IR    = 0;
  localparam int TAP_OPERATION_DR    = 1;
  localparam int TAP_OPERATION_RESET = 2;
  localparam int TAP_OPERATION_IDLE  = 3;

  typedef struct {
    int          kind;
    logic [63:0] data;
    int          length;
  } tap_request_t;

  tap_request_t tap_queue [$];
  longint       tap_posted = 0;
  longint       tap_served = 0;
  logic [63:0]  tap_reply [longint];
  event         tap_posted_event;
  event         tap_served_event;

  task automatic tap_request(int kind, logic [63:0] data, int length, output logic [63:0] result);
    tap_request_t request;
    longint ticket;
    request.kind = kind;
    request.data = data;
    request.length = length;
    tap_queue.push_back(request);
    tap_posted++;
    ticket = tap_posted;
    -> tap_posted_event;
    while (tap_served < ticket)
      @(tap_served_event);
    result = tap_reply[ticket];
    tap_reply.delete(ticket);
  endtask

  task automatic tap_clock(logic mode, logic data, output logic captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    #0.1;
    captured = tdo_sampled;
  endtask

  initial begin : tap_server
    tap_request_t request;
    logic [63:0] result;
    logic bit_out;
    forever begin
      while (tap_queue.size() == 0)
        @(tap_posted_event);
      request = tap_queue.pop_front();
      result = '0;
      if (request.kind == TAP_OPERATION_RESET) begin
        repeat (6) tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
      end else if (request.kind == TAP_OPERATION_IDLE) begin
        repeat (request.length) tap_clock(1'b0, 1'b0, bit_out);
      end else begin
        if (tap_state != TAP_IDLE && tap_state != TAP_RESET)
          repeat (5) tap_clock(1'b1, 1'b0, bit_out);
        while (tap_state != TAP_IDLE || tap_release_edges != 0)
          tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        if (request.kind == TAP_OPERATION_IR)
          tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        for (int i = 0; i < request.length; i++) begin
          tap_clock(i == request.length - 1, request.data[i], bit_out);
          result[i] = bit_out;
        end
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
      end
      tap_reply[tap_served + 1] = result;
      tap_served++;
      -> tap_served_event;
      if (trace)
        $display("TRACE %0.1f ns TAP operation %0d length %0d gave %0h", $realtime, request.kind, request.length, result);
    end
  end

  task automatic tap_idle(int count);
    logic [63:0] result;
    tap_request(TAP_OPERATION_IDLE, 64'h0, count, result);
  endtask

  task automatic tap_logic_reset();
    logic [63:0] result;
    tap_request(TAP_OPERATION_RESET, 64'h0, 0, result);
  endtask

  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] result;
    tap_request(TAP_OPERATION_IR, {60'h0, code}, 4, result);
    captured = result[3:0];
  endtask

  task automatic tap_shift_dr(logic [63:0] data, int length, output logic [63:0] captured);
    tap_request(TAP_OPERATION_DR, data, length, captured);
  endtask

  task automatic tap_read_idcode();
    logic [3:0] ir_captured;
    logic [63:0] captured;
    tap_disturbed = 0;
    tap_shift_ir(IR_IDCODE, ir_captured);
    if (ir_captured !== 4'b0001 && !tap_disturbed)
      fail($sformatf("instruction register captured %b", ir_captured));
    tap_shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== TAP_IDCODE && !tap_disturbed)
      fail($sformatf("IDCODE %08h", captured[31:0]));
  endtask

  task automatic tap_write_bist(logic clock_select, logic request);
    logic [3:0] ir_captured;
    logic [63:0] captured;
    tap_shift_ir(IR_BIST_CTRL, ir_captured);
    tap_shift_dr({62'h0, clock_select, request}, 2, captured);
  endtask

  task automatic tap_read_bist_status(output logic [4:0] status);
    logic [3:0] ir_captured;
    logic [63:0] captured;
    tap_shift_ir(IR_BIST_STATUS, ir_captured);
    tap_shift_dr(64'h0, 5, captured);
    status = captured[4:0];
  endtask

  // BIST WINDOW IN THE MODELS
  // REQUEST rises on the falling tck edge in Update-DR, and with the engines
  // idle the stop request follows on a fixed clk_timer edge. The write side
  // reads as empty from the edge after that one.
  function automatic void bist_requested();
    request_rise_ns = $realtime;
    request_fall_ns = -1;
    stop_request_ns = timer_edge_ns + BIST_STOP_TIMER_EDGES * timer_period_ns;
    in_bist = 1;
    bist_status_known = 0;
    capture_hold_from_ns = $realtime + 1000.0;
    capture_hold_until_ns = -1;
    for (int e = 0; e < 2; e++) begin
      if (!tracking[e])
        continue;
      if (!model_quiet_for(e, 0) || model(e).run) begin
        note($sformatf("engine %0d halted by BIST while running, not tracked until the next timer reset", e));
        tracking[e] = 0;
        continue;
      end
      for (int i = 0; i < hypotheses[e].size(); i++) begin
        hypotheses[e][i].bist_window = 1;
        hypotheses[e][i].capture_stop_ns = stop_request_ns + timer_period_ns / 2.0;
        hypotheses[e][i].forget_memory();
      end
    end
  endfunction

  function automatic void bist_released();
    request_fall_ns = $realtime;
    capture_hold_until_ns = $realtime;
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < hypotheses[e].size(); i++) begin
        hypotheses[e][i].empty_capture_buffer(0, 0.0001);
        hypotheses[e][i].capture_stop_ns = -1;
        hypotheses[e][i].dma_level_free_ns = $realtime + 2000.0;
        hypotheses[e][i].forget_memory();
      end
  endfunction

  function automatic void bist_settled(logic [4:0] status);
    in_bist = 0;
    bist_status_known = 1;
    bist_status_expected = status;
    capture_hold_from_ns = -1;
    capture_hold_until_ns = -1;
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < hypotheses[e].size(); i++)
        hypotheses[e][i].bist_window = 0;
  endfunction

  // PROGRAMS
  localparam logic [23:0] PAST = 24'hFF_0000;   // threshold TIME has already reached

  logic [31:0] image [2][4][256];

  task automatic load_word(int e, int w, logic [31:0] p0, logic [31:0] p1, logic [31:0] p2, logic [31:0] p3);
    image[e][0][w] = p0;
    image[e][1][w] = p1;
    image[e][2][w] = p2;
    image[e][3][w] = p3;
    write_word(e, w, p0, p1, p2, p3);
  endtask

  function automatic logic [31:0] nop_p0(int w);
    return word_p0(OPCODE_NOP, (w + 1) % 256, (w + 1) % 256, 0);
  endfunction

  function automatic logic [31:0] plain_p1(bit last);
    return word_p1(0, ACTION_NONE, 0, 0, 0, last, 0, 0);
  endfunction

  task automatic load_nops(int e, int first, int last, bit end_at_last);
    for (int w = first; w <= last; w++)
      load_word(e, w, nop_p0(w), plain_p1(end_at_last && w == last), 32'h0, 32'h0);
  endtask

  // Full-load word: COMPAREs toggle every pin, CAPTUREs take the looped-back
  // edges, COUNTs and ADDMOVEs fill the rest, and every slot writes back.
  task automatic load_workload(int e, int length);
    for (int w = 0; w < length; w++) begin
      logic [31:0] p0;
      logic [31:0] p1;
      logic [31:0] p2;
      logic [31:0] p3;
      bit last;
      int next;
      last = (w == length - 1);
      next = (w + 1) % 256;
      if (w < 32) begin
        int delay;
        delay = (w < 8 || w >= hr_units) ? 0 : w % 5;
        p0 = word_p0(OPCODE_COMPARE, next, next, 0);
        p1 = word_p1(w, ACTION_TOGGLE, w % 8 == 1, w % 8 == 2, w % 4 == 0, last, 0, 1);
        p2 = {PAST + 24'(w * 16), 8'(delay)};
        p3 = 32'h0000_0100;
      end else if (w < 64) begin
        p0 = word_p0(OPCODE_CAPTURE, next, next, 0);
        p1 = word_p1(w - 32, ACTION_NONE, 0, 0, (w - 32) % 8 == 3, last, EDGE_BOTH, 0);
        p2 = 32'(w);
        p3 = 32'h0;
      end else if (w % 16 == 0 && !last) begin
        p0 = word_p0(OPCODE_ADDMOVE, next, next, next);
        p1 = plain_p1(last);
        p2 = 32'(w * 3);
        p3 = 32'd7;
      end else begin
        p0 = word_p0(OPCODE_COUNT, next, next, 0);
        p1 = word_p1(0, ACTION_NONE, 0, 0, 0, last, 0, 1 + w % 3);
        p2 = 32'(w % 7);
        p3 = 32'(20 + w % 40);
      end
      load_word(e, w, p0, p1, p2, p3);
    end
  endtask

  // Sixteen COMPAREs that push D+E on every loop, distinct per word.
  task automatic load_pusher(int e);
    for (int w = 0; w < 16; w++)
      load_word(e, w, word_p0(OPCODE_COMPARE, w + 1, w + 1, 0),
                word_p1(w, w == 0 ? ACTION_TOGGLE : ACTION_NONE, 0, 0, 1, w == 15, 0, 1),
                {PAST + 24'(w * 'h1000) + 24'(e * 'h100), 8'h00}, 32'h0000_0100);
  endtask

  // Write-back on every slot, pin toggles on COUNT matches, four pushes.
  task automatic load_traffic(int e);
    for (int w = 0; w < 8; w++)
      load_word(e, w, word_p0(OPCODE_COUNT, w + 1, w + 1, 0),
                word_p1(w, ACTION_TOGGLE, 0, 0, 0, 0, 0, 1), 32'(w), 32'(5 + w));
    for (int w = 8; w < 12; w++)
      load_word(e, w, word_p0(OPCODE_COMPARE, w + 1, w + 1, 0),
                word_p1(w, ACTION_TOGGLE, 0, 0, 1, 0, 0, 1), {PAST + 24'(w * 64), 8'h00}, 32'h0000_0100);
    load_word(e, 12, word_p0(OPCODE_COUNT, 0, 0, 0), word_p1(0, ACTION_NONE, 0, 0, 0, 1, 0, 1), 32'h0, 32'd9);
  endtask

  task automatic start_engine(int e, int start, int hr_prescale, int loop_prescale);
    write_register(e, OFFSET_HR_PRESCALE, hr_prescale);
    write_register(e, OFFSET_LOOP_PRESCALE, loop_prescale);
    write_register(e, OFFSET_CTRL, {16'h0, 8'(start), 8'h01});
  endtask

  task automatic configure_pins(int e, logic [31:0] direction, logic [31:0] open_drain, logic [31:0] state);
    write_register(e, OFFSET_PIN_DIR, direction);
    write_register(e, OFFSET_PIN_OPEN_DRAIN, open_drain);
    write_register(e, OFFSET_PIN_OUT, state);
  endtask

  // RESTART OVERHEAD
  // The OVERRUN boundary is what is measured here, so the model stands aside
  // and a timer reset brings it back.
  task automatic measure_restart(output int overhead);
    logic [31:0] flags;
    int found;
    found = -1;
    load_nops(0, 0, 7, 1);
    write_register(0, OFFSET_HR_PRESCALE, 0);
    loss_expected[0] = 1;
    tracking[0] = 0;
    for (int period = 14; period <= 26 && found < 0; period++) begin
      write_register(0, OFFSET_LOOP_PRESCALE, period - 1);
      write_register(0, OFFSET_FLAGS, 32'h1F);
      write_register(0, OFFSET_CTRL, 32'h1);
      timer_cycles(12 * period);
      read_register(0, OFFSET_FLAGS, flags);
      write_register(0, OFFSET_CTRL, 32'h0);
      timer_cycles(3 * period);
      if (period <= 16 && !flags[FLAG_OVERRUN])
        fail($sformatf("no OVERRUN with a loop period of %0d for 8 instructions", period));
      if (period > 16 && !flags[FLAG_OVERRUN])
        found = period;
    end
    // A tick on END's results edge overruns and START is read two clocks
    // after a tick, so the shortest loop for 16 clocks of program is 19.
    overhead = found - 16;
    if (overhead != 3) begin
      fail($sformatf("shortest loop without OVERRUN is %0d clocks for 16, expected 19", found));
      overhead = 3;
    end
    note($sformatf("shortest loop without OVERRUN is 16 + %0d clocks", overhead));
    timer_reset_pulse(40.0);
    settle_reset_status();
    host_write(ADDRESS_RESET_STATUS, 32'h2);
  endtask

  // RANDOM HOST TRAFFIC THAT THE MODEL FOLLOWS
  task automatic random_program_access(int e, int length);
    int choice;
    int w;
    choice = $urandom % 10;
    w = $urandom % length;
    if (choice < 4) begin
      host_check(program_address(e, $urandom % 4, w));
    end else if (choice < 6) begin
      int field;
      field = $urandom % 2;
      host_write(program_address(e, field, w), image[e][field][w]);
    end else if (choice < 7 && tracking[e] && length > 96) begin
      w = (int'(model(e).read_word) + 80 + $urandom % 60) % length;
      if (w >= 64 && w % 16 != 0 && w != length - 1 && image[e][0][w][31:28] == OPCODE_COUNT) begin
        image[e][2][w] = $urandom % 10;
        host_write(program_address(e, 2, w), image[e][2][w]);
      end
    end else if (choice < 9) begin
      int offsets [8];
      offsets = '{OFFSET_STATUS, OFFSET_FLAGS, OFFSET_TIME, OFFSET_PIN_IN, OFFSET_LOOP_COUNT,
                  OFFSET_CAPTURE_LEVEL, OFFSET_PIN_OUT, OFFSET_CTRL};
      check_register(e, offsets[$urandom % 8]);
    end else begin
      host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
    end
  endtask

  // WORKLOAD, IDLE, PARTIAL
  task automatic run_load(bit both, int length, int loops, bit wait_events);
    int overhead;
    int period;
    longint first;
    int popped;
    int iteration;
    realtime start_ns;
    measure_restart(overhead);
    period = 512 + overhead;
    for (int e = 0; e < 2; e++) begin
      if (!both && e == 1)
        continue;
      load_workload(e, length);
      configure_pins(e, 32'hFFFF_FFFF, 32'hF000_0000, 32'h0);
      write_register(e, OFFSET_TIME, 32'd16);
      write_register(e, OFFSET_IRQ_ENABLE, 32'h9);
      write_register(e, OFFSET_DMA_ENABLE, 32'h3);
      write_register(e, OFFSET_THRESHOLD, 32'd6);
      loopback[32*e +: 32] = '1;
      pull_up[32*e +: 32] = 32'hF000_0000;
    end
    if (wait_events) begin
      load_word(0, WAIT_COMPARE_WORD, word_p0(OPCODE_COMPARE, WAIT_COMPARE_WORD + 1, WAIT_COMPARE_WORD + 1, 0),
                word_p1(WAIT_COMPARE_PIN, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'(WAIT_DELAY)},
                32'h0000_0100);
      loopback[WAIT_PULSE_PIN] = 1'b0;
    end
    for (int e = 0; e < 2; e++)
      if (both || e == 0)
        start_engine(e, 0, 0, period - 1);
    wait_loops(0, 2);
    measuring = 1;
    wait_checking = wait_events;
    start_ns = $realtime;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    first = model(0).loop_starts;
    iteration = 0;
    while (tracking[0] && model(0).loop_starts < first + loops) begin
      drain(0, 24, popped);
      if (both)
        drain(1, 24, popped);
      random_program_access(both ? $urandom % 2 : 0, length);
      random_program_access(both ? $urandom % 2 : 0, length);
      if (!both)
        check_register(1, ($urandom % 2) ? OFFSET_STATUS : OFFSET_FLAGS);
      if (iteration % 5 == 4)
        write_register(both ? $urandom % 2 : 0, OFFSET_FLAGS, 32'h19);
      iteration++;
    end
    measuring = 0;
    wait_checking = 0;
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    for (int e = 0; e < 2; e++)
      if (both || e == 0) begin
        logic [31:0] flags;
        read_register(e, OFFSET_FLAGS, flags);
        if (flags[FLAG_OVERRUN] || flags[FLAG_OVERFLOW])
          fail($sformatf("engine %0d FLAGS %02h under full load", e, flags));
      end
    if (wait_events) begin
      if (wait_toggles < loops - 2 || wait_stamps_checked < loops / 2)
        fail($sformatf("only %0d delayed toggles and %0d stamps checked in %0d loops", wait_toggles,
                       wait_stamps_checked, loops));
      $display("wait events: %0d delayed toggles and %0d stamps checked", wait_toggles, wait_stamps_checked);
    end
    if (loop_spacings == 0)
      fail("no loop period measured");
    if (match_latency_max < 0)
      fail("no match latency measured");
    // START is read two clocks after each tick whatever the host does, so
    // pin 0 toggles exactly one period apart.
    if (loop_cycles_min != period || loop_cycles_max != period)
      fail($sformatf("loop period from %0d to %0d clocks for %0d", loop_cycles_min, loop_cycles_max, period));
    if (loop_cycles_max > 520)
      fail($sformatf("loop takes %0d clocks", loop_cycles_max));
    if (match_latency_max > 5)
      fail($sformatf("match latency %0d clocks", match_latency_max));
    if (length == 256) begin
      $display("FIGURE loop_cycles %0d", loop_cycles_max);
      $display("FIGURE match_latency_cycles %0d", match_latency_max);
    end else begin
      $display("loop period %0d to %0d clocks, match latency %0d clocks", loop_cycles_min, loop_cycles_max,
               match_latency_max);
    end
    $display("host worst engine access %0.1f ns over %0d accesses, bound %0.1f ns, block access %0.1f ns",
             worst_engine_latency_ns, engine_accesses, 8 * host_period_ns + 16 * timer_period_ns,
             worst_block_latency_ns);
  endtask

  task automatic test_workload();
    run_load(1, 256, 120, 0);
  endtask

  task automatic test_partial();
    run_load(0, 128, 120, 1);
  endtask

  task automatic test_idle();
    realtime until_ns;
    configure_pins(0, 32'h0000_FFFF, 32'h0000_0F00, 32'h0000_A5A5);
    configure_pins(1, 32'hFFFF_0000, 32'h00F0_0000, 32'h5A5A_0000);
    write_register(0, OFFSET_IRQ_ENABLE, 32'hF);
    write_register(1, OFFSET_IRQ_ENABLE, 32'hF);
    until_ns = $realtime + 440000.0;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    while ($realtime < until_ns) begin
      for (int e = 0; e < 2; e++) begin
        check_register(e, OFFSET_STATUS);
        check_register(e, OFFSET_FLAGS);
        host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
      end
      host_check(ADDRESS_RESET_STATUS);
      host_check(ADDRESS_BIST_STATUS);
      check_register($urandom % 2, OFFSET_CAPTURE_LEVEL);
    end
    $display("FIGURE load_end_ns %0d", longint'($realtime));
  endtask

  // PROGRAM: REGISTERS, INSTRUCTIONS, WORDS IN FLIGHT
  task automatic check_register_map();
    logic [31:0] value;
    int unmapped [12];
    for (int e = 0; e < 2; e++) begin
      for (int offset = 0; offset < 16; offset++)
        check_register(e, offset);
      check_register(e, 'h10);
      check_register(e, 'h7F);
      check_register(e, 'hFF);
      for (int offset = 0; offset < 16; offset++) begin
        if (offset == OFFSET_CTRL)
          write_register(e, offset, 32'hFFFF_FFFE);
        else if (offset != OFFSET_FLAGS)
          write_register(e, offset, 32'hFFFF_FFFF);
      end
      write_register(e, 'h20, 32'hFFFF_FFFF);
      for (int offset = 0; offset < 16; offset++)
        check_register(e, offset);
      check_register(e, 'h20);
      for (int offset = 0; offset < 16; offset++)
        if (offset != OFFSET_FLAGS)
          write_register(e, offset, ((offset * 32'h1357_9BDF) ^ 32'hA5C3_0F96) & ((offset == OFFSET_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF));
      for (int offset = 0; offset < 16; offset++)
        check_register(e, offset);
      for (int offset = 0; offset < 16; offset++)
        if (offset != OFFSET_FLAGS && offset != OFFSET_TIME)
          write_register(e, offset, 32'h0);
      write_register(e, OFFSET_TIME, 32'h0);
    end
    host_check(ADDRESS_ID);
    host_check(ADDRESS_HR_UNITS);
    host_check(ADDRESS_BIST_STATUS);
    host_check(ADDRESS_RESET_STATUS);
    host_write(ADDRESS_RESET_STATUS, 32'h1);
    host_check(ADDRESS_RESET_STATUS);
    host_write(ADDRESS_RESET_STATUS, 32'h2);
    host_check(ADDRESS_RESET_STATUS);
    host_write(ADDRESS_ID, 32'h0);
    host_write(ADDRESS_HR_UNITS, 32'h0);
    host_check(ADDRESS_ID);
    host_check(ADDRESS_HR_UNITS);
    unmapped = '{'hA02, 'hA7F, 'hA82, 'hAFF, 'hB00, 'hBFF, 'hC04, 'hC7F, 'hCFF, 'hD00, 'hE55, 'hFFF};
    foreach (unmapped[i]) begin
      host_write(12'(unmapped[i]), 32'hFFFF_FFFF);
      host_check(12'(unmapped[i]));
    end
    for (int e = 0; e < 2; e++) begin
      host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
      host_write(12'(ADDRESS_CAPTURE_STATUS + e * 'h80), 32'hFFFF_FFFF);
      host_write(12'(ADDRESS_CAPTURE_DATA + e * 'h80), 32'h1234_5678);
      pop(e, value);
      host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
    end
  endtask

  // Every opcode, both branches, reserved codes, START, TIME written while
  // running, and bench-driven edges for ANGLE and CAPTURE.
  task automatic instruction_program();
    int e;
    int capture_pin;
    int popped;
    e = 1;
    capture_pin = (hr_units < 32) ? 30 : 15;
    load_word(e, 0, word_p0(OPCODE_COUNT, 1, 5, 0), word_p1(3, ACTION_SET, 1, 0, 0, 0, 0, 1), 32'd0, 32'd2);
    load_word(e, 1, word_p0(OPCODE_ANGLE, 2, 2, 0), word_p1(8, ACTION_TOGGLE, 0, 0, 0, 0, EDGE_RISING, 0), 32'd0, 32'd2);
    load_word(e, 2, word_p0(OPCODE_CAPTURE, 3, 3, 0), word_p1(10, ACTION_NONE, 0, 0, 1, 0, EDGE_BOTH, 0), 32'h55, 32'h0);
    load_word(e, 3, word_p0(OPCODE_CAPTURE, 4, 4, 0), word_p1(capture_pin, ACTION_NONE, 0, 0, 1, 0, EDGE_FALLING, 0),
              32'h66, 32'h0);
    load_word(e, 4, word_p0(7, 5, 13, 0), word_p1(4, ACTION_SET, 1, 1, 1, 0, EDGE_BOTH, 1), 32'h1, 32'h0);
    load_word(e, 5, word_p0(OPCODE_COMPARE, 6, 6, 0), word_p1(5, ACTION_TOGGLE, 0, 1, 0, 0, 0, 1),
              {24'd3000, 8'd0}, {24'd1000, 8'd0});
    load_word(e, 6, word_p0(OPCODE_ADDMOVE, 7, 7, 7), word_p1(6, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), 32'd100, 32'd23);
    load_word(e, 7, word_p0(OPCODE_COUNT, 8, 8, 0), word_p1(0, ACTION_NONE, 0, 0, 0, 0, 0, 5), 32'd0, 32'd1000);
    load_word(e, 8, word_p0(OPCODE_ADDMOVE, 9, 9, 12), plain_p1(0), 32'd7, 32'd8);
    load_word(e, 9, nop_p0(9), word_p1(9, ACTION_SET, 1, 1, 1, 0, 0, 1), 32'h0, 32'h0);
    load_word(e, 10, word_p0(15, 11, 0, 0), word_p1(10, ACTION_TOGGLE, 1, 1, 1, 0, EDGE_BOTH, 1), 32'hFFFF_FFFF, 32'h0);
    load_word(e, 11, word_p0(OPCODE_COUNT, 12, 12, 0), word_p1(0, ACTION_NONE, 0, 0, 0, 0, 0, 'hFFFF),
              32'h0, 32'hFFFF_FFFF);
    load_word(e, 12, word_p0(OPCODE_COMPARE, 13, 13, 0), word_p1(7, ACTION_TOGGLE, 0, 0, 1, 0, 0, 0), 32'h0, 32'h0);
    load_word(e, 13, word_p0(OPCODE_COUNT, 0, 0, 0), word_p1(3, ACTION_CLEAR, 0, 0, 0, 1, 0, 1), 32'h0, 32'd3);
    configure_pins(e, 32'hFFFF_FFFF & ~(32'h1 << 8) & ~(32'h1 << 10) & ~(32'h1 << capture_pin), 32'h0, 32'h0);
    write_register(e, OFFSET_IRQ_ENABLE, 32'hF);
    write_register(e, OFFSET_DMA_ENABLE, 32'h2);
    write_register(e, OFFSET_FLAGS, 32'h1F);
    start_engine(e, 0, 0, 999);
    for (int loop = 0; loop < 10; loop++) begin
      wait_loop_start(e);
      stimulus_mode = 1;
      wait_idle(e);
      drain(e, 8, popped);
      check_register(e, OFFSET_FLAGS);
      check_register(e, OFFSET_LOOP_COUNT);
      write_register(e, OFFSET_FLAGS, 32'h1F);
      if (loop % 3 == 0)
        check_words(e, 0, 13);
      if (loop == 4)
        write_register(e, OFFSET_CTRL, {16'h0, 8'd2, 8'h01});
      if (loop == 6)
        write_register(e, OFFSET_TIME, 32'd50000);
    end
    stimulus_mode = 0;
    timer_cycles(20);
    halt_engine(e);
    wait_idle(e);
    check_words(e, 0, 13);
    drain(e, 16, popped);
  endtask

  // A COUNT at word 30 that branches to itself until D reaches 20, then a
  // COMPARE at 31 toggles pin 2. The number of executions shows at which
  // edge the host's D took effect.
  task automatic slide_program(int variant);
    load_nops(0, 0, 27, 0);
    if (variant == 0) begin
      load_nops(0, 28, 29, 0);
      load_word(0, 30, word_p0(OPCODE_COUNT, 30, 31, 0), word_p1(0, ACTION_NONE, 0, 0, 0, 0, 0, 1), 32'd0, 32'd20);
      load_word(0, 31, word_p0(OPCODE_COMPARE, 0, 0, 0), word_p1(2, ACTION_TOGGLE, 0, 0, 0, 1, 0, 0),
                {PAST, 8'h00}, 32'h0);
    end else begin
      load_word(0, 28, word_p0(OPCODE_ADDMOVE, 29, 29, variant == 1 ? 40 : 29), plain_p1(0), 32'd500, 32'd5);
      load_word(0, 29, word_p0(OPCODE_COUNT, 30, 30, 0), word_p1(0, ACTION_NONE, 0, 0, 0, 0, 0, 1),
                32'd0, 32'd100000);
      load_word(0, 30, word_p0(OPCODE_COMPARE, 0, 0, 0), word_p1(2, ACTION_TOGGLE, 0, 0, 0, 1, 0, 0),
                {PAST, 8'h00}, 32'h0);
      load_nops(0, 40, 40, 0);
    end
  endtask

  task automatic slide_trial(int variant, realtime delay_ns, output int outcome);
    logic [31:0] value;
    longint start_edge;
    int word;
    word = (variant == 0) ? 30 : 29;
    wait_loop_start(0);
    start_edge = model(0).loop_start_edge;
    #(delay_ns);
    host_write(program_address(0, 2, word), variant == 0 ? 32'd15 : 32'd9);
    wait_idle(0);
    timer_cycles(8);
    host_read(program_address(0, 2, word), value);
    if (variant == 0)
      outcome = (pin_change_edge[2] - start_edge - 64) / 2;
    else
      outcome = value;
    host_write(program_address(0, 2, word), 32'd0);
  endtask

  task automatic slide_tests();
    int outcome;
    int seen [int];
    realtime hit_ns;
    realtime delay_ns;
    string text;
    configure_pins(0, 32'h4, 32'h0, 32'h0);
    write_register(0, OFFSET_IRQ_ENABLE, 32'h8);
    slide_program(0);
    start_engine(0, 0, 0, 199);
    hit_ns = -1;
    delay_ns = 0;
    for (int trial = 0; trial < 40 && hit_ns < 0; trial++) begin
      slide_trial(0, delay_ns, outcome);
      seen[outcome] = 1;
      if (outcome >= 7 && outcome < 21)
        hit_ns = delay_ns;
      delay_ns += 2.3 * timer_period_ns;
    end
    if (hit_ns < 0) begin
      fail("the host write never met the self-branching COUNT");
      hit_ns = 0;
    end
    for (int trial = 0; trial < 22; trial++) begin
      delay_ns = hit_ns - 7.0 * timer_period_ns + trial * 0.61 * timer_period_ns;
      if (delay_ns < 0)
        continue;
      slide_trial(0, delay_ns, outcome);
      seen[outcome] = 1;
    end
    text = "";
    foreach (seen[n])
      text = {text, $sformatf(" %0d", n)};
    note($sformatf("self-branching COUNT executions seen:%s", text));
    for (int n = 6; n <= 8; n++)
      if (!seen.exists(n))
        fail($sformatf("host write never took effect at execution %0d of the COUNT", n - 6));

    halt_engine(0);
    wait_idle(0);
    for (int variant = 1; variant <= 2; variant++) begin
      seen.delete();
      slide_program(variant);
      write_register(0, OFFSET_CTRL, 32'h1);
      for (int trial = 0; trial < 36; trial++) begin
        delay_ns = hit_ns - 9.0 * timer_period_ns + trial * 0.31 * timer_period_ns;
        if (delay_ns < 0)
          delay_ns = 0;
        slide_trial(variant, delay_ns, outcome);
        seen[outcome] = 1;
      end
      text = "";
      foreach (seen[n])
        text = {text, $sformatf(" %0d", n)};
      note($sformatf("variant %0d COUNT results seen:%s", variant, text));
      if (!seen.exists(9) || !seen.exists(10))
        fail($sformatf("variant %0d did not see both outcomes of the write against the COUNT", variant));
      if (variant == 2 && !seen.exists(506))
        fail("ADDMOVE into the next word never ran ahead of the host write");
      halt_engine(0);
      wait_idle(0);
    end

    slide_program(0);
    write_register(0, OFFSET_CTRL, 32'h1);
    wait_loop_start(0);
    for (int i = 0; i < 14; i++)
      host_check(program_address(0, 2, 30));
    halt_engine(0);
    wait_idle(0);
  endtask

  task automatic overrun_test();
    load_word(1, 0, word_p0(OPCODE_COMPARE, 1, 1, 0), word_p1(0, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'h0}, 32'h0);
    load_nops(1, 1, 19, 1);
    configure_pins(1, 32'h1, 32'h0, 32'h0);
    write_register(1, OFFSET_FLAGS, 32'h1F);
    write_register(1, OFFSET_IRQ_ENABLE, 32'h2);
    start_engine(1, 0, 0, 29);
    wait_loops(1, 6);
    check_register(1, OFFSET_FLAGS);
    write_register(1, OFFSET_FLAGS, 32'h2);
    wait_loops(1, 3);
    check_register(1, OFFSET_FLAGS);
    check_register(1, OFFSET_STATUS);
    write_register(1, OFFSET_LOOP_PRESCALE, 32'd999);
    wait_loops(1, 2);
    write_register(1, OFFSET_FLAGS, 32'h1F);
    halt_engine(1);
    wait_idle(1);
    check_register(1, OFFSET_STATUS);
  endtask

  task automatic flag_race_test();
    load_word(0, 0, word_p0(OPCODE_COMPARE, 1, 1, 0), word_p1(2, ACTION_TOGGLE, 1, 1, 0, 0, 0, 0), {PAST, 8'h0}, 32'h0);
    load_nops(0, 1, 3, 1);
    write_register(0, OFFSET_IRQ_ENABLE, 32'h1);
    write_register(0, OFFSET_DMA_ENABLE, 32'h2);
    start_engine(0, 0, 0, 99);
    // The clear is started most of a loop ahead, so that after the crossing
    // the sweep lands across the next loop start. LOOP is set on a known
    // edge, so its collision with the clear is judged exactly.
    for (int trial = 0; trial < 30; trial++) begin
      wait_loop_start(0);
      #((78.0 + trial * 0.83) * timer_period_ns);
      write_register(0, OFFSET_FLAGS, 32'h19);
      check_register(0, OFFSET_FLAGS);
    end
    halt_engine(0);
    wait_idle(0);
    write_register(0, OFFSET_FLAGS, 32'h1F);
    write_register(0, OFFSET_IRQ_ENABLE, 32'h0);
    write_register(0, OFFSET_DMA_ENABLE, 32'h0);
  endtask

  // HALT AT EVERY PHASE
  // A loop every 40 clocks reads ADDMOVE toggling pin 9, COMPARE toggling
  // pin 10 after a delay that falls due on the read of word 4, two NOPs and
  // ADDMOVE toggling pin 11 with END. The last ADDMOVE adds 1 to its own D.
  // RUN is cleared at a sliding point of the loop, and TIME, LOOP_COUNT,
  // the reads of word 4 and the delay must all stop on one edge.
  localparam int HALT_TRIALS = 160;

  task automatic halt_sweep();
    int e;
    int broken;
    int covered;
    int halts;
    bit phases [40];
    logic [31:0] time_before;
    e = 1;
    broken = 0;
    halts = 0;
    load_word(e, 0, word_p0(OPCODE_ADDMOVE, 1, 1, 0), word_p1(9, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), 32'h0, 32'h0);
    load_word(e, 1, word_p0(OPCODE_COMPARE, 2, 2, 0), word_p1(10, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0),
              {PAST, 8'd2}, 32'h0);
    load_nops(e, 2, 3, 0);
    load_word(e, 4, word_p0(OPCODE_ADDMOVE, 0, 0, 4), word_p1(11, ACTION_TOGGLE, 0, 0, 0, 1, 0, 0), 32'h0, 32'h1);
    configure_pins(e, 32'h7 << 9, 32'h0, 32'h0);
    write_register(e, OFFSET_HR_PRESCALE, 32'd0);
    write_register(e, OFFSET_LOOP_PRESCALE, 32'd39);
    read_register(e, OFFSET_TIME, time_before);

    covered = 0;
    for (int trial = 0; trial < HALT_TRIALS && covered < 40; trial++) begin
      logic [31:0] time_after;
      logic [31:0] loops_before;
      logic [31:0] loops_after;
      logic [31:0] reads_before;
      logic [31:0] reads_after;
      logic [2:0]  pins_before;
      logic [2:0]  toggled;
      int          advanced;
      int          loops;
      int          reads;
      int          loops_expected;
      int          reads_expected;
      string       issues;

      pins_before = pin_out[32 * e + 9 +: 3];
      host_read(program_address(e, 2, 4), reads_before);
      read_register(e, OFFSET_LOOP_COUNT, loops_before);

      // Five host clocks span seven timer clocks, and a write lands on five
      // of them, so the RUN write takes each host clock of the five in turn
      // to let the halt meet every edge.
      host_cycles(trial % 5);
      write_register(e, OFFSET_CTRL, 32'h1);

      // Second loop as the reference
      for (int toggle = 0; toggle < 2; toggle++) begin
        logic level;
        int waited;
        level = pin_out[32 * e + 9];
        waited = 0;
        while (pin_out[32 * e + 9] === level && waited < 200) begin
          @(negedge clk_timer);
          waited++;
        end
        if (waited >= 200)
          fail($sformatf("halt %0d: pin 9 did not toggle within 200 clocks of RUN", trial));
      end

      #((trial / 5) * host_period_ns);
      write_register(e, OFFSET_CTRL, 32'h0);
      timer_cycles(30);
      read_register(e, OFFSET_TIME, time_after);
      read_register(e, OFFSET_LOOP_COUNT, loops_after);
      host_read(program_address(e, 2, 4), reads_after);
      toggled = pin_out[32 * e + 9 +: 3] ^ pins_before;

      // With TIME counting from the second edge after the RUN write, loop n
      // reads START where TIME has advanced by 1 for n = 1 and by
      // 40(n-1)+2 after that, and word 4 eight clocks later.
      advanced = int'(24'(time_after[23:0] - time_before[23:0]));
      loops = int'(16'(loops_after[15:0] - loops_before[15:0]));
      reads = int'(reads_after - reads_before);
      loops_expected = 1 + (advanced >= 2 ? (advanced - 2) / 40 : 0);
      reads_expected = (advanced >= 9 ? 1 : 0) + (advanced >= 10 ? (advanced - 10) / 40 : 0);
      if (!phases[advanced % 40])
        covered++;
      phases[advanced % 40] = 1;
      halts++;
      issues = "";
      if (loops > loops_expected)
        issues = {issues, $sformatf(", START read on an edge on which TIME had stopped (%0d loops for TIME +%0d)",
                                    loops, advanced)};
      if (loops < loops_expected)
        issues = {issues, $sformatf(", TIME counted on the edge of a START that was not read (%0d loops for TIME +%0d)",
                                    loops, advanced)};
      if (reads != reads_expected)
        issues = {issues, $sformatf(", word 4 read %0d times for TIME +%0d, expected %0d", reads, advanced,
                                    reads_expected)};
      if (toggled[1] != toggled[2])
        issues = {issues, $sformatf(", the delay due on the read of word 4 %s while word 4 %s",
                                    toggled[1] ? "applied" : "was dropped", toggled[2] ? "was read" : "was not")};
      if (toggled[0] != loops[0] || toggled[2] != reads[0])
        issues = {issues, $sformatf(", pins 9 and 11 toggled %b and %b for %0d loops and %0d reads of word 4",
                                    toggled[0], toggled[2], loops, reads)};
      if (issues != "") begin
        broken++;
        if (broken <= 4)
          fail($sformatf("halt %0d stopped the engine on more than one edge%s", trial, issues));
      end
      time_before = time_after;
    end

    note($sformatf("%0d halts met %0d of the 40 phases of the loop", halts, covered));
    if (broken > 0)
      fail($sformatf("%0d of %0d halts stopped the engine on more than one edge", broken, halts));
    if (covered < 40)
      fail($sformatf("the halts never met %0d of the 40 phases of the loop", 40 - covered));
  endtask

  // LOOP START UNDER HOST READS
  // A loop runs on every HR tick. Word 1 sets the pulse pin and word 2
  // clears it, each once TIME reaches its D, and both move D on by the pulse
  // period. The host reads the program memory back to back throughout, and
  // the pulse and the marker toggled by word 0 keep their clock counts.
  localparam int PULSE_PIN       = 6;
  localparam int PULSE_MARKER    = 7;
  localparam int PULSE_FIRST     = 4;    // HR ticks
  localparam int PULSE_WIDTH     = 3;
  localparam int PULSE_PERIOD    = 7;
  localparam int PULSE_ON_DELAY  = 1;    // timer clocks
  localparam int PULSE_OFF_DELAY = 5;
  localparam int PULSES          = 5;

  task automatic start_sweep();
    int e;
    e = 0;
    configure_pins(e, 32'h1 << PULSE_PIN | 32'h1 << PULSE_MARKER, 32'h0, 32'h0);
    for (int hr = 9; hr <= 12; hr++) begin
      bit     reading;
      longint rises [$];
      longint falls [$];
      longint marks [$];
      int     high_expected;
      int     period_expected;
      int     wrong;
      longint example;

      load_word(e, 0, word_p0(OPCODE_ADDMOVE, 1, 1, 0), word_p1(PULSE_MARKER, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0),
                32'h0, 32'h0);
      load_word(e, 1, word_p0(OPCODE_COMPARE, 2, 2, 0), word_p1(PULSE_PIN, ACTION_SET, 0, 0, 0, 0, 0, 1),
                {24'(PULSE_FIRST), 8'(PULSE_ON_DELAY)}, {24'(PULSE_PERIOD), 8'h00});
      load_word(e, 2, word_p0(OPCODE_COMPARE, 0, 0, 0), word_p1(PULSE_PIN, ACTION_CLEAR, 0, 0, 0, 1, 0, 1),
                {24'(PULSE_FIRST + PULSE_WIDTH), 8'(PULSE_OFF_DELAY)}, {24'(PULSE_PERIOD), 8'h00});
      write_register(e, OFFSET_TIME, 32'h0);
      write_register(e, OFFSET_HR_PRESCALE, hr);
      write_register(e, OFFSET_LOOP_PRESCALE, 32'h0);

      reading = 1;
      fork
        while (reading)
          host_check(program_address(e, $urandom % 4, $urandom % 3));
        begin
          logic pulse;
          logic marker;
          int   waited;
          write_register(e, OFFSET_CTRL, 32'h1);
          pulse = pin_out[32 * e + PULSE_PIN];
          marker = pin_out[32 * e + PULSE_MARKER];
          waited = 0;
          while (falls.size() < PULSES && waited < (PULSE_FIRST + (PULSES + 1) * PULSE_PERIOD) * (hr + 1)) begin
            @(negedge clk_timer);
            waited++;
            if (pin_out[32 * e + PULSE_PIN] !== pulse) begin
              pulse = pin_out[32 * e + PULSE_PIN];
              if (pulse === 1'b1)
                rises.push_back(timer_edge);
              else
                falls.push_back(timer_edge);
            end
            if (pin_out[32 * e + PULSE_MARKER] !== marker) begin
              marker = pin_out[32 * e + PULSE_MARKER];
              marks.push_back(timer_edge);
            end
          end
          reading = 0;
        end
      join
      write_register(e, OFFSET_CTRL, 32'h0);
      timer_cycles(30);
      check_register(e, OFFSET_TIME);

      // The clear is read two clocks after the set in its own loop.
      high_expected = PULSE_WIDTH * (hr + 1) + 2 + PULSE_OFF_DELAY - PULSE_ON_DELAY;
      period_expected = PULSE_PERIOD * (hr + 1);
      if (rises.size() != PULSES || falls.size() != PULSES)
        fail($sformatf("HR_PRESCALE %0d: pin %0d rose %0d and fell %0d times, expected %0d pulses", hr, PULSE_PIN,
                       rises.size(), falls.size(), PULSES));
      wrong = 0;
      for (int i = 0; i < falls.size() && i < rises.size(); i++)
        if (falls[i] - rises[i] != high_expected) begin
          if (wrong == 0)
            example = falls[i] - rises[i];
          wrong++;
        end
      if (wrong > 0)
        fail($sformatf("HR_PRESCALE %0d with host program reads: pin %0d high for %0d clocks in %0d of %0d pulses, expected %0d",
                       hr, PULSE_PIN, example, wrong, falls.size(), high_expected));
      wrong = 0;
      for (int i = 1; i < rises.size(); i++)
        if (rises[i] - rises[i - 1] != period_expected) begin
          if (wrong == 0)
            example = rises[i] - rises[i - 1];
          wrong++;
        end
      if (wrong > 0)
        fail($sformatf("HR_PRESCALE %0d with host program reads: pin %0d period %0d clocks in %0d of %0d periods, expected %0d",
                       hr, PULSE_PIN, example, wrong, rises.size() - 1, period_expected));

      // The first loop follows the RUN write, not a tick.
      wrong = 0;
      for (int i = 2; i < marks.size(); i++)
        if (marks[i] - marks[i - 1] != hr + 1) begin
          if (wrong == 0)
            example = marks[i] - marks[i - 1];
          wrong++;
        end
      if (marks.size() < 3)
        fail($sformatf("HR_PRESCALE %0d: marker pin %0d toggled only %0d times", hr, PULSE_MARKER, marks.size()));
      if (wrong > 0)
        fail($sformatf("HR_PRESCALE %0d with host program reads: marker pin %0d toggled %0d clocks after the previous loop in %0d of %0d loops, expected %0d",
                       hr, PULSE_MARKER, example, wrong, marks.size() - 2, hr + 1));
    end
  endtask

  task automatic test_program();
    check_register_map();
    instruction_program();
    slide_tests();
    overrun_test();
    flag_race_test();
    halt_sweep();
    start_sweep();
  endtask

  // CAPTURE BUFFERS
  task automatic test_capture();
    logic [31:0] value;
    int popped;
    for (int e = 0; e < 2; e++) begin
      load_pusher(e);
      configure_pins(e, 32'h1, 32'h0, 32'h0);
      write_register(e, OFFSET_IRQ_ENABLE, 32'h8);
      start_engine(e, 0, 0, 799);
    end
    timer_cycles(4000);
    for (int round = 0; round < 4; round++)
      for (int e = 0; e < 2; e++) begin
        int options;
        options = (round % 2 == 0) ? (HOLD_STALE | KEEP_REQUEST) : KEEP_REQUEST;
        for (int i = 0; i < 40; i++)
          pop(e, value, (i == 39) ? (options & ~KEEP_REQUEST) : options);
        host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
        check_register(e, OFFSET_CAPTURE_LEVEL);
        for (int i = 0; i < 6; i++) begin
          pop(e, value, HOLD_STALE);
          host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
        end
      end
    for (int e = 0; e < 2; e++)
      halt_engine(e);
    for (int e = 0; e < 2; e++) begin
      wait_idle(e);
      drain(e, 300, popped);
      host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
    end

    write_register(0, OFFSET_THRESHOLD, 32'd100);
    write_register(0, OFFSET_DMA_ENABLE, 32'h1);
    write_register(0, OFFSET_LOOP_PRESCALE, 32'd199);
    write_register(0, OFFSET_CTRL, 32'h1);
    while (tracking[0] && model(0).level_nominal < 150)
      timer_cycles(50);
    halt_engine(0);
    wait_idle(0);
    timer_cycles(20);
    check_register(0, OFFSET_CAPTURE_LEVEL);
    for (int i = 0; i < 170; i++) begin
      pop(0, value, HOLD_STALE);
      if (i % 16 == 0) begin
        check_register(0, OFFSET_CAPTURE_LEVEL);
        host_check(ADDRESS_CAPTURE_STATUS);
      end
      if (i > 155)
        timer_cycles(12);
    end
    host_check(ADDRESS_CAPTURE_STATUS);
    write_register(0, OFFSET_DMA_ENABLE, 32'h0);

    write_register(1, OFFSET_THRESHOLD, 32'd0);
    write_register(1, OFFSET_LOOP_PRESCALE, 32'd199);
    write_register(1, OFFSET_FLAGS, 32'h1F);
    write_register(1, OFFSET_IRQ_ENABLE, 32'hC);
    write_register(1, OFFSET_CTRL, 32'h1);
    begin
      longint first;
      first = model(1).loop_starts;
      while (tracking[1] && model(1).loop_starts < first + 20)
        timer_cycles(100);
    end
    halt_engine(1);
    wait_idle(1);
    host_check(ADDRESS_CAPTURE_STATUS + 12'h80);
    check_register(1, OFFSET_FLAGS);
    check_register(1, OFFSET_CAPTURE_LEVEL);
    drain(1, 300, popped);
    if (popped != CAPTURE_DEPTH)
      fail($sformatf("capture buffer 1 gave %0d entries after an overflow", popped));
    host_check(ADDRESS_CAPTURE_STATUS + 12'h80);
    write_register(1, OFFSET_FLAGS, 32'h1F);
    check_register(1, OFFSET_FLAGS);

    capture_burst(0);
  endtask

  // PUSH BURST
  // Every word of the loop pushes, so the write side stays active for the
  // whole burst. The host side must see the level rise while the pushes run,
  // not only after they stop.
  localparam int BURST_WORDS = 240;
  localparam int BURST_READS = 8;

  task automatic load_burst(int e);
    for (int w = 0; w < BURST_WORDS; w++)
      load_word(e, w, word_p0(OPCODE_COMPARE, w + 1, w + 1, 0),
                word_p1(0, ACTION_NONE, 0, 0, 1, w == BURST_WORDS - 1, 0, 1),
                {PAST + 24'(w * 'h10) + 24'(e * 'h8), 8'h00}, 32'h0000_0100);
  endtask

  function automatic void judge_burst_level(int e, int level, int previous, realtime sample_ns, realtime ack_ns,
                                            realtime burst_ns);
    engine_model survivors [$];
    int low;
    int high;
    int lowest;
    int highest;
    if (level <= previous)
      fail($sformatf("capture buffer %0d level %0d at %0.1f ns into a push burst, not above %0d",
                     e, level, sample_ns - burst_ns, previous));
    if (!tracking[e])
      return;
    lowest = CAPTURE_DEPTH;
    highest = 0;
    foreach (hypotheses[e][i]) begin
      hypotheses[e][i].host_level_range(sample_ns, ack_ns, low, high);
      if (low < lowest)
        lowest = low;
      if (high > highest)
        highest = high;
      if (level >= low && level <= high)
        survivors.push_back(hypotheses[e][i]);
    end
    if (survivors.size() == 0) begin
      fail($sformatf("capture buffer %0d level %0d at %0.1f ns into a push burst, expected %0d to %0d",
                     e, level, sample_ns - burst_ns, lowest, highest));
      return;
    end
    hypotheses[e] = survivors;
  endfunction

  task automatic capture_burst(int e);
    logic [31:0] value;
    longint starts;
    realtime burst_ns;
    int previous;
    int popped;
    string levels;

    drain(e, 300, popped);
    load_burst(e);
    host_read(12'(ADDRESS_CAPTURE_STATUS + e * 'h80), value);
    previous = value[8:0];

    starts = model(e).loop_starts;
    start_engine(e, 0, 0, 1999);
    while (tracking[e] && model(e).loop_starts == starts)
      @(negedge clk_timer);
    burst_ns = model(e).loop_start_ns;

    // Status reads during the pushes
    // Each window is taken from the time of the request, which is no later
    // than the edge that samples it, so the window can only be wider.
    levels = "";
    for (int i = 0; i < BURST_READS; i++) begin
      realtime sample_ns;
      timer_cycles(40);
      sample_ns = $realtime;
      host_read(12'(ADDRESS_CAPTURE_STATUS + e * 'h80), value, NO_CHECK);
      judge_burst_level(e, value[8:0], previous, sample_ns, last_ack_ns, burst_ns);
      previous = value[8:0];
      levels = {levels, i == 0 ? "" : ",", $sformatf(" %0d at %0.0f ns", previous, sample_ns - burst_ns)};
    end
    note($sformatf("capture buffer %0d levels during a %0d-push burst:%s", e, BURST_WORDS, levels));

    halt_engine(e);
    wait_idle(e);
    drain(e, 300, popped);
    if (popped != BURST_WORDS)
      fail($sformatf("capture buffer %0d gave %0d entries after a %0d-push burst", e, popped, BURST_WORDS));
  endtask

  // PINS
  int sweep_offset = 0;                 // stimulus edge against each capture's read

  function automatic void pins_stimulus();
    int capture_pin;
    capture_pin = (hr_units < 32) ? 31 : 15;
    case (stimulus_mode)
      1: begin
        if ($urandom % 300 == 0) stimulus[32 + 8] = ~stimulus[32 + 8];
        if ($urandom % 170 == 0) stimulus[32 + 10] = ~stimulus[32 + 10];
        if ($urandom % 410 == 0) stimulus[32 + ((hr_units < 32) ? 30 : 15)] = ~stimulus[32 + ((hr_units < 32) ? 30 : 15)];
      end
      2: begin
        longint start;
        start = tracking[0] ? model(0).loop_start_edge : -1;
        if (start >= 0 && timer_edge == start + 22)
          stimulus[11] = ~stimulus[11];
        else if ($urandom % 97 == 0)
          stimulus[11] = ~stimulus[11];
        if ($urandom % 61 == 0) stimulus[12] = ~stimulus[12];
        if ($urandom % 83 == 0) stimulus[14] = ~stimulus[14];
        if (capture_pin != 15 && $urandom % 73 == 0) stimulus[capture_pin] = ~stimulus[capture_pin];
        if (start >= 0 && timer_edge == start + 2 * 14 && capture_pin != 15)
          stimulus[capture_pin] = ~stimulus[capture_pin];
      end
      3: begin
        for (int e = 0; e < 2; e++) begin
          longint start;
          start = tracking[e] ? model(e).loop_start_edge : -1;
          for (int p = 0; p < 32; p++)
            if ((start >= 0 && timer_edge == start + 2 * (32 + p) + sweep_offset) || $urandom % 53 == 0)
              stimulus[32 * e + p] = ~stimulus[32 * e + p];
        end
      end
      default: ;
    endcase
  endfunction

  realtime     frozen_from_ns = -1;
  bit          frozen_taken = 0;
  logic [63:0] frozen_out;
  logic [63:0] frozen_oe;

  always @(negedge clk_timer) begin
    if (frozen_from_ns >= 0 && $realtime > frozen_from_ns) begin
      if (!frozen_taken) begin
        frozen_out = pin_out;
        frozen_oe = pin_oe;
        frozen_taken = 1;
      end else if (pin_out !== frozen_out || pin_oe !== frozen_oe) begin
        fail($sformatf("pins changed while BIST holds the engines: %016h %016h", pin_out, pin_oe));
        frozen_out = pin_out;
        frozen_oe = pin_oe;
      end
    end else begin
      frozen_taken = 0;
    end
    for (int p = 0; p < 64; p++)
      if (pin_out[p] !== pin_out_previous[p] || pin_oe[p] !== pin_oe_previous[p])
        pin_change_edge[p] = timer_edge;
    pin_out_previous = pin_out;
    pin_oe_previous = pin_oe;
  end

  task automatic load_pin_program();
    int other;
    other = (hr_units < 32) ? 31 : 15;
    load_word(0, 0, word_p0(OPCODE_COMPARE, 1, 1, 0), word_p1(0, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd0}, 32'h0);
    load_word(0, 1, word_p0(OPCODE_COMPARE, 2, 2, 0), word_p1(1, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd1}, 32'h0);
    load_word(0, 2, word_p0(OPCODE_COMPARE, 3, 3, 0), word_p1(2, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd2}, 32'h0);
    load_word(0, 3, word_p0(OPCODE_COMPARE, 4, 4, 0), word_p1(3, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd7}, 32'h0);
    load_word(0, 4, word_p0(OPCODE_COMPARE, 5, 5, 0), word_p1(4, ACTION_SET, 0, 0, 0, 0, 0, 0), {PAST, 8'd31}, 32'h0);
    load_word(0, 5, word_p0(OPCODE_COMPARE, 6, 6, 0), word_p1(4, ACTION_CLEAR, 0, 0, 0, 0, 0, 0), {PAST, 8'd100}, 32'h0);
    load_word(0, 6, word_p0(OPCODE_COMPARE, 7, 7, 0), word_p1(5, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd255}, 32'h0);
    load_word(0, 7, word_p0(OPCODE_COMPARE, 8, 8, 0), word_p1(other == 31 ? 30 : 6, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0),
              {PAST, 8'd50}, 32'h0);
    load_word(0, 8, word_p0(OPCODE_COMPARE, 9, 9, 0), word_p1(9, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd200}, 32'h0);
    load_word(0, 9, word_p0(OPCODE_COMPARE, 10, 10, 0), word_p1(9, ACTION_SET, 0, 0, 0, 0, 0, 0), {PAST, 8'd5}, 32'h0);
    load_word(0, 10, word_p0(OPCODE_COMPARE, 11, 11, 0), word_p1(10, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'd250}, 32'h0);
    load_word(0, 11, word_p0(OPCODE_CAPTURE, 12, 12, 0), word_p1(11, ACTION_NONE, 0, 0, 1, 0, EDGE_BOTH, 0), 32'h11, 32'h0);
    load_word(0, 12, word_p0(OPCODE_COMPARE, 13, 13, 0), word_p1(13, ACTION_SET, 0, 0, 0, 0, 0, 0), {PAST, 8'd0}, 32'h0);
    load_word(0, 13, word_p0(OPCODE_CAPTURE, 14, 14, 0), word_p1(12, ACTION_NONE, 0, 0, 1, 0, EDGE_RISING, 0), 32'h12, 32'h0);
    if (other == 31)
      load_word(0, 14, word_p0(OPCODE_CAPTURE, 15, 15, 0), word_p1(31, ACTION_NONE, 0, 0, 1, 0, EDGE_BOTH, 0), 32'h31, 32'h0);
    else
      load_nops(0, 14, 14, 0);
    load_word(0, 15, word_p0(OPCODE_ANGLE, 16, 16, 0), word_p1(14, ACTION_TOGGLE, 0, 0, 0, 0, EDGE_FALLING, 0), 32'h0, 32'd3);
    for (int w = 16; w < 20; w++)
      load_word(0, w, word_p0(OPCODE_COMPARE, w + 1, w + 1, 0), word_p1(w, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0),
                {PAST, 8'(w - 16)}, 32'h0);
    load_nops(0, 20, 20, 1);
  endtask

  // ONE-DIRECTION CAPTURES
  // A CAPTURE of falling edges only, then one of rising edges only, runs
  // every 20 clocks on a pin whose input rises and falls six times, at
  // least 60 clocks apart. The other direction's flag stays set from its
  // first edge on, and the stamps must still lie as far apart as the edges
  // that they capture. Pin 8 toggles in every loop 16 clocks before the
  // CAPTURE clears its flag, and each captured edge sets the flag from two
  // edges before that clear to three edges after it. A last pair of
  // captured edges, with an edge of the other direction between them, sets
  // the flag six edges before a clear and again on the clearing edge, where
  // the flag is still set from the first and the second stamp must load.
  localparam int STAMP_EDGES = 6;
  localparam int STAMP_CAPTURES = STAMP_EDGES + 2;

  task automatic stamp_directions();
    int e;
    int directions [2] = '{EDGE_FALLING, EDGE_RISING};
    e = 1;
    for (int select = 0; select < 2; select++) begin
      int          pin;
      bit          rising;
      string       name;
      longint      edges [$];
      logic [31:0] stamps [$];
      realtime     sampled [$];
      realtime     acked [$];
      pin = hr_units - 1 - select;
      rising = directions[select] == EDGE_RISING;
      name = rising ? "rising" : "falling";
      load_word(e, 0, word_p0(OPCODE_COMPARE, 1, 1, 0), word_p1(8, ACTION_TOGGLE, 0, 0, 0, 0, 0, 0), {PAST, 8'h00},
                32'h0);
      load_word(e, 1, word_p0(OPCODE_CAPTURE, 0, 0, 0), word_p1(pin, ACTION_NONE, 0, 0, 1, 1, directions[select], 0),
                32'h0, 32'h0);
      configure_pins(e, 32'h1 << 8, 32'h0, 32'h0);
      start_engine(e, 0, 0, 19);
      timer_cycles(40);

      // A level applied after edge E sets the flag and loads the stamp at E+2.
      for (int n = 0; n < 2 * STAMP_EDGES; n++) begin
        bit captured;
        captured = (stimulus[32 * e + pin] == 1'b0) == rising;
        timer_cycles(60);
        if (captured) begin
          logic marker;
          marker = pin_out[32 * e + 8];
          while (pin_out[32 * e + 8] === marker)
            @(negedge clk_timer);
          repeat (18 + n / 2 - 2)
            @(posedge clk_timer);
        end else begin
          @(posedge clk_timer);
        end
        #1.0;
        stimulus[32 * e + pin] = ~stimulus[32 * e + pin];
        if (captured)
          edges.push_back(timer_edge);
      end

      // Same-direction pair
      if ((stimulus[32 * e + pin] == 1'b0) != rising) begin
        timer_cycles(60);
        @(posedge clk_timer);
        #1.0;
        stimulus[32 * e + pin] = ~stimulus[32 * e + pin];
      end
      timer_cycles(60);
      begin
        logic marker;
        marker = pin_out[32 * e + 8];
        while (pin_out[32 * e + 8] === marker)
          @(negedge clk_timer);
      end
      repeat (12)
        @(posedge clk_timer);
      for (int step = 0; step < 3; step++) begin
        if (step > 0)
          repeat (3)
            @(posedge clk_timer);
        #1.0;
        stimulus[32 * e + pin] = ~stimulus[32 * e + pin];
        if (step != 1)
          edges.push_back(timer_edge);
      end
      timer_cycles(60);
      write_register(e, OFFSET_CTRL, 32'h0);
      timer_cycles(20);
      check_register(e, OFFSET_TIME);

      // The pops are judged by the model after the spacing check.
      for (int n = 0; n <= STAMP_CAPTURES; n++) begin
        logic [31:0] value;
        sampled.push_back($realtime);
        pop(e, value, NO_CHECK);
        acked.push_back(last_ack_ns);
        stamps.push_back(value);
      end
      if (stamps[STAMP_CAPTURES - 1] === 32'h0 || stamps[STAMP_CAPTURES] !== 32'h0)
        fail($sformatf("%s-edge CAPTURE on pin %0d did not push one stamp for each of %0d edges", name, pin,
                       STAMP_CAPTURES));
      for (int n = 1; n < STAMP_CAPTURES; n++) begin
        int apart;
        apart = int'(24'(stamps[n][31:8] - stamps[n - 1][31:8]));
        if (apart != edges[n] - edges[n - 1] || stamps[n][7:0] !== 8'h00)
          fail($sformatf("%s-edge CAPTURE on pin %0d: stamp %0d is %08h, %0d clocks after stamp %0d, but the edges were %0d clocks apart",
                         name, pin, n, stamps[n], apart, n - 1, edges[n] - edges[n - 1]));
      end
      foreach (stamps[n])
        judge_pop(e, stamps[n], sampled[n], acked[n]);
    end
  endtask

  task automatic test_pins();
    int popped;
    int outcome [int];
    stamp_directions();
    load_pin_program();
    write_register(0, OFFSET_IRQ_ENABLE, 32'h8);
    configure_pins(0, ~(32'h1 << 11 | 32'h1 << 12 | 32'h1 << 14 | 32'h1 << 31 | 32'h3 << 18), 32'h000F_0000, 32'h0);
    start_engine(0, 0, 0, 699);
    for (int loop = 0; loop < 6; loop++) begin
      wait_loop_start(0);
      stimulus_mode = 2;
      timer_cycles(60);
      check_register(0, OFFSET_PIN_IN);
      check_register(0, OFFSET_PIN_OUT);
      drain(0, 8, popped);
    end
    stimulus_mode = 0;
    timer_cycles(20);
    halt_engine(0);
    timer_cycles(400);
    check_register(0, OFFSET_PIN_OUT);
    drain(0, 16, popped);

    write_register(0, OFFSET_HR_PRESCALE, 32'd3);
    write_register(0, OFFSET_LOOP_PRESCALE, 32'd174);
    write_register(0, OFFSET_CTRL, 32'h1);
    for (int loop = 0; loop < 5; loop++) begin
      wait_loop_start(0);
      stimulus_mode = 2;
      timer_cycles(100);
      drain(0, 8, popped);
    end
    stimulus_mode = 0;
    timer_cycles(20);
    halt_engine(0);
    timer_cycles(300);
    drain(0, 16, popped);

    write_register(0, OFFSET_HR_PRESCALE, 32'd0);
    write_register(0, OFFSET_LOOP_PRESCALE, 32'd299);
    write_register(0, OFFSET_CTRL, 32'h1);
    for (int trial = 0; trial < 32; trial++) begin
      logic [31:0] state;
      wait_loop_start(0);
      #(2.0 + trial * 0.71 * timer_period_ns);
      state = model(0).pin_state;
      write_register(0, OFFSET_PIN_OUT, state & ~(32'h1 << 13));
      timer_cycles(30);
      outcome[int'(pin_out[13])] = 1;
    end
    if (!outcome.exists(0) || !outcome.exists(1))
      fail("PIN_OUT writes never landed on both sides of the action on pin 13");
    halt_engine(0);
    wait_idle(0);
    stimulus[31:0] = 32'h0F0F_5AA5;
    stimulus[63:32] = 32'hC3C3_1234;
    load_nops(1, 0, 0, 1);
    write_register(1, OFFSET_PIN_DIR, 32'hFF);
    write_register(0, OFFSET_CTRL, 32'h1);
    write_register(1, OFFSET_LOOP_PRESCALE, 32'd999);
    write_register(1, OFFSET_CTRL, 32'h1);
    timer_cycles(20);
    check_register(0, OFFSET_PIN_IN);
    check_register(1, OFFSET_PIN_IN);
    halt_engine(0);
    halt_engine(1);
    pin_sweep();
  endtask

  // PIN SWEEP
  // Every COMPARE adds an odd step to its own delay on each match, so the
  // delay counter of each pin runs through many values.
  task automatic load_sweep(int e);
    int delays [9] = '{1, 2, 4, 8, 16, 32, 64, 128, 255};
    for (int p = 0; p < 32; p++) begin
      logic [7:0] step;
      step = 8'(37 + 22 * p + 6 * e) | 8'h01;
      load_word(e, p, word_p0(OPCODE_COMPARE, p + 1, p + 1, 0), word_p1(p, ACTION_TOGGLE, 0, 0, 0, 0, 0, 1),
                {PAST, 8'(delays[(p + 4 * e) % 9])}, {24'h0, step});
      load_word(e, 32 + p, word_p0(OPCODE_CAPTURE, 33 + p, 33 + p, 0),
                word_p1(p, ACTION_NONE, 0, 0, 1, p == 31, EDGE_BOTH, 0), 32'(e * 'h100 + p), 32'h0);
    end
  endtask

  // The halt comes after the last delay, because a halt drops the delays
  // still pending two edges after the CTRL write.
  task automatic wait_delays(int e);
    int waited;
    waited = 0;
    while (tracking[e] && waited < 2000) begin
      bit pending;
      pending = 0;
      foreach (hypotheses[e][i])
        if (hypotheses[e][i].any_delay_pending())
          pending = 1;
      if (!pending)
        break;
      @(negedge clk_timer);
      waited++;
    end
  endtask

  task automatic drain_all(int e);
    logic [31:0] value;
    int popped;
    popped = 0;
    timer_cycles(8);
    while (tracking[e] && model(e).fifo.size() > 0 && popped < 300) begin
      pop(e, value);
      popped++;
    end
  endtask

  // Input edges while an engine is halted leave its flags and stamps
  // unspecified, so a timer reset with the inputs low starts the sweep, and
  // the inputs change only while the engines run.
  task automatic pin_sweep();
    int edges [3] = '{EDGE_RISING, EDGE_FALLING, EDGE_BOTH};
    for (int e = 0; e < 2; e++)
      wait_idle(e);
    stimulus = '0;
    loopback = '0;
    timer_cycles(4);
    #1.0;
    timer_reset_pulse(40.0);
    settle_reset_status();
    for (int e = 0; e < 2; e++) begin
      load_sweep(e);
      configure_pins(e, 32'hFFFF_FFFF, 32'h0F00_00F0, 32'h0);
      write_register(e, OFFSET_HR_PRESCALE, e == 0 ? 0 : 2);
      write_register(e, OFFSET_LOOP_PRESCALE, e == 0 ? 599 : 199);
      pull_up[32 * e +: 32] = 32'h0F00_00F0;
    end
    for (int phase = 0; phase < 6; phase++) begin
      bit looped;
      looped = phase < 3;
      // Edge selection of each capture
      for (int e = 0; e < 2; e++)
        for (int p = 0; p < 32; p++) begin
          image[e][1][32 + p] = word_p1(p, ACTION_NONE, 0, 0, 1, p == 31, edges[(p + phase + e) % 3], 0);
          host_write(program_address(e, 1, 32 + p), image[e][1][32 + p]);
        end
      for (int e = 0; e < 2; e++)
        write_register(e, OFFSET_CTRL, 32'h1);
      // Loopback, then random edges
      stimulus = pin_in;
      loopback = looped ? '1 : '0;
      stimulus_mode = looped ? 0 : 3;
      for (int loop = 0; loop < 4; loop++) begin
        sweep_offset = (phase * 4 + loop) % 8 - 3;
        wait_loop_start(0);
      end
      wait_loop_start(1);
      stimulus_mode = 0;
      for (int e = 0; e < 2; e++) begin
        wait_delays(e);
        halt_engine(e);
      end
      for (int e = 0; e < 2; e++) begin
        wait_idle(e);
        drain_all(e);
      end
    end
  endtask

  // RESETS
  task automatic restart_traffic();
    for (int e = 0; e < 2; e++) begin
      if (!model(e).memory_known[2][0] || !model(e).memory_known[3][12])
        load_traffic(e);
      configure_pins(e, 32'hFFFF_FFFF, 32'h0, 32'h0);
      write_register(e, OFFSET_IRQ_ENABLE, 32'h8);
      start_engine(e, 0, 0, 99);
    end
  endtask

  task automatic background_traffic(realtime duration_ns);
    realtime until_ns;
    logic [31:0] value;
    until_ns = $realtime + duration_ns;
    while ($realtime < until_ns) begin
      int e;
      e = $urandom % 2;
      case ($urandom % 4)
        0: pop(e, value, MAY_BLOCK);
        1: host_read(program_address(e, $urandom % 4, $urandom % 13), value, MAY_BLOCK);
        2: read_register(e, OFFSET_FLAGS, value, MAY_BLOCK);
        default: host_read(12'(ADDRESS_CAPTURE_STATUS + e * 'h80), value, MAY_BLOCK);
      endcase
    end
  endtask

  task automatic after_timer_reset();
    int popped;
    settle_reset_status();
    for (int e = 0; e < 2; e++) begin
      check_register(e, OFFSET_CTRL);
      check_register(e, OFFSET_FLAGS);
      check_register(e, OFFSET_PIN_DIR);
      check_words(e, 0, 12);
      drain(e, 4, popped);
    end
    host_check(ADDRESS_RESET_STATUS);
    host_write(ADDRESS_RESET_STATUS, 32'h2);
    host_check(ADDRESS_RESET_STATUS);
  endtask

  // HOST RESET DURING A DRAIN
  // The engine is halted before the reset, so only the host side moves the
  // pointers. One pusher loop gives 16 entries, well over the threshold.
  localparam int DRAIN_THRESHOLD = 4;
  localparam int DRAIN_OFFSETS   = 8;

  task automatic push_one_loop(int e);
    longint starts;
    starts = model(e).loop_starts;
    start_engine(e, 0, 0, 999);
    while (tracking[e] && model(e).loop_starts == starts)
      @(negedge clk_timer);

    // The fixed wait lets the loop finish even where the model has lost the
    // engine, so the checks below still hold 16 entries.
    timer_cycles(60);
    halt_engine(e);
    wait_idle(e);
    timer_cycles(8);
  endtask

  task automatic check_empty_status(int e, string when);
    logic [31:0] value;
    host_read(12'(ADDRESS_CAPTURE_STATUS + e * 'h80), value);
    if (value[8:0] !== 9'd0 || value[16] !== 1'b1)
      fail($sformatf("capture buffer %0d STATUS reads %08h %s, expected level 0 and EMPTY", e, value, when));
  endtask

  task automatic reset_during_drain(int e, int offset);
    logic [31:0] value;
    logic [31:0] pushed [$];
    realtime drain_ns;
    string when;
    when = $sformatf("after a host reset %0d host cycles into a drain", offset);

    // Partly full, over the threshold
    push_one_loop(e);
    host_read(12'(ADDRESS_CAPTURE_STATUS + e * 'h80), value);
    if (value[8:0] <= DRAIN_THRESHOLD || dma_req[2*e] !== 1'b1)
      fail($sformatf("capture buffer %0d level %0d with dma_req[%0d] %b before the host reset", e, value[8:0],
                     2 * e, dma_req[2*e]));
    for (int i = 0; i < 3; i++)
      pop(e, value);

    // Reset in the drain
    // The offset steps by 1.13 host cycles, so the resets fall into every
    // cycle of the first pop and the start of the next, each at another
    // phase of the cycle.
    drain_ns = $realtime;
    fork
      for (int i = 0; i < 4 && host_reset_assert_ns < drain_ns; i++)
        pop(e, value, MAY_BLOCK);
      begin
        #(offset * 1.13 * host_period_ns);
        host_reset_pulse(40.0);
      end
    join

    // First status read
    check_empty_status(e, when);

    // Level request
    while ($realtime <= model(e).dma_level_free_ns)
      @(negedge clk_timer);
    if (dma_req[2*e] !== 1'b0)
      fail($sformatf("dma_req[%0d] high %0.1f ns after the release of a host reset %0d host cycles into a drain",
                     2 * e, $realtime - host_reset_release_ns, offset));

    // Pop of the empty buffer
    pop(e, value);
    if (value !== 32'h0)
      fail($sformatf("capture buffer %0d pop returned %08h %s, expected 0", e, value, when));
    check_empty_status(e, {when, " and a pop"});
    read_register(e, OFFSET_CAPTURE_LEVEL, value);
    if (value !== 32'h0)
      fail($sformatf("capture buffer %0d CAPTURE_LEVEL reads %0d %s and a pop", e, value, when));

    // New entries in push order
    // Each pusher word pushes the P2 value that it writes back, so the
    // program memory gives the entries that the loop pushed.
    push_one_loop(e);
    for (int w = 0; w < 16; w++) begin
      host_read(program_address(e, 2, w), value);
      pushed.push_back(value);
    end
    foreach (pushed[i]) begin
      pop(e, value);
      if (value !== pushed[i])
        fail($sformatf("capture buffer %0d pop %0d returned %08h %s, expected %08h", e, i, value, when,
                       pushed[i]));
    end
    pop(e, value);
    if (value !== 32'h0)
      fail($sformatf("capture buffer %0d returned %08h past the %0d entries pushed %s", e, value, pushed.size(),
                     when));
    settle_reset_status();
  endtask

  // TIMER RESET AGAINST AN ENGINE WRITE OR A POP
  // The reset falls a set time after host_req rises, so the sweep crosses
  // the acknowledge. An access acknowledged after the fall must have been
  // made after the release.
  localparam int CAUGHT_WRITES = 90;
  localparam int CAUGHT_POPS   = 30;

  int writes_acked_before = 0;
  int writes_acked_after  = 0;

  task automatic write_against_timer_reset(int e, int index);
    logic [31:0] data;
    logic [31:0] value;
    realtime     ack_ns;
    bit          acked;
    data = 32'h5A5A_0000 | 32'(index);
    host_edge();
    fork
      host_access(1'b1, register_address(e, OFFSET_PIN_OUT), data, value, acked, MAY_BLOCK);
      begin
        #(10.0 + index * 1.5);
        timer_reset_pulse(60.0);
      end
    join
    ack_ns = last_ack_ns;
    settle_reset_status();
    read_register(e, OFFSET_PIN_OUT, value);
    if (!acked)
      return;
    if (ack_ns > timer_reset_assert_ns) begin
      writes_acked_after++;
      if (value !== data)
        fail($sformatf("PIN_OUT write %08h to engine %0d acknowledged %0.1f ns after rst_timer_n fell reads %08h after the release",
                       data, e, ack_ns - timer_reset_assert_ns, value));
    end else begin
      writes_acked_before++;
      if (value !== 32'h0)
        fail($sformatf("PIN_OUT write %08h to engine %0d acknowledged before a timer reset reads %08h after it",
                       data, e, value));
    end
  endtask

  // Four pushes per loop of the traffic program, then a halt, so the pop
  // meets a buffer that holds entries.
  task automatic pop_against_timer_reset(int e, int index);
    logic [31:0] value;
    realtime     ack_ns;
    bit          acked;
    start_engine(e, 0, 0, 99);
    wait_loops(e, 2);
    halt_engine(e);
    wait_idle(e);
    timer_cycles(12);

    host_edge();
    fork
      host_access(1'b0, 12'(ADDRESS_CAPTURE_DATA + e * 'h80), 32'h0, value, acked, MAY_BLOCK);
      begin
        #(5.0 + index * 1.0);
        timer_reset_pulse(60.0);
      end
    join
    ack_ns = last_ack_ns;
    if (acked && ack_ns > timer_reset_assert_ns && value !== 32'h0)
      fail($sformatf("pop of buffer %0d acknowledged %0.1f ns after rst_timer_n fell returned %08h, expected 0",
                     e, ack_ns - timer_reset_assert_ns, value));
    settle_reset_status();
    check_empty_status(e, "after a timer reset caught a pop");
  endtask

  task automatic accesses_against_timer_reset();
    for (int index = 0; index < CAUGHT_WRITES; index++)
      write_against_timer_reset(index % 2, index);
    note($sformatf("PIN_OUT writes met by a timer reset: %0d acknowledged before it, %0d after the release",
                   writes_acked_before, writes_acked_after));
    if (writes_acked_before == 0 || writes_acked_after == 0)
      fail("the timer reset never fell on both sides of a PIN_OUT write's acknowledge");
    for (int index = 0; index < CAUGHT_POPS; index++)
      pop_against_timer_reset(index % 2, index);
  endtask

  // HOST RESET THAT ABANDONS AN ENGINE WRITE
  // Write A goes to one engine and a host reset of the minimum length falls
  // while it crosses. Write B goes to the other engine, raised in the reset
  // and held through the release, or raised after it. The four places that
  // the two addresses name in both engines start at 0. A may or may not be
  // made, B must be made, and the other two keep 0. The model cannot tell
  // whether A was made, so it stands aside and a timer reset brings it back.
  localparam int ABANDON_CASES = 64;

  int abandoned_made = 0;

  function automatic logic [11:0] abandon_place(int e, bit memory, bit second);
    if (memory)
      return program_address(e, 3, second ? 202 : 201);
    return register_address(e, second ? OFFSET_LOOP_PRESCALE : OFFSET_THRESHOLD);
  endfunction

  task automatic raise_write(logic [11:0] address, logic [31:0] data);
    host_req <= 1'b1;
    host_we <= 1'b1;
    host_addr <= address;
    host_wdata <= data;
    accesses_started++;
  endtask

  task automatic abandoned_write(int index);
    bit          program_a;
    bit          program_b;
    bit          held;
    int          first;
    int          second;
    realtime     reset_ns;
    longint      acks_before;
    bit          acked_a;
    int          cycles;
    logic [11:0] address_a;
    logic [11:0] address_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [11:0] places [4];
    logic [31:0] value;
    string       when;
    string       raised;
    program_a = index % 2;
    program_b = (index / 2) % 2;
    held = (index / 4) % 2;
    first = (index / 8) % 2;
    second = 1 - first;
    address_a = abandon_place(first, program_a, 0);
    address_b = abandon_place(second, program_b, 1);
    data_a = program_a ? 32'hA5A5_0000 | 32'(index) : 32'h100 | 32'(index);
    data_b = program_b ? 32'h5A5A_0000 | 32'(index) : 32'h5A00 | 32'(index);
    places[0] = address_a;
    places[1] = address_b;
    places[2] = abandon_place(second, program_a, 0);
    places[3] = abandon_place(first, program_b, 1);
    raised = held ? "in it" : "after it";
    when = $sformatf("after a host reset %0.2f ns into a write to %03h, with the write to %03h raised %s",
                     10.0 + index * 0.85, address_a, address_b, raised);

    // Write A and the reset
    host_edge();
    acks_before = acks_seen;
    raise_write(address_a, data_a);
    #(10.0 + index * 0.85);
    host_reset_assert();
    reset_ns = $realtime;
    host_req <= 1'b0;
    host_we <= 1'b0;
    acked_a = acks_seen > acks_before;
    if (!acked_a)
      accesses_started--;

    // Write B
    if (held) begin
      host_edge();
      raise_write(address_b, data_b);
    end
    #(reset_ns + 40.0 - $realtime);
    host_reset_release();
    if (!held) begin
      host_edge();
      raise_write(address_b, data_b);
    end
    cycles = 0;
    while (host_ack !== 1'b1 && cycles < 200) begin
      host_edge();
      cycles++;
    end
    if (host_ack !== 1'b1)
      fail($sformatf("no host_ack in %0d clk_host cycles %s", cycles, when));
    host_req <= 1'b0;
    host_we <= 1'b0;
    settle_reset_status();

    // The four places
    for (int p = 0; p < 4; p++) begin
      host_read(places[p], value, NO_CHECK);
      if (p == 0 && value === data_a) begin
        abandoned_made++;
      end else if (p == 0 && (value !== 32'h0 || acked_a)) begin
        fail($sformatf("%03h reads %08h %s, expected 0 or %08h", places[p], value, when, data_a));
      end else if (p == 1 && value !== data_b) begin
        fail($sformatf("%03h reads %08h %s, expected %08h", places[p], value, when, data_b));
      end else if (p >= 2 && value !== 32'h0) begin
        fail($sformatf("%03h, which no access addressed, reads %08h %s", places[p], value, when));
      end
      if (value !== 32'h0)
        host_write(places[p], 32'h0);
    end
  endtask

  task automatic abandoned_writes();
    for (int e = 0; e < 2; e++)
      halt_engine(e);
    for (int e = 0; e < 2; e++) begin
      wait_idle(e);
      for (int word = 201; word <= 202; word++)
        host_write(program_address(e, 3, word), 32'h0);
      write_register(e, OFFSET_THRESHOLD, 32'h0);
      write_register(e, OFFSET_LOOP_PRESCALE, 32'h0);
    end
    while (request_queue.size() != 0 || requests_served != requests_posted)
      host_edge();
    for (int e = 0; e < 2; e++)
      tracking[e] = 0;

    for (int index = 0; index < ABANDON_CASES; index++)
      abandoned_write(index);
    note($sformatf("abandoned writes made in %0d of %0d cases", abandoned_made, ABANDON_CASES));

    timer_reset_pulse(40.0);
    after_timer_reset();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit acked;
    for (int e = 0; e < 2; e++)
      load_traffic(e);
    restart_traffic();

    for (int iteration = 0; iteration < 6; iteration++) begin
      fork
        background_traffic(1500.0);
        begin
          #(200.0 + ($urandom % 1000) + ($urandom % 100) / 10.0);
          timer_reset_pulse(40.0);
        end
      join
      if (iteration == 0) begin
        read_register(0, OFFSET_CTRL, value, MAY_BLOCK);
      end
      after_timer_reset();
      restart_traffic();
    end

    timer_reset_pulse(40.0);
    host_access(1'b0, register_address(1, OFFSET_STATUS), 32'h0, value, acked, MAY_BLOCK);
    after_timer_reset();

    for (int offset = 0; offset < 16; offset++) begin
      fork
        host_access(1'b1, program_address(0, 3, 100), 32'h1000 + offset, value, acked, MAY_BLOCK);
        begin
          #(offset * 0.77 * timer_period_ns + 1.0);
          timer_reset_pulse(40.0);
        end
      join
      host_check(program_address(0, 3, 100));
      fork
        host_access(1'b1, register_address(1, OFFSET_THRESHOLD), 32'd1 + offset, value, acked, MAY_BLOCK);
        begin
          #(offset * 0.77 * timer_period_ns + 1.0);
          timer_reset_pulse(40.0);
        end
      join
      begin
        realtime write_ack_ns;
        write_ack_ns = last_ack_ns;
        read_register(1, OFFSET_THRESHOLD, value);
        if (write_ack_ns > timer_reset_assert_ns) begin
          if (value !== 32'd1 + offset)
            fail($sformatf("THRESHOLD write met by a timer reset reads %0d", value));
        end else if (write_ack_ns < timer_reset_assert_ns && value !== 32'd0) begin
          fail($sformatf("THRESHOLD written before a timer reset reads %0d", value));
        end
      end
      settle_reset_status();
    end

    note("timer reset against a PIN_OUT write and a pop");
    accesses_against_timer_reset();

    restart_traffic();
    for (int iteration = 0; iteration < 4; iteration++) begin
      fork
        background_traffic(1200.0);
        begin
          #(150.0 + ($urandom % 900) + ($urandom % 100) / 10.0);
          host_reset_pulse(40.0);
        end
      join
      host_reset_pulse(40.0);
      host_read(register_address(0, OFFSET_FLAGS), value);
      settle_reset_status();
      host_check(ADDRESS_RESET_STATUS);
    end
    for (int offset = 0; offset < 12; offset++) begin
      fork
        host_access(1'b1, program_address(1, 3, 99), 32'h2000 + offset, value, acked, MAY_BLOCK);
        begin
          #(offset * 0.91 * host_period_ns + 0.5);
          host_reset_pulse(40.0);
        end
      join
      timer_cycles(40);
      host_check(program_address(1, 3, 99));
      fork
        pop(offset % 2, value, MAY_BLOCK);
        begin
          #(offset * 0.53 * host_period_ns + 0.5);
          host_reset_pulse(40.0);
        end
      join
      pop(offset % 2, value);
      host_check(12'(ADDRESS_CAPTURE_STATUS + (offset % 2) * 'h80));
      settle_reset_status();
      host_check(ADDRESS_RESET_STATUS);
    end

    note("host request held through the release of a host reset");
    for (int offset = 0; offset < 8; offset++)
      held_request_release(0.2 + offset * 1.23);

    note("host reset abandoning an engine write, next write to the other engine");
    abandoned_writes();

    note("host reset alone while the host drains a halted engine's capture buffer");
    for (int e = 0; e < 2; e++)
      halt_engine(e);
    for (int e = 0; e < 2; e++) begin
      wait_idle(e);
      load_pusher(e);
      write_register(e, OFFSET_THRESHOLD, DRAIN_THRESHOLD);
      write_register(e, OFFSET_DMA_ENABLE, 32'h1);
    end
    for (int e = 0; e < 2; e++)
      for (int offset = 0; offset < DRAIN_OFFSETS; offset++)
        reset_during_drain(e, offset);
    for (int e = 0; e < 2; e++) begin
      write_register(e, OFFSET_DMA_ENABLE, 32'h0);
      write_register(e, OFFSET_THRESHOLD, 32'h0);
    end

    note("test access port reset alone during TAP traffic");
    fork
      repeat (3) tap_read_idcode();
      begin
        #(700.0 + ($urandom % 400));
        trst_n = 1'b0;
        tap_disturbed = 1;
        #80.0;
        trst_n = 1'b1;
      end
    join
    tap_logic_reset();
    tap_read_idcode();
    tap_read_bist_ctrl();
    trst_n = 1'b0;
    #80.0;
    trst_n = 1'b1;
    tap_read_idcode();

    note("test access port reset at each offset of a BIST request");
    for (int e = 0; e < 2; e++)
      halt_engine(e);
    for (int e = 0; e < 2; e++)
      wait_idle(e);
    for (int offset = 0; offset < 8; offset++) begin
      tap_write_bist(1'b1, 1'b0);
      tap_write_bist(1'b1, 1'b1);
      #(offset * 1.3 * timer_period_ns);
      trst_n = 1'b0;
      #80.0;
      trst_n = 1'b1;
      timer_cycles(400);
      bist_settled(5'h0);
      host_check(ADDRESS_BIST_STATUS);
      check_register(0, OFFSET_STATUS);
      check_register(1, OFFSET_STATUS);
      tap_read_idcode();
    end
    for (int e = 0; e < 2; e++)
      load_traffic(e);

    note("all three resets together");
    restart_traffic();
    fork
      background_traffic(1500.0);
      begin
        #(300.0 + ($urandom % 900));
        timer_reset_assert();
        host_reset_assert();
        trst_n = 1'b0;
        #40.0;
        timer_reset_release();
        host_reset_release();
        #40.0;
        trst_n = 1'b1;
      end
    join
    after_timer_reset();
    tap_read_idcode();
  endtask

  task automatic tap_read_bist_ctrl();
    logic [3:0] ir_captured;
    logic [63:0] captured;
    tap_shift_ir(IR_BIST_CTRL, ir_captured);
    tap_shift_dr({62'h0, tap_bist_ctrl}, 2, captured);
  endtask

  // TAP AND BIST
  // The stated run length is about 5,300 clk_timer cycles, taken as within 10%.
  localparam int BIST_CYCLES = 5300;
  bit bist_timing = 0;

  // BIST RUN LENGTH
  task automatic time_bist();
    longint  done_cycles [2] = '{-1, -1};
    bit      cleared [2] = '{0, 0};
    realtime from_ns;
    logic [31:0] value;
    from_ns = request_rise_ns;
    while ((done_cycles[0] < 0 || done_cycles[1] < 0) && $realtime < from_ns + 2.0 * BIST_CYCLES * timer_period_ns) begin
      host_read(ADDRESS_BIST_STATUS, value);
      for (int e = 0; e < 2; e++) begin
        if (value[2 * e] && cleared[e] && done_cycles[e] < 0)
          done_cycles[e] = longint'((host_posedge_ns - from_ns) / timer_period_ns);
        if (!value[2 * e])
          cleared[e] = 1;
      end
    end
    for (int e = 0; e < 2; e++) begin
      note($sformatf("BIST of engine %0d done %0d clk_timer cycles after REQUEST", e, done_cycles[e]));
      if (done_cycles[e] < BIST_CYCLES * 9 / 10 || done_cycles[e] > BIST_CYCLES * 11 / 10)
        fail($sformatf("BIST of engine %0d took %0d clk_timer cycles", e, done_cycles[e]));
    end
    bist_timing = 0;
  endtask

  task automatic hold_pop(int buffer);
    fork
      begin
        logic [31:0] value;
        pop(buffer, value, MAY_BLOCK);
        if (value !== 32'h0)
          fail($sformatf("pop of buffer %0d held by BIST returned %08h", buffer, value));
        if (host_posedge_ns < request_fall_ns || request_fall_ns < 0)
          fail($sformatf("pop of buffer %0d acknowledged before BIST exit", buffer));
      end
    join_none
  endtask

  // A held pop occupies the host port until BIST exit, so host checks and
  // the run length come first and the held pop is issued last.
  task automatic run_bist(bit host_checks, int held_buffer, bit timed, output logic [4:0] final_status);
    logic [4:0] status;
    int polls;
    bit held;
    bist_pause = 1;
    tap_write_bist(1'b1, 1'b0);
    tap_write_bist(1'b1, 1'b1);
    bist_pause = 0;
    if (timed) begin
      bist_timing = 1;
      fork
        time_bist();
      join_none
    end
    frozen_from_ns = $realtime + 1500.0;
    polls = 0;
    held = 0;
    status = '0;
    while (!(status[0] && status[2]) && polls < 40) begin
      #2000.0;
      tap_read_bist_status(status);
      polls++;
      if (polls >= 3 && held_buffer >= 0 && !held && !bist_timing) begin
        held = 1;
        hold_pop(held_buffer);
      end
      if (polls == 2 && host_checks) begin
        logic [31:0] value;
        host_read(ADDRESS_BIST_STATUS, value);
        if (!value[4] && !(value[0] && value[2]))
          fail($sformatf("BIST_STATUS %02h while BIST runs", value));
        host_read(program_address(0, 0, 3), value);
        if (value !== 32'h0)
          fail($sformatf("program read during BIST returned %08h", value));
        host_write(program_address(1, 2, 7), 32'hDEAD_BEEF);
        host_read(program_address(1, 2, 7), value);
        if (value !== 32'h0)
          fail($sformatf("program read during BIST returned %08h", value));
        read_register(0, OFFSET_STATUS, value);
        if (!value[2])
          fail($sformatf("engine 0 STATUS %02h during BIST", value));
        for (int e = 0; e < 2; e++) begin
          read_register(e, OFFSET_CAPTURE_LEVEL, value);
          if (value !== 32'h0)
            fail($sformatf("engine %0d CAPTURE_LEVEL %0d during BIST", e, value));
          if (dma_req[2 * e] !== 1'b0)
            fail($sformatf("dma_req[%0d] high during BIST", 2 * e));
        end
      end
    end
    if (!(status[0] && status[2]))
      fail($sformatf("BIST not done after %0d polls, status %b", polls, status));
    while (bist_timing)
      host_cycles(1);
    if (held_buffer >= 0 && !held) begin
      hold_pop(held_buffer);
      host_cycles(20);
    end
    if (status[1] || status[3])
      fail($sformatf("BIST failed, status %b", status));
    final_status = status;
    frozen_from_ns = -1;
    tap_write_bist(1'b1, 1'b0);
    bist_pause = 1;
    tap_write_bist(1'b0, 1'b0);
    bist_pause = 0;
    timer_cycles(200);
    bist_settled({1'b0, status[3:0]});
    host_check(ADDRESS_BIST_STATUS);
  endtask

  // CAPTURE STATUS DURING BIST
  // Both buffers hold entries over THRESHOLD with the level request enabled,
  // so the write side must read as empty only because BIST holds it.
  task automatic bist_capture_status();
    logic [4:0] status;
    logic [31:0] value;
    for (int e = 0; e < 2; e++) begin
      load_pusher(e);
      write_register(e, OFFSET_THRESHOLD, 32'd8);
      write_register(e, OFFSET_DMA_ENABLE, 32'h1);
      start_engine(e, 0, 0, 199);
    end
    for (int e = 0; e < 2; e++) begin
      while (tracking[e] && model(e).level_nominal < 24)
        timer_cycles(50);
      halt_engine(e);
    end
    for (int e = 0; e < 2; e++) begin
      wait_idle(e);
      timer_cycles(20);
      check_register(e, OFFSET_CAPTURE_LEVEL);
      if (dma_req[2 * e] !== 1'b1)
        fail($sformatf("dma_req[%0d] low with buffer %0d over THRESHOLD before BIST", 2 * e, e));
    end

    run_bist(1, -1, 0, status);

    for (int e = 0; e < 2; e++) begin
      check_register(e, OFFSET_CAPTURE_LEVEL);
      host_check(12'(ADDRESS_CAPTURE_STATUS + e * 'h80));
      pop(e, value);
      if (dma_req[2 * e] !== 1'b0)
        fail($sformatf("dma_req[%0d] high after BIST", 2 * e));
      write_register(e, OFFSET_DMA_ENABLE, 32'h0);
      write_register(e, OFFSET_THRESHOLD, 32'h0);
    end
  endtask

  task automatic test_bist();
    logic [3:0] ir_captured;
    logic [63:0] captured;
    logic [4:0] status;
    logic [31:0] value;
    int popped;

    tap_read_idcode();
    tap_shift_ir(IR_BYPASS, ir_captured);
    tap_shift_dr(64'hB6, 8, captured);
    if (captured[7:0] !== 8'h6C)
      fail($sformatf("BYPASS shifted %02h", captured[7:0]));
    tap_shift_ir(4'b0101, ir_captured);
    tap_shift_dr(64'h5A, 8, captured);
    if (captured[7:0] !== 8'hB4)
      fail($sformatf("unused instruction shifted %02h", captured[7:0]));
    tap_logic_reset();
    tap_shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== TAP_IDCODE)
      fail($sformatf("IDCODE after Test-Logic-Reset %08h", captured[31:0]));
    tap_write_bist(1'b1, 1'b0);
    tap_read_bist_ctrl();
    tap_write_bist(1'b0, 1'b0);
    tap_read_bist_ctrl();

    for (int trial = 0; trial < STOP_TRIALS; trial++)
      stop_request_edge(trial % 2, trial);

    run_bist(1, 0, 0, status);
    check_register(0, OFFSET_STATUS);
    check_register(1, OFFSET_STATUS);
    run_bist(0, 1, 1, status);
    bist_capture_status();

    for (int e = 0; e < 2; e++)
      load_traffic(e);
    restart_traffic();
    timer_cycles(300 + $urandom % 400);
    fork
      begin
        #($urandom % 3000 + ($urandom % 100) / 7.0);
        run_bist(0, -1, 0, status);
      end
      begin
        realtime until_ns;
        until_ns = $realtime + 12000.0;
        while ($realtime < until_ns) begin
          if (!bist_pause)
            pop($urandom % 2, value, MAY_BLOCK);
          else
            host_cycles(1);
        end
      end
    join
    for (int e = 0; e < 2; e++) begin
      read_register(e, OFFSET_CTRL, value, NO_CHECK);
      if (value[0])
        fail($sformatf("engine %0d RUN still set after BIST", e));
      pop(e, value, NO_CHECK);
      if (value !== 32'h0)
        fail($sformatf("capture buffer %0d not empty after BIST: %08h", e, value));
    end
    timer_reset_pulse(40.0);
    settle_reset_status();
    for (int e = 0; e < 2; e++)
      load_traffic(e);
    restart_traffic();
    timer_cycles(600);
    check_words(0, 0, 12);

    for (int e = 0; e < 2; e++)
      halt_engine(e);
    for (int e = 0; e < 2; e++)
      wait_idle(e);
    for (int e = 0; e < 2; e++) begin
      load_pusher(e);
      write_register(e, OFFSET_CTRL, 32'h1);
      while (tracking[e] && model(e).level_nominal < 200)
        timer_cycles(100);
      halt_engine(e);
      wait_idle(e);
      fork
        begin
          #($urandom % 2000 + ($urandom % 100) / 9.0);
          run_bist(0, -1, 0, status);
        end
        begin
          for (int i = 0; i < 260; i++) begin
            while (bist_pause)
              host_cycles(1);
            pop(e, value, MAY_BLOCK);
          end
        end
      join
      pop(e, value);
    end

    tap_write_bist(1'b1, 1'b0);
    tap_write_bist(1'b1, 1'b1);
    #10000.0;
    trst_n = 1'b0;
    #80.0;
    trst_n = 1'b1;
    timer_cycles(600);
    bist_settled(5'h0);
    host_check(ADDRESS_BIST_STATUS);
    check_register(0, OFFSET_STATUS);
    check_register(1, OFFSET_STATUS);
    pop(1, value);
    tap_read_idcode();
    for (int trial = 0; trial < 6; trial++)
      pop_at_stop(trial % 2, trial / 2 - 1, trial);
    dropped_requests();
  endtask

  // POP AT THE STOP
  // The pop is taken one edge before, on, or one edge after the first
  // clk_host edge that follows the stop request. The stop request is not
  // seen at the ports, so its edge is counted from the falling tck edge
  // that sets REQUEST.
  task automatic pop_at_stop(int e, int step, int trial);
    realtime stop_ns;
    realtime first_ns;
    realtime taken_ns;
    logic [31:0] value;
    load_word(e, 0, word_p0(OPCODE_COMPARE, 0, 0, 0), word_p1(0, ACTION_NONE, 0, 0, 1, 1, 0, 1),
              {PAST, 8'h00}, 32'(trial * 16 + e + 1));
    write_register(e, OFFSET_CTRL, 32'h1);
    timer_cycles(100);
    halt_engine(e);
    wait_idle(e);
    for (int other = 0; other < 2; other++)
      wait_idle(other);
    tap_write_bist(1'b1, 1'b0);
    fork
      begin
        tap_write_bist(1'b1, 1'b1);
        #600.0;
        tap_write_bist(1'b1, 1'b0);
        tap_write_bist(1'b0, 1'b0);
      end
      begin
        wait (in_bist);
        stop_ns = stop_request_ns;
        first_ns = host_posedge_ns;
        while (first_ns <= stop_ns)
          first_ns += host_period_ns;
        taken_ns = first_ns + step * host_period_ns;
        while ($realtime < taken_ns - host_period_ns)
          host_edge();
        pop(e, value, MAY_BLOCK);
        if (step <= 0 && (value === 32'h0 || last_ack_ns > taken_ns + 10 * host_period_ns))
          fail($sformatf("pop of buffer %0d taken %0d clk_host edges from the stop returned %08h at %0.1f ns",
                         e, step, value, last_ack_ns));
        if (step > 0 && (value !== 32'h0 || request_fall_ns < taken_ns || last_ack_ns < request_fall_ns))
          fail($sformatf("pop of buffer %0d taken after the stop returned %08h at %0.1f ns, not held to exit",
                         e, value, last_ack_ns));
      end
    join
    timer_cycles(200);
    bist_settled(5'h0);
    host_check(ADDRESS_BIST_STATUS);
    for (int buffer = 0; buffer < 2; buffer++)
      host_check(12'(ADDRESS_CAPTURE_STATUS + buffer * 'h80));
  endtask

  // STOP REQUEST EDGE
  // With the engine idle and its level request high, dma_req[2e] falls two
  // edges after the stop request. It stays high through the sixth clk_timer
  // edge after the falling tck edge in Update-DR that sets REQUEST and is
  // low from the seventh. Each level is read 0.5 ns after its edge, ahead
  // of the model check on the falling edge.
  localparam int STOP_TRIALS   = 4;
  localparam int STOP_DMA_EDGE = BIST_STOP_TIMER_EDGES + 2;

  task automatic stop_request_edge(int e, int trial);
    bit wrong;
    load_word(e, 0, word_p0(OPCODE_COMPARE, 0, 0, 0), word_p1(0, ACTION_NONE, 0, 0, 1, 1, 0, 1),
              {PAST, 8'h00}, 32'(trial * 16 + e + 1));
    start_engine(e, 0, 0, 99);
    timer_cycles(520);
    halt_engine(e);
    wait_idle(e);
    write_register(e, OFFSET_THRESHOLD, 32'd1);
    write_register(e, OFFSET_DMA_ENABLE, 32'h1);
    timer_cycles(4);
    if (dma_req[2 * e] !== 1'b1)
      fail($sformatf("dma_req[%0d] low before BIST with buffer %0d over THRESHOLD 1", 2 * e, e));

    tap_write_bist(1'b1, 1'b0);
    wrong = 0;
    fork
      tap_write_bist(1'b1, 1'b1);
      begin
        wait (in_bist);
        for (int k = 1; k <= STOP_DMA_EDGE + 1 && !wrong; k++) begin
          @(posedge clk_timer);
          #0.5;
          if (dma_req[2 * e] !== (k < STOP_DMA_EDGE)) begin
            wrong = 1;
            fail($sformatf("dma_req[%0d] is %b after clk_timer edge %0d from the falling tck edge in Update-DR that set REQUEST, expected low from edge %0d",
                           2 * e, dma_req[2 * e], k, STOP_DMA_EDGE));
          end
        end
      end
    join

    tap_write_bist(1'b1, 1'b0);
    tap_write_bist(1'b0, 1'b0);
    timer_cycles(200);
    bist_settled(5'h0);
    host_check(ADDRESS_BIST_STATUS);
    write_register(e, OFFSET_DMA_ENABLE, 32'h0);
    write_register(e, OFFSET_THRESHOLD, 32'h0);
    check_empty_status(e, "after BIST exit");
  endtask

  // REQUEST DROPPED DURING ENTRY
  // A second TAP write comes too late to drop REQUEST within the entry, so
  // trst_n clears it at a set time after its rise.
  task automatic dropped_requests();
    logic [31:0] value;
    for (int trial = 0; trial < 7; trial++) begin
      // Entries for the exit to empty
      for (int e = 0; e < 2; e++) begin
        load_word(e, 0, word_p0(OPCODE_COMPARE, 0, 0, 0), word_p1(0, ACTION_NONE, 0, 0, 1, 1, 0, 1),
                  {PAST, 8'h00}, 32'(trial * 2 + e + 1));
        write_register(e, OFFSET_CTRL, 32'h1);
        timer_cycles(300);
        halt_engine(e);
        wait_idle(e);
      end
      timer_cycles(20);
      fork
        tap_write_bist(1'b1, 1'b1);
        begin
          wait (in_bist);
          #(50.0 + trial * 15.0);
          trst_n = 1'b0;
          #100.0;
          trst_n = 1'b1;
        end
      join
      timer_cycles(600);
      bist_settled(5'h0);
      host_check(ADDRESS_BIST_STATUS);
      for (int e = 0; e < 2; e++) begin
        check_register(e, OFFSET_STATUS);
        check_register(e, OFFSET_CTRL);
        pop(e, value);
      end
    end
    tap_read_idcode();
  endtask

  // RUN
  realtime watchdog_ns = 3.0e6;

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    void'($value$plusargs("trace_from=%f", trace_from_ns));
    for (int e = 0; e < 2; e++)
      start_model(e, 1);
    #30.0;
    tracker_enabled = 1;
    host_checking = 1;
    #170.0;
    timer_reset_release();
    #3.3;
    rst_host_n = 1'b1;
    #7.7;
    trst_n = 1'b1;
    tap_checking = 1;
    settle_reset_status();
    host_read(ADDRESS_HR_UNITS, value, NO_CHECK);
    hr_units = value;
    if (value < 16 || value > 32) begin
      fail($sformatf("HR_UNITS reads %0d", value));
      hr_units = 24;
    end
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < hypotheses[e].size(); i++)
        hypotheses[e][i].hr_units = hr_units;
    host_check(ADDRESS_RESET_STATUS);
    host_check(ADDRESS_ID);
    test_ready = 1;
    -> test_start;
    while (!test_done)
      @(test_end);
    timer_cycles(50);
    if (hypothesis_peak > 0)
      note($sformatf("at most %0d hypotheses open at once", hypothesis_peak));
    finish_bench();
  end

  // Each test has its own process, which keeps the generated code small.
  bit   test_ready = 0;
  bit   test_done = 0;
  bit   test_known = 0;
  event test_start;
  event test_end;

  initial begin
    @(test_start);
    test_known = test_name inside {"workload", "idle", "partial", "program", "capture", "pins", "resets", "bist"};
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "partial") begin
      test_partial();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "program") begin
      test_program();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "capture") begin
      test_capture();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "pins") begin
      test_pins();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1;
      -> test_end;
    end
  end

  initial begin
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

endmodule
