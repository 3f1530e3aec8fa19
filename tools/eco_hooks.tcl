# the router's own repair settings for the functional ECO: no cell moves
# and no last steps, since both may shift registers and clock tree cells
# of a frozen tree
set ::eco_repair_args [list -skip_cell_moves -skip_last_gasp]
