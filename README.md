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

Release 1.2 puts spare cells into both levels (14 clusters of 16 cells in
each partition, 16 in the top) and takes a first metal-only fix on them: the
absent symbol of an odd payload's last beat is sent as 00000 in each field
in place of 10000 (`doc/interface.rst`, LLR port). Its figures come from
commit f7a88f1: run 12 of `runs/runs.rst` was `make -j2 signoff
RECORD=--record` on a clean checkout of it, on a 15-core, 47 GB machine,
which rebuilt every level, the kit update's ECO and the fix, and stopped
after 73 minutes when the top's fix configuration failed
(`runs/r12_spares_fix.rst`). The frozen RTL is unchanged (RTL freeze 1.1);
the fix's RTL, model, bench and cases are patches in `eco/`.

| Configuration | Status (run 12) |
| --- | --- |
| `carrier_demod` | Signed off: SIGNOFF PASS, and SIGNOFF PASS at the release bars |
| `numfor_demod` | Not signed off: SIGNOFF OPEN on the mutant bar alone (25 of 30, `tb/pending`) |
| `carrier_demod_eco` | Signed off: SIGNOFF PASS, 51.49% utilization; release run not made |
| `numfor_demod_eco` | Not signed off: SIGNOFF OPEN on the mutant bar alone (25 of 30), in a whole run on run 12's databases made after it stopped |
| `carrier_demod_fix` | Signed off: SIGNOFF PASS, no cell added, removed, moved or resized, 17 nets rerouted; release run not made |
| `numfor_demod_fix` | Not signed off: SIGNOFF FAIL on the frozen check, which takes the unchanged top layout as a configuration error (`tool:` row in `tb/pending`), and OPEN on mutants |

The project's own checks were not run as a whole on run 12's databases, and
`make handoff` was not run, so the hand-off views and most figures below are
still those of release 1.1 (run 10) on layouts without spares. Release 1.1
is commit aacae44, from which it still builds; its run 11 took 61 minutes.

## Targets and results

Sign-off figures are the command's whole runs of run 11 (release 1.1),
equal to run 10's; run 12's partition figures are in its record. The last
column names the check or the project's own script.

| Target (the specification's) | Partition | Top | Partition after ECO | Top after ECO | Source |
| --- | --- | --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.360 ns | +1.135 ns | +0.131 ns | +0.795 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.059 ns | +0.075 ns | +0.060 ns | +0.073 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | met | met | met | met | sign-off slack |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer | no `clk_ref` | one synchronizer | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | own budgets | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains | 10 chains intact; 91.3% behind a gate | 2 chains | 10 chains intact; 91.3% | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um | unchanged | unchanged | sign-off goals, frozen |
| Partition utilization 52% | 45.96% | | 51.18% | | sign-off goals |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | unchanged | unchanged | `scripts/check_floorplan.tcl`, sign-off frozen |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | same | same | sign-off routing |
| Static IR drop, 1.5% per level | 0.064% | 0.072% | 0.067% | 0.078% | sign-off ir |
| Grid within the DC electromigration limits | 0.19 of the limit, both levels | | 0.20 of the limit, both levels | | `scripts/check_em.py` |
| Throughput, 20 Msym/s per carrier | 20.25 Msym/s | | 20.25 Msym/s | | bench workload |
| Dwell switch at most 22 cycles | | 14 cycles | | RTL unchanged | `scripts/hop_latency.py` |
| No control output unknown after reset | | met, RTL and netlists | | met | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 and 12,000 | 23,450 at synthesis, `FFE_TAPS` = 6 | 4,607 own | 31,611 placed | | synthesis, sign-off size |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Flat timing across the hierarchy | | +0.360 ns, +0.071 ns | | +0.131 ns, +0.073 ns | `scripts/flat_timing.py` |
| No banned cell after the kit update | | | none | none | `scripts/banned_cells.py` |
| Under 4% of placed cells changed beyond the replacements | | | 3.17% | 0.39% | `scripts/eco_changes.py` |
| Flow slack within 2% of the period of sign-off's | within 0.011 ns setup and hold at all four | | | | `scripts/slack_correlation.py` |
| Mutants caught, 26 of 30 and 14 of 20 in control logic | 30 of 30, 17 of 20 | **25 of 30, missed**, by the locked bench alone; 17 of 20 | as frozen | as frozen | sign-off mutants |

## Clock trees

The project's own figures from run 10 (`make clock-report`, on the parasitics
that sign-off extracts), in ns from the clock pin, frozen variant; the ECO's
are within 0.15 ns of these and are given in `doc/integration.rst`.

