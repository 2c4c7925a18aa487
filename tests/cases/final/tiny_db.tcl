# The tiny bad design's database, from its DEF

foreach lef $::env(TINY_LEFS) {
    read_lef $lef
}
read_def $::env(TINY_DEF)
write_db $::env(TINY_DB)
