# Mesquite-PFCWD top, functional mode

set core_period 1176
set port_period 1280
set ring_period 8000
set ports {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach n $ports {
  create_clock -name port_clk_$n -period $port_period [get_ports port_clk_$n]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks port_clk_*]
set_clock_uncertainty -hold 10 [get_clocks port_clk_*]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Mode
# Functional mode holds test_mode and scan_en low, so each root mux selects its own clock and every flop loads its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped in functional mode. It reaches nothing but the root muxes.
set_case_analysis 0 [get_ports scan_clk]
# The scan inputs reach only SI pins, which a low scan_en never selects, so they are held too and leave functional timing.
set_case_analysis 0 [get_ports {scan_in[*]}]
# Each partition gates its scan outputs with test_mode, which its timing view cannot show, so they are held low here.
set_case_analysis 0 [get_pins {u_port*/scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their own delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Host streams and interrupt, core_clk
set host_inputs [get_ports {host_tx*_valid host_tx*_data[*] host_tx*_last host_tx*_queue[*] host_tx*_bytes[*]}]
set host_outputs [get_ports {host_tx*_ready host_rx* host_irq}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 530 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 530 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# MAC streams, port_clk_N
foreach n $ports {
  set mac_inputs [get_ports "mac_tx${n}_ready mac_rx${n}_*"]
  set mac_outputs [get_ports "mac_tx${n}_valid mac_tx${n}_data* mac_tx${n}_sop mac_tx${n}_eop mac_tx${n}_bv* mac_tx${n}_err"]
  set outside [at_mean_arrival port_clk_$n]
  set_input_delay {*}$outside -max 510 $mac_inputs
  set_input_delay {*}$outside -min 0 $mac_inputs
  set_output_delay {*}$outside -max 640 $mac_outputs
  set_output_delay {*}$outside -min 0 $mac_outputs
}

# Register ring, ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3200 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 3200 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Resets
# Each reset is asserted asynchronously and released through a reset synchronizer, so its wire is only bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_port_n_* rst_ring_n}]
# Hold does not apply to an asynchronous reset. The synchronizer's second stage gives the release its margin.
set_false_path -hold -from [get_ports {rst_core_n rst_port_n_* rst_ring_n}]

# Ring crossings
# The ring node hands register accesses to the core domain and back through toggle handshakes whose data is held until the
# synchronized toggle is seen, so these paths are bounded to the core period, without clock latency, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound holds from the core domain back to the ring.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check applies from the ring to the unrelated core clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check applies from the core clock to the unrelated ring clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
