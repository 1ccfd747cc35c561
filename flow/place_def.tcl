# Placed layout as DEF, from the saved database, for sign-off's early run

source flow/settings.tcl

read_db $place_db
write_def build/place/place.def
