# The open tools read layouts as DEF.
write_def $::env(RESULTS_DIR)/3_place.def
