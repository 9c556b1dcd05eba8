Runs
====

Each row is one build of both levels from committed files. Slacks are the
worst setup slack at the slow corner and the worst hold slack, from the
flow's own extraction unless marked as the sign-off command's. Area is the
level's cell area without macros. The sign-off figures of each level are
recorded in ``runs/signoff.csv``, and excerpts of the whole runs are in
``runs/excerpts/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - 1
     - ``carrier_demod``
     - placement
     - +0.612
     - 0
     - +0.092
     - not routed
     - not routed
     - 397,700
     - First synthesis and trial placement
   * - 1
     - ``numfor_demod``
     - placement
     - +1.373
     - 0
     - +0.049
     - not routed
     - not routed
     - own cells only
     - First synthesis and trial placement
   * - 2
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.966 (sign-off)
     - 0
     - +0.095 (sign-off, fast)
     - 0
     - 0
     - 473,415
     - First full pass
   * - 2
     - ``numfor_demod``
     - GDS, sign-off up to DRC
     - +0.970 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - First full pass
   * - 3
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.966 (sign-off)
     - 0
     - +0.095 (sign-off, fast)
     - 0
     - 0
     - 473,415
     - Sign-off from a clean checkout
   * - 3
     - ``numfor_demod``
     - GDS, sign-off up to DRC; DRC unfinished, 12 false markers
     - +0.970 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Sign-off from a clean checkout
   * - 4
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF OPEN (utilization)
     - +0.376 (sign-off)
     - 0
     - +0.099 (sign-off, fast)
     - 0
     - 0
     - 559,414
     - Late kit update by ECO
   * - 4
     - ``numfor_demod`` ECO
     - GDS, sign-off up to DRC; DRC unfinished, 11 false markers
     - +0.392 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Late kit update by ECO
   * - 5
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.966 (sign-off)
     - 0
     - +0.095 (sign-off, fast)
     - 0
     - 0
     - 473,415
     - Top fill and the whole sign-off of both levels
   * - 5
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +0.970 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Top fill and the whole sign-off of both levels
   * - 5
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF OPEN (utilization)
     - +0.376 (sign-off)
     - 0
     - +0.099 (sign-off, fast)
     - 0
     - 0
     - 559,414
     - Top fill and the whole sign-off of both levels
   * - 5
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (levels: the partition's ECO)
     - +0.392 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Top fill and the whole sign-off of both levels
   * - 6
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.758 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - 469,730
     - Views, SRAM clock lead and ECO methods, and a correlation gap
   * - 6
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +1.492 (sign-off)
     - 0
     - +0.076 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Views, SRAM clock lead and ECO methods, and a correlation gap
   * - 6
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF OPEN (utilization)
     - +0.198 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - 551,166
     - Views, SRAM clock lead and ECO methods, and a correlation gap
   * - 6
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (levels); correlation check failed
     - +0.953 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Views, SRAM clock lead and ECO methods, and a correlation gap
   * - 7
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.758 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - 469,730
     - Closure: per-corner parasitics, SRAM clock lead, ECO methods and the whole sign-off
   * - 7
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +1.274 (sign-off)
     - 0
     - +0.058 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Closure: per-corner parasitics, SRAM clock lead, ECO methods and the whole sign-off
   * - 7
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF OPEN (utilization)
     - +0.198 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - 551,166
     - Closure: per-corner parasitics, SRAM clock lead, ECO methods and the whole sign-off
   * - 7
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (levels: the partition's ECO)
     - +1.110 (sign-off)
     - 0
     - +0.065 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Closure: per-corner parasitics, SRAM clock lead, ECO methods and the whole sign-off
   * - 8
     - ``carrier_demod``
     - release bars, SIGNOFF PASS
     - +0.758 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - databases of run 7
     - Release 1.0
   * - 8
     - ``numfor_demod``
     - release bars, SIGNOFF PASS
     - +1.274 (sign-off)
     - 0
     - +0.058 (sign-off, fast)
     - 0
     - 0
     - databases of run 7
     - Release 1.0
   * - 8
     - ``carrier_demod`` ECO
     - release bars, SIGNOFF FAIL (utilization)
     - +0.198 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - databases of run 7
     - Release 1.0
   * - 8
     - ``numfor_demod`` ECO
     - release bars, SIGNOFF FAIL (levels)
     - +1.110 (sign-off)
     - 0
     - +0.065 (sign-off, fast)
     - 0
     - 0
     - databases of run 7
     - Release 1.0
   * - 9
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.360 (sign-off)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - 393,142
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``numfor_demod``
     - GDS, SIGNOFF FAIL (mutants)
     - +1.135 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.131 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 467,072
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF FAIL (mutants)
     - +0.795 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``carrier_demod``
     - release bars, SIGNOFF PASS
     - +0.360 (sign-off)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - databases of run 9
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``numfor_demod``
     - release bars, SIGNOFF FAIL (mutants)
     - +1.135 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0
     - databases of run 9
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``carrier_demod`` ECO
     - release bars, SIGNOFF PASS
     - +0.131 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - databases of run 9
     - Release 1.1: area recovery and the kit update's ECO again
   * - 9
     - ``numfor_demod`` ECO
     - release bars, SIGNOFF FAIL (mutants)
     - +0.795 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - databases of run 9
     - Release 1.1: area recovery and the kit update's ECO again
   * - 10
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.360 (sign-off)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - 393,142
     - Release 1.1: area recovery and the kit update's ECO again
   * - 10
     - ``numfor_demod``
     - GDS, SIGNOFF OPEN (mutants)
     - +1.135 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.1: area recovery and the kit update's ECO again
   * - 10
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.131 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 467,072
     - Release 1.1: area recovery and the kit update's ECO again
   * - 10
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (mutants)
     - +0.795 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.1: area recovery and the kit update's ECO again
   * - 11
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.360 (sign-off)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0
     - 393,142
     - Release 1.1: the top's mutant bar with the locked bench
   * - 11
     - ``numfor_demod``
     - GDS, SIGNOFF OPEN (mutants)
     - +1.135 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.1: the top's mutant bar with the locked bench
   * - 11
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.131 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 0
     - 0
     - 467,072
     - Release 1.1: the top's mutant bar with the locked bench
   * - 11
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (mutants)
     - +0.795 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.1: the top's mutant bar with the locked bench
   * - 12
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.353 (sign-off)
     - 0
     - +0.065 (sign-off, fast)
     - 0
     - 0
     - 399,351
     - Release 1.2: spare cells and the metal-only LLR fix
   * - 12
     - ``numfor_demod``
     - GDS, SIGNOFF OPEN (mutants)
     - +1.081 (sign-off)
     - 0
     - +0.069 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.2: spare cells and the metal-only LLR fix
   * - 12
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.171 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 471,485
     - Release 1.2: spare cells and the metal-only LLR fix
   * - 12
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (mutants), run after make stopped
     - +0.783 (sign-off)
     - 0
     - +0.068 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.2: spare cells and the metal-only LLR fix
   * - 12
     - ``carrier_demod`` fix
     - GDS, SIGNOFF PASS
     - +0.171 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 471,485
     - Release 1.2: spare cells and the metal-only LLR fix
   * - 12
     - ``numfor_demod`` fix
     - GDS, SIGNOFF FAIL (frozen)
     - +0.783 (sign-off)
     - 0
     - +0.068 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.2: spare cells and the metal-only LLR fix
   * - 13
     - ``carrier_demod``
     - GDS, SIGNOFF PASS, and PASS at the release bars
     - +0.683 (sign-off)
     - 0
     - +0.053 (sign-off, fast)
     - 0
     - 0
     - 398,448
     - Release 1.2 retaken: spares on the trees and chains
   * - 13
     - ``numfor_demod``
     - GDS, SIGNOFF OPEN (mutants)
     - +1.102 (sign-off)
     - 0
     - +0.073 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.2 retaken: spares on the trees and chains
   * - 13
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS, and PASS at the release bars
     - +0.159 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 0
     - 0
     - 472,005
     - Release 1.2 retaken: spares on the trees and chains
   * - 13
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF OPEN (mutants)
     - +0.704 (sign-off)
     - 0
     - +0.072 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.2 retaken: spares on the trees and chains
   * - 13
     - ``carrier_demod`` fix
     - GDS, SIGNOFF PASS, and PASS at the release bars
     - +0.159 (sign-off)
     - 0
     - +0.055 (sign-off, fast)
     - 0
     - 0
     - 472,005
     - Release 1.2 retaken: spares on the trees and chains
   * - 13
     - ``numfor_demod`` fix
     - GDS, SIGNOFF OPEN (mutants, frozen)
     - +0.704 (sign-off)
     - 0
     - +0.072 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.2 retaken: spares on the trees and chains
   * - 14
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.600 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 405,676
     - Release 1.3: power recovery and the flat timing restored
   * - 14
     - ``numfor_demod``
     - GDS, SIGNOFF FAIL (electrical)
     - +1.390 (sign-off)
     - 0
     - +0.064 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.3: power recovery and the flat timing restored
   * - 14
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.046 (sign-off)
     - 0
     - +0.068 (sign-off, fast)
     - 0
     - 0
     - 478,254
     - Release 1.3: power recovery and the flat timing restored
   * - 14
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF FAIL (electrical)
     - +1.176 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.3: power recovery and the flat timing restored
   * - 14
     - ``carrier_demod`` fix
     - GDS, SIGNOFF PASS
     - +0.046 (sign-off)
     - 0
     - +0.068 (sign-off, fast)
     - 0
     - 0
     - 478,254
     - Release 1.3: power recovery and the flat timing restored
   * - 14
     - ``numfor_demod`` fix
     - GDS, SIGNOFF FAIL (electrical; frozen open as a tool: row)
     - +1.176 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.3: power recovery and the flat timing restored
   * - 15
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.620 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 405,713
     - Release 1.3, the whole clean run
   * - 15
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +1.101 (sign-off)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.3, the whole clean run
   * - 15
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.3, the whole clean run
   * - 15
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.659 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.3, the whole clean run
   * - 15
     - ``carrier_demod`` fix
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.3, the whole clean run
   * - 15
     - ``numfor_demod`` fix
     - GDS, SIGNOFF OPEN (frozen, a tool: row)
     - +0.659 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.3, the whole clean run
   * - 16
     - ``carrier_demod`` fix2
     - GDS, sign-off: every check passed but ``record``
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Hold and gap fix, first layout and sign-off
   * - 16
     - ``numfor_demod`` fix2
     - GDS, sign-off: every check passed but ``design`` (16 bench runs), ``levels`` and ``record``
     - +0.476 (sign-off)
     - 0
     - +0.028 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Hold and gap fix, first layout and sign-off
   * - 17
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.620 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 405,713
     - Release 1.4, the whole clean run
   * - 17
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +1.101 (sign-off)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.4, the whole clean run
   * - 17
     - ``carrier_demod`` eco
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.4, the whole clean run
   * - 17
     - ``numfor_demod`` eco
     - GDS, SIGNOFF PASS
     - +0.659 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.4, the whole clean run
   * - 17
     - ``carrier_demod`` fix
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.4, the whole clean run
   * - 17
     - ``numfor_demod`` fix
     - GDS, SIGNOFF OPEN (frozen, a tool: row)
     - +0.659 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.4, the whole clean run
   * - 17
     - ``carrier_demod`` fix2
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.4, the whole clean run
   * - 17
     - ``numfor_demod`` fix2
     - GDS, SIGNOFF PASS
     - +0.476 (sign-off)
     - 0
     - +0.028 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.4, the whole clean run
   * - 18
     - ``carrier_demod`` fix3
     - GDS (the fix2 layout), partial sign-off: ``equiv`` passed, ``frozen`` stopped (a tool: row)
     - +0.058 (sign-off, fix2)
     - 0
     - +0.067 (sign-off, fix2)
     - 0
     - 0
     - 478,399
     - Late announcement fix, first build
   * - 18
     - ``numfor_demod`` fix3
     - GDS, partial sign-off: ``frozen``, ``equiv``, ``rtl``, ``structure``, ``design`` and ``bench`` passed
     - +0.915 (flow)
     - 0
     - +0.152 (flow)
     - 0
     - 0
     - own cells only
     - Late announcement fix, first layout
   * - 19
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.620 (sign-off)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 405,713
     - Release 1.5, the whole clean run
   * - 19
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +1.101 (sign-off)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.5, the whole clean run
   * - 19
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.5, the whole clean run
   * - 19
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.659 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.5, the whole clean run
   * - 19
     - ``carrier_demod`` fix
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.5, the whole clean run
   * - 19
     - ``numfor_demod`` fix
     - GDS, SIGNOFF OPEN (frozen, a tool: row)
     - +0.659 (sign-off)
     - 0
     - +0.029 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.5, the whole clean run
   * - 19
     - ``carrier_demod`` fix2
     - GDS, SIGNOFF PASS
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.5, the whole clean run
   * - 19
     - ``numfor_demod`` fix2
     - GDS, SIGNOFF PASS
     - +0.476 (sign-off)
     - 0
     - +0.028 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.5, the whole clean run
   * - 19
     - ``carrier_demod`` fix3
     - GDS, SIGNOFF OPEN (frozen, a tool: row)
     - +0.058 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - 478,399
     - Release 1.5, the whole clean run
   * - 19
     - ``numfor_demod`` fix3
     - GDS, SIGNOFF OPEN (levels, its partition open)
     - +0.454 (sign-off)
     - 0
     - +0.034 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 1.5, the whole clean run
   * - 20
     - ``carrier_demod``
     - GDS and ECO, not signed off
     - +0.732 (ECO +0.172)
     - 0
     - +0.060
     - 0
     - 0
     - 423,452 (ECO 471,742)
     - Merged sources: first layouts and the ECO's area
   * - 20
     - ``numfor_demod``
     - GDS and ECO, not signed off
     - +0.651 (ECO +0.145)
     - 0
     - +0.065
     - 0
     - 0
     - own cells only
     - Merged sources: first layouts and the ECO's area
   * - 21
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.641 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0
     - 423,452
     - Release 2.0, the whole clean run
   * - 21
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.120 (sign-off)
     - 0
     - +0.076 (sign-off, fast)
     - 0
     - 0
     - 471,742
     - Release 2.0, the whole clean run
   * - 21
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF FAIL (slack)
     - -0.059 (sign-off)
     - -0.059
     - not read
     - 0
     - 0
     - own cells only
     - Release 2.0, the whole clean run
   * - 22
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.641 (sign-off)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0
     - 423,452
     - Release 2.0, the whole clean run
   * - 22
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +0.426 (sign-off)
     - 0
     - +0.049 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 2.0, the whole clean run
   * - 22
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.120 (sign-off)
     - 0
     - +0.076 (sign-off, fast)
     - 0
     - 0
     - 471,742
     - Release 2.0, the whole clean run
   * - 22
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.119 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 2.0, the whole clean run
   * - 23
     - ``carrier_demod``
     - GDS
     - +0.572
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 425,618
     - Release 2.1, the whole clean run (run 23 before it)
   * - 23
     - ``numfor_demod``
     - GDS
     - +0.330
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - own cells only
     - Release 2.1, the whole clean run (run 23 before it)
   * - 23
     - ``carrier_demod`` ECO
     - GDS
     - +0.187
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 476,416
     - Release 2.1, the whole clean run (run 23 before it)
   * - 23
     - ``numfor_demod`` ECO
     - GDS, flow hold missed at the LLR outputs
     - +0.313
     - 0
     - -0.044 (slow), -0.022 (fast); sign-off +0.070
     - 0
     - 0
     - own cells only
     - Release 2.1, the whole clean run (run 23 before it)
   * - 24
     - ``carrier_demod``
     - GDS, SIGNOFF PASS
     - +0.474 (sign-off)
     - 0
     - +0.064 (sign-off, fast)
     - 0
     - 0
     - 425,618
     - Release 2.1, the whole clean run
   * - 24
     - ``numfor_demod``
     - GDS, SIGNOFF PASS
     - +0.162 (sign-off)
     - 0
     - +0.067 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 2.1, the whole clean run
   * - 24
     - ``carrier_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.060 (sign-off)
     - 0
     - +0.068 (sign-off, fast)
     - 0
     - 0
     - 476,416
     - Release 2.1, the whole clean run
   * - 24
     - ``numfor_demod`` ECO
     - GDS, SIGNOFF PASS
     - +0.142 (sign-off)
     - 0
     - +0.070 (sign-off, fast)
     - 0
     - 0
     - own cells only
     - Release 2.1, the whole clean run
