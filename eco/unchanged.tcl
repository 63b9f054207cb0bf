read_db $::env(UNCHANGED_DATABASE)
write_def $::env(UNCHANGED_DEF)
