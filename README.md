# Numfor-DEMOD

Numfor-DEMOD is the receive demodulator of a satellite terminal modem, built
in IHP SG13G2 for 133 MHz. It takes four beam-hopping carriers on one 32-bit
sample stream from the channelizer, equalizes each with a fractionally spaced
FFE and four decision-feedback taps, tracks its carrier with a second-order
loop, and sends max-log LLRs for QPSK, 8PSK or 16APSK to the FEC decoder. One
carrier partition, `carrier_demod`, is hardened once and placed four times in
the top, `numfor_demod`.

![numfor_demod layout](doc/images/numfor_demod.png)

**Status: the frozen levels are signed off; the late kit update's ECO is
open on the partition's utilization.** The RTL is frozen (commit 8b4b250) and
the outline is fixed at 1,360 x 1,050 um for the partition and
5,640 x 1,410 um for the top (specification, Floorplan and RTL freeze).
`make -j2 signoff` on a clean checkout gave SIGNOFF PASS for both
`carrier_demod` and `numfor_demod` (run 5). The late kit update is taken by
ECO on both levels: no banned cell is left, 0.04% of the partition's and none
of the top's other cells changed, and timing, DRC and LVS pass, but the
partition's utilization rose to 57.7% against the 52% target, so
`carrier_demod_eco` is SIGNOFF OPEN on that goal, and `numfor_demod_eco`,
whose other 30 checks passed, is open on its partition's level (runs 4 and 5).

## Targets and results

Figures come from run 5 of `runs/runs.rst`: `make -j2 signoff` on a clean
checkout, with the sign-off command's whole runs of the four configurations
and the project's own scripts (named in the last column).

| Target (the specification's) | Partition | Top | Partition after ECO | Top after ECO | Source |
| --- | --- | --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.966 ns | +0.970 ns | +0.376 ns | +0.392 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.095 ns | +0.070 ns | +0.099 ns | +0.071 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | met | met | met | met | sign-off slack |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer | no `clk_ref` | one synchronizer | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | own budgets | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains | 10 chains intact; 92.6% behind a gate | 2 chains | 10 chains intact; 92.6% | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um | unchanged | unchanged | sign-off goals, frozen |
| Partition utilization 52% | 51.6% | | **57.7%, missed** | | sign-off goals |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | unchanged | unchanged | `scripts/check_floorplan.tcl`, sign-off frozen |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | same | same | sign-off routing |
| Static IR drop, 1.5% per level | 0.062% | 0.075% | 0.068% | 0.078% | sign-off ir |
| Grid within the DC electromigration limits | 0.24 of the limit | | 0.31 of the limit, both levels | | `scripts/check_em.py` |
| Throughput, 20 Msym/s per carrier | 20.25 Msym/s | | 20.25 Msym/s | | bench workload |
| Dwell switch at most 22 cycles | | 14 cycles | | RTL unchanged | `scripts/hop_latency.py` |
| No control output unknown after reset | | met, RTL and netlists | | met | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 and 12,000 | 27,726 at synthesis, `FFE_TAPS` = 6 | 4,647 own | 38,831 placed | | sign-off size |
| DRC and LVS | clean | clean | clean | clean | sign-off drc, lvs |
| Flat timing across the hierarchy | | +0.966 ns, +0.073 ns | | +0.376 ns, +0.076 ns | `scripts/flat_timing.py` |
| No banned cell after the kit update | | | none | none | `scripts/banned_cells.py` |
| Under 4% of placed cells changed beyond the replacements | | | 0.041% | 0% | `scripts/eco_changes.py` |

## What is open

- The partition's utilization after the ECO is 57.7% against 52%: the ban
  takes the small and-or cells that synthesis used 9,268 times, and their
  smallest allowed replacements hold 86,000 um2 more in an outline that may
  not grow. Listed in `signoff/pending`; the ECO's top is open only through
  this row at its partition's level.
- The kit's density rules were not run at either level (the sign-off
  command notes that density was not checked), and the GDS holds no metal or
  Activ fill shapes: density fill is left to the chip (`doc/integration.rst`).
- The partition is 1.7 times the estimated cell count at the smallest
  accepted `FFE_TAPS`; nothing was cut or added to reach a size.
- The flow times with the kit's Liberty and sign-off with the flow
  platform's copy, which reads about 0.25 ns more setup slack; the ECO and
  flat timing use the platform's.
- The partition's two context SRAMs are clocked about 0.65 ns before its
  registers, and one top clock buffer drives nothing; both pass timing.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking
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
them is in `tools/`. The rest of the flow uses OpenROAD's commands, KLayout
for GDS and pictures, Verilator, and Python 3.11 with pytest for the model.
The PDK is IHP SG13G2 as installed in `$PDK_ROOT`, with the flow platform in
`$FLOW_HOME`.

## Use

| Command | Does |
| --- | --- |
| `bash .ci/run` | The test command: installs what CI needs, then `make ci` |
| `make ci` | Model and kit-check tests; `signoff run --only lock,design,bench,mutants,coverage` at both levels; the partition through placement with its equivalence check; the top placed on the placed partition's views; `signoff run --early` at both levels; the updated kit; the floorplan, scan, reset, clock-gating and dwell-switch checks |
| `make gds views` | Both levels from synthesis to GDS, and the partition's views |
| `make kit eco` | The late kit update, built from the installed kit, and the ECO of both frozen levels |
| `make -j2 signoff` | Everything from a clean checkout to GDS, ECOs included, whole sign-off of the four configurations in two chains, and the project's own checks (`RECORD=--record` writes the run record) |
| `make handoff` | GDS, netlists, DEF, LEF, Liberty, SPEF and SDC of both levels, frozen and ECO, into `build/handoff/` |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (runs write several GB).
