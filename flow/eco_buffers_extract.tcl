# ============================================================================
# eco_buffers_extract.tcl : parasitics of the buffered database
# ============================================================================

# In a process of its own, as flow/eco_extract.tcl explains: the extraction
# rewrites the wires of the database that it reads, so nothing is written
# back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_buffered.odb 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_buffered.spef]
