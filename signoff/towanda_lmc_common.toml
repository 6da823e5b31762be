# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# MACROS
# Our models carry the stuck-at fault that the BIST tests plant. They read
# the fault package, which comes first among the bench files.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the RTL drives the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*"]
reason = "the BIST request is a level held by the TAP and synchronized into the core clock, which starts BIST on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done*", "u_mbist.bist_flags*"]
reason = "BIST done and the fail flags hold still from the end of a run to the next start, and are synchronized into the test clock"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode*"]
reason = "scan mode is set through the TAP before the tester starts the scan clocks and does not change while they run"

[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
to = ["u_regs.*"]
modes = ["func", "mbist"]
reason = "the register reset's guard follows the asynchronously cleared pair and masks the three AXI valids from the assertion until the synchronized reset has acted, so that no transfer is taken in between; each register that the masked valids reach is cleared by the synchronized reset two to three edges after the assertion, or loads only behind a flag that it clears"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func", "mbist"]
reason = "each reset is caught by a pair of asynchronously cleared flops and reaches the logic through two plain flops of its domain, two to three edges after the port; the pair also holds the port handshakes low from the assertion"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["scan_shift", "scan_capture"]
reason = "in the scan modes each synchronized reset is taken straight from its port through a mux, and the tester holds the port still through a pattern"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "IEEE 1149.1 clears the TAP flops directly from TRST, which is released with TCK stopped"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains or between distant branches of the clock trunk"

# The reading of the RTL names the flops of the reverse pass's s2_level
# words 1 to 7 after the word that concatenates them (current), the flops
# of the one-bit position-valid arrays by element and bit, and bit 0 of
# each lane's out_count apart from its partner, and without these the
# check pairs none of them and fails 211 registers fed by them. eqcheck
# proves the synthesized netlist equal to the RTL and the final one equal
# to the synthesized one.
[[retimed]]
registers = ["u_rev_pass.current*", "u_rev_pass.*_pos_valid*", "u_rev_pass.g_lane*.u_lane.out_count*"]
reason = "the reading of the RTL names these flops apart from the synthesized netlist's (s2_level words as current, position-valid bits by element and bit); eqcheck proves RTL, synthesized and final netlists equal"
