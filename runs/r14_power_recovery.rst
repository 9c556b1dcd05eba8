Release 1.3: power recovery and the flat timing restored
========================================================

Run 14 was ``make -j3 SIGNOFF_JOBS=5 signoff RECORD=--record`` on a clean checkout of
commit 1ecfe6a, on a machine of 15 cores and 47 GB, with sign-off 1.6d. It
rebuilt both levels from RTL freeze 1.3, the spares, the kit update's ECO and
the metal-only LLR fix, signed off the six configurations and ran every own
check, the flat timing included. The six sign-offs ended 57 minutes after
the start, builds included, with ``-j3 SIGNOFF_JOBS=5`` (three chains at
once, five jobs each) in place of ``-j2`` and eight, to fit the time left.

Flat timing
-----------

Release 1.2 had no flat figure, because the static timer (``sta`` 3.1.0)
crashed in every session. Under the debugger on the frozen variant (func,
slow) the fault is a null pointer in the iterator of
``sta::net_load_pins``::

  Program received signal SIGSEGV, Segmentation fault.
  #0  0x00005555556ba20e in ?? ()   mov 0x38(%rbx),%rdx  with rbx = 0
  #1  0x00005555556ce9c7 in ?? ()
  #2  0x00005555556c7881 in ?? ()
  #3  0x0000555555604baa in ?? ()   wrapper of sta::net_load_pins
  #4  0x00007ffff7e28fb0 in TclNRRunCallbacks () from libtcl8.6.so

The binary is stripped, so frame 3 was named from its string (``in method
'net_load_pins', argument 1 of type 'Net *'``). The call is in the script's
own check of drivers without parasitics, after the second read of the
parasitics. The spare gates of release 1.2 leave their outputs
unconnected, and for such a pin ``get_nets`` returns the handle ``NULL``,
which is not empty, so it passed the script's test. A traced copy stopped on
the first listed driver, ``spare_01_a21oi_1/Y``, and a four-line netlist with
one unconnected inverter output crashes the same way. The 1,096 drivers
without parasitics of the frozen variant are 936 spare gate outputs with no
net, 72 tie-high outputs on nets without loads and 88 unused SRAM outputs
with nets; release 1.1 had only the last kind, which is why it passed. The
tie-low nets are loaded and fully annotated, so they are not the cause.

Run 13's record placed the crash in ``read_spef``, from the last line the
log showed. The reads and the annotation report print into a variable, so
nothing after that line reached the log, and every way round it that run 13
tried still reached the same check.

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Result
   * - The script under the debugger (frozen, func, slow)
     - fault after 71 s, in ``sta::net_load_pins``
   * - A traced copy printing each driver and its net
     - ``get_property NULL is not an object``, then a fault on the first
       driver, ``spare_01_a21oi_1/Y``
   * - One inverter with an unconnected output, alone
     - the same fault and frames
   * - ``scripts/flat_timing.tcl`` counts a pin whose net is empty or
       ``NULL`` as unconnected, and never passes it on
     - all 12 sessions of run 13's databases pass

The second route that was planned, one uniquified netlist with stitched
parasitics, was not needed. ``scripts/flat_timing.py`` now fails a session
on a signal, a time-out, a missing result line, or a copy without a path
through its ports. It was seen to fail on a partition SPEF cut in half
(98,451 loaded drivers without parasitics), a missing SPEF, a session killed
by signal 11 and a stand-in timer that prints nothing.

On run 14's databases ``make flat-timing`` passed at all three variants
(four sessions of about two minutes each, one thread each). Slack in ns;
the crossing columns give the worst path through any partition copy's
ports.

