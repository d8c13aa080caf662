# gdr_top settings of release 1.5

# Release 1.4's settings
source [file join [file dirname [info script]] low_power.tcl]

# Spare cells, their gates and regions
source [file join [file dirname [info script]] spare_plan.tcl]
