# DEF of a saved stage, for sign-off, checks and pictures
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
