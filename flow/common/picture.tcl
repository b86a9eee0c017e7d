foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
