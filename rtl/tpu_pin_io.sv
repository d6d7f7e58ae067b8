// Pin I/O controller with direction, open drain, output writes and read-back.
module tpu_pin_io (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER ACCESS
  input  logic [7:0]  offset,
  input  logic        write,            // accepted write, one cycle
  input  logic [31:0] write_data,
  output logic        selected,         // offset is a pin register
  output logic [31:0] read_data,

  // PIN UNITS
  output logic [31:0] direction,        // value after this edge
  output logic [31:0] open_drain,
  output logic        state_write,
  input  logic [31:0] state,
  input  logic [31:0] level
);

  localparam logic [7:0] OFFSET_DIRECTION  = 8'h09;
  localparam logic [7:0] OFFSET_OPEN_DRAIN = 8'h0A;
  localparam logic [7:0] OFFSET_OUT        = 8'h0B;
  localparam logic [7:0] OFFSET_IN         = 8'h0C;

  logic [31:0] direction_register;
  logic [31:0] open_drain_register;
  logic        direction_write;
  logic        open_drain_write;

  assign selected         = (offset >= OFFSET_DIRECTION) & (offset <= OFFSET_IN);
  assign state_write      = write & (offset == OFFSET_OUT);
  assign direction_write  = write & (offset == OFFSET_DIRECTION);
  assign open_drain_write = write & (offset == OFFSET_OPEN_DRAIN);

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_register <= 32'd0;
    end else if (direction_write) begin
      direction_register <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_drain_register <= 32'd0;
    end else if (open_drain_write) begin
      open_drain_register <= write_data;
    end
  end

  // The pin output registers take the written value on the write edge, like
  // a PIN_OUT write.
  assign direction  = direction_write ? write_data : direction_register;
  assign open_drain = open_drain_write ? write_data : open_drain_register;

  // READ-BACK
  always_comb begin
    case (offset)
      OFFSET_DIRECTION:  read_data = direction_register;
      OFFSET_OPEN_DRAIN: read_data = open_drain_register;
      OFFSET_OUT:        read_data = state;
      OFFSET_IN:         read_data = level;
      default:           read_data = 32'd0;
    endcase
  end

endmodule
