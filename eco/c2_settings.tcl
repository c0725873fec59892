# Stepping C2: the reset-crossing fix in the metal layers of revision C1

source eco/reset_fix_settings.tcl
set stepping C2

# Spares left out
# A held net beside clock metal, which the route may not move, runs on Metal2
# over the output of this buffer, and a first route shorted with it there.
set spares_avoided {spare_registers_buf_2_2}
