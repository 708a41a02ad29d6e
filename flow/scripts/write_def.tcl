# DEF and netlist of a stage's database
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set stem $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)]
write_def $stem.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v
