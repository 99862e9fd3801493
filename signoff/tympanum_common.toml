# Tympanum-CDA sign-off settings that both revisions share

# pad views beside the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# tester budgets in scan shift, 25 MHz
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_sop", "tx_ready"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_sop"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# tester budgets in scan capture, 133.12 MHz
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_sop"]
modes = ["capture"]
input_ns = [4.0, 6.0]

# from the rising edge of clk, on which tx_ready is registered in test mode too
[[timing.port]]
name = "tx_ready"
modes = ["capture"]
input_ns = [4.0, 6.0]

# strobed in the second period after the last capture pulse
[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_sop"]
modes = ["capture"]
output_ns = [0.0, 5.0]

# scan_en from the tester, in shift 10 ns and in capture 5 ns before the next clk edge
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 30.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [1.0, 2.512]

# Every output, irq too, uses the 30 mA pad
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_irq/pad"]
reason = "the board's 10 pF load lies beyond the 30 mA output pad's capacitance limit (2.57 to 2.63 pF) but within its delay tables, which reach 30 pF (4.11 ns rising into 10 pF at the slow corner)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["sync"]
reason = "the host's epoch pin is asynchronous to clk"

# The Gray pointer's top bit equals the binary pointer's, and synthesis keeps one
# register for both.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receiver.u_fifo.write_gray_q", "u_core.u_receiver.u_fifo.write_address_q[3]"]
reason = "the receiver FIFO's write pointer crosses into clk in Gray code"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_receiver.u_fifo.g_entry*entry_q"]
reason = "a FIFO word is read only after its write pointer has passed the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts asynchronously and is released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every flop's reset directly and holds it for many cycles"

# scan
# The scan outputs share the tx_data pads through the RTL's own muxes, so with scan_en
# held at 0 tx_data is compared as it stands.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["rx_data*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement, with the rx_data pads as scan inputs, and the chip's function has both test pins low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another, open while the launching tree's clock is low"

# workload power
[power]
workload = "test=workload"

# power recovery
# Release 1.2 (R27) drew 37.24 mW at the workload, 14.18 mW of it in the clock
# group. The goal is 10% under that. With every other group at R27's figure it
# leaves the clock group 3.74 mW less than R27's, which the clock stage's
# estimate of the leaner tree (C25) allows (runs/c20_clock_power.rst).
[[goal]]
figure = "power_mw"
max = 33.5

[[goal]]
figure = "clock_power_mw"
max = 10.4

# clock tree by structure
# Release 1.3 (R37) drew 32.75 mW at the workload on revision B, 9.90 mW of it in the
# clock group. The tree built by structure must not draw more
# (runs/c30_clock_structure.rst).
[[goal]]
figure = "power_mw"
max = 32.75

[[goal]]
figure = "clock_power_mw"
max = 9.90
