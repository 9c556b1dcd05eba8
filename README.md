# Numfor-DEMOD

Numfor-DEMOD is the receive demodulator of a satellite terminal modem, built
in IHP SG13G2 for 133 MHz. It takes four beam-hopping carriers on one 32-bit
sample stream from the channelizer, equalizes each with a fractionally spaced
FFE and four decision-feedback taps, tracks its carrier with a second-order
loop, and sends max-log LLRs for QPSK, 8PSK or 16APSK to the FEC decoder. One
carrier partition, `carrier_demod`, is hardened once and placed four times in
the top, `numfor_demod`.

![numfor_demod floorplan](doc/images/numfor_demod.png)

## Release 1.2

Release 1.2 puts spare cells into both levels (14 clusters of 19 cells in
each partition, 16 in the top) and takes a first metal-only fix on them: the
absent symbol of an odd payload's last beat is sent as 00000 in each field
in place of 10000 (`doc/interface.rst`, LLR port). Its figures come from
commit 0ad4a5f: run 13 of `runs/runs.rst` was `make -j2 signoff
RECORD=--record` on a clean checkout of it, on a 15-core, 47 GB machine,
with sign-off 1.6d. It rebuilt every level, the kit update's ECO and the
fix, and signed off all six configurations in 89 minutes; the target then
failed in the project's own checks, on the flat timing's crash (below), and
the remaining own checks were run by hand on the same databases
(`runs/r13_spares_retaken.rst`). The frozen RTL is unchanged (RTL freeze
1.1); the fix's RTL, model, bench and cases are patches in `eco/`.

| Configuration | Status (run 13) |
| --- | --- |
| `carrier_demod` | Signed off: SIGNOFF PASS, and SIGNOFF PASS at the release bars |
| `numfor_demod` | Not signed off: SIGNOFF OPEN on the mutant bar alone (25 of 30, `tb/pending`); FAIL at the release bars on it |
| `carrier_demod_eco` | Signed off: SIGNOFF PASS, 51.53% utilization; SIGNOFF PASS at the release bars |
| `numfor_demod_eco` | Not signed off: SIGNOFF OPEN on the mutant bar alone (25 of 30); FAIL at the release bars on it |
| `carrier_demod_fix` | Signed off: SIGNOFF PASS, no cell added, removed, moved or resized, 19 nets rerouted; SIGNOFF PASS at the release bars |
| `numfor_demod_fix` | Not signed off: SIGNOFF OPEN on the mutant bar and on the frozen check, which takes the unchanged top layout as a configuration error (`tool:` rows in `tb/pending`; `scripts/top_fix_frozen.py` stands in); FAIL at the release bars on both |

Release 1.1 is commit aacae44, from which it still builds; its run 11 took
61 minutes.

## Targets and results

Sign-off figures are the command's whole runs of run 13 (release 1.2); the
fix variant's are in `runs/r13_spares_retaken.rst`. The last column names
the check or the project's own script, run on run 13's databases.

