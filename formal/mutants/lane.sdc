# ----------------------------------------------------------------------------
# lane.sdc
# Clock of one MAC lane synthesized alone
# ----------------------------------------------------------------------------

# The speed grade's period (CORE_PERIOD)
create_clock -name clk -period $::env(CORE_PERIOD) [get_ports clk]
