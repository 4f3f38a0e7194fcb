# Port budgets of xseq_tile, for every mode

source /opt/signoff/sdc.tcl

# drivers and loads
# The top drives every input through a port buffer of its channel, and every output
# sees a port buffer's input and about 25 um of channel wire.
set driven [all_inputs]
if {!$drive_clock} {
  set driven [delete_from_list $driven [get_ports clk]]
}
if {![info exists drive_inputs] || $drive_inputs} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
}
set_load 5 [all_outputs]

# Each budget is the partition's share of the cycle, pin to flop or flop to pin, and
# the delay outside is the rest of the cycle after the setup uncertainty.
set outside [at_mean_arrival clk]

# bank port
# 310 ps lie between the edge and the port flop (888 - 578). Uncertainty and clock OCV
# take 54, data derate 11, the top's west channel 55: the partition keeps 190.
set bank_budget 190
set_input_delay {*}$outside -max [expr {$period - $setup_uncertainty - $bank_budget}] [get_ports bank_rsp_data*]
set_input_delay {*}$outside -min 0 [get_ports bank_rsp_data*]
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $bank_budget}] [get_ports bank_req_*]
set_output_delay {*}$outside -min 0 [get_ports bank_req_*]

# exchange lanes
# 488 ps lie between the lane flop and the top's port (888 - 400). Uncertainty and clock
# OCV take 54, data derate 20. The partition keeps 250 and leaves the top 164 for its
# port buffer and about 30 um across the spine or the routing bay.
set lane_budget 250
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $lane_budget}] [get_ports lane_*]
set_output_delay {*}$outside -min 0 [get_ports lane_*]

# descriptor link, slot broadcast, reset and status
# These run flop to flop with the top's distributor, slot timer, reset pipeline and
# status collection. Of 888 ps, uncertainty and clock OCV take 54 and data derate 40.
# The partition keeps 300 and leaves the top 494 for clock to output, a port buffer and
# up to 300 um of buffered channel from the spine to the farthest tile.
set link_budget 300
set link_inputs [get_ports {desc_valid desc_data* desc_flush}]
set link_outputs [get_ports {desc_ready tile_idle status_error underrun_count* reject_count*}]
set_input_delay {*}$outside -max [expr {$period - $setup_uncertainty - $link_budget}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# The slot broadcast decides every walker's next distance, 11 levels deep, and the
# reset reaches every register and clock gate enable through a buffer tree of about
# 100 ps. The top reaches the farthest partition's slot and reset pins with 50 to
# 100 ps to spare, so the partition keeps 350 of these and leaves the top 444.
set slot_budget 350
set slot_inputs [get_ports {slot_count* slot_active rst_n}]
set_input_delay {*}$outside -max [expr {$period - $setup_uncertainty - $slot_budget}] $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $link_budget}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan data
# The chains run straight to the top's scan ports, so they get the link budget in
# functional mode, where they are idle, and 4,000 ps of the 10,000 ps shift cycle.
set_input_delay {*}$outside -max [expr {$period - $setup_uncertainty - $scan_budget}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $scan_budget}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan and test enables
# Both come from the top's test ports and hold still in each mode, so their budget is
# set by the mode file.
set_input_delay {*}$outside -max [expr {$period - $setup_uncertainty - $enable_budget}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# electrical limits
set_max_transition 150 [current_design]
# Every clock net, tree nodes and gate inputs included, at 80 ps (doc/plan.rst, Clock
# tree): under a tenth of the period at SS.
set_max_transition -clock_path 80 [all_clocks]
set_max_fanout 24 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
