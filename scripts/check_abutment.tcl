# Setup and hold across the abutment of two instances, timed on their Liberty models

source [file join [file dirname [info script]] .. flow settings.tcl]

# The pixel clock's period from the build's functional constraints, with the
# specification's uncertainty, the sign-off derates and the skew that the chip
# may leave between two instances
set period [exec python3 [file join [file dirname [info script]] clock_period.py] $::env(CHECK_SDC)]
set setup_uncertainty 20
set hold_uncertainty 8
set derate 0.05
set skew 60

set output_dir $::env(CHECK_OUTPUT_DIR)
set corners {}
foreach {corner model} $::env(CHECK_MODELS) {
  lappend corners $corner
  dict set models $corner $model
}
file mkdir $output_dir

# Two instances in a row: the east stripe bus of the west one drives the west
# stripe bus of the east one, and each has a clock port of its own
set netlist_file [open $::env(CHECK_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set header [string range $netlist 0 [string first "\nendmodule" $netlist]]
set buses {}
foreach {line range name} [regexp -all -inline -line {^\s*output\s*(\[\d+:\d+\])?\s*(sbo_\w+)\s*;} $header] {
  regsub {^sbo_} $name {} field
  lappend buses [list $field $range]
}
if {[llength $buses] == 0} {
  error "no stripe bus outputs in $::env(CHECK_NETLIST)"
}
set pair $output_dir/pair.v
set pair_file [open $pair w]
puts $pair_file "module pair (clk_west, clk_east);"
puts $pair_file "  input clk_west;"
puts $pair_file "  input clk_east;"
set west_pins {}
set east_pins {}
foreach bus $buses {
  lassign $bus field range
  puts $pair_file "  wire $range stripe_$field;"
  lappend west_pins ".sbo_$field\(stripe_$field\)"
  lappend east_pins ".sbi_$field\(stripe_$field\)"
}
puts $pair_file "  $design u_west (.clk_pix(clk_west), [join $west_pins {, }]);"
puts $pair_file "  $design u_east (.clk_pix(clk_east), [join $east_pins {, }]);"
puts $pair_file "endmodule"
close $pair_file

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $models $corner]
}
read_verilog $pair
link_design pair

# Clocks
create_clock -name clk_west -period $period [get_ports clk_west]
create_clock -name clk_east -period $period [get_ports clk_east]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $derate}] -net_delay
set_timing_derate -late [expr {1.0 + $derate}] -net_delay

# Stripe bus bits that carry a timed path into the east instance
set timed 0
foreach pin [get_pins u_east/sbi_*] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    incr timed
  }
}

# Setup binds when the east clock leads, hold when it lags
set failed [expr {$timed == 0}]
set worst [dict create max {} min {}]
foreach corner $corners {
  set line "Abutment at $corner:"
  foreach {late_clock check label} {clk_west max setup clk_east min hold} {
    set_clock_latency -source 0 [all_clocks]
    set_clock_latency -source $skew [get_clocks $late_clock]
    report_checks -path_delay $check -scenes $corner -format full_clock_expanded -digits 2 \
      > $output_dir/[string tolower $corner]_$label.rpt
    set slack [worst_slack -$check -scene $corner]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set failed 1
      append line " no $label path"
      continue
    }
    if {$slack < 0} {
      set failed 1
    }
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $corner]
    }
    append line [format " %s slack %.1f ps (%s %d ps late)" $label $slack $late_clock $skew]
  }
  puts $line
}

proc worst_text {worst check} {
  if {[dict get $worst $check] eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" {*}[dict get $worst $check]]
}
set figure [format "worst setup slack %s, worst hold slack %s, %d ps skew either way, %d of %d stripe bus bits timed, period %g ps" \
  [worst_text $worst max] [worst_text $worst min] $skew $timed [llength [get_pins u_east/sbi_*]] $period]
if {$failed} {
  puts "ABUTMENT FAIL: $figure"
  exit 1
}
puts "ABUTMENT PASS: $figure"
