# Settings that release 1.1 (sorrento_str), revision B (sorrento_str_revb) and the 1,250 MHz grade
# (sorrento_str_1250) share: the macro, test insertion, crossings, structure and synthesis. Each
# configuration names its own limits file, modes, design description and files.

[[macro]]
name = "fakeram7_64x21"

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "presetn"]
modes = ["func", "bist"]
reason = "asynchronous reset ports, each through a two-flop str_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP with TCK parked, so trst_n drives the asynchronous reset pins of the TAP state, instruction and request flops directly"

[[crossing]]
scheme = "other"
from = ["u_apb.*", "u_mbist.*", "u_tap.*"]
modes = ["capture"]
reason = "in capture the tester drives clk_smp, pclk and tck as one synchronous group at 10 ns, and the SDC times these paths as ordinary synchronous paths"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.acknowledge_reg", "u_apb.locked_launch_reg", "u_apb.reset_launch_reg", "u_apb.slip_reset_launch_reg", "u_apb.slip_gray[*]_reg", "u_mbist.done_reg", "u_mbist.running_reg", "u_tap.bist_request_reg"]
reason = "single-bit levels of the configuration handshake, the lock, reset and slip reset flags, the BIST request, running and done flags, and the Gray-coded slip count, each into a two-flop str_sync. The Gray bits change one at a time, except when they are cleared 16 clk_smp cycles after a reset or BIST run, and the slip reset flag, which rises with the reset and falls 16 cycles after the clear, holds SLIPS at 0 across that change"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_rate[*]_reg", "u_apb.shadow_gain[*]_reg", "u_apb.shadow_enable_reg"]
reason = "shadow registers are held while the synchronized request is high, and the clk_smp stage registers load only on that request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail[*]_reg"]
to = ["u_tap.data_shift[*]_reg"]
reason = "the fail flags stop changing before done is raised, and the TAP status passes them only while its synchronized done flag is high. A reset lowers done and leaves the flags, and the start that clears them follows the Update-IR of BIST_RUN, at least ten tck cycles before the next capture of BIST_STATUS"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock to another"

[[allow]]
what = "constant_output"
names = ["apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register defines these read bits, so they read as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has writable bits above bit 23"

# SYNTHESIS
[[retimed]]
registers = ["u_accumulator.*", "u_interp_a.*", "u_interp_b.*", "u_estimator.product", "u_estimator.fraction", "u_estimator.symbol_rate_triple", "u_squarer.g_lane*", "u_window.stage_good", "u_window.tap_valid_a", "u_window.tap_valid_b", "u_symbol_out.m_axis_tdata"]
reason = "synthesis drops register bits that are constant or never read and merges equal ones in these pipelines (opt_dff, wreduce), so they have no partner bit by bit and are compared over random runs"
