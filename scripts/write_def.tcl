# ----------------------------------------------------------------------------
# write_def.tcl    DEF of a database, for layout comparison
# ----------------------------------------------------------------------------

read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
