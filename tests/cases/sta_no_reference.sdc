# Failing case of make own-flat-timing-case: constraints in ns, as sign-off writes them for one mode and corner,
# whose port delays name no reference register. Flat timing must refuse to judge the port paths on them.
current_design staysail_top
create_clock -name clk -period 1.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.200000 -clock [get_clocks {clk}] -max [get_ports {home_ack}]
