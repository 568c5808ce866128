# One stage's database as DEF, for the tools that cannot read it
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
