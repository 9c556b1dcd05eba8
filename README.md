# Numfor-DEMOD

Numfor-DEMOD is the receive demodulator of a satellite terminal modem, built
in IHP SG13G2 for 133 MHz. It takes four beam-hopping carriers on one 32-bit
sample stream from the channelizer, equalizes each with a fractionally spaced
FFE and four decision-feedback taps, tracks its carrier with a second-order
loop, and sends max-log LLRs for QPSK, 8PSK or 16APSK to the FEC decoder. One
carrier partition, `carrier_demod`, is hardened once and placed four times in
the top, `numfor_demod`.

![numfor_demod floorplan](doc/images/numfor_demod.png)

## Release 2.1

Release 2.1 is a new layout of both levels from RTL, followed by the late
kit update's ECO of each. It mends the partition's context controller so
that configuration commits of context words never restart a tap-bank
prefetch and never hold a dwell switch: a commit goes straight into the
bank that holds or is loading its context, also in the cycle of an
exchange, and only delays a prefetch read or a write-back word by one
cycle. Before, context packets that kept rewriting the announced context
held that dwell's switch for as long as they came. The partition's switch
check now leaves a hop out for coming soon after a switch only when it left
out the hop before. Release 2.0 (run 22) brought the two-port plan and
reference SRAMs, the loss records, the LMS rounding toward zero and the
switch check's `hop_done` cycle, all of which this release keeps.

The partition is synthesized without `sg13g2_a22oi_1`, which the kit update
bans and whose replacement costs the ECO the most area, so that its ECO fits
the 52% outline (`runs/r20_merged_sources.rst`). The figures come from commit
e1404fe: run 24 of `runs/runs.rst` was `make -j2 signoff RECORD=--record` on
a clean checkout of it, on a 15-core, 47 GB machine, with sign-off 1.6d. The
four sign-offs and every own check passed (`runs/r24_release_2_1.rst`).
The release runs of the four configurations on the same databases
(`signoff run --release`) passed too. The testbench commit after e1404fe
adds a part to `context_packet` that catches two mutants of the idle tap
bank's commit port which run 24's draw left alive; the partition's sign-off
function checks (`--only lock,design,bench,mutants,coverage`) pass with it.

| Configuration | Status (run 24) | Power, workload, typical corner |
| --- | --- | --- |
| `carrier_demod` | Signed off: SIGNOFF PASS, 48.25% utilization; SIGNOFF PASS at the release bars | 13.26 mW (target 13.77) |
| `numfor_demod` | Signed off: SIGNOFF PASS; SIGNOFF PASS at the release bars | 58.10 mW with four partitions (target 60.2) |
| `carrier_demod_eco` | Signed off: SIGNOFF PASS, 51.84% utilization, 2.84% (831 of 29,242) of instances changed beyond the replacements; SIGNOFF PASS at the release bars | 14.53 mW (target 15.41) |
| `numfor_demod_eco` | Signed off: SIGNOFF PASS, 1.09% (105 of 9,612) of instances changed beyond the replacements; SIGNOFF PASS at the release bars | 63.39 mW (target 67.0) |

Releases 1.1 to 1.5 and their metal-only revisions are described, and
build, at commit 62170eb (release 1.5), whose README gives their results.
Their scripts and patches stay in the tree (`eco/`, `scripts/fix_patch.py`,
`flow/lib/fix.tcl`, `scripts/top_fix_frozen.py`, `designs/*_fix*.json`,
`signoff/*_fix*.toml`), but neither the Makefile nor CI uses them, and the
patches do not apply to the current sources.

## Targets and results

Sign-off figures are the command's whole runs of run 24. The last column
names the check or the project's own script, run by `make signoff` on run
24's databases.

