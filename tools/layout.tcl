# laypnr's own options, which the OpenROAD commands of flow/ take through these lists

# global placement times the ports against the latency of the clock tree still to be built
set global_placement_options {-virtual_cts}

# repair also buffers nets of ports under case analysis, so scan_en gets its tree
set scan_repair_options {-case_ports}

# the tree builder spends skew on timing unless this bounds it
set clock_tree_options {-max_skew 30}
