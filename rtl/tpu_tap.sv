// IEEE 1149.1 test access port with BIST control and status.
module tpu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       test_mode,

  output logic       bist_request,     // tck level
  output logic       bist_clk_sel,     // static
  input  logic [4:0] bist_status       // clk_timer levels
);

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h17A0_1001;

  logic       rst_n;
  logic [4:0] status;
  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;

  // RESET AND STATUS SYNCHRONIZERS
  tpu_reset_sync u_reset_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  tpu_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_status),
    .q     (status)
  );

  // STATE MACHINE
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: if (!tms) state_next = RUN_TEST_IDLE;
      RUN_TEST_IDLE:    if (tms) state_next = SELECT_DR;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         if (tms) state_next = EXIT1_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         if (tms) state_next = EXIT2_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         if (tms) state_next = EXIT1_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         if (tms) state_next = EXIT2_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and BIST_CTRL update on the falling tck edge in their
  // update states, as IEEE 1149.1 requires.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      unique case (instruction)
        IDCODE:      dr_shift <= IDCODE_VALUE;
        BIST_CTRL:   dr_shift <= {30'b0, bist_clk_sel, bist_request};
        BIST_STATUS: dr_shift <= {27'b0, status};
        default:     dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        BIST_CTRL:   dr_shift[1:0] <= {tdi, dr_shift[1]};
        BIST_STATUS: dr_shift[4:0] <= {tdi, dr_shift[4:1]};
        default:     dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST CONTROL
  // Test-Logic-Reset also clears the request, so that walking the TAP into
  // reset ends a BIST run as trst_n does.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_clk_sel <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
      bist_clk_sel <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
      bist_request <= dr_shift[0];
      bist_clk_sel <= dr_shift[1];
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
