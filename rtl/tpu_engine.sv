// Timer engine: sequencer, registers, prescalers and 32 pin units.
module tpu_engine #(
  parameter int HR_UNITS = 32
) (
  input  logic             clk_timer,        // root clock, ungated
  input  logic             rst_n,            // synchronized timer reset
  input  logic             scan_en,

  // HOST ACCESS FROM THE BRIDGE
  input  logic             host_valid,       // level, held until host_ack
  input  logic             host_we,
  input  logic             host_prog,        // 1 program memory, 0 registers
  input  logic [9:0]       host_addr,        // program [9:8] field [7:0] word, registers [7:0] offset
  input  logic [31:0]      host_wdata,
  output logic             host_ack,         // one cycle
  output logic [31:0]      host_rdata,

  // PINS
  input  logic [31:0]      pin_in,
  output logic [31:0]      pin_out,
  output logic [31:0]      pin_oe,

  // INTERRUPT AND DMA, BEFORE THE NORTH OUTPUT REGISTERS
  output logic [1:0]       irq,              // [0] match, [1] status
  output logic             dma_match,        // DMA_ENABLE[1] and MATCH_DMA
  output logic             dma_level_enable, // DMA_ENABLE[0]
  output logic [8:0]       threshold,

  // CAPTURE BUFFER WRITE SIDE
  output logic             push_valid,
  output logic [31:0]      push_data,
  input  logic [8:0]       capture_level,
  input  logic             capture_full,

  // BIST
  input  logic             bist_hold,        // halt, clear RUN, answer program accesses without the macros
  output logic             seq_idle,         // no instruction in flight
  input  logic             bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [31:0]      a_bist_din,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  input  logic [31:0]      b_bist_din,
  output logic [3:0][31:0] prog_dout_a,
  output logic [3:0][31:0] prog_dout_b
);

  logic                      reset_hold;
  logic [1:0]                reset_hold_count;
  logic                      engine_enable;
  logic                      sequencer_enable;
  logic                      register_enable;
  logic                      pin_enable;
  logic                      hr_enable;
  logic                      clk_engine;
  logic                      clk_sequencer;
  logic                      clk_registers;
  logic                      clk_pins;
  logic                      clk_hr;

  logic                      program_request;
  logic                      register_request;
  logic                      pin_request;
  logic                      program_ack;
  logic [31:0]               program_rdata;
  logic                      register_ack;
  logic [31:0]               register_rdata;
  logic                      register_write;
  logic                      pin_selected;
  logic [31:0]               pin_read_data;

  logic                      run;
  logic                      run_delayed;
  logic                      run_rise;
  logic                      loop_pending;
  logic                      loop_tick;
  logic                      loop_start;
  logic                      busy;
  logic                      in_flight;
  logic [7:0]                start_addr;
  logic [7:0]                hr_limit;
  logic [15:0]               loop_limit;
  logic                      time_write;
  logic [23:0]               time_base;
  logic [7:0]                phase;
  logic                      match_irq;
  logic                      match_dma;

  logic                      action_valid;
  logic [4:0]                action_pin;
  logic [1:0]                action_kind;
  logic [7:0]                action_delay;
  logic                      stage_valid;
  logic [4:0]                stage_pin;
  logic [1:0]                stage_kind;
  logic [7:0]                stage_delay;
  logic                      action_busy;

  logic [31:0]               direction;
  logic [31:0]               open_drain;
  logic                      state_write;
  logic [31:0]               state;
  logic [31:0]               level;
  logic [31:0]               rise_flag;
  logic [31:0]               fall_flag;
  logic [31:0]               clear_rise;
  logic [31:0]               clear_fall;
  logic [HR_UNITS-1:0][31:0] hr_stamp;

  // HOST ACCESS
  assign program_request  = host_valid & host_prog;
  assign register_request = host_valid & ~host_prog;
  assign pin_request      = register_request & pin_selected;
  assign host_ack         = host_prog ? program_ack : register_ack;
  assign host_rdata       = host_prog ? program_rdata : register_rdata;

  // RESET HOLD
  // Gates stay open in reset and for two clocks after it, because registers
  // without asynchronous reset (macro enables, TIME, edge flags) clear only
  // on clock edges.
  always_ff @(posedge clk_timer or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold_count <= 2'b11;
    end else begin
      reset_hold_count <= {reset_hold_count[0], 1'b0};
    end
  end

  assign reset_hold = reset_hold_count[1];

  // ENGINE GATE
  // The instruction in flight when RUN is cleared still completes its
  // write-back and pin action, so the gate waits for it.
  assign action_busy = action_valid | stage_valid;

  always_ff @(posedge clk_timer) begin
    engine_enable <= run | run_delayed | host_valid | bist_hold | bist_en | reset_hold
                     | busy | in_flight | action_busy;
  end

  tpu_clock_gate u_engine_gate (
    .clk         (clk_timer),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gclk        (clk_engine)
  );

  // UNIT GATES
  // RUN rising opens the sequencer gate at once, because the loop it marks
  // pending can start on the next edge.
  always_ff @(posedge clk_engine) begin
    sequencer_enable <= (run & (loop_pending | loop_tick)) | run_rise | busy | in_flight
                        | program_request | bist_hold | bist_en | reset_hold;
    register_enable  <= run | register_request | in_flight | bist_hold | reset_hold;
    pin_enable       <= run | pin_request | in_flight | action_busy | reset_hold;
    hr_enable        <= run | run_delayed | in_flight | action_busy | reset_hold;
  end

  tpu_clock_gate u_sequencer_gate (
    .clk         (clk_engine),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gclk        (clk_sequencer)
  );

  tpu_clock_gate u_register_gate (
    .clk         (clk_engine),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gclk        (clk_registers)
  );

  tpu_clock_gate u_pin_gate (
    .clk         (clk_engine),
    .enable      (pin_enable),
    .test_enable (scan_en),
    .gclk        (clk_pins)
  );

  tpu_clock_gate u_hr_gate (
    .clk         (clk_engine),
    .enable      (hr_enable),
    .test_enable (scan_en),
    .gclk        (clk_hr)
  );

  // SEQUENCER
  tpu_sequencer #(
    .HR_UNITS (HR_UNITS)
  ) u_sequencer (
    .clk          (clk_sequencer),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .loop_pending (loop_pending),
    .start_addr   (start_addr),
    .time_base    (time_base),
    .loop_start   (loop_start),
    .busy         (busy),
    .in_flight    (in_flight),
    .rise_flag    (rise_flag),
    .fall_flag    (fall_flag),
    .hr_stamp     (hr_stamp),
    .clear_rise   (clear_rise),
    .clear_fall   (clear_fall),
    .action_valid (action_valid),
    .action_pin   (action_pin),
    .action_kind  (action_kind),
    .action_delay (action_delay),
    .match_irq    (match_irq),
    .match_dma    (match_dma),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .pm_valid     (program_request),
    .pm_we        (host_we),
    .pm_addr      (host_addr),
    .pm_wdata     (host_wdata),
    .pm_ack       (program_ack),
    .pm_rdata     (program_rdata),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .a_bist_men   (a_bist_men),
    .a_bist_wen   (a_bist_wen),
    .a_bist_ren   (a_bist_ren),
    .a_bist_addr  (a_bist_addr),
    .a_bist_din   (a_bist_din),
    .b_bist_men   (b_bist_men),
    .b_bist_wen   (b_bist_wen),
    .b_bist_ren   (b_bist_ren),
    .b_bist_addr  (b_bist_addr),
    .b_bist_din   (b_bist_din),
    .prog_dout_a  (prog_dout_a),
    .prog_dout_b  (prog_dout_b)
  );

  assign seq_idle = ~in_flight;

  // REGISTERS
  tpu_engine_regs u_registers (
    .clk              (clk_registers),
    .rst_n            (rst_n),
    .request          (register_request),
    .write_enable     (host_we),
    .offset           (host_addr[7:0]),
    .write_data       (host_wdata[15:0]),
    .ack              (register_ack),
    .read_data        (register_rdata),
    .write            (register_write),
    .pin_read_data    (pin_read_data),
    .bist_hold        (bist_hold),
    .busy             (busy),
    .loop_start       (loop_start),
    .loop_tick        (loop_tick),
    .run              (run),
    .run_delayed      (run_delayed),
    .run_rise         (run_rise),
    .loop_pending     (loop_pending),
    .start_addr       (start_addr),
    .hr_limit         (hr_limit),
    .loop_limit       (loop_limit),
    .time_write       (time_write),
    .time_base        (time_base),
    .match_irq        (match_irq),
    .match_dma        (match_dma),
    .push_valid       (push_valid),
    .capture_full     (capture_full),
    .capture_level    (capture_level),
    .irq              (irq),
    .dma_match        (dma_match),
    .dma_level_enable (dma_level_enable),
    .threshold        (threshold)
  );

  tpu_prescaler u_prescaler (
    .clk        (clk_registers),
    .rst_n      (rst_n),
    .run        (run_delayed),
    .restart    (run_rise),
    .hr_limit   (hr_limit),
    .loop_limit (loop_limit),
    .time_write (time_write),
    .time_data  (host_wdata[23:0]),
    .time_base  (time_base),
    .phase      (phase),
    .loop_tick  (loop_tick)
  );

  tpu_pin_io u_pin_io (
    .clk         (clk_registers),
    .rst_n       (rst_n),
    .offset      (host_addr[7:0]),
    .write       (register_write),
    .write_data  (host_wdata),
    .selected    (pin_selected),
    .read_data   (pin_read_data),
    .direction   (direction),
    .open_drain  (open_drain),
    .state_write (state_write),
    .state       (state),
    .level       (level)
  );

  // ACTION PIPELINE
  // One stage in the middle column on the way west to the pin strip.
  always_ff @(posedge clk_pins or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pin   <= 5'd0;
      stage_kind  <= 2'd0;
      stage_delay <= 8'd0;
    end else begin
      stage_valid <= action_valid;
      stage_pin   <= action_pin;
      stage_kind  <= action_kind;
      stage_delay <= action_delay;
    end
  end

  // PIN UNITS
  for (genvar pin = 0; pin < 32; pin++) begin : pin_slice
    logic       pin_action;
    logic       apply_valid;
    logic [1:0] apply_kind;
    logic       changed;

    assign pin_action = stage_valid & (stage_pin == 5'(pin));

    if (pin < HR_UNITS) begin : high_resolution
      tpu_hr_unit u_hr (
        .clk          (clk_hr),
        .rst_n        (rst_n),
        .run          (run_delayed),
        .action_valid (pin_action),
        .action_kind  (stage_kind),
        .action_delay (stage_delay),
        .apply_valid  (apply_valid),
        .apply_kind   (apply_kind),
        .level        (level[pin]),
        .changed      (changed),
        .rise_flag    (rise_flag[pin]),
        .fall_flag    (fall_flag[pin]),
        .clear_rise   (clear_rise[pin]),
        .clear_fall   (clear_fall[pin]),
        .time_base    (time_base),
        .phase        (phase),
        .stamp        (hr_stamp[pin])
      );
    end else begin : plain
      assign apply_valid = pin_action;
      assign apply_kind  = stage_kind;
    end

    tpu_pin_unit u_pin (
      .clk          (clk_pins),
      .rst_n        (rst_n),
      .pin_in       (pin_in[pin]),
      .pin_out      (pin_out[pin]),
      .pin_oe       (pin_oe[pin]),
      .direction    (direction[pin]),
      .open_drain   (open_drain[pin]),
      .action_valid (apply_valid),
      .action_kind  (apply_kind),
      .state_write  (state_write),
      .state_data   (host_wdata[pin]),
      .clear_rise   (clear_rise[pin]),
      .clear_fall   (clear_fall[pin]),
      .level        (level[pin]),
      .changed      (changed),
      .rise_flag    (rise_flag[pin]),
      .fall_flag    (fall_flag[pin]),
      .state        (state[pin])
    );
  end

endmodule
