# ----------------------------------------------------------------------------
# lane.sdc
# Clock of one MAC lane synthesized alone
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.68 [get_ports clk]
