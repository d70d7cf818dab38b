`timescale 1ns / 1ps

module reset_x_tb;

  localparam real REF_PERIOD_NS = 33.333;
  localparam int RESET_REF_CYCLES = 8;
  localparam int HOLD_REF_CYCLES = 16;
  localparam int SETTLE_CORE_CYCLES = 64;
  localparam real RELEASE_LIMIT_NS = 20000.0;

  logic ref_clk = 1'b0;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  wire [3:0] lane_p;
  wire [3:0] lane_n;
  wire [9:0] col0_data;
  wire [9:0] col1_data;
  wire [9:0] col2_data;
  wire [9:0] col3_data;
  wire col0_clk;
  wire col1_clk;
  wire col2_clk;
  wire col3_clk;
  wire col_load;
  wire lock;
  wire fault;

  assign lane_p = 4'b0000;
  assign lane_n = 4'b1111;

  rumba_rx dut (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .lane_p(lane_p),
    .lane_n(lane_n),
    .col0_data(col0_data),
    .col1_data(col1_data),
    .col2_data(col2_data),
    .col3_data(col3_data),
    .col0_clk(col0_clk),
    .col1_clk(col1_clk),
    .col2_clk(col2_clk),
    .col3_clk(col3_clk),
    .col_load(col_load),
    .lock(lock),
    .fault(fault)
  );

  always #(REF_PERIOD_NS / 2.0) ref_clk = !ref_clk;

  // checked signals
  // lane_en and trim are read at the macro's pins, so the same names hold in the netlist
  wire [3:0] afe_lane_en = dut.u_afe.lane_en;
  wire [11:0] afe_trim = dut.u_afe.trim;
  wire afe_clk = dut.u_afe.clk_out;

  int unknown_count = 0;
  bit report_unknown = 1'b0;

  task automatic check_known(input string name, input logic [11:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (report_unknown)
          $display("UNKNOWN %s[%0d] = %b at %0.0f ns", name, i, value[i], $realtime);
        unknown_count++;
      end
    end
  endtask

  task automatic check_all(input string checkpoint, input bit counted);
    int first;

    first = unknown_count;
    report_unknown = counted;
    check_known("col0_data", {2'b00, col0_data}, 10);
    check_known("col1_data", {2'b00, col1_data}, 10);
    check_known("col2_data", {2'b00, col2_data}, 10);
    check_known("col3_data", {2'b00, col3_data}, 10);
    check_known("col0_clk", {11'd0, col0_clk}, 1);
    check_known("col1_clk", {11'd0, col1_clk}, 1);
    check_known("col2_clk", {11'd0, col2_clk}, 1);
    check_known("col3_clk", {11'd0, col3_clk}, 1);
    check_known("col_load", {11'd0, col_load}, 1);
    check_known("lock", {11'd0, lock}, 1);
    check_known("fault", {11'd0, fault}, 1);
    check_known("u_afe.lane_en", {8'd0, afe_lane_en}, 4);
    check_known("u_afe.trim", afe_trim, 12);
    $display("CHECKPOINT %s at %0.0f ns: %0d unknown bits, lock=%b fault=%b lane_en=%b trim=%h col_load=%b",
             checkpoint, $realtime, unknown_count - first, lock, fault, afe_lane_en, afe_trim, col_load);
    if (!counted)
      unknown_count = first;
  endtask

  // reset sequence
  // The monitor holds the core for four measurements of 32 reference cycles, about 4.3 us. The
  // core reset net is named on the command line, because synthesis renames it.
  initial begin
    realtime released_at;

    // power-up state, shown but not judged
    #(REF_PERIOD_NS / 4.0);
    check_all("power-up", 1'b0);
    rst_n = 1'b0;

    repeat (RESET_REF_CYCLES) @(posedge ref_clk);
    #1 rst_n = 1'b1;
    released_at = $realtime;

    repeat (HOLD_REF_CYCLES) @(posedge ref_clk);
    check_all("core held", 1'b1);

    fork
      wait (`CORE_RESET === 1'b1);
      #(RELEASE_LIMIT_NS);
    join_any
    disable fork;
    if (`CORE_RESET !== 1'b1) begin
      $display("RESET-X FAIL: core reset still asserted %0.0f ns after rst_n", RELEASE_LIMIT_NS);
      $finish;
    end
    $display("core reset released %0.0f ns after rst_n", $realtime - released_at);

    repeat (SETTLE_CORE_CYCLES) @(posedge afe_clk);
    #1 check_all("core running", 1'b1);

    if (unknown_count == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: %0d unknown bits", unknown_count);
    $finish;
  end

  initial begin
    #(RELEASE_LIMIT_NS * 2.0);
    $display("RESET-X FAIL: watchdog");
    $finish;
  end

endmodule
