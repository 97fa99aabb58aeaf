# ============================================================================
# grade_without_clock_slew.sdc : functional SDC without the clock slew limit
# ============================================================================

source constraints/pse_func.sdc

# The data limit applied to the clocks too, as before the grade change
set_max_transition 75 -clock_path [all_clocks]