| Level and sinks | Slow | Typical | Fast |
| --- | --- | --- | --- |
| `clk_core`, top registers, mean (min to max) | 3.399 (3.077 to 3.711) | 2.186 (2.003 to 2.315) | 1.493 (1.388 to 1.537) |
| `clk_core`, port registers, min to max | 3.249 to 3.555 | 2.121 to 2.227 | 1.451 to 1.505 |
| `clk_core`, partition clock pins, min to max | 1.901 to 1.949 | 1.259 to 1.287 | 0.895 to 0.911 |
| `clk_core` inside a partition, from its pin, mean (min to max) | 1.460 (1.307 to 1.546) | 0.909 (0.811 to 0.955) | 0.592 (0.531 to 0.628) |
| `clk_core` inside a partition, port registers, min to max | 1.307 to 1.496 | 0.812 to 0.938 | 0.531 to 0.628 |
| `clk_core` inside a partition, SRAM clock pins ahead of the registers' mean | 0.501 to 0.522 | 0.309 to 0.337 | 0.197 to 0.234 |
| `clk_core`, skew of the top's registers (frozen, ECO) | 0.635, 0.690 | 0.312, 0.340 | 0.149, 0.163 |
| `clk_core`, skew inside a partition (frozen, ECO) | 0.240, 0.265 | 0.144, 0.149 | 0.098, 0.098 |
| `clk_ref`, registers, mean (min to max) | 0.897 (0.788 to 0.928) | 0.593 (0.516 to 0.614) | 0.417 (0.358 to 0.432) |

## What is closed and what is open

Closed: both partition variants are signed off, the kit update's ECO
included (51.18% utilization, bound 50.49% by `make eco-bound`); the flow
reads the views that sign-off reads and agrees with it within 2% of the
period; the hand-off views are built by `make handoff` (manifest in
`doc/integration.rst`).

Open:

- Release 1.2: the top's fix configuration fails the sign-off command's
  frozen check on its unchanged layout (`tool:` row), and the own checks, the hand-off views and the
  release runs of the new databases were not made, but for the partition's
  frozen release run. Each spare cluster's tie-low cell drives 29 inputs,
  over the Liberty's default fanout of eight, and used spare flip-flops
  would load full scan-enable and reset trees (`doc/design_review.rst`,
  rows S1 and S3).
- The top's mutant bar, at all three variants: 25 of 30 caught by the locked
  bench alone, against 26 (24 in run 10, before its `backpressure` run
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
  variants fail the release bars on this check.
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
| `make -j2 signoff` | Everything from a clean checkout to GDS, ECOs included, whole sign-off of the four configurations in two chains, and the project's own checks (`RECORD=--record` writes the figures into `runs/signoff.csv`); 57 to 61 minutes for release 1.1 on a 15-core, 47 GB machine |
| `make handoff` | The hand-off views of both levels, frozen and ECO, into `build/handoff/` |
| `make context-bench` | The context controller's own bench (commits across a prefetch), also in CI |
| `make survivor-proof` | Proves the five survivors of the top's mutant draw equal to the RTL where their outputs are read, where the sign-off command's proof stops undecided; also in CI |
| `make fix` | The metal-only LLR fix on spares of the ECO databases (patches in `eco/`) |
| `make clock-report`, `make eco-bound`, `make unit-size`, `make worst-paths`, `make pin-table`, `make pictures` | The figures and tables of the documents |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (a whole run writes about 6 GB).
Run `make -j2 signoff` before `make handoff`, whose views come from its
databases.
