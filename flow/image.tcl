# picture of a layout for the documents; run in openroad, which reads the DEF
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_def $env(DEF_FILE)

save_image -resolution 0.12 $env(IMAGE)
