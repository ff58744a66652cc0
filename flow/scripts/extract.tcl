source flow/scripts/load.tcl

# extraction of a routed database into SPEF; the database of this session is
# not written, since extraction drops the router's patches from it
set stage $::env(EXTRACT_STAGE)
read_libraries
read_db $::env(FLOW_BUILD)/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$stage.spef
