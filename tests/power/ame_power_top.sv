// ===========================================================================
// ame_power_top.sv : activity dump of the testbench over one window
// ===========================================================================

`timescale 1ns/1ps

module ame_power_top;

  ame_tb bench ();

  string dump_file;
  real   window_from_ns;
  real   window_to_ns;

  // Depth 2 takes the block and the ports of its cells, which are the pins
  // that the power analysis annotates.
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)
        || !$value$plusargs("window_from_ns=%f", window_from_ns)
        || !$value$plusargs("window_to_ns=%f", window_to_ns)
        || window_to_ns <= window_from_ns) begin
      $display("POWER_TOP: dump_file, window_from_ns and window_to_ns are needed");
      $fatal(1);
    end

    #(window_from_ns);
    $dumpfile(dump_file);
    $dumpvars(2, bench.dut);

    #(window_to_ns - window_from_ns);
    $dumpoff;
  end

endmodule
