# Numfor-DEMOD

Numfor-DEMOD is the receive demodulator of a satellite terminal modem, built
in IHP SG13G2 for 133 MHz. It takes four beam-hopping carriers on one 32-bit
sample stream from the channelizer, equalizes each with a fractionally spaced
FFE and four decision-feedback taps, tracks its carrier with a second-order
loop, and sends max-log LLRs for QPSK, 8PSK or 16APSK to the FEC decoder. One
carrier partition, `carrier_demod`, is hardened once and placed four times in
the top, `numfor_demod`.

![numfor_demod floorplan](doc/images/numfor_demod.png)

## Release 1.5

Release 1.5 adds a third metal revision, the late announcement fix, at the
top alone: after the first hop since a core reset the hop scheduler sends
one announcement a dwell, and a `PLAN_CTRL` write's announcement that comes
later waits for the next hop, so no hop finds its prepared dwell replaced
and every dwell switch after the first meets the 22-cycle bound whatever
the write's time (`doc/spec.rst`, Late announcement fix; `doc/interface.rst`,
`PLAN_CTRL`). A write in the middle of a dwell now reaches the dwell after
next. The fix takes two spare flip-flops and 13 spare gates of the top,
and one old driver that its patch leaves without loads, on the hold and
gap fix's databases; no cell is added, removed, moved or resized. The
partition's fix3 netlist and layout are its fix2 ones. The eight
configurations of release 1.4 are unchanged. The figures come from commit
f2f702f: run 19 of `runs/runs.rst` was `make -j2 signoff RECORD=--record` on
a clean checkout of it, on a 15-core, 47 GB machine, with sign-off 1.6d.
The target exited 0 after 148 minutes: the ten sign-offs ended 126
minutes after the start, builds included, and the own checks, every one of
which passed, 22 minutes later. Release runs ran beside it from minute 41
on, so the time is somewhat longer than the target alone would take. Release 1.4 is commit
aaca39f, from which it still builds (run 17, 120 minutes for eight
configurations).

| Configuration | Status (run 19) | Power, workload, typical corner |
| --- | --- | --- |
| `carrier_demod` | Signed off: SIGNOFF PASS, 46.84% utilization; SIGNOFF PASS at the release bars | 13.15 mW (target 13.77) |
| `numfor_demod` | Signed off: SIGNOFF PASS; SIGNOFF PASS at the release bars | 57.31 mW with four partitions (target 60.2) |
| `carrier_demod_eco` | Signed off: SIGNOFF PASS, 51.98% utilization, 3.82% of instances changed beyond the replacements; SIGNOFF PASS at the release bars | 14.79 mW (target 15.41) |
| `numfor_demod_eco` | Signed off: SIGNOFF PASS; SIGNOFF PASS at the release bars | 64.08 mW (target 67.0) |
| `carrier_demod_fix` | Signed off: SIGNOFF PASS, no cell added, removed, moved or resized, 18 nets rerouted; SIGNOFF PASS at the release bars | 14.79 mW (target 15.41) |
| `numfor_demod_fix` | Open: SIGNOFF OPEN, every check passes but the frozen check, which stands on its `tool:` row (below); at the release bars SIGNOFF FAIL on that check alone | 64.09 mW (target 67.0) |
| `carrier_demod_fix2` | Signed off: SIGNOFF PASS, 51.98% utilization, no cell added, removed, moved or resized, 26 nets rerouted; SIGNOFF PASS at the release bars | 14.79 mW (target 15.41) |
| `numfor_demod_fix2` | Signed off: SIGNOFF PASS, no cell added, removed, moved or resized, 53 nets rerouted; SIGNOFF PASS at the release bars | 64.10 mW (target 67.0) |
| `carrier_demod_fix3` | Open: SIGNOFF OPEN, every check passes but the frozen check, which stops on the layout that equals the fix2 one (a `tool:` row, below); at the release bars SIGNOFF FAIL on that check alone | 14.79 mW (target 15.41) |
| `numfor_demod_fix3` | Open: SIGNOFF OPEN, every check passes but levels, which is open because its partition's report is; no cell added, removed, moved or resized, 35 nets rerouted; at the release bars SIGNOFF FAIL on levels alone | 64.11 mW (target 67.0) |

`make handoff` wrote the views of the five variants from run 19's
databases. Release 1.3 is commit e953b3e, release 1.2 commit 0ad4a5f and
release 1.1 commit aacae44.

