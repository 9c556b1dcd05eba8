# Numfor-DEMOD

Numfor-DEMOD is the receive demodulator of a satellite terminal modem, built
in IHP SG13G2 for 133 MHz. It takes four beam-hopping carriers on one 32-bit
sample stream from the channelizer, equalizes each with a fractionally spaced
FFE and four decision-feedback taps, tracks its carrier with a second-order
loop, and sends max-log LLRs for QPSK, 8PSK or 16APSK to the FEC decoder. One
carrier partition, `carrier_demod`, is hardened once and placed four times in
the top, `numfor_demod`.

![numfor_demod floorplan](doc/images/numfor_demod.png)

## Release 1.0

Release 1.0 takes its figures from commit 7c6d7ab: run 7 of `runs/runs.rst`
was `make -j2 signoff RECORD=--record` on a clean checkout of it, which
rebuilt both levels and both ECOs from the frozen RTL (commit 8b4b250), and
run 8 was `signoff run --release` on the four configurations from those
databases.

| Configuration | Status |
| --- | --- |
| `carrier_demod` | Signed off: SIGNOFF PASS (run 7), and SIGNOFF PASS at the release bars (run 8) |
| `numfor_demod` | Signed off: SIGNOFF PASS (run 7), and SIGNOFF PASS at the release bars (run 8) |
| `carrier_demod_eco` | Not signed off: SIGNOFF OPEN on its utilization goal alone (57.12% against 52%, listed in `tb/pending`); the release run fails on that goal alone |
| `numfor_demod_eco` | Not signed off: SIGNOFF OPEN on its partition's level alone, since its partition's ECO is open; every other check passed; the release run fails on that level alone |

The frozen variant of the block is the one signed off for the kit as
installed. The late kit update's ECO variant meets every target but the
partition's utilization, which no allowed replacement of the banned cells can
reach in the frozen outline (the bound in run 7).

## Targets and results

Sign-off figures are the command's whole runs of run 7; the last column names
the check or the project's own script.

| Target (the specification's) | Partition | Top | Partition after ECO | Top after ECO | Source |
| --- | --- | --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.758 ns | +1.274 ns | +0.198 ns | +1.110 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.070 ns | +0.058 ns | +0.073 ns | +0.065 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | met | met | met | met | sign-off slack |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer | no `clk_ref` | one synchronizer | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | own budgets | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains | 10 chains intact; 92.6% behind a gate | 2 chains | 10 chains intact; 92.6% | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um | unchanged | unchanged | sign-off goals, frozen |
| Partition utilization 52% | 51.37% | | **57.12%, missed** | | sign-off goals |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | unchanged | unchanged | `scripts/check_floorplan.tcl`, sign-off frozen |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | same | same | sign-off routing |
| Static IR drop, 1.5% per level | 0.062% | 0.072% | 0.062% | 0.075% | sign-off ir |
| Grid within the DC electromigration limits | 0.20 of the limit, both levels | | 0.30 of the limit, both levels | | `scripts/check_em.py` |
| Throughput, 20 Msym/s per carrier | 20.25 Msym/s | | 20.25 Msym/s | | bench workload |
| Dwell switch at most 22 cycles | | 14 cycles | | RTL unchanged | `scripts/hop_latency.py` |
| No control output unknown after reset | | met, RTL and netlists | | met | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 and 12,000 | 27,576 at synthesis, `FFE_TAPS` = 6 | 4,650 own | 38,725 placed | | synthesis, sign-off size |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Flat timing across the hierarchy | | +0.758 ns, +0.058 ns | | +0.198 ns, +0.037 ns | `scripts/flat_timing.py` |
| No banned cell after the kit update | | | none | none | `scripts/banned_cells.py` |
| Under 4% of placed cells changed beyond the replacements | | | 3.05% | 0.49% | `scripts/eco_changes.py` |
| Flow slack within 2% of the period of sign-off's | within 0.013 ns setup and 0.008 ns hold at all four | | | | `scripts/slack_correlation.py` |

## Clock trees

The project's own figures from run 7 (`make clock-report`, on the parasitics
that sign-off extracts), in ns from the clock pin, frozen variant; the ECO's
are within 0.16 ns of these and are given in `doc/integration.rst`.

