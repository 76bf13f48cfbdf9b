# SCAN CONTROLS
# Sign-off times scan_en in mode shift from clk, with the tester's 3 ns input delay, which leaves 7 ns of the 10 ns
# shift cycle, and holds the SE pins of the clk_reg chain at 1 there. The flow runs at the core clock and gives the
# setup of scan_en six core cycles (6.7 ns), inside that bound, so repair does not chase 11,500 SE pins across the
# die for a 1.1 ns budget that no mode has. Its hold check stays at the edge that the flow constraints give it.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
# The flow gives scan_en its input delay on clk alone, so its paths into the clk_reg chain would take the crossing
# bound of one core period, counted from the mean clock arrival. They get the same six core cycles as the rest.
set_max_delay 6666 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
# test_mode is a constant in both sign-off modes, 0 in functional operation and 1 for the whole test session, so
# it switches only while the clocks stand. The flow times it with the same loose bound so that repair leaves its
# 277 gate test enables alone.
set_multicycle_path -setup 6 -from [get_ports test_mode]
set_multicycle_path -hold 5 -from [get_ports test_mode]
# Its paths into the clk_reg domain get the same bound instead of the crossing bound.
set_max_delay 6666 -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks clk_reg]
