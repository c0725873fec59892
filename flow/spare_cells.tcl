# Spare cells of a revision laid out afresh
# Revision C's clusters and mix, with their supply pins joined at once, so
# that the placement checks find no open supply.
source eco/c_spares.tcl
global_connect