.. list-table:: Flat timing (run 14)
   :header-rows: 1

   * - Variant
     - Mode
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Crossing setup / hold, slow
     - Crossing setup / hold, fast
   * - frozen
     - func
     - +0.600
     - +0.203
     - +2.926
     - +0.064
     - +1.703 / +0.489
     - +5.405 / +0.109
   * - frozen
     - shift
     - +7.313
     - +0.203
     - +8.871
     - +0.064
     - +21.951 / +0.489
     - +27.092 / +0.109
   * - ECO
     - func
     - +0.046
     - +0.163
     - +2.910
     - +0.070
     - +1.240 / +0.506
     - +5.261 / +0.112
   * - ECO
     - shift
     - +7.027
     - +0.163
     - +8.765
     - +0.070
     - +21.424 / +0.506
     - +26.921 / +0.112
   * - fix
     - func
     - +0.046
     - +0.163
     - +2.910
     - +0.070
     - +1.240 / +0.506
     - +5.261 / +0.112
   * - fix
     - shift
     - +7.027
     - +0.163
     - +8.765
     - +0.070
     - +21.424 / +0.506
     - +26.921 / +0.112

The worst setup path into a copy runs from the distribution's stage
registers of the hop plan into the copy's hop registers (``u_carrier2``,
+1.703 ns frozen), and the worst hold path at the fast corner from a scan
input into ``u_carrier0``'s first chain register (+0.109 ns). Each copy's
worst paths are listed in ``build/flat*/results.txt``. The flat setup and
hold inside the partitions equal the partition's own sign-off figures
within a few picoseconds.

Power breakdown and plan
------------------------

``scripts/power_breakdown.py`` reads a sign-off run's power report, its
per-instance table, the workload's activity and the final netlist, and
writes the tables by class and unit (specification, Power tables). In
run 13, 218 control registers of the partition were clocked every cycle
though their data changed in fewer than one cycle in fifty (1.18 mW), and
422 datapath registers were clocked in all five slots of a symbol, of which
only three or four carry work. The top's own logic had 176 such control
registers (0.97 mW). The plan (specification, Recovery plan) puts them
behind gates whose enables are derived from the registers' next state. Its
review found four cases in which event-based enables would miss a cycle
(design review, rows P1 to P4), and ``tests/gating/gating_proof.py`` now
proves each changed control module equal to release 1.2, register by
register, for every input sequence.

The partition went from 15.30 to 13.15 mW frozen and from 17.13 to
14.77 mW after the kit update, and the top from 66.92 to 57.37 mW frozen
and from 74.45 to 64.09 mW after it (each top counting its partition four
times; the top's own logic draws about 4.9 to 5.0 mW, against 5.73 and
5.95). Every configuration is 13.7 to 14.0% below run 13.

