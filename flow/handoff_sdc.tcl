# A mode's constraints as the layout reads them (FLOW_SDC), with its port budgets against the routed
# clock tree and the drivers and loads that sign-off times the block with.
set ::clock_tree_built 1
source flow/setup.tcl
write_sdc $env(HANDOFF_DIR)/bellbird_$env(HANDOFF_MODE).sdc
