# ==============================================================================
# check_model_reset.sdc : rst_n as a clocked input, for 'make check-model'
# ==============================================================================
# Read after the hand-off constraints by both designs that check-model times,
# the final netlist and the timing model in its wrapper. Those constraints
# bound rst_n by set_max_delay -ignore_clock_latency, and a timing model keeps
# the clock latency inside the block in its setup arcs, so under that bound the
# model reads the latency as slack. Here rst_n is launched by a virtual clock
# of the core period instead, which no exception names, so both designs time
# it as any clocked input, to clk and to hclk. Its hold stays false.
unset_path_exceptions -setup -from [get_ports rst_n]
create_clock -name rst_n_launch -period 1111.0
set_input_delay -clock rst_n_launch 0.0 [get_ports rst_n]
