# Global route of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set out $::env(REPORT_DIR)

# Route without the clock tree and report the overflow
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