## Targets and results

Sign-off figures are the command's whole runs of run 19 (release 1.5), which
equal run 17's for the eight configurations of release 1.4 and run 15's for
the six of release 1.3. The last column names the check or the project's
own script, run by `make signoff` on run 19's databases.

| Target (the specification's) | Partition | Top | Partition after ECO | Top after ECO | Source |
| --- | --- | --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.620 ns | +1.101 ns | +0.058 ns | +0.659 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.066 ns | +0.035 ns | +0.067 ns | +0.029 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | met | met | met | met | sign-off slack |
| Slew, capacitance and fanout | met | met | met | met | sign-off electrical |
| Power on the workload, at most 13.77 / 60.2 / 15.41 / 67.0 mW | 13.15 mW (15.30 in release 1.2) | 57.31 mW (66.92) | 14.79 mW (17.13) | 64.08 mW (74.45) | sign-off power, goals |
| Supply current at 1.2 V | 10.96 mA | 47.76 mA, four partitions included | 12.32 mA | 53.40 mA | power / 1.2 V |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer | no `clk_ref` | one synchronizer | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | own budgets | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains, spares on them | 10 chains intact; 98.5% behind a gate | 2 chains | 10 chains intact | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um | unchanged | unchanged | sign-off goals, frozen |
| Partition utilization 52% | 46.84% | | 51.98% | | sign-off goals |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | unchanged | unchanged | `scripts/check_floorplan.tcl`, sign-off frozen |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | same | same | sign-off routing |
| Static IR drop, 1.5% per level | 0.058% | 0.070% | 0.068% | 0.073% | sign-off ir |
| Throughput, 20 Msym/s per carrier | 20.25 Msym/s | | 20.25 Msym/s | | bench workload |
| Dwell switch at most 22 cycles | | 14 cycles | | | `scripts/hop_latency.py` |
| Flat timing across the hierarchy, setup and hold, func and shift | | met: setup +0.620 ns, hold +0.035 ns; through the copies' ports +1.425 / +0.105 ns | | met: setup +0.059 ns, hold +0.029 ns (fix the same); through the ports +1.074 / +0.115 ns | `scripts/flat_timing.py` |
| No control output unknown after reset | | met, RTL and netlists | | met | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 and 12,000 | 24,027 at synthesis, `FFE_TAPS` = 6 | 4,633 own | 34,767 placed | | synthesis, sign-off size |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Flow slack within 2% of the period of sign-off's | every gap within 2% of the period at every configuration | | | | `scripts/slack_correlation.py` |
| No banned cell after the kit update | | | none | none | `scripts/banned_cells.py` |
| Under 4% of placed cells changed beyond the replacements | | | 3.82% (1,075 of 28,118) | 0.75% | `scripts/eco_changes.py` |
| Mutants caught, 26 of 30 and 14 of 20 in control logic | 30 of 30, 16 of 20 | 27 of 30, 18 of 20 | as frozen | 27 of 30, 18 of 20 | sign-off mutants |
| Changed control modules equal to release 1.2, register by register | 6 modules proved | 6 modules proved (8 parameter sets) | | | `tests/gating/gating_proof.py` |

The fix2 variant (hold and gap fix) against the same targets, run 17:

| Target (the specification's) | Partition, fix2 | Top, fix2 | Source |
| --- | --- | --- | --- |
| Setup at slow / hold at fast | +0.058 / +0.067 ns | +0.476 / +0.028 ns | sign-off slack |
| Power on the workload, at most 15.41 / 67.0 mW | 14.79 mW | 64.10 mW | sign-off power, goals |
| Metal-only: cells added, removed, resized, moved; base layers, clock tree, pins, outline kept | 0, 0, 0, 0; kept | 0, 0, 0, 0; kept | sign-off frozen (start: the LLR fix's layout) |
| Utilization unchanged from the fix | 51.98% | | sign-off goals |
| Fixed netlist equal to the patched synthesis and RTL, the spare flip-flop paired with the new register | proved | proved | sign-off equiv, rtl |
| Full scan, every spare on a chain, the used one included | 2 chains, 14 spare flip-flops | 10 chains, 71 spare flip-flops | `scripts/scan_shift.py` |
| Flat timing, setup and hold | | +0.059 / +0.028 ns; through the copies' ports +0.922 / +0.110 ns | `scripts/flat_timing.py` |
| Dwell switch at most 22 cycles, patched RTL and bench | | 14 cycles | `scripts/hop_latency.py` |
| IR drop, EM, electrical, DRC, LVS, mutants, coverage | met | met | sign-off, `scripts/check_em.py` |
| No banned cell | none | none | `scripts/banned_cells.py` |

The fix3 variant (late announcement fix) against the same targets, run 19:

| Target (the specification's) | Partition, fix3 | Top, fix3 | Source |
| --- | --- | --- | --- |
| Setup at slow / hold at fast | +0.058 / +0.067 ns | +0.454 / +0.034 ns | sign-off slack |
| Power on the workload, at most 15.41 / 67.0 mW | 14.79 mW | 64.11 mW | sign-off power, goals |
| Metal-only: cells added, removed, resized, moved; base layers, clock tree, pins, outline kept | the fix2 layout, line for line | 0, 0, 0, 0; kept; 35 nets rerouted | `scripts/top_fix_frozen.py` (partition), sign-off frozen (top; start: the fix2 layout) |
| Utilization unchanged | 51.98% | | sign-off goals |
| Fixed netlist equal to the patched synthesis and RTL, spare flip-flops paired with the new registers | proved | proved | sign-off equiv, rtl |
| Full scan, every spare on a chain, the used ones included | 2 chains, 14 spare flip-flops | 10 chains, 71 spare flip-flops | `scripts/scan_shift.py` |
| Flat timing, setup and hold | | +0.059 / +0.034 ns; through the copies' ports +0.893 / +0.110 ns | `scripts/flat_timing.py` |
| Dwell switch at most 22 cycles on every hop the check covers, whatever the `PLAN_CTRL` write's time | 9 to 10 cycles in the partitions over 2,531 hops of the sweep (fix2: up to 49) | 14 cycles on the workload | `+test=late_announce` with the RTL's switch check, `scripts/hop_latency.py` |
| IR drop, EM, electrical, DRC, LVS, mutants, coverage | met (100% / 80% mutants) | met (90% / 90%) | sign-off, `scripts/check_em.py` |
| No banned cell | none | none | `scripts/banned_cells.py` |

## Clock trees

The project's own figures from run 15 (release 1.3; `make clock-report`, on
the parasitics that sign-off extracts), in ns from the clock pin, frozen
variant; the ECO's are given in `doc/integration.rst`, and the fix and fix2
variants keep the ECO's trees (sign-off's frozen check). Run 17 rebuilt the
same layouts.

| Level and sinks | Slow | Typical | Fast |
| --- | --- | --- | --- |
| `clk_core`, top registers, mean (min to max) | 3.461 (3.266 to 3.683) | 2.234 (2.067 to 2.352) | 1.531 (1.383 to 1.593) |
| `clk_core`, port registers, min to max | 3.379 to 3.675 | 2.205 to 2.352 | 1.497 to 1.593 |
| `clk_core`, partition clock pins, min to max | 1.792 to 2.010 | 1.198 to 1.335 | 0.860 to 0.948 |
| `clk_core` inside a partition, from its pin, mean (min to max) | 1.322 (1.157 to 1.518) | 0.824 (0.722 to 0.937) | 0.549 (0.482 to 0.617) |
| `clk_core` inside a partition, port registers, min to max | 1.157 to 1.437 | 0.722 to 0.892 | 0.484 to 0.595 |
| `clk_core` inside a partition, SRAM clock pins ahead of the registers' mean | 0.377 to 0.564 | 0.221 to 0.355 | 0.134 to 0.234 |
| `clk_core`, skew of the top's registers (frozen, ECO) | 0.418, 0.444 | 0.285, 0.292 | 0.210, 0.216 |
| `clk_core`, skew inside a partition (frozen, ECO) | 0.361, 0.378 | 0.215, 0.223 | 0.135, 0.142 |
| `clk_ref`, registers, mean (min to max) | 0.782 (0.775 to 0.784) | 0.482 (0.477 to 0.483) | 0.311 (0.307 to 0.312) |

Against release 1.2 the partition's tree is shorter and wider (mean 1.322 for
1.450 ns, skew 0.361 for 0.239 ns at slow), since release 1.3's clock gates
split it into more branches, and the four partition clock pins spread by
0.218 ns (0.060 in release 1.2). The flat timing counts both.

## What is closed and what is open

Closed in release 1.5: the late announcement fix is specified by variant
(`doc/spec.rst`, Late announcement fix; `doc/interface.rst`), from its cause
read cycle by cycle in a waveform of the hold and gap fix, reviewed before
its patches (`doc/design_review.rst`, L1 to L16), tested by a sweep of a
`PLAN_CTRL` write across every cycle around two hops (`+test=late_announce`,
which fails on the hold and gap fix's RTL with the exclusion removed and
passes on the fix3 RTL, with the switch check on every hop that the check
covers), and taken metal-only at the top by script. The interface's rule that
kept `PLAN_CTRL` writes 64 cycles from a hop is dropped for fix3 and stays as
an erratum of the other variants. The fix3 configurations run every test of
their bench in the design's twelve runs. Both fix3 configurations pass every
check but the ones below (`runs/r18_late_announce_fix.rst`,
`runs/r19_release_1_5.rst`).

Open:

- The top's fix configuration: the sign-off command's frozen check stops
  with "frozen.start is the final layout itself" on the unchanged top layout,
  again with 1.6d in runs 15, 16, 17 and 19, and the same with a copy of the
  start DEF under another name, so the command compares content. It stands
  open as a `tool:` row, `scripts/top_fix_frozen.py` (in `make eco-checks`)
  stands in and passes, and the configuration's release run fails on that
  check alone.
- The partition's fix3 configuration, for the same cause: the late
  announcement fix is at the top alone, so the partition's fix3 layout is
  its fix2 layout, and the frozen check stops on it (runs 18 and 19). It
  has its own `tool:` row, `scripts/top_fix_frozen.py` stands in and passes,
  and its release run fails on that check alone. The layout is not changed
  only so that the check can run.
- The top's fix3 configuration is therefore open on `levels` (its
  partition's report is OPEN), although every one of its own checks passes,
  the frozen check included; its release run fails on `levels` alone.
- The late announcement's switch stays on this list: the fix3 variant removes
  it and its sweep passes with the switch check on every hop that the check
  covers, but neither fix3 configuration is signed off (both OPEN, above),
  and the frozen, ECO, fix and fix2 variants keep it as an erratum with the
  rule that keeps `PLAN_CTRL` writes 64 cycles from a hop (up to 50 cycles in
  the partition, run 18).
- Plan SRAM writes in the cycles after a hop delay that hop's announcement,
  and one delayed past the next hop leaves every partition waiting until a
  core reset, in every variant (found by a probe in run 18). The fix in the
  partition needed more than a patch's 32 gates; the interface keeps plan
  SRAM packets out of the 16 cycles after a strobe's sampling edge. No test
  drives such a packet, nor reference SRAM writes during a fetch.
- In fix3 a `PLAN_CTRL` write in the middle of a dwell reaches the dwell
  after next, and the first hop after a core reset meets the switch bound
  only under the start-up rule (the write at least 64 cycles before the
  first strobe), as the specification states.
- The fix2 configurations run twelve of the patched bench's sixteen runs in
  the design's list (the four new ones and eight older ones); the other four
  run in an extra bench, which mutants and coverage use (each must pass
  there with no mutant), but the release bars do not.
- The top's fix2 patch takes 22 spare gates, some of them up to 1,177 um
  from their pins, since a cluster holds one `or2` and two inverters; every
  touched path keeps at least +1.0 ns. The fix3 patch found no inverter or
  `or2` left by the scheduler and stands in tied NAND, XOR and NOR gates;
  its new flip-flops are 370 and 745 um from their logic, and every touched
  path keeps at least +1.17 ns at the flow's extraction.
- The kit's density rules were not run at either level (the sign-off
  command notes that density was not checked), and the GDS holds no metal or
  Activ fill shapes: density fill is left to the chip (`doc/integration.rst`).
