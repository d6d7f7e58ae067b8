// Program sequencer of one engine with its four program macros.
module tpu_sequencer #(
  parameter int HR_UNITS = 32
) (
  input  logic                     clk,           // sequencer unit clock, gated
  input  logic                     rst_n,         // synchronized timer reset
  input  logic                     scan_en,

  // LOOP CONTROL
  input  logic                     run,           // RUN and not held by BIST
  input  logic                     loop_pending,  // level, cleared by the engine on loop_start
  input  logic [7:0]               start_addr,
  input  logic [23:0]              time_base,
  output logic                     loop_start,    // one cycle, on the e0 edge of the first read
  output logic                     busy,          // a loop is executing
  output logic                     in_flight,     // a read, execute or write-back is under way

  // PIN UNITS
  input  logic [31:0]              rise_flag,
  input  logic [31:0]              fall_flag,
  input  logic [HR_UNITS-1:0][31:0] hr_stamp,
  output logic [31:0]              clear_rise,    // applied at the e2 edge
  output logic [31:0]              clear_fall,

  // RESULTS, REGISTERED AT e2
  output logic                     action_valid,
  output logic [4:0]               action_pin,
  output logic [1:0]               action_kind,
  output logic [7:0]               action_delay,
  output logic                     match_irq,
  output logic                     match_dma,
  output logic                     push_valid,
  output logic [31:0]              push_data,

  // HOST ACCESS TO PROGRAM MEMORY ON PORT B
  input  logic                     pm_valid,      // level, held until pm_ack
  input  logic                     pm_we,
  input  logic [9:0]               pm_addr,       // [9:8] field, [7:0] word
  input  logic [31:0]              pm_wdata,
  output logic                     pm_ack,        // one cycle
  output logic [31:0]              pm_rdata,

  // BIST
  input  logic                     bist_hold,     // answer pm accesses without the macros
  input  logic                     bist_en,
  input  logic                     a_bist_men,
  input  logic                     a_bist_wen,
  input  logic                     a_bist_ren,
  input  logic [7:0]               a_bist_addr,
  input  logic [31:0]              a_bist_din,
  input  logic                     b_bist_men,
  input  logic                     b_bist_wen,
  input  logic                     b_bist_ren,
  input  logic [7:0]               b_bist_addr,
  input  logic [31:0]              b_bist_din,
  output logic [3:0][31:0]         prog_dout_a,
  output logic [3:0][31:0]         prog_dout_b
);

  // OPCODES
  localparam logic [3:0] OPCODE_COUNT   = 4'd1;
  localparam logic [3:0] OPCODE_ANGLE   = 4'd2;
  localparam logic [3:0] OPCODE_COMPARE = 4'd3;
  localparam logic [3:0] OPCODE_CAPTURE = 4'd4;
  localparam logic [3:0] OPCODE_ADDMOVE = 4'd5;

  // Macro pins
  logic [3:0]        a_men;
  logic [3:0]        a_wen;
  logic              a_ren;
  logic [7:0]        a_addr;
  logic [3:0][31:0]  a_din;
  logic [3:0][31:0]  a_dout;
  logic [3:0]        b_men;
  logic              b_wen;
  logic              b_ren;
  logic [7:0]        b_addr;
  logic [31:0]       b_din;
  logic [3:0][31:0]  b_dout;

  // Phase and inputs
  logic              phase;                     // 0 before an even edge
  logic              arming;                    // first edge that sees a loop pending while idle
  logic              run_reg;
  logic              loop_pending_reg;
  logic [7:0]        start_reg;

  // Read
  logic              read_enable;
  logic              read_valid;                // word read at the last even edge
  logic              read_taken;
  logic [7:0]        read_branch;
  logic [7:0]        read_other;
  logic [7:0]        read_address;

  // Fetch
  logic              fetch_clock;
  logic              fetch_valid;               // high only in the execute cycle
  logic [3:0]        fetch_host;
  logic [3:2]        fetch_forward;
  logic [31:0]       alternate_data;
  logic [31:0]       alternate_extended;
  logic [27:0]       load_p0;
  logic [28:0]       load_p1;
  logic [31:0]       load_data;
  logic [31:0]       load_extended;
  logic [7:0]        fetch_address;
  logic [3:0]        fetch_opcode;
  logic [7:0]        fetch_next;
  logic [7:0]        fetch_branch;
  logic [7:0]        fetch_target;
  logic [15:0]       fetch_increment;
  logic [12:0]       fetch_control;
  logic [31:0]       fetch_data;
  logic [31:0]       fetch_extended;

  // Decode
  logic [4:0]        pin;
  logic [1:0]        action;
  logic              request_irq;
  logic              request_dma;
  logic              request_push;
  logic              last;
  logic [1:0]        edge_select;
  logic              is_count;
  logic              is_angle;
  logic              is_compare;
  logic              is_capture;
  logic              is_addmove;

  // Execute
  logic              data_reached;
  logic              time_reached;
  logic              edge_seen;
  logic              match;
  logic              count_clear;               // a matching COUNT or ANGLE clears P2
  logic              proceed;                   // the loop goes on after this instruction
  logic              take_branch;
  logic [7:0]        address_other;
  logic [7:0]        address_default;
  logic [31:0]       sum_increment;
  logic [31:0]       sum_one;
  logic [31:0]       sum_extended;
  logic [31:0]       stamp;
  logic              write_data;
  logic              write_extended;
  logic [31:0]       write_value;
  logic              push_pending;
  logic              push_hold;
  logic              clear_enable;
  logic [31:0]       pin_select;

  // Write-back
  logic              result_clock;
  logic              result_pending;
  logic              writeback_data_valid;
  logic              writeback_extended_valid;
  logic [7:0]        writeback_address;
  logic [31:0]       writeback_data;
  logic [31:0]       writeback_extended;
  logic [3:2]        host_cancel;
  logic [3:0]        port_a_write;

  // Host access
  logic              pm_start;
  logic              pm_access;
  logic              pm_data;
  logic [3:0]        pm_field;
  logic              bypass_data;
  logic              bypass_extended;
  logic [3:0]        pm_select;
  logic [3:0]        pm_bypass;
  logic              pm_result;
  logic [3:0]        field_select;
  logic [3:0][31:0]  field_rdata;               // one register beside each macro's B_DOUT
  logic [3:0][31:0]  writeback_field;
  logic [31:0]       read_word;

  // INPUT REGISTERS
  // These inputs reach port A within one cycle and come from registers with
  // asynchronous reset, so they are taken here into registers that change on
  // clock edges only.
  // The sequencer clock also runs for host accesses while the engine waits
  // for a tick, so the phase is set on the first edge that sees a pending
  // loop while idle. The next edge is then even and reads START, two clocks
  // after the tick or the CTRL write that set RUN.
  assign arming = loop_pending && !loop_pending_reg && !busy && !read_valid && !fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= 1'b0;
      run_reg          <= 1'b0;
      loop_pending_reg <= 1'b0;
      start_reg        <= '0;
    end else begin
      phase            <= !phase && !arming;
      run_reg          <= run;
      loop_pending_reg <= loop_pending;
      start_reg        <= start_addr;
    end
  end

  // DECODE
  assign pin          = fetch_control[4:0];
  assign action       = fetch_control[6:5];
  assign request_irq  = fetch_control[7];
  assign request_dma  = fetch_control[8];
  assign request_push = fetch_control[9];
  assign last         = fetch_control[10];
  assign edge_select  = fetch_control[12:11];

  assign is_count   = fetch_opcode == OPCODE_COUNT;
  assign is_angle   = fetch_opcode == OPCODE_ANGLE;
  assign is_compare = fetch_opcode == OPCODE_COMPARE;
  assign is_capture = fetch_opcode == OPCODE_CAPTURE;
  assign is_addmove = fetch_opcode == OPCODE_ADDMOVE;

  // MATCH
  // time_base, rise_flag and fall_flag reach port A's address in this cycle,
  // so the engine registers behind them must have no asynchronous reset.
  assign data_reached    = fetch_data >= fetch_extended;
  assign time_reached    = $signed(24'(time_base - fetch_data[31:8])) >= 0;
  assign edge_seen       = (edge_select[0] && rise_flag[pin]) || (edge_select[1] && fall_flag[pin]);

  always_comb begin
    case (fetch_opcode)
      OPCODE_COUNT:   match = data_reached;
      OPCODE_ANGLE:   match = edge_seen && data_reached;
      OPCODE_COMPARE: match = time_reached;
      OPCODE_CAPTURE: match = edge_seen;
      OPCODE_ADDMOVE: match = 1'b1;
      default:        match = 1'b0;
    endcase
  end

  // LOOP CONTROL
  assign proceed     = fetch_valid && !last && run_reg;
  assign loop_start  = !phase && run_reg && loop_pending_reg && (!fetch_valid || last);
  assign read_enable = !phase && (loop_start || proceed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (!phase) begin
      busy <= loop_start || proceed;
    end
  end

  assign in_flight = busy || read_valid || fetch_valid || result_pending || pm_access || pm_data || pm_result || pm_ack || (run_reg && loop_pending_reg);

  // NEXT ADDRESS
  // fetch_valid is high only before even edges, so the phase multiplexer
  // sits ahead of the branch select and the match drives the last
  // multiplexer alone.
  assign take_branch     = proceed && match;
  assign address_other   = proceed ? fetch_next : start_reg;
  assign address_default = phase ? writeback_address : address_other;
  assign a_addr          = take_branch ? fetch_branch : address_default;

  // The read address is kept as its two candidates and the branch decision,
  // so that the match ends at a single flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_taken <= take_branch;
    end
  end

  always_ff @(posedge clk) begin
    read_branch <= fetch_branch;
    read_other  <= address_other;
  end

  assign read_address = read_taken ? read_branch : read_other;

  // FETCH SOURCES
  // A host write to the fetched word wins over a write-back on the same
  // edge. Both selects come from registers, so A_DOUT passes one multiplexer.
  assign fetch_host    = b_men & {4{b_wen && b_addr == read_address}};
  assign fetch_forward = {writeback_extended_valid, writeback_data_valid} & {2{writeback_address == read_address}};

  assign alternate_data     = fetch_host[2] ? b_din : writeback_data;
  assign alternate_extended = fetch_host[3] ? b_din : writeback_extended;

  assign load_p0       = fetch_host[0] ? {b_din[31:28], b_din[23:0]} : {a_dout[0][31:28], a_dout[0][23:0]};
  assign load_p1       = fetch_host[1] ? {b_din[31:16], b_din[12:0]} : {a_dout[1][31:16], a_dout[1][12:0]};
  assign load_data     = (fetch_host[2] || fetch_forward[2]) ? alternate_data : a_dout[2];
  assign load_extended = (fetch_host[3] || fetch_forward[3]) ? alternate_extended : a_dout[3];

  // FETCH REGISTER
  tpu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    {fetch_opcode, fetch_next, fetch_branch, fetch_target} <= load_p0;
    {fetch_increment, fetch_control}                       <= load_p1;
    fetch_data                                             <= load_data;
    fetch_extended                                         <= load_extended;
    fetch_address                                          <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  // WRITE-BACK VALUES
  // The three sums are formed side by side and chosen by opcode last,
  // because the opcode decode takes as long as the adder.
  assign sum_increment = fetch_data + {16'h0000, fetch_increment};
  assign sum_one       = fetch_data + 32'd1;
  assign sum_extended  = fetch_data + fetch_extended;

  // The stamp multiplexer is a unit of its own, so that placement can put it
  // near the pin units instead of drawing all stamps into the channel.
  tpu_stamp_select #(
    .HR_UNITS (HR_UNITS)
  ) u_stamp_select (
    .hr_stamp  (hr_stamp),
    .time_base (time_base),
    .pin       (pin),
    .stamp     (stamp)
  );

  always_comb begin
    case (fetch_opcode)
      OPCODE_COUNT:   write_data = 1'b1;
      OPCODE_ANGLE:   write_data = edge_seen;
      OPCODE_COMPARE: write_data = match && fetch_increment[0];
      OPCODE_CAPTURE: write_data = match;
      OPCODE_ADDMOVE: write_data = 1'b1;
      default:        write_data = 1'b0;
    endcase
  end

  assign write_extended = is_capture && match;

  // A matching COUNT or ANGLE writes 0. Their match is data_reached, with
  // edge_seen for ANGLE, so the clear is written from those two instead of
  // from match, which keeps the time compare of COMPARE out of the
  // write-back value (X5 and X7, the ECO on routed E12: time_base through
  // the compare and the match into writeback_data, the worst setup path
  // once the next-address loop was balanced).
  assign count_clear = data_reached && (is_count || (is_angle && edge_seen));

  always_comb begin
    if (is_capture) begin
      write_value = stamp;
    end else if (count_clear) begin
      write_value = '0;
    end else if (is_count) begin
      write_value = sum_increment;
    end else if (is_angle) begin
      write_value = sum_one;
    end else begin
      write_value = sum_extended;
    end
  end


  // EDGE FLAG CLEAR
  assign clear_enable = fetch_valid && (is_angle || is_capture);
  assign pin_select   = 32'h0000_0001 << pin;
  assign clear_rise   = (clear_enable && edge_select[0]) ? pin_select : '0;
  assign clear_fall   = (clear_enable && edge_select[1]) ? pin_select : '0;

  // RESULT REGISTERS
  tpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    writeback_address  <= is_addmove ? fetch_target : fetch_address;
    writeback_data     <= write_value;
    writeback_extended <= fetch_data;
  end

  always_ff @(posedge result_clock) begin
    action_pin   <= pin;
    action_kind  <= action;
    action_delay <= is_compare ? fetch_data[7:0] : 8'h00;
    push_hold    <= is_compare && !fetch_increment[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending           <= 1'b0;
      writeback_data_valid     <= 1'b0;
      writeback_extended_valid <= 1'b0;
    end else begin
      result_pending           <= fetch_valid;
      writeback_data_valid     <= fetch_valid && write_data;
      writeback_extended_valid <= fetch_valid && write_extended;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_valid <= 1'b0;
      match_irq    <= 1'b0;
      match_dma    <= 1'b0;
    end else begin
      action_valid <= fetch_valid && match && action != 2'b00;
      match_irq    <= fetch_valid && match && request_irq;
      match_dma    <= fetch_valid && match && request_dma;
    end
  end

  // PUSH
  // A push leaves one clock after the results, from the write-back register
  // or the held fetch word, to keep the adders off the path into the
  // capture buffer. The fetch register still holds the instruction's word
  // at that edge. On a match only a COMPARE without INC[0] leaves P2 as it
  // was, and it pushes that word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      push_valid   <= 1'b0;
    end else begin
      push_pending <= fetch_valid && match && request_push;
      push_valid   <= push_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (push_pending) begin
      push_data <= push_hold ? fetch_data : writeback_data;
    end
  end

  // PORT A
  // A host write through port B to the field being written back holds port
  // A's write enable low, so the two ports never write one address together.
  assign host_cancel  = b_men[3:2] & {2{b_wen && b_addr == writeback_address}};
  assign port_a_write = {writeback_extended_valid && !host_cancel[3], writeback_data_valid && !host_cancel[2], 2'b00};

  assign a_men = {4{read_enable}} | port_a_write;
  assign a_wen = port_a_write;
  assign a_ren = read_enable;
  assign a_din = {writeback_extended, writeback_data, 32'h0000_0000, 32'h0000_0000};

  // PORT B ACCESS
  // Accesses start at even edges only, so that the macros see them on odd
  // edges. The arming edge is skipped, because the edge after it is even too.
  assign pm_start = !phase && !arming && pm_valid && !pm_access && !pm_data && !pm_result && !pm_ack;
  assign pm_field = 4'b0001 << pm_addr[9:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_access <= 1'b0;
      pm_data   <= 1'b0;
      b_men     <= '0;
      b_wen     <= 1'b0;
      b_ren     <= 1'b0;
    end else begin
      pm_access <= pm_start;
      pm_data   <= pm_access;
      b_men     <= (pm_start && !bist_hold) ? pm_field : 4'b0000;
      b_wen     <= pm_start && !bist_hold && pm_we;
      b_ren     <= pm_start && !bist_hold && !pm_we;
    end
  end

  always_ff @(posedge clk) begin
    if (pm_start) begin
      b_addr <= pm_addr[7:0];
      b_din  <= pm_wdata;
    end
  end

  // PORT B READ DATA
  assign bypass_data     = b_ren && b_men[2] && writeback_data_valid && b_addr == writeback_address;
  assign bypass_extended = b_ren && b_men[3] && writeback_extended_valid && b_addr == writeback_address;

  // Each field's read data is registered beside its macro first and merged
  // on the next clock, because the four macros' B_DOUT pins lie up to
  // 1.4 mm apart and arrive 5.6 ns after the clock. The write-back registers
  // still hold a bypassed value in the cycle after the access, because they
  // load only on execute edges.
  assign writeback_field = {writeback_extended, writeback_data, 64'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_select <= '0;
      pm_bypass <= '0;
      pm_result <= 1'b0;
      pm_ack    <= 1'b0;
    end else begin
      pm_select <= b_men & {4{b_ren}};
      pm_bypass <= {bypass_extended, bypass_data, 2'b00};
      pm_result <= pm_data;
      pm_ack    <= pm_result;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_read
    always_ff @(posedge clk) begin
      if (pm_select[f]) begin
        field_rdata[f] <= pm_bypass[f] ? writeback_field[f] : b_dout[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_select <= '0;
    end else begin
      field_select <= pm_select;
    end
  end

  always_comb begin
    read_word = '0;
    for (int f = 0; f < 4; f++) begin
      read_word = read_word | (field_rdata[f] & {32{field_select[f]}});
    end
  end

  // pm_rdata needs no reset of its own. Its selects are cleared, so it reads
  // 0 from the third clock edge of a reset.
  always_ff @(posedge clk) begin
    pm_rdata <= read_word;
  end

  // PROGRAM MEMORIES
  for (genvar f = 0; f < 4; f++) begin : g_field
    tpu_sram_2p u_sram (
      .a_clk       (clk),
      .a_men       (a_men[f]),
      .a_wen       (a_wen[f]),
      .a_ren       (a_ren),
      .a_addr      (a_addr),
      .a_din       (a_din[f]),
      .a_bm        ({32{1'b1}}),
      .a_dout      (a_dout[f]),
      .b_clk       (clk),
      .b_men       (b_men[f]),
      .b_wen       (b_wen),
      .b_ren       (b_ren),
      .b_addr      (b_addr),
      .b_din       (b_din),
      .b_bm        ({32{1'b1}}),
      .b_dout      (b_dout[f]),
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
  end

  assign prog_dout_a = a_dout;
  assign prog_dout_b = b_dout;

endmodule
