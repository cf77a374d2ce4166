foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(SPINE_MERGED)
write_db $::env(SPINE_RESTORED)
