# ============================================================================
# route_extract.tcl             Extraction of the routed database for the ECO
# ============================================================================

# OpenRCX rewrites the wires of the database that it extracts, and the
# router's patch shapes are lost: R16's routed database wrote 139,764 RECT
# entries to DEF before extraction and 1,147 after, and the GDS of a
# database saved after extraction missed wires that LVS found. Extraction
# therefore runs in a session of its own, which writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_drt.spef
