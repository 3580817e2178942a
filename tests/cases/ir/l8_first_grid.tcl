# the derivative with the grid of its first sign-off run: the block's M7, M8 and M9 straps at the block's offsets,
# which leave the east bank column without an M7 VDD strap. Sign-off read 3.04% of drop on VDD there.
source flow/setup_l8.tcl
set grid_script flow/grid.tcl
set m7_strap_offset 1.2
