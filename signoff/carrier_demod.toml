include = "signoff/carrier_demod.limits.toml"
design = "designs/carrier_demod.json"

[files]
synth = "build/carrier_demod/1_synth.v"
def = "build/carrier_demod/6_final.def"
gds = "build/carrier_demod/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's plan and reference SRAMs, for the top-level bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/carrier_demod/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_demod/shift.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "the reset pin passes a three-stage synchronizer that asserts and releases on clk_core"

# Port budgets of the partition, from the top's registers next to its pins: a top register's
# clock-to-output and the wire to the pin take at most 1.5 ns of the period, and the same holds
# for the path from an output pin to the top's register.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The outline fixed at RTL freeze: the die is never grown, and the core stays within the 52%
# utilization that sized it.
[[goal]]
figure = "die_width_um"
max = 1360.0

[[goal]]
figure = "die_height_um"
max = 1050.0

[[goal]]
figure = "utilisation_pct"
max = 52.0

# The specification's power target on the workload at the typical corner, 10% below release
# 1.2 (Power at the workload).
[[goal]]
figure = "power_mw"
max = 13.77
