source flow/spare_plan.tcl

# The derivative's core, about 121 x 247 um, takes a 4 x 8 grid of cells about 30.3 x 30.8 um, so every point lies
# within about 21.6 um of a grid point. 3 x 7 would leave the corners 26.9 um away.
set spare_columns 4
set spare_rows 8

# Repair warns at every later stage about a tie cell shared by a NOR, XOR or flop input, so each input gets its own.
set spare_tie_loads 1
