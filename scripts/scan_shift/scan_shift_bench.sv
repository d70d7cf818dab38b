`timescale 1ns / 1ps

module scan_shift_bench;
  localparam real PERIOD = 33.333;
  localparam int MAX_CYCLES = 1 << 16;

  logic ref_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [2:0] scan_in = 3'b000;
  wire [9:0] col0_data, col1_data, col2_data, col3_data;
  wire [3:0] lane_p, lane_n;
  wire col0_clk, col1_clk, col2_clk, col3_clk, col_load, fault, lock;

  rumba_rx dut (
    .col0_clk(col0_clk), .col1_clk(col1_clk), .col2_clk(col2_clk), .col3_clk(col3_clk),
    .col_load(col_load), .fault(fault), .lock(lock),
    .ref_clk(ref_clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .col0_data(col0_data), .col1_data(col1_data), .col2_data(col2_data), .col3_data(col3_data),
    .lane_n(lane_n), .lane_p(lane_p), .scan_in(scan_in)
  );

  logic [2:0] pattern [MAX_CYCLES];
  string pattern_file, trace_file;
  int cycles, trace;

  // The inputs change a quarter period after the falling edge and the outputs
  // are read just ahead of the rising edge, so the leading falling-edge flops
  // of a chain see settled data too.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_bench: needs +pattern=, +trace= and +cycles= (at most %0d)", MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_bench: cannot write %s", trace_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      scan_in = pattern[cycle];
      #(PERIOD / 4 - 1.0);
      $fwrite(trace, "%b %b%b%b\n", scan_in, col2_data[0], col1_data[0], col0_data[0]);
      #1.0;
      ref_clk = 1'b1;
      #(PERIOD / 2);
      ref_clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
