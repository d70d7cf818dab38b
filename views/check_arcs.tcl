set views [file dirname [file normalize [info script]]]
set lib_dir $views
if {[info exists ::env(RX_AFE_LIB_DIR)]} {
  set lib_dir $::env(RX_AFE_LIB_DIR)
}
set work [file join [file dirname $views] build views]
if {[info exists ::env(RX_AFE_WORK_DIR)]} {
  set work $::env(RX_AFE_WORK_DIR)
}
file mkdir $work

# macro with one capture flop and one trim flop
set netlist [file join $work arc_check.v]
set handle [open $netlist w]
puts $handle {module arc_check (ref_clk, rst_n, lane_p, lane_n, sample_q);
  input ref_clk;
  input rst_n;
  input [3:0] lane_p;
  input [3:0] lane_n;
  output sample_q;
  wire clk_core;
  wire clk_leaf;
  wire trim_next;
  wire [71:0] sample;
  wire [11:0] trim;
  wire [3:0] lane_en;
  rx_afe u_afe (.ref_clk(ref_clk), .clk_out(clk_core), .sample(sample), .lane_en(lane_en),
    .trim(trim), .lane_p(lane_p), .lane_n(lane_n));
  sg13g2_buf_4 u_clock_buffer (.A(clk_core), .X(clk_leaf));
  sg13g2_dfrbp_1 u_capture (.CLK(clk_leaf), .D(sample[0]), .RESET_B(rst_n), .Q(sample_q));
  sg13g2_dfrbp_1 u_trim (.CLK(clk_leaf), .D(trim_next), .RESET_B(rst_n), .Q(trim[0]), .Q_N(trim_next));
endmodule}
close $handle

# corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow typ fast
foreach {corner suffix} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner [file join $lib_dir rx_afe_$corner.lib]
}
read_verilog $netlist
link_design arc_check

# clock on the macro output
set period 8.333
create_clock -name clk_core -period $period [get_pins u_afe/clk_out]
set_propagated_clock [get_clocks clk_core]

# reports
report_checks -corner slow -path_delay max -through [get_pins u_afe/sample[0]] -fields {slew cap} -digits 3
report_checks -corner fast -path_delay min -through [get_pins u_afe/sample[0]] -fields {slew cap} -digits 3
report_checks -corner slow -path_delay max -to [get_pins u_afe/trim[0]] -digits 3
report_checks -corner fast -path_delay min -to [get_pins u_afe/trim[0]] -digits 3
report_edges -from [get_pins u_afe/clk_out] -to [get_pins u_afe/sample[0]]

# expected arcs
set failures 0

proc worst_path {corner delay args} {
  set ends [find_timing_paths -corner $corner -path_delay $delay {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

proc sample_arc {corner low high} {
  set path [worst_path $corner max -through [get_pins u_afe/sample[0]]]
  if {$path eq {}} {
    puts "FAIL $corner: no path from u_afe/clk_out through u_afe/sample\[0\]"
    return 1
  }
  set arrival {}
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq "u_afe/sample\[0\]"} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq {} || $arrival < $low || $arrival > $high} {
    puts "FAIL $corner: clk_out to sample\[0\] is '$arrival' ns, expected $low to $high"
    return 1
  }
  puts [format "ok   %-4s clk_out to sample\[0\] %.3f ns" $corner $arrival]
  return 0
}

proc trim_check {corner delay low high} {
  global period
  set path [worst_path $corner $delay -to [get_pins u_afe/trim[0]]]
  if {$path eq {}} {
    puts "FAIL $corner: no $delay check at u_afe/trim\[0\]"
    return 1
  }
  set arrival {}
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
  }
  set slack [get_property $path slack]
  if {$delay eq "max"} {
    set constraint [expr {$period - ($arrival + $slack)}]
    set kind setup
  } else {
    set constraint [expr {$arrival - $slack}]
    set kind hold
  }
  if {$constraint < $low || $constraint > $high} {
    puts "FAIL $corner: trim\[0\] $kind is [format %.3f $constraint] ns, expected $low to $high"
    return 1
  }
  puts [format "ok   %-4s trim\[0\] %s %.3f ns, slack %.3f ns" $corner $kind $constraint $slack]
  return 0
}

incr failures [sample_arc slow 2.80 3.00]
incr failures [sample_arc typ 1.80 2.00]
incr failures [sample_arc fast 1.10 1.30]
incr failures [trim_check slow max 2.80 3.00]
incr failures [trim_check fast min 0.05 0.30]

if {$failures > 0} {
  puts "check_arcs: $failures arc checks failed"
  exit 1
}
puts "check_arcs: all arcs timed"
