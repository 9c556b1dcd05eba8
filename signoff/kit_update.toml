# The late kit update, built into build/kit by scripts/kit_update.py: the banned cells marked
# dont_use in each corner's Liberty, and Metal1 to Metal5 capacitance 10% higher in the technology
# LEF and in the extraction rules. The rules keep their file name, so that each corner's spread of
# capacitance still applies.
[platform]
lef = ["build/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit/IHP_rcx_patterns.rules"
