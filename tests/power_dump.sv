`timescale 1ns/1ps

module power_dump;

  riom_tpu_tb bench ();

  // ACTIVITY WINDOW
  // The run ends with the window, because the VCD writer adds a last
  // sample at $finish that would stretch the window.
  string   file_name;
  realtime from_ns;
  realtime to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file_name) && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(0, power_dump.bench.dut);
      $display("DUMP from_ns %0d", longint'($realtime));
      #(to_ns - from_ns);
      $display("DUMP to_ns %0d", longint'($realtime));
      $finish(0);
    end
  end

endmodule
