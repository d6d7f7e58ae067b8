// High-resolution unit that delays a pin action and timestamps an input edge.
module tpu_hr_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,              // RUN and not held by BIST, one clock late

  // ACTION FROM THE PIPELINE
  input  logic        action_valid,
  input  logic [1:0]  action_kind,
  input  logic [7:0]  action_delay,     // timer clocks

  // ACTION TO THE PIN UNIT
  output logic        apply_valid,
  output logic [1:0]  apply_kind,

  // TIMESTAMP
  input  logic        level,
  input  logic        changed,
  input  logic        rise_flag,
  input  logic        fall_flag,
  input  logic        clear_rise,
  input  logic        clear_fall,
  input  logic [23:0] time_base,
  input  logic [7:0]  phase,
  output logic [31:0] stamp
);

  logic [7:0] remaining;                // 0 when nothing is pending
  logic [1:0] pending_kind;
  logic       immediate;
  logic       expire;
  logic       rise_held;
  logic       fall_held;
  logic       load_stamp;

  // DELAY
  assign immediate   = action_valid & (action_delay == 8'd0);
  assign expire      = run & ~action_valid & (remaining == 8'd1);
  assign apply_valid = immediate | expire;
  assign apply_kind  = action_valid ? action_kind : pending_kind;

  // A new action replaces a pending one. A delayed action that arrives while
  // the engine is halted is dropped like the pending ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 8'd0;
    end else if (!run) begin
      remaining <= 8'd0;
    end else if (action_valid) begin
      remaining <= action_delay;
    end else if (remaining != 8'd0) begin
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_kind <= 2'd0;
    end else if (action_valid) begin
      pending_kind <= action_kind;
    end
  end

  // TIMESTAMP
  // An edge loads the stamp when its own direction's flag is clear or is
  // cleared on that edge, so a CAPTURE of one direction is not held up by
  // the other direction's flag.
  assign rise_held  = rise_flag & ~clear_rise;
  assign fall_held  = fall_flag & ~clear_fall;
  assign load_stamp = changed & (level ? ~rise_held : ~fall_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= 32'd0;
    end else if (load_stamp) begin
      stamp <= {time_base, phase};
    end
  end

endmodule
