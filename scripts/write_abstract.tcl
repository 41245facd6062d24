read_db $::env(DATABASE)
write_abstract_lef $::env(LEF_FILE)
