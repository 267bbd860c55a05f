# Drivers, loads and grade

# Pick the corner
# Sign-off names the corner of each session. The layout flow repairs at the slow corner, whose derates also
# cover hold there.
set corner ss_100C_1v60
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
}

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source constraints/grade.sdc
