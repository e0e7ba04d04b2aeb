include = "signoff/asrc_core.limits.toml"
design = "designs/asrc_core.json"
# The partition is 2 mm on a side with eight SRAMs, so every tool gets three times its usual time.
patience = 3

# A run other than main is judged with -D run=build/flow/NAME.
[vars]
run = "build/flow/main"

[files]
synth = "$run/1_synth.v"
odb = "$run/6_final.odb"
gds = "$run/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/asrc_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_core.shift.sdc"]

# CORNERS
# The pads' Liberty is loaded because the core is tested where it stands, inside the chip's bench.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MEMORIES
# The coefficient table's model loads the dense kernel of a case in place of the words that initialization
# writes, so that dense-kernel runs need no thousand-frame load through slot 15.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_512x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted at floorplan and placement; in the RTL each scan_out gate takes a constant 0 in place of its chain"

# PORT BUDGETS
[[timing.port]]
name = "rx*_sdin"
modes = ["func"]
input_ns = [-0.3, 12.1]

[[timing.port]]
name = "rx*_fsync"
modes = ["func"]
input_ns = [-0.3, 12.1]

[[timing.port]]
name = "tx*_sdout"
modes = ["func"]
output_ns = [-0.4, -7.3]
against = "pin"

[[timing.port]]
name = "tx*_fsync"
modes = ["func"]
output_ns = [-0.4, -7.3]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "lock"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.4, 8.8]
output_ns = [0.0, 14.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 100

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.frame_toggle", "u_rx*.word_toggle", "u_rxc*.word_seen"]
reason = "frame and word toggles of each receive port into clk, and the word acknowledge back into the port's BCLK domain, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage", "u_rx*.u_reset_sync.first_stage", "u_rx*.u_reset_sync.second_stage"]
modes = ["func"]
reason = "the reset pin asserts asynchronously and is released through a reset_sync in clk and in each receive BCLK domain"

[[crossing]]
scheme = "reset"
from = ["u_config.soft_pulse"]
modes = ["func"]
reason = "a soft reset pulse from one flip-flop per port in clk resets that receive port's BCLK domain through the domain's reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx*.word_data", "u_rx*.word_slot"]
reason = "a receive port holds its slot word and slot number until the acknowledge returns; clk takes them only in the cycle that the synchronized word toggle marks"

# POWER
# Activity from the long dense-kernel case, counted from frame 34 (34 x 2,560 cycles of 8.138 ns = 708.3 us after the
# release) to its end at frame 72. Each port's history then holds 32 samples, so all 32 taps multiply real samples in
# every window. The exit runs stop at frame 18, while the depth rule still holds most taps back.
[power]
workload = "case=dense"
from_ns = 709000
