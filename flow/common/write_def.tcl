# DEF of a saved stage, for tools that cannot read the database

read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
