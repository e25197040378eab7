# the platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells and SLVT cells by unit in the routed design
source [file join [file dirname [info script]] unit_cells.tcl]
write_unit_cells $::env(REPORTS_DIR)/final_cells.txt
