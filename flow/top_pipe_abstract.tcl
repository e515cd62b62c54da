set_thread_count $env(THREADS)
read_lef $env(TECH_LEF)
foreach file $env(CELL_LEFS) {
    read_lef $file
}
read_db $env(PIPE_DB)

# The partition routes M1 to M6, so each layer that it uses is closed over the whole block.
write_abstract_lef -bloat_occupied_layers $env(PIPE_LEF)
