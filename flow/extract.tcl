source flow/common.tcl

read_db $::env(ODB)
extract_routed $::env(SPEF)
