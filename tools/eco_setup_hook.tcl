# Setup repair options of the router's own

# No cell is moved by the repair itself, because only resized and new cells
# may take new places, and those go to the legalizer afterwards.
lappend setup_options -skip_cell_moves
