# Care-area decompressor, revision D speed grade, read before either mode's SDC

# Core period
# The functional SDC takes the core clock, the scan budgets on clk_core and
# the bounds on crossings and raw resets from this period, and the shift SDC
# its bounds on crossings.
set ::core_period 6.25
