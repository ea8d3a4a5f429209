Runs
====

Every run below is ``make ci-place`` or its synthesis step on the commit given, at 4 threads.
Two early runs were made on a working tree whose RTL was committed a few minutes later, and are marked so.
Clocks are ideal up to placement, so hold is not judged there. The rows from the clock tree on are ``make gds`` at 8 to 12 threads; the full run's sign-off figures are in ``full-run.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS at SS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - first synthesis, TAPS 8
     - c3890fa
     - synthesis
     -
     -
     -
     -
     -
     - 79,896
     - 9,997
     - ``synthesis-taps.rst``
   * - first placement, TAPS 8
     - c3890fa
     - placement
     - -3.3
     - -6.8
     - not run
     - not run
     - not run
     - 62,793
     - 9,275 (synthesis, with scan)
     - ``synthesis-taps.rst``
   * - TAPS 6, retimed transmit path
     - working tree ahead of cff4274
     - placement
     - +7.2
     - 0
     - not run
     - not run
     - not run
     - 56,407
     - 8,543
     -
   * - trimmed LMS
     - working tree ahead of 6148366
     - placement
     - +9.2
     - 0
     - not run
     - not run
     - not run
     - 56,112
     - about 8,530
     -
   * - platform delay script for ABC, outline 221.18 x 138.24
     - trial on e77113c
     - placement
     - +121.0
     - 0
     - not run
     - not run
     - not run
     - 62,258
     - 9,314
     - ``synthesis-speed-script.rst``
   * - scan chains, locked outline
     - ad6243a
     - placement
     - +3.1
     - 0
     - not run
     - not run
     - not run
     - 56,192
     - 8,524
     - ``place.rst``
   * - clock tree, LVT, gates where placed
     - trial on 3802fcf
     - clock tree
     - -1.4
     -
     - +11.9 (FF)
     -
     -
     -
     -
     - ``clock-tree.rst``
   * - clock tree, SLVT, gates beside the mux, taps on shared nets
     - 91ddac7
     - global routing
     - -22.4 before repair
     -
     - +9.5 (FF)
     - 0
     - not run
     -
     -
     - ``clock-tree.rst``
   * - full run, macro branches, proved crossing reset
     - 9971537
     - GDS
     - +18.3 func, -202,860 shift (scan_en)
     - 0 func
     - +1.7 func (FF), -105.9 shift
     - 0
     - 4 router markers, 0 from the deck
     - 62,237
     - 9,286
     - ``full-run.rst``
   * - power grid with dense M6, M7 and M8 straps
     - trial on 7dc18ec
     - placement
     - +1.7
     - 0
     - not run
     - 0 (global route of the placement)
     - not run
     - 56,098
     - 8,646
     - ``power-grid.rst``
   * - run 1: shift pass, regions, grid, synthesis naming
     - 4d36579
     - GDS, sign-off
     - +22.7 func, +1,656 shift
     - 0
     - -4.0 func (FF), -12.8 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 63,153
     - 9,370
     - ``closure.rst``
   * - run 2: 30 um leaf clusters, ECO stage
     - 3c9ee7b (trial)
     - GDS, sign-off
     - +17.1 (ECO)
     - 0
     - +3.8 func (FF), -13.7 shift (FF)
     - 0
     - 0 router markers
     -
     -
     - ``closure.rst``
   * - run 3: 25 ps port hold margin in shift mode
     - 3c9ee7b, then ca8e29e's shift ECO
     - GDS, sign-off
     - +17.0 func
     - 0
     - -11.2 func and shift (FF), after the second reroute
     - 0
     - 0 router markers, 0 from the deck
     -
     -
     - ``closure.rst``
   * - run 4: default leaf clusters, two ECO sessions
     - bc2b90d
     - GDS, sign-off PASS
     - +18.1 func, +1,578 shift
     - 0
     - +5.1 func (FF), +10.9 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 64,987
     - 9,505
     - ``closure.rst``
   * - run 5: run 4's flow from a clean clone at 8 threads
     - 4094848, then 380be96's views and checks
     - GDS, sign-off PASS
     - +18.1 func
     - 0
     - equal to run 4
     - 0
     - 0 router markers, 0 from the deck
     - 64,987
     - 9,505
     - ``release.rst``
   * - run 6: release run, incremental func ECO session
     - daecd7b
     - GDS, sign-off, release
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004
     - 9,506
     - ``release.rst``
   * - run 7: release 1.0 from a fresh clone
     - cae275b
     - GDS, sign-off PASS
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004
     - 9,506
     - ``release.rst``
   * - run 8: release 1.1 from a fresh clone, early timing models
     - 253d76a
     - GDS, sign-off PASS
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004
     - 9,506
     - ``release.rst``
   * - run 9: release 1.1 with the model cross-check, from a fresh clone
     - 89ef544
     - GDS, sign-off PASS
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004
     - 9,506
     - ``release.rst``
   * - ECO dac_format run A, on run 8's database
     - 487be9d
     - ECO routed; sign-off could not read its netlist (net and cell of one name)
     - +19.2 func
     - 0
     - +5.7 func (FF), flow figure
     - 0
     - 0 router markers
     - 65,029
     - not measured
     - ``eco-dac-format.rst``
   * - ECO dac_format run B
     - e727a6f
     - ECO sign-off groups logic, timing, layout; frozen 109 nets rerouted against a goal of 80
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,029
     - 9,510
     - ``eco-dac-format.rst``
   * - ECO dac_format run C
     - 9d7cd71
     - ECO sign-off, SIGNOFF PASS (31 checks)
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,029
     - 9,510
     - ``eco-dac-format.rst``
   * - run 10: release 1.1 and the ECO from a fresh clone
     - fa58e83
     - GDS of both; sign-off PASS on release 1.1 (31 checks) and on the ECO (32 checks), every own check passed on both
     - +19.2 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004 and 65,029
     - 9,506 and 9,510
     - ``release.rst``
   * - run 11: release 1.1 and the ECO rebuilt with the period variable, working build
     - c3d716e
     - GDS of both; netlists, DEFs and databases identical to run 10's
     - +19.2 func (flow figure)
     - 0
     - +5.7 func (FF), flow figure
     - 0
     - 0 router markers
     - 65,004 and 65,029
     - 9,506 and 9,510
     - ``release.rst``
   * - grade run G0, on run 10's release 1.2
     - d1d2860
     - grade trial; the resizer dropped the wires of 261 nets, sign-off parasitics failed
     - +10.6 func (flow figure)
     - 0
     - +5.7 func (FF), flow figure
     - 0
     - not run
     - 65,029
     - 9,510
     - ``fast-grade.rst``
   * - grade run G1
     - 91a0227
     - grade trial, 80 swaps; trial sign-off passed every timing, placement, grid and routing check, power failed on the workload's period
     - +10.6 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers
     - 65,029
     - 9,510
     - ``fast-grade.rst``
   * - grade run G2, hold repair forced at 10 ps
     - 728d113
     - functional session only, 13 hold buffers routed incrementally; not used further
     - +10.6 func (flow figure)
     - 0
     - +10.1 func (FF), flow figure
     - 0
     - 0 router markers
     - 65,042
     - not measured
     - ``fast-grade.rst``
   * - grade run G3, working build on run 11's release 1.2
     - 91a0227 (ECO scripts), 6fb05d4 (``--release``)
     - grade GDS; SIGNOFF PASS (32 checks), ``--release`` PASS, every own check passed
     - +10.6 func, +1,608 shift
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,029 (80 resized)
     - 9,510
     - ``fast-grade.rst``
   * - run 12: all three from a fresh clone
     - e96ac24, grade sign-off on 128a9c6
     - GDS of all three; SIGNOFF PASS on each, the grade's after a rule fix; every own check passed
     - +19.2 func (1.1), +10.6 func (grade)
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004, 65,029 and 65,029
     - 9,506, 9,510 and 9,510
     - ``release.rst``
   * - run 13: all three from one ``make signoff`` on a fresh clone
     - 35c3024
     - GDS of all three; SIGNOFF PASS on each with the lock compared; every own check passed; ``--release`` on the grade SIGNOFF PASS (32 checks)
     - +19.2 func (1.1), +10.6 func (grade)
     - 0
     - +4.8 func (FF), +11.0 shift (FF)
     - 0
     - 0 router markers, 0 from the deck
     - 65,004, 65,029 and 65,029
     - 9,506, 9,510 and 9,510
     - ``release.rst``
   * - adapter fix trial on release 1.1, working build
     - working tree ahead of 3175a70
     - edit routed at 947 ps; repair stopped on RSZ-3009, trial stopped
     - +15.8 func (flow figure, after the edit)
     - 0
     - -7.3 func (FF), before repair
     - 0
     - not run
     - not counted
     - not measured
     - ``adapter-fix.rst``
   * - adapter fix run F1 on the grade, working build
     - 3175a70
     - release 1.4 GDS and views; SIGNOFF FAIL at 860 ps (goal nets_rerouted 245, at most 229, and the two floorplan faults unjudged) and at 947 ps (the same goal); floorplan check failed on core chains of 621 to 627 flops
     - +10.8 (sign-off, 860 ps)
     - 0
     - +1.0 (sign-off)
     - 0
     - sign-off's routing and DRC checks passed
     - 65,120
     - not measured
     - ``adapter-fix.rst``
   * - adapter fix run F2 on the grade, balanced stitching, working build
     - 1c7edb7, finished from a86a33c's working tree (same build inputs)
     - release 1.4 GDS and views; SIGNOFF PASS at 860 ps (31 checks) and at 947 ps; every own check passed
     - +11.0 (sign-off, 860 ps)
     - 0
     - +0.9 (sign-off)
     - 0
     - sign-off's routing and DRC checks passed
     - 65,114
     - 9,526
     - ``adapter-fix.rst``
   * - run 14: ``make signoff`` on a fresh clone, resumed across two sessions
     - a86a33c, 52af455 after the Makefile fix, 7a1afd5 with the last two mends, 834e21a with its views
     - release 1.5 GDS and views; DEFs and netlists of release 1.1, the dac_format ECO and the grade equal to F2's; SIGNOFF PASS at 860 ps (32 checks) and at 947 ps (30 checks); every own check passed
     - +10.9 (sign-off, 860 ps)
     - 0
     - +1.4 (sign-off)
     - 0
     - sign-off's routing and DRC checks passed
     - 65,117
     - 9,527
     - ``adapter-fix.rst``
