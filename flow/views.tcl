# Kit views for every stage

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

set_thread_count $::env(FLOW_THREADS)
