# Power of the spare groups at SS on a routed database with its extracted wires: leakage of every
# spare cell, and the internal power of the spare flops, which the clock toggles although their
# data is tied. The design's total with the same default activity gives their share.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow 4_0_session.tcl]
load_design [file tail $::env(REPORT_DATABASE)]
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)

set spares [get_cells -quiet spare_g*]
set flops [get_cells -quiet -filter {ref_name =~ SDF*} spare_g*]
if {[llength $spares] == 0 || [llength $flops] == 0} {
  error "no spare cells or no spare flops in $::env(REPORT_DATABASE)"
}
puts "Spare cells: [llength $spares], of which flops: [llength $flops]"

# The design's total with the same default activity, then the spares: flops first, then every cell
report_power -corner slow -digits 6
puts "Spare flops"
report_power -corner slow -digits 6 -instances $flops
puts "Spare cells"
report_power -corner slow -digits 6 -instances $spares
puts "End of spare cells"
