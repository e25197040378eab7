read_db $::env(LAYOUT_DB)
file mkdir [file dirname $::env(LAYOUT_DEF)]
write_def $::env(LAYOUT_DEF)
