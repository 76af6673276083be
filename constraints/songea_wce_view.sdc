set clk_period 1176
set ring_period 20000

# the chip applies its own uncertainty, derates, drivers and loads, so the
# views are written without them; write_timing_model would otherwise count a
# driving cell into every arc
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
