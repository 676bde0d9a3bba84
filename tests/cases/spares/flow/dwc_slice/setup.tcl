# SPARES
set ::spares(pitch) 30.0            ;# um
set ::spares(max_distance) 25.0     ;# um