| Target (the specification's) | Partition | Top | Partition after ECO | Top after ECO | Source |
| --- | --- | --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.683 ns | +1.102 ns | +0.159 ns | +0.704 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.053 ns | +0.073 ns | +0.055 ns | +0.072 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | met | met | met | met | sign-off slack |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer | no `clk_ref` | one synchronizer | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | own budgets | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains, spares on them | 10 chains intact; 90.8% behind a gate | 2 chains | 10 chains intact; 90.8% | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um | unchanged | unchanged | sign-off goals, frozen |
| Partition utilization 52% | 46.33% | | 51.53% | | sign-off goals |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | unchanged | unchanged | `scripts/check_floorplan.tcl`, sign-off frozen |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | same | same | sign-off routing |
| Static IR drop, 1.5% per level | 0.074% | 0.068% | 0.076% | 0.070% | sign-off ir |
| Grid within the DC electromigration limits | 0.23 of the limit, both levels | | 0.23 of the limit, both levels | | `scripts/check_em.py` |
| Throughput, 20 Msym/s per carrier | 20.25 Msym/s | | 20.25 Msym/s | | bench workload |
| Dwell switch at most 22 cycles | | 14 cycles | | RTL unchanged | `scripts/hop_latency.py` |
| No control output unknown after reset | | met, RTL and netlists | | met | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 and 12,000 | 23,450 at synthesis, `FFE_TAPS` = 6 | 4,607 own | 33,951 placed | | synthesis, sign-off size |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Flat timing across the hierarchy | | **not measured**: the timer crashes | | **not measured** | `scripts/flat_timing.py` |
| No banned cell after the kit update | | | none | none | `scripts/banned_cells.py` |
| Under 4% of placed cells changed beyond the replacements | | | 2.90% | 0.36% | `scripts/eco_changes.py` |
| Flow slack within 2% of the period of sign-off's | within 0.74% of the period at every configuration | | | | `scripts/slack_correlation.py` |
| Mutants caught, 26 of 30 and 14 of 20 in control logic | 30 of 30, 17 of 20 | **25 of 30, missed**, by the locked bench alone; 17 of 20 | as frozen | as frozen | sign-off mutants |

## Clock trees

The project's own figures from run 13 (`make clock-report`, on the parasitics
that sign-off extracts), in ns from the clock pin, frozen variant; the ECO's
are given in `doc/integration.rst`, and the fix variant's equal the ECO's.

| Level and sinks | Slow | Typical | Fast |
| --- | --- | --- | --- |
| `clk_core`, top registers, mean (min to max) | 3.551 (3.262 to 3.861) | 2.283 (2.113 to 2.430) | 1.561 (1.454 to 1.618) |
| `clk_core`, port registers, min to max | 3.432 to 3.688 | 2.222 to 2.331 | 1.466 to 1.577 |
| `clk_core`, partition clock pins, min to max | 1.878 to 1.938 | 1.252 to 1.295 | 0.898 to 0.930 |
| `clk_core` inside a partition, from its pin, mean (min to max) | 1.450 (1.322 to 1.561) | 0.904 (0.824 to 0.963) | 0.594 (0.536 to 0.637) |
| `clk_core` inside a partition, port registers, min to max | 1.333 to 1.491 | 0.828 to 0.941 | 0.536 to 0.631 |
| `clk_core` inside a partition, SRAM clock pins ahead of the registers' mean | 0.516 to 0.630 | 0.330 to 0.399 | 0.219 to 0.267 |
| `clk_core`, skew of the top's registers (frozen, ECO) | 0.599, 0.657 | 0.317, 0.348 | 0.164, 0.179 |
| `clk_core`, skew inside a partition (frozen, ECO) | 0.239, 0.258 | 0.139, 0.150 | 0.101, 0.094 |
| `clk_ref`, registers, mean (min to max) | 1.181 (1.179 to 1.186) | 0.797 (0.793 to 0.811) | 0.574 (0.569 to 0.591) |

## What is closed and what is open

