include = "signoff/arnstadt_nat.limits.toml"
design = "design.json"
# The timing audit of shift mode at SS took 55 minutes in run k9, against a time-out of 60
# minutes at the default patience of 3, and had not finished after 60 minutes in run k10.
patience = 6

[vars]
layout = "final"                   # -D layout=place judges an earlier stage's DEF

[files]
synth = "build/flow/synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/arnstadt_nat.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/sram_model_pkg.sv", "model/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram_model_pkg.sv", "model/fakeram7_64x256.v"]

# SCAN
# Scan inputs are read only while scan_en is high, which functional and BIST modes hold low.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.270]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow; the RTL leaves scan_in unread and scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "nat_bist_engine"
text = ["if (!init_done) begin"]
reason = "sweep_start holds init_done low in the cycle that the engine enters SWEEP_LOW, so the state never sees init_done high"

# STRUCTURE
[[allow]]
what = "latch"
names = ["lockup_latch_15"]
reason = "lockup latch of scan chain 15 between the APB flops and the core flops, open while the APB clock is low; it feeds only a scan input"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["ts_now[0]", "ts_now[1]", "ts_now[2]", "ts_now[3]", "ts_now[4]", "ts_now[5]", "ts_now[6]", "ts_now[7]"]
reason = "a context keeps the upper byte of the timestamp as its age, in units of 256 counts, so the lower byte is not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]", "u_apb_reset_sync.stages[1]"]
to = ["u_regs.u_slave.u_core_reset.stages", "u_regs.u_core.u_apb_reset.stages"]
modes = ["func"]
reason = "each domain's synchronized reset clears the two-flop synchronizer of the other domain's link reset asynchronously, and reaches nothing else in that domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n", "u_core_reset_sync.stages[1]", "u_apb_reset_sync.stages[1]"]
modes = ["bist"]
reason = "BIST has the functional reset paths, which func judges"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stages", "u_regs.u_slave.*", "u_regs.u_core.u_apb_reset.stages", "u_regs.u_core.u_acknowledge.*", "u_regs.u_core.executing", "u_regs.u_core.responding"]
modes = ["shift"]
reason = "in shift, test mode bypasses the reset synchronizers so that scan drives apb_rst_n from the pin; in the core it reaches only the handshake flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages", "u_core_port_reset_sync.stages", "g_lane*", "u_bist.*", "u_frag.*", "u_input.*", "u_output.*", "u_pool.*", "u_stats.*", "u_regs.u_core.*", "u_regs.u_slave.u_core_reset.stages", "u_regs.u_slave.u_request.*", "u_regs.u_slave.core_ready_sampled"]
modes = ["shift"]
reason = "in shift, test mode bypasses the reset synchronizers so that scan drives core_rst_n from the pin; on the APB side it reaches only the handshake flops and their registered copy of the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.u_request.request_toggle*", "u_regs.u_core.u_acknowledge.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the APB to core handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.request_write*", "u_regs.u_slave.request_addr*", "u_regs.u_slave.request_wdata*", "u_regs.u_core.response_*"]
reason = "command and response words held stable until the partner has seen the synchronized toggle"

# HAND-OFF FILES
# The scan chain list is a hand-off file: make scan-chains traces it from the routed netlist
# and writes the committed copy, which must equal the one that make signoff has just built.
[[rebuilt]]
committed = "handoff/scan_chains.rpt"
built = "build/flow/scan_chains.rpt"

# FAULTS
# Bad inputs of the own checks and design review hazards, slowest first, since they run
# side by side. A damaged file keeps the built one's time, so that make takes it as built, and
# a copy needs the stage databases that the check's make rule depends on.
# Our SPEF does not exist yet when a whole run plants the faults, since our scripts run
# after the command. A fault that reads it extracts it first from the built DEF, then plants,
# then touches the SPEF, so that make does not extract it again from the damaged DEF. In run
# k11 the entry without the first step extracted the damaged DEF, and that SPEF ended after 7.1
# of its 11.1 million lines and did not read back; in run k12 the entry with only the touch
# found no SPEF to touch.

# The sources table is the last of this file, so the one-bump table replaces it.
[[fault]]
name = "ir_bist_one_bump"
build = "make build/flow/own/final.spef && sed -i '/^\\[power\\.sources\\]/,$d' signoff/arnstadt_nat.toml && cat tests/cases/one_bump.toml >> signoff/arnstadt_nat.toml && touch build/flow/own/final.spef"
command = "make ir-bist"
says = "FAIL ir_bist:"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def", "build/flow/own/final.spef"]
release = true

[[fault]]
name = "clock_tree_slow_buffers"
build = "make build/flow/own/final.spef && sed -f tests/cases/slow_clock_buffers.sed build/flow/final.def > build/flow/final_bad.def && bash tests/cases/plant.sh build/flow/final.def build/flow/final_bad.def && touch build/flow/own/final.spef"
command = "make clock-tree"
says = "FAIL clock_tree func: insertion at most 380 ps and skew at most 60 ps"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def", "build/flow/own/final.spef"]
release = true

