include = "signoff/asrc_chip.limits.toml"
design = "designs/asrc_chip.json"
# The die is 2.7 mm on a side, so every tool gets three times its usual time.
patience = 3

# Another chip build or partition run is judged with -D chip=... or -D core=...
[vars]
chip = "build/chip"
core = "build/flow/main"

[files]
synth = "$chip/asrc_chip.v"
odb = "$chip/4_route.odb"
gds = "$chip/6_final.gds"

# DECKS
# The kit's extra rules (sg13g2_maximal.drc), among them the filler width and spacing rules, run beside its main
# deck, in a release run too, since this level has under 10,000 cells of its own. Sign-off takes asrc_core as a
# black box here, so tests/drc/tiles.py runs both decks over the whole die in make signoff.
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asrc_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_chip.shift.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PARTITION AND MEMORIES
[[macro]]
name = "asrc_core"
lef = "$core/asrc_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/asrc_core_slow.lib", typical = "$core/asrc_core_typ.lib", fast = "$core/asrc_core_fast.lib" }

# The coefficient table's model loads the dense kernel of a case in place of the words that initialization
# writes, so that dense-kernel runs need no thousand-frame load through slot 15.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_512x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched inside asrc_core at placement; in the RTL each scan_out gate takes a constant 0 in place of its chain"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# PADS INTO THE BOARD
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the specification's 10 pF board load lies above the output pads' Liberty limit (2.63 pF at the slow corner) but inside their delay tables, which reach 30 pF"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "the reset pin enters asrc_core, whose own sign-off shows that it reaches only the reset synchronizers"

# POWER
# Activity from the long dense-kernel case, counted from frame 34 (34 x 2,560 cycles of 8.138 ns = 708.3 us after the
# release) to its end at frame 72. Each port's history then holds 32 samples, so all 32 taps multiply real samples in
# every window. The exit runs stop at frame 18, while the depth rule still holds most taps back.
[power]
workload = "case=dense"
from_ns = 709000
