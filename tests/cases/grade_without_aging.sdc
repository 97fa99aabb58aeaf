# ============================================================================
# grade_without_aging.sdc : functional SDC that lost the aging factor
# ============================================================================

source constraints/pse_func.sdc

# OCV alone on the late cell delays, as before the grade change
set_timing_derate -late -cell_delay 1.05