Closed: all three partition configurations are signed off (frozen, kit
update's ECO at 51.53% utilization, and the metal-only LLR fix), and each
passed at the release bars; the flow reads the views that sign-off reads
and agrees with it within 2% of the period; the spare plan's review rows are
fixed (tie-low cells of at most eight loads; spare flip-flops on the chains
and trees, `doc/design_review.rst`); the hand-off views of all three
variants are built by `make handoff` (78 views, manifest in
`doc/integration.rst`).

Open:

- The flat timing across the hierarchy (`make flat-timing`) was not
  measured for release 1.2: the static timer (`sta` 3.1.0) crashes with a
  segmentation fault while it reads the partition's parasitics into the
  fourth copy once the constraints are read, in every session of all three
  variants, so the check fails. The same script and binary pass on release
  1.1's databases, which hold no spares; the sign-off command's `levels`
  check, which times each top on its partition's views, passed
  (`runs/r13_spares_retaken.rst`).
- The top's fix configuration: the sign-off command's frozen check stops
  with "frozen.start is the final layout itself" on the unchanged top
  layout, in run 12 and again with 1.6d; it stands open as a `tool:` row,
  and `scripts/top_fix_frozen.py` (in `make eco-checks`) stands in: the
  top's fix DEF equals its ECO's, and the fixed partition's abstract keeps
  every pin and the outline.
- The fix stage takes spare gates only; a fix that needs a new state bit
  would rewire a spare flip-flop's D and Q, which it does not yet do.
- The top's mutant bar, at all three variants: 25 of 30 caught by the locked
  bench alone, against 26, again with sign-off 1.6d (24 in run 10, before its `backpressure` run
  moved from seed 3 to seed 6). The top reset bench (`tests/top/`) adds
  none. The five survivors are a bit below the sign of the LMS's imaginary
  sum, whose sign alone is read, a phase error overwritten before every
  read, and three top registers without their reset that differ only while
  every register behind them is in reset. The sign-off command stops its
  proof of each at a fixed limit of 20 CPU seconds, which its patience
  setting does not raise, so the rows in `tb/pending` start with `tool:`.
  `make survivor-proof` stands in for all five: it proves each equal to the
  RTL where its outputs are read, the lost resets from any reset sequence
  with scan enable low, and a bad input of each must fail. The top
  variants fail the release bars on this check (run 13).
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
- The partition's mutants: 30 of 30 caught, 17 of 20 in control logic. The
  control survivors are the FFE window clear, which the drain of every
  dwell makes redundant, the packer's half-beat load on a dwell's last
  symbol, which nothing reads, and a waiting-hop limit that the bench never
  reaches.
- RTL simulation from some random start states fails the locked bench (7
  of 60 tried). The reset synchronizer's output can start low, so the
  simulator sees no falling edge, and registers behind a shut clock gate
  keep their start values, which the asynchronous reset clears by level in
  silicon. One start gave wrong LLRs in a first dwell; at the others the
  packer's overflow assertion fired before the synchronizer had asserted.
  The gate-level netlists pass from the starts tried, and no sign-off run
  uses these starts (`runs/r11_top_mutants.rst`).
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
| `make ci` | Model and kit-check tests; `signoff run --only lock,design,bench,mutants,coverage` at both levels; the partition through placement with its equivalence check; the top placed on the placed partition's views; `signoff run --early` at both levels; the updated kit; the floorplan, scan, reset, clock-gating and dwell-switch checks; the context bench and the survivor proof |
| `make gds views top-views` | Both levels from synthesis to GDS, with their Liberty views and abstracts |
| `make kit eco` | The late kit update, built from the installed kit, and the ECO of both frozen levels |
| `make -j2 signoff` | Everything from a clean checkout to GDS, ECOs and the fix included, whole sign-off of the six configurations in three chains, two at a time, then the project's own checks and the verdicts; a failing configuration or check does not stop the rest, and fails the target at the end (`RECORD=--record` writes the figures into `runs/signoff.csv`); 89 minutes to the end of sign-off for release 1.2 (run 13) on a 15-core, 47 GB machine |
| `make handoff` | The hand-off views of both levels, frozen, ECO and fix, into `build/handoff/` |
| `make context-bench` | The context controller's own bench (commits across a prefetch), also in CI |
| `make survivor-proof` | Proves the five survivors of the top's mutant draw equal to the RTL where their outputs are read, where the sign-off command's proof stops undecided; also in CI |
| `make fix` | The metal-only LLR fix on spares of the ECO databases (patches in `eco/`) |
| `make clock-report`, `make eco-bound`, `make unit-size`, `make worst-paths`, `make pin-table`, `make pictures` | The figures and tables of the documents |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (a whole run writes about 6 GB).
Run `make -j2 signoff` before `make handoff`, whose views come from its
databases.
