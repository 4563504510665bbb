read_db $::env(DB_IN)

# Via pads to widths the deck allows (flow/via_pads.tcl)
source flow/via_pads.tcl
legal_via_pads

# DATABASE AND NETLIST
write_db $::env(B)/6_final.odb
write_def $::env(B)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(B)/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(B)/6_final.spef
