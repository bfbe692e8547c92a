# Route guides of a build's 5_1_grt database

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/4_0_session.tcl

load_design 5_1_grt.odb

# The netlist is routed again from the start, not read back from the stage's incremental routes.
# The report goes to the log, so that the router's own count is of the same route as the guides.
global_route -verbose -guide_file $::env(GUIDE_FILE)
