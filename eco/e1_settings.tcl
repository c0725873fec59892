# Stepping E1: the reset-crossing fix in the metal layers of revision E

source eco/reset_fix_settings.tcl
set stepping E1

# Spares
# Revision E's outline moves the handshake away from the clusters that the
# plan names. The AHB slave sits at the south edge, 690 um from the stream
# steering's cluster, where no fabric clock net that arrives late enough for
# the handshake's hold lies within reach, so the fabric end takes the cluster
# of run editor 0, the nearest to the slave (260 um). The register file's
# handshake lies 290 um from the register cluster, whose gates broke the
# antenna ratio on the long new nets (232 against 200 at acknowledge's D) in
# a first route, so the core end takes run editor 3's cluster beside it.
set core_cluster editor_3
set fabric_cluster editor_0