| Target (the specification's) | Partition | Top | Partition after ECO | Top after ECO | Source |
| --- | --- | --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.474 ns | +0.162 ns | +0.060 ns | +0.142 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.064 ns | +0.067 ns | +0.068 ns | +0.070 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | met | met | met | met | sign-off slack |
| Slew, capacitance and fanout | met | met | met | met | sign-off electrical |
| Power on the workload, at most 13.77 / 60.2 / 15.41 / 67.0 mW | 13.26 mW | 58.10 mW | 14.53 mW | 63.39 mW | sign-off power, goals |
| Supply current at 1.2 V | 11.05 mA | 48.42 mA, four partitions included | 12.11 mA | 52.82 mA | power / 1.2 V |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer | no `clk_ref` | one synchronizer | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | own budgets | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains | 10 chains intact; 98.4% behind a gate | 2 chains | 10 chains intact | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um | unchanged | unchanged | sign-off goals, frozen |
| Partition utilization 52% | 48.25% | | 51.84% | | sign-off goals |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | unchanged | unchanged | `scripts/check_floorplan.tcl`, sign-off frozen |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | same | same | sign-off routing |
| Static IR drop, 1.5% per level | 0.055% | 0.117% | 0.057% | 0.121% | sign-off ir |
| Throughput, 20 Msym/s per carrier | 20.25 Msym/s | | 20.25 Msym/s | | bench workload |
| Dwell switch at most 22 cycles, whatever the configuration packets | | 14 cycles on the workload; the packet, late announcement, context packet and switch-check tests hold the 17-cycle share in every partition; the context bench's commit streams give at most 10 of the controller's 15 | | | `scripts/hop_latency.py`; bench `plan_packet`, `ref_packet`, `context_packet`, `late_announce`, `done_hop`; `make context-bench` |
| Flat timing across the hierarchy, setup and hold, func and shift | | met: setup +0.162 ns, hold +0.054 ns; through the copies' ports +0.728 / +0.170 ns | | met: setup +0.060 ns, hold +0.054 ns; through the ports +0.312 / +0.183 ns | `scripts/flat_timing.py` |
| No control output unknown after reset | | met, RTL and netlists | | met | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 and 12,000 | 25,191 at synthesis, `FFE_TAPS` = 6 | 4,753 own | | | synthesis, sign-off size |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Flow slack within 2% of the period of sign-off's | every gap within 2% of the period at every configuration | | | | `scripts/slack_correlation.py` |
| No banned cell after the kit update | | | none | none | `scripts/banned_cells.py` |
| Under 4% of placed cells changed beyond the replacements | | | 2.84% (831 of 29,242) | 1.09% (105 of 9,612) | `scripts/eco_changes.py` |
| Mutants caught, 26 of 30 and 14 of 20 in control logic | 100%, 85% in control with the final bench (93.3% in run 24, before the commit-port test) | 90%, 90% in control | as frozen | as frozen | sign-off mutants |
| Line and branch coverage by the design's own bench | 99.1% lines, 98.0% branches | 99.2% lines, 98.3% branches | | | sign-off coverage |

Clock insertion delay and skew of both levels are in `doc/integration.rst`
(Clocks).

## What is closed and what is open

Closed in release 2.1: context packets no longer hold a switch. The
testbench's `context_packet` (packets rewriting the announced context
across every hop, at strobe spacings of 5 to 8 `clk_ref` cycles, against
runs without packets and against the expected LLRs of two cases) and the
context bench's commit streams fail on release 2.0's sources and pass on
release 2.1's. The specification and the interface manual state the new
order, and the review of the change (`doc/design_review.rst`, C1 to C9) is
answered in the text and the switch check. The reference model needed no
change, since it applies a context write before a dwell's hop from that
dwell's first symbol, as before. Closed in release 2.0: the two-port plan
and reference SRAMs, the loss records, the LMS rounding and the switch
check's `hop_done` cycle, each with its test (`plan_packet`, `ref_packet`,
`long_loss`, `lms_track`, `done_hop`).

Open:

- The switch bound holds for context commits at most every other cycle,
  which is all that the top's packets can give a partition. At the
  partition's own port, commits in consecutive cycles keep the SRAMs busy
  and can hold a prefetch or a write-back, and with it the switch, for as
  long as they come (up to 93 cycles in the context bench). The contents
  stay right in every case.
- The review rows C2 and C4 to C8 are answered in the text, without a test
  of their own.
- `context_packet` times each switch at the pins, through the first LLR of
  a symbol sent after the hop, which is looser than the partition's
  17-cycle share; the partition's assertion is the exact check. Its
  rewrite of contexts after the prefetch catches a wrong tap write only
  where the `defaults` case's taps differ (tap 0 among the even taps).
- The testbench's core reset lets the source drive beats from about the
  fourth edge after `rst_core_n` rises, while the interface manual
  guarantees only a beat on the fifth; no test was seen to lose a beat to
  it.
- The flow's own final report of the top's ECO reads hold misses of up to
  0.044 ns at the LLR outputs on the nominal extraction rules, where
  sign-off reads +0.070 ns (fast) and +0.200 ns (slow); the flow's
  per-corner report is within 2% of the period of sign-off's
  (`runs/r24_release_2_1.rst`).

