# Via resistance as the kit gives it, for estimates

foreach {via ohms} $via_ohms {
    set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}
