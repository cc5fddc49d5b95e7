# ------------------------------------------------------------------
# eco1_def.tcl   DEF of a database, as the stage's other steps write it
# ------------------------------------------------------------------

read_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
