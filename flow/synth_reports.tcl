source [file join [file dirname [info script]] unit_cells.tcl]
write_unit_cells $::env(REPORTS_DIR)/synth_cells.txt
