# Stage database to DEF
read_db $::env(DB)
write_def $::env(DEF)
