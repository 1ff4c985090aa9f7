source flow/setup.tcl

# ECO ROUND
# Edits come from the script named by FLOW_ECO, run on the routed database of the frozen design.
source $env(FLOW_ECO)
estimate_parasitics -placement
detailed_placement
check_placement
write_db $flow_dir/eco.odb
