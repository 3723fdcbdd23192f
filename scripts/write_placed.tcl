read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DIR)/tdi_core.def
write_verilog $::env(PLACED_DIR)/tdi_core.v
