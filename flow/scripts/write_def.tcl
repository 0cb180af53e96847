# DEF copy of a stage's database: STAGE_DB in, STAGE_DEF out
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
