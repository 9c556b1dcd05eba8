# synthesis gatesyn, place and route laypnr, equivalence eqcheck

SYNTH_RUN = gatesyn --run-record $(1).record.json tools/synth.tcl
SYNTH_SUMMARY = grep -h 'FLOW-040' $(1).log
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)
LAYOUT_HOOKS := tools/layout.tcl

# $(1) level, $(2) netlist, $(3) stages of synthesis, $(4) folder, $(5) libraries, $(6) RTL
EQUIV_CHECK = sh tools/equivalence.sh $(1) $(2) $(3) $(4) -- $(5) -- $(6)

# the same synthesis with every module border kept, for the size of each unit
SYNTH_UNITS_RUN = gatesyn --run-record $(1).record.json tools/synth_units.tcl