.. list-table:: The frozen partition before and after, by class (mW, from the power tables)
   :header-rows: 1

   * - Class
     - Run 13
     - Run 14
   * - Registers
     - 6.115
     - 4.519
   * - Clock network
     - 1.963
     - 1.577
   * - Clock gates
     - 0.239
     - 0.321
   * - Combinational logic
     - 4.566
     - 4.355
   * - Wire and port buffers
     - 0.641
     - 0.605
   * - SRAMs (an estimate, from the SRAM Liberty's typical view)
     - 1.690
     - 1.691
   * - Spares
     - 0.083
     - 0.083
   * - Total
     - 15.297
     - 13.151

The saving of each change against its estimate is in the specification
(Power at the workload, Results). Intermediate layouts measured on the way:
the datapath changes alone took the partition to 14.11 mW frozen and
15.79 mW after the kit update (sign-off's power check on the first layout),
and all changes but the context controller's to 13.50 mW.

.. list-table:: Sign-off figures (run 14)
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Power (mW)
     - Verdict
   * - ``carrier_demod``
     - +0.600
     - +0.066
     - 46.84%
     - 13.151
     - SIGNOFF PASS
   * - ``carrier_demod_eco``
     - +0.046
     - +0.068
     - 51.97%
     - 14.773
     - SIGNOFF PASS
   * - ``carrier_demod_fix``
     - +0.046
     - +0.068
     - 51.97%
     - 14.775
     - SIGNOFF PASS (no cell added, removed, resized or moved; 18 nets
       routed again)
   * - ``numfor_demod``
     - +1.390
     - +0.064
     -
     - 57.37
     - SIGNOFF FAIL (electrical)
   * - ``numfor_demod_eco``
     - +1.176
     - +0.070
     -
     - 64.091
     - SIGNOFF FAIL (electrical)
   * - ``numfor_demod_fix``
     - +1.176
     - +0.070
     -
     - 64.099
     - SIGNOFF FAIL (electrical; frozen open on its ``tool:`` row)

The partition's ECO changed 13,746 cells added, 7,094 removed, 2,273
resized and 1,882 moved, and routed 28,542 nets again; the top's ECO 2,469,
1,167, 37 and 31, with 4,964 nets. The LLR fix took four ``and2_2`` and one
``inv_2`` of clusters 13 and 14, 97 to 267 um (x plus y) from the centres
of their pins.

What failed on the way
----------------------

* The first layout of the gated RTL missed setup by 0.565 ns after the kit
  update (flow's report), on the DFE's decode and multiply. The product
  operand now holds the decoded point, and the flow's slack after the ECO
  came back to +0.170 ns.
* The gating proof found that the merge FIFO's pointer gate, enabled by a
  write, a read or a lagging room flag, kept ``not_empty`` low after a read
  of an empty FIFO, where release 1.2 set it. The enable now also opens
  while ``not_empty`` lags its count.
* The top's mutant run, which starts one bench run from random register
  values, failed without any mutant: a loss counter behind a closed gate
  kept its random start through the reset and erased a first dwell. The
  control gates added for power are now open while the core reset is low.
* The LLR fix stopped: the patched synthesis of release 1.3 maps two bits
  to ``nor2b``, which has no spare. ``scripts/fix_patch.py`` now writes such
  a gate as a spare of the same function with inverted inputs.
* The first clean run of release 1.3 (commit 2df8a5e, stopped after the
  partition's sign-off) put the partition after the kit update at 52.09%,
  over the 52% goal. The frozen partition had grown from 46.33% to 46.84%
  (19 more registers, 25 more clock gates and their enables, and the repair
  around them). The ECO's area recovery now removes buffers of up to four
  loads within 80 um and sizes frozen cells down while every path keeps
  0.2 ns in the flow. Sized down on the SRAM read paths too, it left
  -0.001 ns at sign-off on a context SRAM's read path, which the flow read
  at +0.199 ns, so the cells between an SRAM output and the next register
  keep their size. With that, the ECO reached 51.97% at +0.078 ns.

What failed or went unchecked in run 14
---------------------------------------

The three tops failed the sign-off command's electrical check at the slow
corner, and nothing else but the fix's frozen check, which stays open on its
``tool:`` row::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 7 pins over; worst
          u_smp_distribute.u_stage3.u_plan_gate.u_cell/SCE 2.747 ns (at most
          2.507), rebuffer3216/A 2.708 ns (at most 2.507)

The seven pins hang on one scan-enable branch driven by ``rebuffer3169``, a
drive-1 buffer that timing repair added (2.71 ns after the kit update, 2.75
ns frozen). The scan enable is held by case analysis in the functional
constraints. After the run, the design repair after global routing was given
the case-ports option that placement's repair takes; both levels' routed
layouts came out unchanged and the top's slew the same (2.747 ns), so the
buffer probably comes from a later timing repair, after the last design
repair. The cause is not yet found, and the rows stand in ``tb/pending``
(added after run 14, so run 14's reports say FAIL where a run now says
OPEN).

Not run or not taken into the documents: the release runs of the tops
(their normal runs fail) and the clock report.
The partition ECO's 4.030% of changed instances failed ``make eco-checks``
(the top's ECO changed 0.774%, and ``scripts/top_fix_frozen.py`` passed when
run by hand, since make stopped the recipe at the first failure). After the
run the change share of the partition's ECO went from 3.6% to 3.5%. On run
14's frozen layout that ECO changed 3.973% beyond the replacements at 51.97%
utilization, with sign-off's placement, electrical and slack checks passing
(+0.083 ns setup, +0.069 ns hold); the other checks were not run on it.

``make handoff`` wrote the 78 views of the three variants from run 14's
databases, and ``make pictures`` the layout pictures. The release runs
(``signoff run --release``) of the partition's three configurations passed
on run 14's databases (excerpts in ``runs/excerpts/``); the tops' were not
run, since their normal runs fail.
