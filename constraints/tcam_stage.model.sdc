# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_propagated_clock [all_clocks]

# MODE
# Functional mode holds the scan shift off
set_case_analysis 0 [get_ports scan_en]

# LEFT OUT
# The timing model ignores clock uncertainty and derates, so its arcs are nominal at their
# corner and the chip applies its own OCV to them. A driving cell on the clock pins would be
# counted into every arc, and loads and port delays belong to the chip's constraints.
