# ============================================================================
# eco_buffers_extract.tcl : parasitics of a database of the buffer step
# ============================================================================

# In a process of its own, as flow/eco_extract.tcl explains: the extraction
# rewrites the wires of the database that it reads, so nothing is written
# back. PSE_EXTRACT_IN names the database (5_2_buffered.odb, 5_2_pass1.odb
# or 5_2_buffered2.odb) and PSE_EXTRACT_OUT the SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSE_EXTRACT_IN) 5_1_grt.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) $::env(PSE_EXTRACT_OUT)]
