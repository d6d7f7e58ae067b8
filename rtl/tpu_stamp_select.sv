// Capture stamp multiplexer between the pin units and the sequencer.
module tpu_stamp_select #(
  parameter int HR_UNITS = 32
) (
  input  logic [HR_UNITS-1:0][31:0] hr_stamp,
  input  logic [23:0]               time_base,
  input  logic [4:0]                pin,
  output logic [31:0]               stamp
);

  logic [31:0][31:0] stamp_table;

  for (genvar p = 0; p < 32; p++) begin : stamp_source
    if (p < HR_UNITS) begin : high_resolution
      assign stamp_table[p] = hr_stamp[p];
    end else begin : time_only
      assign stamp_table[p] = {time_base, 8'h00};
    end
  end

  assign stamp = stamp_table[pin];

endmodule
