# Stage database to DEF
read_db $::env(STAGE_DATABASE)
write_def $::env(STAGE_DEF)
