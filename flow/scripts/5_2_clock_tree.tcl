# Clock trees from each clock port through the gates to the registers

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 5_1_clock_gates

set block [ord::get_db_block]

# Clock wires are estimated on M5, whose resistance is under half of the
# platform's default for clocks.
set_wire_rc -clock -layer M5

# One tree from each clock port, in which the builder balances the branches
# behind the gates against each other. Building the trunk to the gates alone
# (-clk_nets with the port nets and every gated net) left the registers of
# clk 183 ps apart by the builder's own count, against 76 ps for this tree,
# since the gated branches are then not balanced.
clock_tree_synthesis -max_skew 40 -apply_ndr none -sink_clustering_size 32 -sink_clustering_max_diameter 40
report_cts -out_file $build_dir/cts.rpt

clock_net_layers

estimate_parasitics -placement
apply_padding
detailed_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

save_stage 5_2_clock_tree
