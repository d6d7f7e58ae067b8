// Timer pin with its input register, edge flags and output registers.
module tpu_pin_unit (
  input  logic       clk,
  input  logic       rst_n,

  // PAD
  input  logic       pin_in,
  output logic       pin_out,
  output logic       pin_oe,

  // CONTROL
  input  logic       direction,
  input  logic       open_drain,
  input  logic       action_valid,
  input  logic [1:0] action_kind,      // 1 set, 2 clear, 3 toggle
  input  logic       state_write,      // PIN_OUT write
  input  logic       state_data,
  input  logic       clear_rise,
  input  logic       clear_fall,

  // STATUS
  output logic       level,            // input register, read as PIN_IN
  output logic       changed,          // new level in the input register
  output logic       rise_flag,
  output logic       fall_flag,
  output logic       state
);

  localparam logic [1:0] ACTION_SET    = 2'd1;
  localparam logic [1:0] ACTION_CLEAR  = 2'd2;
  localparam logic [1:0] ACTION_TOGGLE = 2'd3;

  logic level_previous;
  logic state_next;

  // INPUT AND EDGE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level          <= 1'b0;
      level_previous <= 1'b0;
    end else begin
      level          <= pin_in;
      level_previous <= level;
    end
  end

  // The flags reach the port A address through the sequencer's branch select
  // within one clock, so they have no asynchronous reset and clear while the
  // reset is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_flag <= 1'b0;
      fall_flag <= 1'b0;
    end else begin
      rise_flag <= (level & ~level_previous) | (rise_flag & ~clear_rise);
      fall_flag <= (~level & level_previous) | (fall_flag & ~clear_fall);
    end
  end

  assign changed = level ^ level_previous;

  // OUTPUT STATE
  always_comb begin
    case ({action_valid, action_kind})
      {1'b1, ACTION_SET}:    state_next = 1'b1;
      {1'b1, ACTION_CLEAR}:  state_next = 1'b0;
      {1'b1, ACTION_TOGGLE}: state_next = ~state;
      default:               state_next = state_write ? state_data : state;
    endcase
  end

  // Output registers take the next state, so a pin changes on the same edge
  // as its state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= 1'b0;
      pin_out <= 1'b0;
      pin_oe  <= 1'b0;
    end else begin
      state   <= state_next;
      pin_out <= state_next & ~open_drain;
      pin_oe  <= direction & ~(open_drain & state_next);
    end
  end

endmodule
