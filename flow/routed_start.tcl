source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ROUTED START
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# ECO 1 is in every revision that starts from a routed database here.
set ::eco1_in 1
set ::clock_tree_built 1
source $::env(BTB_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the routed wires, through a SPEF file
proc extract {rules file} {
  extract_parasitics -ext_model_file $rules
  write_spef $file
  read_spef $file
}
