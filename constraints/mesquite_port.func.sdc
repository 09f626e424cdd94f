# Port partition, functional mode

set core_period 1176
set port_period 1280
set ring_period 8000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period $port_period [get_ports port_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks port_clk]
set_clock_uncertainty -hold 10 [get_clocks port_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Mode
# Functional mode holds test_mode and scan_en low, so each tree runs on its own clock and every flop loads its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs reach only the flops' SI pins, which a low scan_en never selects, so they are held too and leave functional timing.
set_case_analysis 0 [get_ports {scan_in[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Top-side pins, core_clk
set core_side_inputs [get_ports {cell_valid cell_data[*] cell_half cell_sop cell_eop cell_bytes[*] qm_enq_* qm_rpt_* rc_done_*}]
set core_side_outputs [get_ports {cell_credit qm_cmd_* rc_leave_* hrx_* wd_*}]
set core_budget [expr {$core_period / 2}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $core_budget $core_side_inputs
set_input_delay {*}$outside -min 0 $core_side_inputs
set_output_delay {*}$outside -max $core_budget $core_side_outputs
set_output_delay {*}$outside -min 0 $core_side_outputs

# MAC pins, port_clk
# mac_tx_ready is the one input that is not registered at its pin. It enables the output stage and its skid register
# within the 735 ps that the 510 ps budget leaves.
# The MAC inputs' early budget counts the top's port tree, so that their hold padding sits in this level alone. The
# derivation at the fast corner is in the specification (partition port budgets): 150 ps before the mean arrival.
# The late output budget of 840 ps leaves room for the top's port tree too.
set mac_inputs [get_ports {mac_tx_ready mac_rx_*}]
set mac_outputs [get_ports {mac_tx_valid mac_tx_data[*] mac_tx_sop mac_tx_eop mac_tx_bv[*] mac_tx_err}]
set outside [at_mean_arrival port_clk]
set_input_delay {*}$outside -max 510 $mac_inputs
set_input_delay {*}$outside -min -150 $mac_inputs
set_output_delay {*}$outside -max 840 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Register ring, ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3200 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 3200 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Resets
# Each reset is asserted asynchronously and released through a reset synchronizer, so its wire is only bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_port_n rst_ring_n}]
# Hold does not apply to an asynchronous reset. The synchronizer's second stage gives the release its margin.
set_false_path -hold -from [get_ports {rst_core_n rst_port_n rst_ring_n}]

# Core and port crossings
# The rx and tx crossing FIFOs pass Gray pointers through two-flop synchronizers and read their words under a synchronized pointer, so
# each path between core_clk and port_clk is bounded to the shorter period, without clock latency, and its hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# The same bound holds from port_clk to core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# No hold check applies from core_clk to the unrelated port_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# No hold check applies from port_clk to the unrelated core_clk.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]

# Ring crossings
# Ring registers reach the core and port domains through toggle handshakes whose data is held until the synchronized toggle is seen,
# so these paths get the same bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk port_clk}]
# The same bound holds from the core and port domains back to the ring.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk port_clk}] -to [get_clocks ring_clk]
# No hold check applies from the ring to the unrelated core and port clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk port_clk}]
# No hold check applies from the core and port clocks to the unrelated ring clock.
set_false_path -hold -from [get_clocks {core_clk port_clk}] -to [get_clocks ring_clk]
