# Each cluster holds these cells, by count, with a TIEHIx1 and a TIELOx1 of its own, and is placed fixed in rows of
# at most spare_cluster_width. With spare_tie_loads set, a cluster has as many tie cells of each kind as its tied
# inputs need at that many loads a cell, each on a net of its own. Clusters stand on a grid of spare_columns by
# spare_rows points over the core, and more stand in a ring of spare_control_radius around the registers of each
# control unit (label, instance prefix, clusters). A cluster that meets a macro, its keep-out, a tap or another
# cluster moves at most spare_search away, and clusters keep spare_gap apart.
# Every point of the standard-cell area lies within spare_reach of a cluster's centre.
set spare_flavour L
set spare_cells {
    INVx1 1 INVx2 1 BUFx2 1 BUFx4 1 NAND2x1 1 NOR2x1 1 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1 XOR2x1 1
    SDFHx1 2 DFFASRHQNx1 1
}
set spare_tied_high {SETN RESETN}
set spare_tie_loads ""
set spare_columns 3
set spare_rows 7
set spare_control {apb u_apb 3 seq u_engine.u_seq 4 tb u_traceback 4 out u_out 3}
set spare_control_radius 8.0
set spare_cluster_width 2.7
set spare_search 10.0
set spare_gap 2.0
set spare_reach 25.0
