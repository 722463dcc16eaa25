# The spliced DEF becomes the fixed layout's database.
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
write_db $::env(ECO_OUTPUT)
