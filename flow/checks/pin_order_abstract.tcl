# Slice abstract from a database whose pins are placed, for the pin order
read_db $::env(SLICE_DATABASE)
write_abstract_lef $::env(SLICE_LEF)
