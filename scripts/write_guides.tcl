# Global routes of a build's 5_1_grt database, as route guides

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/4_0_session.tcl

load_design 5_1_grt.odb
global_route -guide_file $::env(GUIDE_FILE)