| Level and sinks | Slow | Typical | Fast |
| --- | --- | --- | --- |
| `clk_core`, top registers, mean (min to max) | 3.437 (3.120 to 3.734) | 2.200 (2.014 to 2.352) | 1.497 (1.388 to 1.556) |
| `clk_core`, port registers, min to max | 3.267 to 3.623 | 2.103 to 2.280 | 1.438 to 1.520 |
| `clk_core`, partition clock pins, min to max | 1.889 to 2.006 | 1.239 to 1.326 | 0.876 to 0.942 |
| `clk_core` inside a partition, from its pin, mean (min to max) | 1.439 (1.291 to 1.566) | 0.897 (0.814 to 1.004) | 0.582 (0.526 to 0.678) |
| `clk_core` inside a partition, port registers, min to max | 1.291 to 1.479 | 0.814 to 0.928 | 0.527 to 0.606 |
| `clk_core` inside a partition, SRAM clock pins ahead of the registers' mean | 0.433 to 0.576 | 0.266 to 0.367 | 0.168 to 0.241 |
| `clk_core`, skew of the top's registers (frozen, ECO) | 0.614, 0.663 | 0.338, 0.362 | 0.169, 0.182 |
| `clk_core`, skew inside a partition (frozen, ECO) | 0.275, 0.277 | 0.190, 0.197 | 0.152, 0.159 |
| `clk_ref`, registers, mean (min to max) | 0.339 (0.339 to 0.341) | 0.212 (0.211 to 0.212) | 0.135 (0.135 to 0.136) |

## What is closed and what is open

Closed: both frozen levels are signed off at the release bars; the flow reads
the views that sign-off reads and agrees with it within 2% of the period;
the partition's SRAMs are clocked at a set lead; the hand-off views are built
by `make handoff` (manifest in `doc/integration.rst`).

Open:

- The partition's utilization after the ECO is 57.12% against 52%. Three
  ECO methods were taken (57.47%, 57.15%, 57.12%), and no allowed
  replacement of the banned cells with 4% of the placed instances changed
  can go below 56.48% (`make eco-bound`). Listed in `tb/pending`; the
  ECO's top is open only through this row at its partition's level.
- The kit's density rules were not run at either level (the sign-off
  command notes that density was not checked), and the GDS holds no metal or
  Activ fill shapes: density fill is left to the chip (`doc/integration.rst`).
- The partition is 1.7 times the estimated cell count at the smallest
  accepted `FFE_TAPS`, and the top's own logic 0.4 times; nothing was cut or
  added to reach a size (specification, Planned size).
- The router's repair on extracted parasitics works on the nominal
  extraction rules, since it takes one rules file for both corners; the
  final reports use the per-corner parasitics (`tools/README.rst`).
- The flow's constraint check during layout counts a query as unmatched only
  when it matches nothing at all; the per-pattern check runs on the
  hand-off netlists.
- The top's mutants are killed at 86.7% (85% of the control mutants) and
  the partition's at 100% (90%), above the sign-off bars (run 7). The
  survivors are lost resets of registers that are flushed during reset,
  registers that are written before every read, and choices that change only
  the dwell switch's latency.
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
| `make ci` | Model and kit-check tests; `signoff run --only lock,design,bench,mutants,coverage` at both levels; the partition through placement with its equivalence check; the top placed on the placed partition's views; `signoff run --early` at both levels; the updated kit; the floorplan, scan, reset, clock-gating and dwell-switch checks |
| `make gds views top-views` | Both levels from synthesis to GDS, with their Liberty views and abstracts |
| `make kit eco` | The late kit update, built from the installed kit, and the ECO of both frozen levels |
| `make -j2 signoff` | Everything from a clean checkout to GDS, ECOs included, whole sign-off of the four configurations in two chains, and the project's own checks (`RECORD=--record` writes the figures into `runs/signoff.csv`); about 75 minutes |
| `make handoff` | The hand-off views of both levels, frozen and ECO, into `build/handoff/` |
| `make clock-report`, `make eco-bound`, `make unit-size`, `make worst-paths`, `make pin-table`, `make pictures` | The figures and tables of the documents |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (a whole run writes about 6 GB).
Run `make -j2 signoff` before `make handoff`, whose views come from its
databases.
