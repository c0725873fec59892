# SDF options of the router's own

# Arcs from pins tied to a constant are written with their delay rather
# than 0, so that every row of the file holds a figure.
lappend sdf_options -compute_unused_arcs
