# Care-area decompressor, revision D speed grade, read before the mode's SDC

# Core period
# The mode's SDC takes the core clock, the scan budgets on clk_core and the
# bounds on crossings and raw resets from this period.
set ::core_period 6.25