- The partition is 1.5 times the estimated cell count at the smallest
  accepted `FFE_TAPS`, and the top's own logic 0.4 times; nothing was cut or
  added to reach a size (specification, Planned size).
- The router's repair on extracted parasitics works on the nominal
  extraction rules, since it takes one rules file for both corners; the
  final reports use the per-corner parasitics (`tools/README.rst`).
- The flow's constraint check during layout counts a query as unmatched only
  when it matches nothing at all; the per-pattern check runs on the
  hand-off netlists.
- The partition's mutants: 30 of 30 caught, 16 of 20 in control logic. The
  control survivors are the FFE window clear, which the drain of every
  dwell makes redundant, a reference valid flag without its reset, a
  waiting-hop limit that the bench never reaches, and the buffer's
  current-item load forced on, which the locked bench does not tell apart.
  The top's draw leaves three survivors (an LMS sum bit of which only the
  sign is read, a phase error and a held hop announcement without their
  resets), which `make survivor-proof` proves equal where their outputs are
  read.
- The gating proof covers the control modules only. The FFE, DFE and
  demapper hold stale values in idle slots by design and equal release 1.2
  only at their outputs under the slot protocol, which the bench covers;
  the proof holds scan mode off.
- RTL simulation from some random start states fails the locked bench, as
  in release 1.2 (`runs/r11_top_mutants.rst`); the control gates added in
  release 1.3 are open in reset, so that they add no such start.
