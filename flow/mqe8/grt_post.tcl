source [file join [file dirname [info script]] .. stage_reports.tcl]

# The released flow's repair after global routing stopped without progress at eight lanes: its design repair sat
# at its first round over 164,799 nets for 17 minutes. Until the placement closes, the top is routed as it
# stands, and its guides are written for detailed routing.
write_guides $::env(RESULTS_DIR)/route.guide
write_stage_reports grt -global_routing
