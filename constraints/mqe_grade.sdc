# core clock period of each speed grade, in ps
# MQE_GRADE comes from the environment: the make variable GRADE in the flow, the mode's vars at sign-off.
# There is no default, so that a tool that misses the grade stops instead of timing the wrong period.
set grade_periods {standard 952 fast 833}
if {![info exists ::env(MQE_GRADE)] || ![dict exists $grade_periods $::env(MQE_GRADE)]} {
    error "MQE_GRADE must name a speed grade: [dict keys $grade_periods]"
}
set core_period [dict get $grade_periods $::env(MQE_GRADE)]