- A fault of the context controller that the locked bench does not catch
  (a prefetch word taken after a restart) is caught by `make context-bench`,
  which runs in CI.
- A fourth hop waiting behind three is outside the design's limits
  (`doc/interface.rst`).

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and
  planned size
- `doc/interface.rst`: ports, packets, registers, and the outcome wherever
  requests meet
- `doc/integration.rst`: hand-off views and integration notes
- `doc/design_review.rst`: the review's failing cases and what covers each
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The sign-off command `signoff` (1.6d) is required: it judges every level
(`signoff/NAME.toml`, which includes the specification's locked limits). The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in `tools/README.rst`; everything that names
them is in `tools/`. The rest of the flow uses OpenROAD, KLayout for GDS,
Verilator, and Python 3.11 with pytest for the model. The PDK is IHP SG13G2
as installed in `$PDK_ROOT`, with the flow platform in `$FLOW_HOME`.

## Use

| Command | Does |
| --- | --- |
| `bash .ci/run` | The test command: installs what CI needs, then `make ci` |
| `make ci` | Model and kit-check tests; `signoff run --only lock,design,bench,mutants,coverage` at both levels; the partition through placement with its equivalence check; the top placed on the placed partition's views; `signoff run --early` at both levels; the updated kit; the floorplan, scan, reset, clock-gating and dwell-switch checks; the context bench, the survivor proof and the gating proof |
| `make gds views top-views` | Both levels from synthesis to GDS, with their Liberty views and abstracts |
| `make kit eco` | The late kit update, built from the installed kit, and the ECO of both frozen levels |
| `make -j2 signoff` | Everything from a clean checkout to GDS, ECOs and the fix included, whole sign-off of the eight configurations in four chains, two at a time, then the project's own checks and the verdicts; a failing configuration or check does not stop the rest, and fails the target at the end (`RECORD=--record` writes the figures into `runs/signoff.csv`); 89 minutes to the end of sign-off for release 1.2 (run 13) on a 15-core, 47 GB machine, 87 minutes for release 1.3 (run 15; 99 minutes with the own checks, with release runs beside it), and 104 minutes for release 1.4 (run 17; 120 with the own checks) |
| `make handoff` | The hand-off views of both levels, frozen, ECO, fix and fix2, into `build/handoff/` |
| `make context-bench` | The context controller's own bench (commits across a prefetch), also in CI |
| `make gating-proof` | Proves each control module changed since release 1.2 equal to its release 1.2 version, register by register (`tests/gating/`); also in CI |
| `make flat-timing` | Times the top with its four partition copies flat, in both modes at the slow and fast corners (`VARIANT=_eco`, `_fix` or `_fix2` for the others) |
| `python3 scripts/power_breakdown.py FOLDER...` | Power tables by class and unit from sign-off run folders (the specification's power tables) |
| `make survivor-proof` | Proves the five survivors of the top's mutant draw equal to the RTL where their outputs are read, where the sign-off command's proof stops undecided; also in CI |
| `make fix` | The metal-only LLR fix on spares of the ECO databases (patches in `eco/`) |
| `make fix2` | The hold and gap fix on spare flip-flops and gates of the LLR fix's databases (patches in `eco/plan_hold_gap`) |
| `make clock-report`, `make eco-bound`, `make unit-size`, `make worst-paths`, `make pin-table`, `make pictures` | The figures and tables of the documents |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (a whole run writes about 6 GB).
Run `make -j2 signoff` before `make handoff`, whose views come from its
databases.