- The review of release 2.0's text (`doc/design_review.rst`, N1 to N8)
  came after the layouts and is open: a hop into the cycles of a late
  switch's write-back other than `hop_done`'s is covered by the switch
  check but cannot meet it (N1), a long `llr_ready` stall under very short
  dwells can let more than three hops wait (N2), and six points of the text
  (the fetch bound, the partition's share in the budget table, the first
  hop, the announcement registers' timing, plan write latency, reference
  writes under `HOLD`) are unclear or unverified. No test drives N1, N2,
  N7 or N8.
- The loss count saturates at 2^32 - 1 losses in a row (over three minutes
  of a stalled `llr_ready` at 20 Msym/s); beyond that a dwell would emit
  fewer symbols.
- The phase detector's `>>> 10` also rounds toward minus infinity. In the
  model over eight dwells of `lms_track` the main tap turns by about 5
  degrees a dwell and shrinks from 1,024 to about 900, with no bit error;
  over 40 dwells it turned almost a full circle, still with no bit error.
  It was left as it is, since it makes no error on the signals tested.
- The FFE's term t reaches -256 but only +254, so with a step of 8 or more
  one input value still gives a step of -1 alone.
- In the top's mutant draw, two control survivors cannot change the ports
  and are argued equal in the commit that records them, not proved: the
  context controller's `!announce` stuck in `prefetch_start` (the
  condition never meets an announcement within the interface's limits)
  and the DFE's `lane_update` without reset (the first slot's writes after
  a reset put back each tap's own value). Release 1.2's survivor of the
  scheduler's `read_active` without reset is no longer drawn, and its proof
  does not close on the current scheduler.
- The partition's control survivors are the FFE window clear, which the
  drain of every dwell makes redundant, a reference valid flag without its
  reset, and a waiting-hop limit that the bench never reaches.
- The clock-gating proof against release 1.2 covers the modules whose
  function has not changed since; the others are listed as not proved,
  with the change named (`tests/gating/README.rst`).
- The kit's density rules were not run at either level (the sign-off
  command notes that density was not checked), and the GDS holds no metal or
  Activ fill shapes: density fill is left to the chip (`doc/integration.rst`).
- The partition is 1.6 times the estimated cell count at the smallest
  accepted `FFE_TAPS`, and the top's own logic 0.4 times; nothing was cut or
  added to reach a size (specification, Planned size).
- The router's repair on extracted parasitics works on the nominal
  extraction rules, since it takes one rules file for both corners; the
  final reports use the per-corner parasitics (`tools/README.rst`). The
  top's ECO keeps 0.3 ns of setup margin in its rescue for that reason.
- The flow's constraint check during layout counts a query as unmatched only
  when it matches nothing at all; the per-pattern check runs on the
  hand-off netlists.
- RTL simulation from some random start states fails the testbench, as in
  release 1.2 (`runs/r11_top_mutants.rst`).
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
| `make -j2 signoff` | Everything from a clean checkout to GDS and the ECOs, whole sign-off of the four configurations in two chains side by side, then the project's own checks and the verdicts; a failing configuration or check does not stop the rest, and fails the target at the end (`RECORD=--record` writes the figures into `runs/signoff.csv`); 87 minutes for release 2.1 (run 24) on a 15-core, 47 GB machine, own checks included, with CI's test command running beside it for part of the time |
| `make handoff` | The hand-off views of both levels, frozen and after the ECO, into `build/handoff/` |
| `make context-bench` | The context controller's own bench (commits across a prefetch, and streams of commits across the hop and the write-back, with the switch bound), also in CI |
| `make gating-proof` | Proves each control module changed since release 1.2, other than those whose function changed, equal to its release 1.2 version, register by register (`tests/gating/`); also in CI |
| `make flat-timing` | Times the top with its four partition copies flat, in both modes at the slow and fast corners (`VARIANT=_eco` for the ECO) |
| `python3 scripts/power_breakdown.py FOLDER...` | Power tables by class and unit from sign-off run folders (the specification's power tables) |
| `make survivor-proof` | Proves the survivors of the top's mutant draw that the sign-off command leaves undecided equal to the RTL where their outputs are read; also in CI |
| `make clock-report`, `make eco-bound`, `make unit-size`, `make worst-paths`, `make pin-table`, `make pictures` | The figures and tables of the documents |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (a whole run writes about 4 GB).
Run `make -j2 signoff` before `make handoff`, whose views come from its
databases.