[[fault]]
patch = "tests/cases/history_hidden.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/cases/window_claims_ignored.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/cases/bist_without_drain.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/cases/bist_plan_overlap.patch"
fails = "bench"
release = true

# The bench's own plan check already fails the clean run here, so -k goes on to the
# runs with a planted fault, whose fail bits name the wrong macro.
[[fault]]
name = "netlist_bist_macros_traded"
build = "python3 scripts/bad_netlist.py macros build/flow/final.v build/flow/final_bad.v && bash tests/cases/plant.sh build/flow/final.v build/flow/final_bad.v"
command = "make -k netlist-bist"
says = "NETLIST BIST FAIL: fail bits"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.v", "build/flow/kit_cells.v"]
release = true

[[fault]]
name = "floorplan_macro_turned"
build = "sed -f tests/cases/macro_turned.sed build/flow/place.def > build/flow/place_bad.def && bash tests/cases/plant.sh build/flow/place.def build/flow/place_bad.def"
command = "make check-floorplan"
says = "in the north row faces south (R0)"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/place.def", "build/flow/scan_chains.txt"]

[[fault]]
name = "clock_trunk_narrow"
build = "sed -f tests/cases/trunk_narrow.sed build/flow/final.def > build/flow/final_bad.def && bash tests/cases/plant.sh build/flow/final.def build/flow/final_bad.def"
command = "make clock-trunk"
says = "FAIL clock_trunk:"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def"]

[[fault]]
name = "clock_trunk_low"
build = "bash tests/cases/trunk_low.sh build/flow/final.def build/flow/clock_trunk.txt > build/flow/final_bad.def && bash tests/cases/plant.sh build/flow/final.def build/flow/final_bad.def"
command = "make clock-trunk"
says = "FAIL clock_trunk:"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def"]

[[fault]]
name = "vt_share_all_slvt"
build = "sed -f tests/cases/all_slvt.sed build/flow/final.def > build/flow/final_bad.def && bash tests/cases/plant.sh build/flow/final.def build/flow/final_bad.def"
command = "make vt-share"
says = "FAIL vt_share: SLVT"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def"]

[[fault]]
name = "outline_wide_die"
build = "awk -f tests/cases/wide_die.awk build/flow/final.def > build/flow/final_bad.def && bash tests/cases/plant.sh build/flow/final.def build/flow/final_bad.def"
command = "make outline"
says = "FAIL outline:"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/floorplan.def", "build/flow/final.def", "build/release-1.0/build/flow/floorplan.def"]

[[fault]]
name = "collar_depth_and_gates"
build = "sed -f tests/cases/buffers_to_and.sed build/flow/final.def > build/flow/final_bad.def && bash tests/cases/plant.sh build/flow/final.def build/flow/final_bad.def"
command = "make collar-depth"
says = "FAIL collar_depth: worst"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def"]

[[fault]]
name = "chains_swapped"
build = "sed -f tests/cases/chain_swap.sed build/flow/scan_chains.txt > build/flow/scan_chains_bad.txt && bash tests/cases/plant.sh build/flow/scan_chains.txt build/flow/scan_chains_bad.txt"
command = "make chains"
says = "FAIL chains:"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.def", "build/flow/scan_chains.txt"]

# The chain list is made from the clean netlist before the links are traded, so the
# shift finds them.
[[fault]]
name = "scan_links_traded"
build = "make build/flow/scan_chains.rpt && python3 scripts/bad_netlist.py links build/flow/final.v build/flow/final_bad.v build/flow/scan_chains.rpt && bash tests/cases/plant.sh build/flow/final.v build/flow/final_bad.v"
command = "make scan-check"
says = "SCAN SHIFT FAIL: 2 of 16 chains"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.v", "build/flow/kit_cells.v", "build/flow/scan_chains.txt", "build/flow/scan_chains.rpt"]

# The netlist is newer than the chain list here, so the chain list is made again and refuses it.
[[fault]]
name = "scan_ends_on_synchronizer"
build = "make build/flow/scan_chains.rpt && python3 scripts/bad_netlist.py ends build/flow/final.v build/flow/final_bad.v build/flow/scan_chains.rpt && bash tests/cases/plant.sh build/flow/final.v build/flow/final_bad.v && touch build/flow/final.v"
command = "make scan-check"
says = "ends on a synchronizer's first stage"
needs = ["build/flow/synth.v", "build/flow/*.odb", "build/flow/final.v", "build/flow/kit_cells.v", "build/flow/scan_chains.txt", "build/flow/scan_chains.rpt"]

[[fault]]
patch = "tests/cases/out_valid_no_reset.patch"
command = "make reset-check"
says = "RESET CHECK FAIL:"
needs = ["build/flow/kit_cells.v"]

