# xseq_tile, constraints of the Liberty views (ps, fF)
# The views give each input's setup and hold time against the clock pin, each output's
# delay from it, and the clock's insertion. Every data input is timed from the clock's
# edge at the pin and every output to it, with no uncertainty, which the top adds, and
# with no driving cell, which write_timing_model would count into every arc. The
# on-chip variation is the partition's own, which abstract.tcl counts into the setup
# and hold times, since write_timing_model leaves it out.

create_clock -name clk -period 888 [get_ports clk]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
