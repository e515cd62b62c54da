read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_lef $env(PIPE_LEF)
read_def $env(DEF_FILE)

# cells, macros, pins and any signal wiring, without the power grid and routing blockages
set hidden {Nets/Power Nets/Ground Blockages/Routing Misc/Instances/Pins Misc/Instances/Blockages}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $env(IMAGE)
