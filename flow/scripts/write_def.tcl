# DEF of a stage's database, for sign-off's early run and the checks
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
write_def $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)].def
