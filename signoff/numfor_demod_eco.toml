include = ["signoff/numfor_demod.limits.toml", "signoff/kit_update.toml"]
design = "design.json"
# the top is about six times the partition's area, so every tool gets three times its usual time
patience = 3

# the late kit update, taken as an ECO on the frozen routed top with the partition's ECO views
[files]
synth = "build/numfor_demod/1_synth.v"
def = "build/numfor_demod_eco/6_final.def"
gds = "build/numfor_demod_eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "carrier_demod"
lef = "build/carrier_demod_eco/6_final.lef"
gds = "build/carrier_demod_eco/6_final.gds"
lib = { slow = "build/carrier_demod_eco/6_final_slow.lib", typical = "build/carrier_demod_eco/6_final_typ.lib", fast = "build/carrier_demod_eco/6_final_fast.lib" }
report = "build/signoff/carrier_demod_eco/report.json"

# core and reference resets in mid-traffic, with the four carriers fed the same symbols
[[extra_bench]]
top = "numfor_demod_reset_tb"
files = ["tests/top/numfor_demod_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/numfor_demod/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/numfor_demod/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_hop_sync.strobe_level"]
reason = "the strobe is captured on clk_ref and its level crosses into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_carrier*.rst_core_n"]
reason = "each partition synchronizes the core reset itself, and its own sign-off checks that synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ref_n"]
reason = "each reset pin passes a three-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan inputs carry data only while shifting; in functional operation scan_en is 0 and no register takes them"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch between the clk_core and clk_ref parts of scan chain 0"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

# the reset pins are asynchronous; their delays count from the clock's edge at the pin
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"

# The strobe is sampled by clk_ref; the source's own register and wire take at most 30 ns of
# its 100 ns period.
[[timing.port]]
name = "hop_strobe"
input_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the functional ports keep their budgets while shifting
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "llr_ready"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# as at a release, since the top holds over 10,000 cells; the partition runs the extra rules too
[decks]
extra_rules = false

# The outline fixed at RTL freeze, an exact 4:1 rectangle that is never grown
[[goal]]
figure = "die_width_um"
max = 5640.0

[[goal]]
figure = "die_height_um"
max = 1410.0

# The specification's power target on the workload at the typical corner, 10% below release
# 1.2 (Power at the workload).
[[goal]]
figure = "power_mw"
max = 67.0

[frozen]
start = "build/numfor_demod/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO replaces banned cells and reroutes their nets; ports, pins, outline and the clock tree stay as frozen"
