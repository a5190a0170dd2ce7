# DEF of a database, for tools that cannot read it
read_db $::env(DB)
write_def $::env(DEF)