# POWER
# Feed points stand for the bump grid above the block: one bump per rail every 40 um, each
# on the M9 straps under its pad.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9", 11.160, 14.000], ["M9", 11.160, 20.000], ["M9", 11.160, 26.000],
    ["M9", 19.160, 14.000], ["M9", 19.160, 20.000], ["M9", 19.160, 26.000],
    ["M9", 11.160, 54.000], ["M9", 11.160, 60.000], ["M9", 11.160, 66.000],
    ["M9", 19.160, 54.000], ["M9", 19.160, 60.000], ["M9", 19.160, 66.000],
    ["M9", 11.160, 94.000], ["M9", 11.160, 100.000], ["M9", 11.160, 106.000],
    ["M9", 19.160, 94.000], ["M9", 19.160, 100.000], ["M9", 19.160, 106.000],
    ["M9", 11.160, 134.000], ["M9", 11.160, 140.000], ["M9", 11.160, 146.000],
    ["M9", 19.160, 134.000], ["M9", 19.160, 140.000], ["M9", 19.160, 146.000],
    ["M9", 11.160, 174.000], ["M9", 11.160, 180.000], ["M9", 11.160, 186.000],
    ["M9", 19.160, 174.000], ["M9", 19.160, 180.000], ["M9", 19.160, 186.000],
    ["M9", 11.160, 214.000], ["M9", 11.160, 220.000], ["M9", 11.160, 226.000],
    ["M9", 19.160, 214.000], ["M9", 19.160, 220.000], ["M9", 19.160, 226.000],
    ["M9", 11.160, 254.000], ["M9", 11.160, 260.000], ["M9", 11.160, 266.000],
    ["M9", 19.160, 254.000], ["M9", 19.160, 260.000], ["M9", 19.160, 266.000],
    ["M9", 51.160, 14.000], ["M9", 51.160, 20.000], ["M9", 51.160, 26.000],
    ["M9", 59.160, 14.000], ["M9", 59.160, 20.000], ["M9", 59.160, 26.000],
    ["M9", 51.160, 54.000], ["M9", 51.160, 60.000], ["M9", 51.160, 66.000],
    ["M9", 59.160, 54.000], ["M9", 59.160, 60.000], ["M9", 59.160, 66.000],
    ["M9", 51.160, 94.000], ["M9", 51.160, 100.000], ["M9", 51.160, 106.000],
    ["M9", 59.160, 94.000], ["M9", 59.160, 100.000], ["M9", 59.160, 106.000],
    ["M9", 51.160, 134.000], ["M9", 51.160, 140.000], ["M9", 51.160, 146.000],
    ["M9", 59.160, 134.000], ["M9", 59.160, 140.000], ["M9", 59.160, 146.000],
    ["M9", 51.160, 174.000], ["M9", 51.160, 180.000], ["M9", 51.160, 186.000],
    ["M9", 59.160, 174.000], ["M9", 59.160, 180.000], ["M9", 59.160, 186.000],
    ["M9", 51.160, 214.000], ["M9", 51.160, 220.000], ["M9", 51.160, 226.000],
    ["M9", 59.160, 214.000], ["M9", 59.160, 220.000], ["M9", 59.160, 226.000],
    ["M9", 51.160, 254.000], ["M9", 51.160, 260.000], ["M9", 51.160, 266.000],
    ["M9", 59.160, 254.000], ["M9", 59.160, 260.000], ["M9", 59.160, 266.000],
    ["M9", 91.160, 14.000], ["M9", 91.160, 20.000], ["M9", 91.160, 26.000],
    ["M9", 99.160, 14.000], ["M9", 99.160, 20.000], ["M9", 99.160, 26.000],
    ["M9", 91.160, 54.000], ["M9", 91.160, 60.000], ["M9", 91.160, 66.000],
    ["M9", 99.160, 54.000], ["M9", 99.160, 60.000], ["M9", 99.160, 66.000],
    ["M9", 91.160, 94.000], ["M9", 91.160, 100.000], ["M9", 91.160, 106.000],
    ["M9", 99.160, 94.000], ["M9", 99.160, 100.000], ["M9", 99.160, 106.000],
    ["M9", 91.160, 134.000], ["M9", 91.160, 140.000], ["M9", 91.160, 146.000],
    ["M9", 99.160, 134.000], ["M9", 99.160, 140.000], ["M9", 99.160, 146.000],
    ["M9", 91.160, 174.000], ["M9", 91.160, 180.000], ["M9", 91.160, 186.000],
    ["M9", 99.160, 174.000], ["M9", 99.160, 180.000], ["M9", 99.160, 186.000],
    ["M9", 91.160, 214.000], ["M9", 91.160, 220.000], ["M9", 91.160, 226.000],
    ["M9", 99.160, 214.000], ["M9", 99.160, 220.000], ["M9", 99.160, 226.000],
    ["M9", 91.160, 254.000], ["M9", 91.160, 260.000], ["M9", 91.160, 266.000],
    ["M9", 99.160, 254.000], ["M9", 99.160, 260.000], ["M9", 99.160, 266.000],
    ["M9", 131.160, 14.000], ["M9", 131.160, 20.000], ["M9", 131.160, 26.000],
    ["M9", 139.160, 14.000], ["M9", 139.160, 20.000], ["M9", 139.160, 26.000],
    ["M9", 131.160, 54.000], ["M9", 131.160, 60.000], ["M9", 131.160, 66.000],
    ["M9", 139.160, 54.000], ["M9", 139.160, 60.000], ["M9", 139.160, 66.000],
    ["M9", 131.160, 94.000], ["M9", 131.160, 100.000], ["M9", 131.160, 106.000],
    ["M9", 139.160, 94.000], ["M9", 139.160, 100.000], ["M9", 139.160, 106.000],
    ["M9", 131.160, 134.000], ["M9", 131.160, 140.000], ["M9", 131.160, 146.000],
    ["M9", 139.160, 134.000], ["M9", 139.160, 140.000], ["M9", 139.160, 146.000],
    ["M9", 131.160, 174.000], ["M9", 131.160, 180.000], ["M9", 131.160, 186.000],
    ["M9", 139.160, 174.000], ["M9", 139.160, 180.000], ["M9", 139.160, 186.000],
    ["M9", 131.160, 214.000], ["M9", 131.160, 220.000], ["M9", 131.160, 226.000],
    ["M9", 139.160, 214.000], ["M9", 139.160, 220.000], ["M9", 139.160, 226.000],
    ["M9", 131.160, 254.000], ["M9", 131.160, 260.000], ["M9", 131.160, 266.000],
    ["M9", 139.160, 254.000], ["M9", 139.160, 260.000], ["M9", 139.160, 266.000],
    ["M9", 171.160, 14.000], ["M9", 171.160, 20.000], ["M9", 171.160, 26.000],
    ["M9", 179.160, 14.000], ["M9", 179.160, 20.000], ["M9", 179.160, 26.000],
    ["M9", 171.160, 54.000], ["M9", 171.160, 60.000], ["M9", 171.160, 66.000],
    ["M9", 179.160, 54.000], ["M9", 179.160, 60.000], ["M9", 179.160, 66.000],
    ["M9", 171.160, 94.000], ["M9", 171.160, 100.000], ["M9", 171.160, 106.000],
    ["M9", 179.160, 94.000], ["M9", 179.160, 100.000], ["M9", 179.160, 106.000],
    ["M9", 171.160, 134.000], ["M9", 171.160, 140.000], ["M9", 171.160, 146.000],
    ["M9", 179.160, 134.000], ["M9", 179.160, 140.000], ["M9", 179.160, 146.000],
    ["M9", 171.160, 174.000], ["M9", 171.160, 180.000], ["M9", 171.160, 186.000],
    ["M9", 179.160, 174.000], ["M9", 179.160, 180.000], ["M9", 179.160, 186.000],
    ["M9", 171.160, 214.000], ["M9", 171.160, 220.000], ["M9", 171.160, 226.000],
    ["M9", 179.160, 214.000], ["M9", 179.160, 220.000], ["M9", 179.160, 226.000],
    ["M9", 171.160, 254.000], ["M9", 171.160, 260.000], ["M9", 171.160, 266.000],
    ["M9", 179.160, 254.000], ["M9", 179.160, 260.000], ["M9", 179.160, 266.000],
    ["M9", 211.160, 14.000], ["M9", 211.160, 20.000], ["M9", 211.160, 26.000],
    ["M9", 219.160, 14.000], ["M9", 219.160, 20.000], ["M9", 219.160, 26.000],
    ["M9", 211.160, 54.000], ["M9", 211.160, 60.000], ["M9", 211.160, 66.000],
    ["M9", 219.160, 54.000], ["M9", 219.160, 60.000], ["M9", 219.160, 66.000],
    ["M9", 211.160, 94.000], ["M9", 211.160, 100.000], ["M9", 211.160, 106.000],
    ["M9", 219.160, 94.000], ["M9", 219.160, 100.000], ["M9", 219.160, 106.000],
    ["M9", 211.160, 134.000], ["M9", 211.160, 140.000], ["M9", 211.160, 146.000],
    ["M9", 219.160, 134.000], ["M9", 219.160, 140.000], ["M9", 219.160, 146.000],
    ["M9", 211.160, 174.000], ["M9", 211.160, 180.000], ["M9", 211.160, 186.000],
    ["M9", 219.160, 174.000], ["M9", 219.160, 180.000], ["M9", 219.160, 186.000],
    ["M9", 211.160, 214.000], ["M9", 211.160, 220.000], ["M9", 211.160, 226.000],
    ["M9", 219.160, 214.000], ["M9", 219.160, 220.000], ["M9", 219.160, 226.000],
    ["M9", 211.160, 254.000], ["M9", 211.160, 260.000], ["M9", 211.160, 266.000],
    ["M9", 219.160, 254.000], ["M9", 219.160, 260.000], ["M9", 219.160, 266.000],
    ["M9", 251.160, 14.000], ["M9", 251.160, 20.000], ["M9", 251.160, 26.000],
    ["M9", 259.160, 14.000], ["M9", 259.160, 20.000], ["M9", 259.160, 26.000],
    ["M9", 251.160, 54.000], ["M9", 251.160, 60.000], ["M9", 251.160, 66.000],
    ["M9", 259.160, 54.000], ["M9", 259.160, 60.000], ["M9", 259.160, 66.000],
    ["M9", 251.160, 94.000], ["M9", 251.160, 100.000], ["M9", 251.160, 106.000],
    ["M9", 259.160, 94.000], ["M9", 259.160, 100.000], ["M9", 259.160, 106.000],
    ["M9", 251.160, 134.000], ["M9", 251.160, 140.000], ["M9", 251.160, 146.000],
    ["M9", 259.160, 134.000], ["M9", 259.160, 140.000], ["M9", 259.160, 146.000],
    ["M9", 251.160, 174.000], ["M9", 251.160, 180.000], ["M9", 251.160, 186.000],
    ["M9", 259.160, 174.000], ["M9", 259.160, 180.000], ["M9", 259.160, 186.000],
    ["M9", 251.160, 214.000], ["M9", 251.160, 220.000], ["M9", 251.160, 226.000],
    ["M9", 259.160, 214.000], ["M9", 259.160, 220.000], ["M9", 259.160, 226.000],
    ["M9", 251.160, 254.000], ["M9", 251.160, 260.000], ["M9", 251.160, 266.000],
    ["M9", 259.160, 254.000], ["M9", 259.160, 260.000], ["M9", 259.160, 266.000],
    ["M9", 291.160, 14.000], ["M9", 291.160, 20.000], ["M9", 291.160, 26.000],
    ["M9", 299.160, 14.000], ["M9", 299.160, 20.000], ["M9", 299.160, 26.000],
    ["M9", 291.160, 54.000], ["M9", 291.160, 60.000], ["M9", 291.160, 66.000],
    ["M9", 299.160, 54.000], ["M9", 299.160, 60.000], ["M9", 299.160, 66.000],
    ["M9", 291.160, 94.000], ["M9", 291.160, 100.000], ["M9", 291.160, 106.000],
    ["M9", 299.160, 94.000], ["M9", 299.160, 100.000], ["M9", 299.160, 106.000],
    ["M9", 291.160, 134.000], ["M9", 291.160, 140.000], ["M9", 291.160, 146.000],
    ["M9", 299.160, 134.000], ["M9", 299.160, 140.000], ["M9", 299.160, 146.000],
    ["M9", 291.160, 174.000], ["M9", 291.160, 180.000], ["M9", 291.160, 186.000],
    ["M9", 299.160, 174.000], ["M9", 299.160, 180.000], ["M9", 299.160, 186.000],
    ["M9", 291.160, 214.000], ["M9", 291.160, 220.000], ["M9", 291.160, 226.000],
    ["M9", 299.160, 214.000], ["M9", 299.160, 220.000], ["M9", 299.160, 226.000],
    ["M9", 291.160, 254.000], ["M9", 291.160, 260.000], ["M9", 291.160, 266.000],
    ["M9", 299.160, 254.000], ["M9", 299.160, 260.000], ["M9", 299.160, 266.000],
    ["M9", 331.160, 14.000], ["M9", 331.160, 20.000], ["M9", 331.160, 26.000],
    ["M9", 339.160, 14.000], ["M9", 339.160, 20.000], ["M9", 339.160, 26.000],
    ["M9", 331.160, 54.000], ["M9", 331.160, 60.000], ["M9", 331.160, 66.000],
    ["M9", 339.160, 54.000], ["M9", 339.160, 60.000], ["M9", 339.160, 66.000],
    ["M9", 331.160, 94.000], ["M9", 331.160, 100.000], ["M9", 331.160, 106.000],
    ["M9", 339.160, 94.000], ["M9", 339.160, 100.000], ["M9", 339.160, 106.000],
    ["M9", 331.160, 134.000], ["M9", 331.160, 140.000], ["M9", 331.160, 146.000],
    ["M9", 339.160, 134.000], ["M9", 339.160, 140.000], ["M9", 339.160, 146.000],
    ["M9", 331.160, 174.000], ["M9", 331.160, 180.000], ["M9", 331.160, 186.000],
    ["M9", 339.160, 174.000], ["M9", 339.160, 180.000], ["M9", 339.160, 186.000],
    ["M9", 331.160, 214.000], ["M9", 331.160, 220.000], ["M9", 331.160, 226.000],
    ["M9", 339.160, 214.000], ["M9", 339.160, 220.000], ["M9", 339.160, 226.000],
    ["M9", 331.160, 254.000], ["M9", 331.160, 260.000], ["M9", 331.160, 266.000],
    ["M9", 339.160, 254.000], ["M9", 339.160, 260.000], ["M9", 339.160, 266.000],
]
VSS = [
    ["M9", 23.160, 34.000], ["M9", 23.160, 40.000], ["M9", 23.160, 46.000],
    ["M9", 31.160, 34.000], ["M9", 31.160, 40.000], ["M9", 31.160, 46.000],
    ["M9", 23.160, 74.000], ["M9", 23.160, 80.000], ["M9", 23.160, 86.000],
    ["M9", 31.160, 74.000], ["M9", 31.160, 80.000], ["M9", 31.160, 86.000],
    ["M9", 23.160, 114.000], ["M9", 23.160, 120.000], ["M9", 23.160, 126.000],
    ["M9", 31.160, 114.000], ["M9", 31.160, 120.000], ["M9", 31.160, 126.000],
    ["M9", 23.160, 154.000], ["M9", 23.160, 160.000], ["M9", 23.160, 166.000],
    ["M9", 31.160, 154.000], ["M9", 31.160, 160.000], ["M9", 31.160, 166.000],
    ["M9", 23.160, 194.000], ["M9", 23.160, 200.000], ["M9", 23.160, 206.000],
    ["M9", 31.160, 194.000], ["M9", 31.160, 200.000], ["M9", 31.160, 206.000],
    ["M9", 23.160, 234.000], ["M9", 23.160, 240.000], ["M9", 23.160, 246.000],
    ["M9", 31.160, 234.000], ["M9", 31.160, 240.000], ["M9", 31.160, 246.000],
    ["M9", 23.160, 274.000], ["M9", 23.160, 280.000], ["M9", 23.160, 286.000],
    ["M9", 31.160, 274.000], ["M9", 31.160, 280.000], ["M9", 31.160, 286.000],
    ["M9", 63.160, 34.000], ["M9", 63.160, 40.000], ["M9", 63.160, 46.000],
    ["M9", 71.160, 34.000], ["M9", 71.160, 40.000], ["M9", 71.160, 46.000],
    ["M9", 63.160, 74.000], ["M9", 63.160, 80.000], ["M9", 63.160, 86.000],
    ["M9", 71.160, 74.000], ["M9", 71.160, 80.000], ["M9", 71.160, 86.000],
    ["M9", 63.160, 114.000], ["M9", 63.160, 120.000], ["M9", 63.160, 126.000],
    ["M9", 71.160, 114.000], ["M9", 71.160, 120.000], ["M9", 71.160, 126.000],
    ["M9", 63.160, 154.000], ["M9", 63.160, 160.000], ["M9", 63.160, 166.000],
    ["M9", 71.160, 154.000], ["M9", 71.160, 160.000], ["M9", 71.160, 166.000],
    ["M9", 63.160, 194.000], ["M9", 63.160, 200.000], ["M9", 63.160, 206.000],
    ["M9", 71.160, 194.000], ["M9", 71.160, 200.000], ["M9", 71.160, 206.000],
    ["M9", 63.160, 234.000], ["M9", 63.160, 240.000], ["M9", 63.160, 246.000],
    ["M9", 71.160, 234.000], ["M9", 71.160, 240.000], ["M9", 71.160, 246.000],
    ["M9", 63.160, 274.000], ["M9", 63.160, 280.000], ["M9", 63.160, 286.000],
    ["M9", 71.160, 274.000], ["M9", 71.160, 280.000], ["M9", 71.160, 286.000],
    ["M9", 103.160, 34.000], ["M9", 103.160, 40.000], ["M9", 103.160, 46.000],
    ["M9", 111.160, 34.000], ["M9", 111.160, 40.000], ["M9", 111.160, 46.000],
    ["M9", 103.160, 74.000], ["M9", 103.160, 80.000], ["M9", 103.160, 86.000],
    ["M9", 111.160, 74.000], ["M9", 111.160, 80.000], ["M9", 111.160, 86.000],
    ["M9", 103.160, 114.000], ["M9", 103.160, 120.000], ["M9", 103.160, 126.000],
    ["M9", 111.160, 114.000], ["M9", 111.160, 120.000], ["M9", 111.160, 126.000],
    ["M9", 103.160, 154.000], ["M9", 103.160, 160.000], ["M9", 103.160, 166.000],
    ["M9", 111.160, 154.000], ["M9", 111.160, 160.000], ["M9", 111.160, 166.000],
    ["M9", 103.160, 194.000], ["M9", 103.160, 200.000], ["M9", 103.160, 206.000],
    ["M9", 111.160, 194.000], ["M9", 111.160, 200.000], ["M9", 111.160, 206.000],
    ["M9", 103.160, 234.000], ["M9", 103.160, 240.000], ["M9", 103.160, 246.000],
    ["M9", 111.160, 234.000], ["M9", 111.160, 240.000], ["M9", 111.160, 246.000],
    ["M9", 103.160, 274.000], ["M9", 103.160, 280.000], ["M9", 103.160, 286.000],
    ["M9", 111.160, 274.000], ["M9", 111.160, 280.000], ["M9", 111.160, 286.000],
    ["M9", 143.160, 34.000], ["M9", 143.160, 40.000], ["M9", 143.160, 46.000],
    ["M9", 151.160, 34.000], ["M9", 151.160, 40.000], ["M9", 151.160, 46.000],
    ["M9", 143.160, 74.000], ["M9", 143.160, 80.000], ["M9", 143.160, 86.000],
    ["M9", 151.160, 74.000], ["M9", 151.160, 80.000], ["M9", 151.160, 86.000],
    ["M9", 143.160, 114.000], ["M9", 143.160, 120.000], ["M9", 143.160, 126.000],
    ["M9", 151.160, 114.000], ["M9", 151.160, 120.000], ["M9", 151.160, 126.000],
    ["M9", 143.160, 154.000], ["M9", 143.160, 160.000], ["M9", 143.160, 166.000],
    ["M9", 151.160, 154.000], ["M9", 151.160, 160.000], ["M9", 151.160, 166.000],
    ["M9", 143.160, 194.000], ["M9", 143.160, 200.000], ["M9", 143.160, 206.000],
    ["M9", 151.160, 194.000], ["M9", 151.160, 200.000], ["M9", 151.160, 206.000],
    ["M9", 143.160, 234.000], ["M9", 143.160, 240.000], ["M9", 143.160, 246.000],
    ["M9", 151.160, 234.000], ["M9", 151.160, 240.000], ["M9", 151.160, 246.000],
    ["M9", 143.160, 274.000], ["M9", 143.160, 280.000], ["M9", 143.160, 286.000],
    ["M9", 151.160, 274.000], ["M9", 151.160, 280.000], ["M9", 151.160, 286.000],
    ["M9", 183.160, 34.000], ["M9", 183.160, 40.000], ["M9", 183.160, 46.000],
    ["M9", 191.160, 34.000], ["M9", 191.160, 40.000], ["M9", 191.160, 46.000],
    ["M9", 183.160, 74.000], ["M9", 183.160, 80.000], ["M9", 183.160, 86.000],
    ["M9", 191.160, 74.000], ["M9", 191.160, 80.000], ["M9", 191.160, 86.000],
    ["M9", 183.160, 114.000], ["M9", 183.160, 120.000], ["M9", 183.160, 126.000],
    ["M9", 191.160, 114.000], ["M9", 191.160, 120.000], ["M9", 191.160, 126.000],
    ["M9", 183.160, 154.000], ["M9", 183.160, 160.000], ["M9", 183.160, 166.000],
    ["M9", 191.160, 154.000], ["M9", 191.160, 160.000], ["M9", 191.160, 166.000],
    ["M9", 183.160, 194.000], ["M9", 183.160, 200.000], ["M9", 183.160, 206.000],
    ["M9", 191.160, 194.000], ["M9", 191.160, 200.000], ["M9", 191.160, 206.000],
    ["M9", 183.160, 234.000], ["M9", 183.160, 240.000], ["M9", 183.160, 246.000],
    ["M9", 191.160, 234.000], ["M9", 191.160, 240.000], ["M9", 191.160, 246.000],
    ["M9", 183.160, 274.000], ["M9", 183.160, 280.000], ["M9", 183.160, 286.000],
    ["M9", 191.160, 274.000], ["M9", 191.160, 280.000], ["M9", 191.160, 286.000],
    ["M9", 223.160, 34.000], ["M9", 223.160, 40.000], ["M9", 223.160, 46.000],
    ["M9", 231.160, 34.000], ["M9", 231.160, 40.000], ["M9", 231.160, 46.000],
    ["M9", 223.160, 74.000], ["M9", 223.160, 80.000], ["M9", 223.160, 86.000],
    ["M9", 231.160, 74.000], ["M9", 231.160, 80.000], ["M9", 231.160, 86.000],
    ["M9", 223.160, 114.000], ["M9", 223.160, 120.000], ["M9", 223.160, 126.000],
    ["M9", 231.160, 114.000], ["M9", 231.160, 120.000], ["M9", 231.160, 126.000],
    ["M9", 223.160, 154.000], ["M9", 223.160, 160.000], ["M9", 223.160, 166.000],
    ["M9", 231.160, 154.000], ["M9", 231.160, 160.000], ["M9", 231.160, 166.000],
    ["M9", 223.160, 194.000], ["M9", 223.160, 200.000], ["M9", 223.160, 206.000],
    ["M9", 231.160, 194.000], ["M9", 231.160, 200.000], ["M9", 231.160, 206.000],
    ["M9", 223.160, 234.000], ["M9", 223.160, 240.000], ["M9", 223.160, 246.000],
    ["M9", 231.160, 234.000], ["M9", 231.160, 240.000], ["M9", 231.160, 246.000],
    ["M9", 223.160, 274.000], ["M9", 223.160, 280.000], ["M9", 223.160, 286.000],
    ["M9", 231.160, 274.000], ["M9", 231.160, 280.000], ["M9", 231.160, 286.000],
    ["M9", 263.160, 34.000], ["M9", 263.160, 40.000], ["M9", 263.160, 46.000],
    ["M9", 271.160, 34.000], ["M9", 271.160, 40.000], ["M9", 271.160, 46.000],
    ["M9", 263.160, 74.000], ["M9", 263.160, 80.000], ["M9", 263.160, 86.000],
    ["M9", 271.160, 74.000], ["M9", 271.160, 80.000], ["M9", 271.160, 86.000],
    ["M9", 263.160, 114.000], ["M9", 263.160, 120.000], ["M9", 263.160, 126.000],
    ["M9", 271.160, 114.000], ["M9", 271.160, 120.000], ["M9", 271.160, 126.000],
    ["M9", 263.160, 154.000], ["M9", 263.160, 160.000], ["M9", 263.160, 166.000],
    ["M9", 271.160, 154.000], ["M9", 271.160, 160.000], ["M9", 271.160, 166.000],
    ["M9", 263.160, 194.000], ["M9", 263.160, 200.000], ["M9", 263.160, 206.000],
    ["M9", 271.160, 194.000], ["M9", 271.160, 200.000], ["M9", 271.160, 206.000],
    ["M9", 263.160, 234.000], ["M9", 263.160, 240.000], ["M9", 263.160, 246.000],
    ["M9", 271.160, 234.000], ["M9", 271.160, 240.000], ["M9", 271.160, 246.000],
    ["M9", 263.160, 274.000], ["M9", 263.160, 280.000], ["M9", 263.160, 286.000],
    ["M9", 271.160, 274.000], ["M9", 271.160, 280.000], ["M9", 271.160, 286.000],
    ["M9", 303.160, 34.000], ["M9", 303.160, 40.000], ["M9", 303.160, 46.000],
    ["M9", 311.160, 34.000], ["M9", 311.160, 40.000], ["M9", 311.160, 46.000],
    ["M9", 303.160, 74.000], ["M9", 303.160, 80.000], ["M9", 303.160, 86.000],
    ["M9", 311.160, 74.000], ["M9", 311.160, 80.000], ["M9", 311.160, 86.000],
    ["M9", 303.160, 114.000], ["M9", 303.160, 120.000], ["M9", 303.160, 126.000],
    ["M9", 311.160, 114.000], ["M9", 311.160, 120.000], ["M9", 311.160, 126.000],
    ["M9", 303.160, 154.000], ["M9", 303.160, 160.000], ["M9", 303.160, 166.000],
    ["M9", 311.160, 154.000], ["M9", 311.160, 160.000], ["M9", 311.160, 166.000],
    ["M9", 303.160, 194.000], ["M9", 303.160, 200.000], ["M9", 303.160, 206.000],
    ["M9", 311.160, 194.000], ["M9", 311.160, 200.000], ["M9", 311.160, 206.000],
    ["M9", 303.160, 234.000], ["M9", 303.160, 240.000], ["M9", 303.160, 246.000],
    ["M9", 311.160, 234.000], ["M9", 311.160, 240.000], ["M9", 311.160, 246.000],
    ["M9", 303.160, 274.000], ["M9", 303.160, 280.000], ["M9", 303.160, 286.000],
    ["M9", 311.160, 274.000], ["M9", 311.160, 280.000], ["M9", 311.160, 286.000],
    ["M9", 343.160, 34.000], ["M9", 343.160, 40.000], ["M9", 343.160, 46.000],
    ["M9", 351.160, 34.000], ["M9", 351.160, 40.000], ["M9", 351.160, 46.000],
    ["M9", 343.160, 74.000], ["M9", 343.160, 80.000], ["M9", 343.160, 86.000],
    ["M9", 351.160, 74.000], ["M9", 351.160, 80.000], ["M9", 351.160, 86.000],
    ["M9", 343.160, 114.000], ["M9", 343.160, 120.000], ["M9", 343.160, 126.000],
    ["M9", 351.160, 114.000], ["M9", 351.160, 120.000], ["M9", 351.160, 126.000],
    ["M9", 343.160, 154.000], ["M9", 343.160, 160.000], ["M9", 343.160, 166.000],
    ["M9", 351.160, 154.000], ["M9", 351.160, 160.000], ["M9", 351.160, 166.000],
    ["M9", 343.160, 194.000], ["M9", 343.160, 200.000], ["M9", 343.160, 206.000],
    ["M9", 351.160, 194.000], ["M9", 351.160, 200.000], ["M9", 351.160, 206.000],
    ["M9", 343.160, 234.000], ["M9", 343.160, 240.000], ["M9", 343.160, 246.000],
    ["M9", 351.160, 234.000], ["M9", 351.160, 240.000], ["M9", 351.160, 246.000],
    ["M9", 343.160, 274.000], ["M9", 343.160, 280.000], ["M9", 343.160, 286.000],
    ["M9", 351.160, 274.000], ["M9", 351.160, 280.000], ["M9", 351.160, 286.000],
]

