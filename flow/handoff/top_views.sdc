# xseq_top, constraints of the Liberty views (ps, fF)

create_clock -name clk -period 888 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
# The views time ports against their own clock. The crossings between clk and tck lie
# inside the top, where its own constraints bound them.
set_clock_groups -asynchronous -group clk -group tck

# As in the partition's views, every data input is timed from its clock's edge at the
# pin and every output to it, with no uncertainty and no driving cell.
set test_inputs [get_ports {tms tdi trst_n}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk tck}] $test_inputs]]
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock tck $test_inputs
set_output_delay 0 -clock tck [get_ports tdo]
set_output_delay 0 -clock clk [delete_from_list [all_outputs] [get_ports tdo]]
set_load 5 [all_outputs]

# the derates of the top's own constraints
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]
