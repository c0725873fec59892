# Kit views at the slow and fast corners, for the stages after placement

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

set_thread_count $::env(FLOW_THREADS)
