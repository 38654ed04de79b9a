# the top after the tree, with its chains as they stand before routing
read_db $::env(ODB)
write_def $::env(OUT)/binner.def
