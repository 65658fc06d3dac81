read_db $::env(STLF_DB)
write_def $::env(STLF_DEF)
