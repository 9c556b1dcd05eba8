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
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/carrier_demod/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_demod/shift.sdc"]
