source flow/setup.tcl

# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it; 80 ps is the plan's budget.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R -max_skew 80 -sink_clustering_enable

# TIMING AFTER THE TREE
# Port budgets follow the registers' mean arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

write_db $flow_dir/7_clock.odb
report_clock_skew
report_worst_slack -max
report_worst_slack -min
