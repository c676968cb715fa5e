source /opt/signoff/sdc.tcl

# CLK_SMP PORTS
set smp_clock [at_mean_arrival clk_smp]
set samples [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$smp_clock -max 410 $samples
set_input_delay {*}$smp_clock -min 0 $samples
set symbols [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid}]
set_output_delay {*}$smp_clock -max 365 $symbols
set_output_delay {*}$smp_clock -min 0 $symbols

# Scan ports keep the tester budget. Their paths are live only in the scan modes.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$smp_clock -max 5000 $test_inputs
set_input_delay {*}$smp_clock -min 0 $test_inputs
set_output_delay {*}$smp_clock -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$smp_clock -min 0 [get_ports {scan_out[*]}]
# The scan inputs reach only the first SI pin of each chain, and that flop takes D while scan_en
# is held low, so their 5 ns tester budget is checked for setup in the shift and capture modes
# alone. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# PCLK PORTS
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 2500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# TCK PORTS
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max 8000 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

# RESET INPUTS
set_input_delay -clock clk_smp 0 [get_ports rst_smp_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]
set resets [get_ports {rst_smp_n presetn trst_n}]
# The resets are asynchronous at the port. Each reaches only its synchronizer or the TAP's
# reset pins, so it is bounded to one clk_smp period, inside the TAP's 8 ns for trst_n.
set_max_delay 909 -ignore_clock_latency -from $resets
# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from $resets

# CROSSINGS
# pclk and tck reach clk_smp only through synchronizers and registers held stable under a
# synchronized handshake, so each path is bounded to one clk_smp period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks {pclk tck}] -to [get_clocks clk_smp]
# clk_smp reaches pclk and tck only through synchronizers and flags read after a synchronized
# done, so each path is bounded to one clk_smp period. A reset lowers done and leaves the BIST
# fail flags, so they hold while the synchronized done still reads high. The slip count's Gray bits change one at a
# time, except 16 cycles after a reset, while a slip reset flag that leads and trails that change
# by 14.5 ns holds SLIPS at 0.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks {pclk tck}]
# The three clocks are asynchronous, so crossings have no hold relation.
set_false_path -hold -from [get_clocks {pclk tck}] -to [get_clocks clk_smp]
# The three clocks are asynchronous, so crossings have no hold relation.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {pclk tck}]
