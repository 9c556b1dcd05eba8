# Numfor-DEMOD

Numfor-DEMOD is the receive demodulator of a satellite terminal modem, built
in IHP SG13G2 for 133 MHz. It takes four beam-hopping carriers on one 32-bit
sample stream from the channelizer, equalizes each with a fractionally spaced
FFE and four decision-feedback taps, tracks its carrier with a second-order
loop, and sends max-log LLRs for QPSK, 8PSK or 16APSK to the FEC decoder. One
carrier partition, `carrier_demod`, is hardened once and placed four times in
the top, `numfor_demod`.

![numfor_demod layout](doc/images/numfor_demod.png)

**Status: not signed off.** `carrier_demod` passes the sign-off command
whole (SIGNOFF PASS). `numfor_demod` passes every check of its whole run but
DRC, which had not finished when this was written, and the checks that come
after it (levels, goals, record). The late kit update is not built.

## Targets and results

Figures come from run 2 of `runs/runs.rst`, with the partition's layout built
at commit d6a707a and the top's at commit 86090e1: the sign-off command's
whole runs of both levels and the project's own scripts (named in the last
column).

| Target (the specification's) | Partition `carrier_demod` | Top `numfor_demod` | Source |
| --- | --- | --- | --- |
| 133 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty | +0.966 ns setup slack | +0.970 ns | sign-off slack |
| Hold at fast, 50 ps uncertainty | +0.095 ns | +0.070 ns | sign-off slack |
| Modes func and shift, 25 MHz shift | both timed, met | both timed, met | sign-off slack |
| Reference clock 10 MHz, asynchronous, strobe only | no `clk_ref` | one synchronizer, listed | sign-off crossings |
| Sample input 3.4 ns, LLR output 3.0 ns, ready input 3.0 ns | own budgets of 1.5 ns | met | sign-off sdc, slack |
| Full scan, clock gating throughout | 2 chains | 10 chains, 15,795 registers, all shifted intact; 92.6% behind a gate | `scripts/scan_shift.py`, `scripts/clock_gating_share.py` |
| Outline 4:1, partitions in one row, channels at most 40 um | 1,360 x 1,050 um | 5,640 x 1,410 um, 40 um channels | `scripts/check_floorplan.tcl` |
| Partition utilization 52% | 51.6% | | `scripts/check_floorplan.tcl` |
| Edges: samples south, LLRs north, clocks, strobe and scan west | met | met | `scripts/check_floorplan.tcl` |
| Signal layers | Metal1 to Metal5 | up to TopMetal1 | sign-off routing |
| Static IR drop, 1.5% per level | 0.062% | 0.07% | sign-off ir |
| Grid within the DC electromigration limits | 0.24 of the limit at worst | 0.13 of the limit at worst | `scripts/check_em.py` |
| Throughput, 20 Msym/s per carrier with every LLR correct | 20.25 Msym/s offered and sustained | | bench workload |
| Dwell switch at most 22 cycles | | 14 cycles (worst of 6 hops) | `scripts/hop_latency.py` |
| No control output unknown after reset | | met on RTL and routed netlists | `scripts/reset_xcheck.py` |
| Cells, estimate 16,000 a partition and 12,000 at the top | 27,726 at synthesis, `FFE_TAPS` = 6 | 4,647 own cells at synthesis | sign-off size |
| DRC and LVS | clean, extra rules included | LVS clean; DRC not finished (see below) | sign-off drc, lvs |
| Flat timing across the hierarchy, func and shift, slow and fast | | +0.718 ns setup, +0.051 ns hold | `scripts/flat_timing.py` |
| Late kit update by ECO | not started | not started | |

## What is open

- The late kit update and its ECO are not built.
- The top's whole sign-off run: every check passed up to DRC, whose
  single-threaded extra rules on the merged 5,640 x 1,410 um GDS had run for
  over 40 minutes without a result; the levels, goals and record checks
  follow it.
- The partition is 1.7 times the estimated cell count at the smallest
  accepted `FFE_TAPS`; nothing was cut or added to reach a size.
- The flow times with the kit's Liberty and sign-off with the flow
  platform's older copy; the flat-timing script, on the kit's, reads about
  0.25 ns less setup slack than sign-off.
- `make signoff` has not yet been run end to end from a clean checkout; the
  figures above come from the stages run one by one.
- The partition's two context SRAMs are clocked about 0.65 ns before its
  registers, and one top clock buffer drives nothing; both pass timing.
- The RTL is not frozen, so coverage is not yet part of CI.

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
| `make ci` | Model tests; `signoff run --only lock,design,bench,mutants` at both levels; the partition through placement with its equivalence check; the top placed on the placed partition's views; `signoff run --early` at both levels; the floorplan, scan, reset, clock-gating and dwell-switch checks |
| `make gds views` | Both levels from synthesis to GDS, and the partition's views |
| `make signoff` | Everything from a clean checkout to GDS, whole sign-off of both levels, and the project's own checks |
| `make handoff` | GDS, netlists, DEF, LEF, Liberty, SPEF and SDC into `build/handoff/` |
| `make cases` | Regenerates `tests/cases/` from the model |

`build/` may be a link to a folder with room (runs write several GB).
