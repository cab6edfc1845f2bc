# DEF of a stage's database, for pictures and streaming
read_db $::env(STAGE_INPUT)
write_def $::env(DEF_OUT)
