# ============================================================================
# pse_boundary.sdc : port drivers, loads and grade limits
# ============================================================================

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Grade derates and transition limits
# The fragment is written from the installed kit by flow/grade/grade_setup.tcl
# (make grade), so that the macro list and corners follow the kit.
if {![file exists build/grade/pse_grade.sdc]} {
    error "build/grade/pse_grade.sdc is missing: run 'make grade' first"
}
source build/grade/pse_grade.sdc
