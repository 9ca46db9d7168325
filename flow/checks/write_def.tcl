# DEF of a database for the checks that read DEF
read_db $::env(CHECK_DATABASE)
write_def $::env(CHECK_DEF)
