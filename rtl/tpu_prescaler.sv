// Prescalers and time base of one engine.
module tpu_prescaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,              // RUN and not held by BIST, one clock late
  input  logic        restart,          // RUN rising

  // LIMITS
  input  logic [7:0]  hr_limit,         // HR_PRESCALE
  input  logic [15:0] loop_limit,       // LOOP_PRESCALE

  // TIME BASE
  input  logic        time_write,
  input  logic [23:0] time_data,
  output logic [23:0] time_base,
  output logic [7:0]  phase,            // HR prescaler count

  output logic        loop_tick
);

  logic [15:0] loop_count;
  logic        hr_tick;

  // Compare with >=, so that a limit lowered below its count wraps on the
  // next count.
  assign hr_tick   = run & (phase >= hr_limit);
  assign loop_tick = hr_tick & (loop_count >= loop_limit);

  // HR PRESCALER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 8'd0;
    end else if (restart | hr_tick) begin
      phase <= 8'd0;
    end else if (run) begin
      phase <= phase + 8'd1;
    end
  end

  // LOOP PRESCALER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_count <= 16'd0;
    end else if (restart | loop_tick) begin
      loop_count <= 16'd0;
    end else if (hr_tick) begin
      loop_count <= loop_count + 16'd1;
    end
  end

  // TIME BASE
  // TIME reaches the port A address through the sequencer's compare within
  // one clock, so it has no asynchronous reset and clears while the reset is
  // held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base <= 24'd0;
    end else if (time_write) begin
      time_base <= time_data;
    end else if (hr_tick) begin
      time_base <= time_base + 24'd1;
    end
  end

endmodule
