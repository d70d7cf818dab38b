`timescale 1ns / 1ps

module power_bench;

  rumba_rx_tb bench ();

  /* verilator tracing_off */

  // pin events
  always @(posedge bench.col_load)
    $display("power: col_load at %0.3f", $realtime);

  always @(bench.lock)
    $display("power: lock %b at %0.3f", bench.lock, $realtime);

  // A gap of more than a microsecond between forwarded-clock edges counts as
  // quiet, which is far longer than any gap inside a burst.
  realtime last_edge = 0.0;

  always @(posedge bench.col0_clk or posedge bench.col1_clk or posedge bench.col2_clk or posedge bench.col3_clk) begin
    if ($realtime - last_edge > 1000.0)
      $display("power: columns quiet from %0.3f to %0.3f", last_edge, $realtime);
    last_edge = $realtime;
  end

  final
    $display("power: columns quiet from %0.3f to %0.3f", last_edge, $realtime);

  // window
  // A dumped run stops at the end of its window, because $dumpoff has no
  // effect in this simulator. The bench's verdict comes from a run without a dump.
  string dump_file;
  real dump_from_ns;
  real dump_to_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("from_ns=%f", dump_from_ns) || !$value$plusargs("to_ns=%f", dump_to_ns)) begin
        $display("power: +dump needs +from_ns and +to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $display("power: dumped %0.3f to %0.3f", dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
