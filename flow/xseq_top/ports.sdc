# Port budgets, derates and crossings of xseq_top, sourced by each mode's SDC (ps, fF)

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The program SRAM has a typical view only, so its delays get 10% each way and its setup
# checks 10% more.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
# Every input, clocks included, is driven by a mid-size buffer and every output sees 5 fF
# (a short wire to the tile memory or the exchange fabric and one gate).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the register nearest the mean arrival of the top's own
# registers. A flat analysis, which sees the partitions' registers as the top's, names
# that register itself in top_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::top_reference(clk)] && [info exists ::top_reference(tck)]} {
  set outside [list -clock clk -reference_pin [get_pins $::top_reference(clk)]]
  set test_outside [list -clock tck -reference_pin [get_pins $::top_reference(tck)]]
} else {
  set outside [at_mean_arrival clk]
  set test_outside [at_mean_arrival tck]
}

# bank port
# The functional budgets stand in shift mode too, where they are easily met.
set bank_outputs [get_ports {bank_req_valid[*] bank_req_addr[*]}]
set_output_delay {*}$outside -max 578 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max 578 [get_ports {bank_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bank_rsp_data[*]}]

# exchange lanes
set lane_outputs [get_ports {lane_valid[*] lane_data[*] lane_tag[*] lane_parity[*]}]
set_output_delay {*}$outside -max 400 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# configuration ingress
set ingress_inputs [get_ports {ingress_valid ingress_data[*]}]
set_input_delay {*}$outside -max 445 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs

# sync and status
# These run between our flops and the processor's superstep logic nearby, which gets half
# of the functional cycle. The same delays stand in shift mode.
set_input_delay {*}$outside -max 444 [get_ports sync_start]
set_input_delay {*}$outside -min 0 [get_ports sync_start]
set_output_delay {*}$outside -max 444 [get_ports {sync_done status_error}]
set_output_delay {*}$outside -min 0 [get_ports {sync_done status_error}]

# scan ports
# The tester gets 30% of the core clock's period on each side. In functional mode the
# chains carry no data, but they are timed alike so that no endpoint is left open.
set scan_outside [expr {round(0.3 * $core_period)}]
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# test access port
# The tester drives tms and tdi on the falling edge of tck, half a period before the rising
# edge that samples them. It samples tdo on the rising edge, half a period after our
# falling-edge launch, and we leave it half of that.
set_input_delay {*}$test_outside -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_outside -max 10000 [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# asynchronous resets
# rst_n asserts the reset synchronizer asynchronously and its release is synchronized, so
# it has no clock of its own and no input delay. Its release must reach both synchronizer
# stages, and in test mode the reset pipeline, within one core cycle.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to the clock that it resets against.
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the test access port alone and is released while tck is stopped, so no
# flop of the port loads near the release, and a quarter of the tck period bounds the net
# and nothing more.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# An asynchronous reset has no hold relation to the clock that it resets against.
set_false_path -hold -from [get_ports trst_n]

# clock domain crossings
# The BIST request and the status snapshot request go from tck to clk through two-flop
# synchronizers, whose first stage may go metastable. One core cycle bounds the wire and
# keeps the synchronizer's latency at two cycles.
set_max_delay 888 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST status and the status snapshot cross from clk to tck as data held stable while a
# synchronized flag moves, and the test access port reads them at least two tck cycles
# later. One core cycle bounds the skew between their bits well inside that window.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# electrical limits
# Every clock net, tree nodes and gate inputs included, at 80 ps (doc/plan.rst, Clock
# tree): under a tenth of the period at SS. Data nets keep the Liberty limits.
set_max_transition -clock_path 80 [all_clocks]
