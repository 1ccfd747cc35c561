# A saved database as DEF: DEF_DB to DEF_OUT

source flow/settings.tcl

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
