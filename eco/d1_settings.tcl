# Stepping D1: the reset-crossing fix in the metal layers of revision D

source eco/reset_fix_settings.tcl
set stepping D1
