Second full runs: shift mode, grid, regions and the ECO stage
=============================================================

The first full run (``full-run.rst``) left shift-mode timing and electrical checks, four M4 spacing markers, 7.75% of IR drop, the RTL register matching and the skew schedule at SS open.
These runs took the flow through the fixes below to a routed, streamed GDS, judged each time by ``signoff run`` and the project's own checks.
All runs are on the same RTL (frozen at 9971537) at 8 threads, except run 4 at 6.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
     - outcome
   * - 1
     - 4d36579
     - synthesis keeps register arrays word by word, dense grid, LUT macro gap, placement regions, shift pass after placement and after the tree, port buffers, tie cells per pin
     - rtl, routing, ir and electrical pass; clock-pin slew 62.1 ps at TT on 5 pins; shift hold and removal miss by up to 12.8 ps; func hold -4.0 ps at FF; skew schedule fails at SS
   * - 2
     - 3c9ee7b (trial)
     - leaf clusters at most 30 um across, then the ECO stage (``flow/eco.tcl``)
     - schedule within 15 ps for all 128 members at both corners, 0 DRC markers; clock-pin slew 106.6 ps at TT on 31 pins
   * - 3
     - 3c9ee7b, with the second ECO session of ca8e29e run outside make
     - 25 ps of hold margin on the scan and reset inputs in shift mode
     - scan and reset inputs pass; after the second session's reroute, 7 to 9 framer scan-input paths miss hold by up to 11.2 ps at FF in both modes; clock-pin slew 68.9 ps at TT on one trunk-hung register
   * - 4
     - bc2b90d
     - default leaf clusters again, second ECO session for shift hold and clock-pin slew with 15 ps of hold margin
     - SIGNOFF PASS, 28 checks; every own check passes except the timing-model check of ``make views``

Run 1
-----

Synthesis now spells out Yosys's coarse steps with ``memory -nomap -nowiden``, because ``memory_share`` and ``opt_mem_widen`` had joined the words of register arrays written in one cycle and renumbered their flops.
One ``keep`` attribute holds the LMS ``valid[1]`` flop apart from ``capture_read``, which carried the same bit.
The netlist grew by 71 cells (54,736), and sign-off's RTL comparison then proved 9,147 of 9,148 registers, with one left to its random runs (none differed).

``flow/shift.tcl`` reads the shift constraints alone on the same database after placement, where it builds the ``scan_en`` tree (174 buffers), and after the clock tree, where it repairs hold between the domains' trees.
Ports are buffered after the synthesis buffers are removed, and the ports that ``buffer_ports`` leaves bare get a buffer of their own; each tied pin gets its own tie cell.
The power grid change is recorded in ``power-grid.rst`` and the regions in ``regions.rst``.

.. code-block:: text

   PASS  rtl          (points not proved: 1, on random runs)
   PASS  routing      router_violations 0
   PASS  ir           drop/VDD 1.63 %, drop/VSS 1.64 % (at most 3)
   PASS  electrical   port buffers on every port, scan_en buffered
   fail slew/func/TT: 62.097 ps (at most 60), u_adapter.capture/write_data_a[9]$_DFF_P_/CLK; 5 of 8797 pins over
   fail hold/func/FF: -0.004015 ns, u_tx_path.chip_resampler/partial_q[0][27]$_DFF_P_/QN to u_adapter.lms/gain_old_0[23]$_DFF_P_/SI
   fail removal/shift/FF: -0.01278 ns, core_rst_n to u_core_reset_sync.release_chain[0]$_DFF_PN0_/RESETN
   fail hold/shift/FF: -0.012322 ns, scan_in[2] to u_adapter.lms/error_sum_5[1][7]$_DFF_P_/SI; 11 of 26996 endpoints miss

The clock check at SS measured skew 40.7 ps and insertion 358.1 ps, the latter at the LMS loop registers, whose group sat at +47.9 ps against +25 planned.
Every macro group was 12 to 27 ps late at SS.
The clock tree stage had tuned each branch within 5 ps of its target on estimated wires, and routing moved them.

Causes and fixes:

* The slew was on a leaf of 15 capture registers spread over 44 um. Run 2 tried smaller clusters.
* The schedule and the LMS loop need tuning on the routed wires: run 2 added the ECO stage.
* The shift misses were on paths from ``scan_in`` and the reset inputs, whose input delays count from the mean scan arrival, which moved by up to 20 ps from the placed estimate to the routed wires. Run 3 gives those paths 25 ps of margin.

Run 2
-----

``flow/eco.tcl`` extracts the routed wires, measures every schedule member at SS and FF, steps each branch stage or loop delay buffer along the ladder of buffer cells while the worst error of its members falls, repairs func hold, and routes again from the incremental guides.
With the routed wires kept, the detailed router crashed on this block, so every signal wire is removed and the nets are routed again from their guides.

.. code-block:: text

   eco: before 106 of 128 members more than 15.0 ps from plan
   eco: after lms_loop           worst member error SS +13.6 ps, FF -11.7 ps
   eco: after 0 of 128 members more than 15.0 ps from plan
   eco: worst setup slack at SS 17.1 ps
   eco: worst hold slack at FF 3.8 ps
   eco: 0 DRC markers after detailed routing

Sign-off of this database showed the smaller clusters made the clock slew worse: registers hung on a level-one trunk net.

.. code-block:: text

   fail slew/func/TT: 106.55 ps (at most 60), u_tx_path.lanes[1].predistorter/dac_first$_SDFF_PP0_/CLK; 31 of 8797 pins over
   fail hold/shift/FF: -0.013701 ns, u_adapter.observation/done_toggle$_SDFFE_PP0P_/QN to u_adapter.done_synchronizer.stage[0]$_SDFF_PP0_/D; 25 of 26996 endpoints miss

So run 4 builds the tree as run 1 did, and a second ECO session reads the shift constraints, gives a clock net whose register pins exceed 55 ps at TT a second driver for its far half, repairs shift hold at every corner and routes again.
On run 2's database that session estimated shift hold at FF from -13.7 to +5.1 ps before routing.

Run 3
-----

The delay buffers at the scan and reset inputs cured their misses.
The second ECO session, run outside make on this database, estimated +5.0 ps of shift hold at FF before routing, but its full reroute, clock nets included, left seven framer scan-input paths at -11.2 ps at FF, in func mode as well, since the scan-input hold checks are timed there too.
So the second session now repairs with 15 ps of margin, and also runs ``repair_design`` on the routed wires.

Run 4
-----

Run 4 is the flow of commit bc2b90d, at 6 threads, with the tree built as in run 1.
The first ECO session tuned all 128 members within 15 ps on its own extraction (lane tables +4.3 / +4.4 ps, LMS loop +9.0 / -10.3 ps at SS / FF) and routed with no marker.
The second split the 44 um capture leaf, inserted 1,741 hold buffers and routed with no marker:

.. code-block:: text

   eco_shift: shift hold at FF before -13.5 ps
   eco_shift: clknet_3_5_0_u_adapter.capture\/clock_gate.gclk split, 7 of 15 registers on a new buffer
   eco_shift: shift hold at FF after repair 15.0 ps
   eco_shift: shift hold at FF 10.9 ps
   eco_shift: worst register clock pin slew over the corners 39.3 ps
   final: worst setup slack at SS 18.1 ps
   final: worst hold slack at FF 6.2 ps

``signoff run --record`` on this layout gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable); ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 4
   * - func setup at SS / hold at FF (ps)
     - +22.7 / -4.0
     - +18.1 / +5.1
   * - shift hold at FF (ps)
     - -12.3 (removal -12.8)
     - +10.9
   * - clock-pin slew at TT (ps)
     - 62.1
     - 35.5
   * - static IR drop VDD / VSS
     - 1.63% / 1.64%
     - 1.63% / 1.64%
   * - router markers, DRC deck
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 63,153, 9,370 um2
     - 64,987, 9,505 um2
   * - power on the workload
     - 76.2 mW
     - 76.2 mW

The project's own checks on run 4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, all 16 chains
     - PASS
   * - four-state simulation
     - PASS
   * - cell mix
     - PASS, hold buffers 5.05% of standard-cell area, SLVT 1,298 of 64,987 cells (2.00%)
   * - clock check at SS, on ``final.spef``
     - PASS, skew 43.9 ps, insertion 336.9 ps, worst members within 9.2 ps of plan (LMS loop +9.2)
   * - clock check at FF, on ``final.spef``
     - PASS, skew 34.1 ps, insertion 219.3 ps, worst members within 10.4 ps of plan (LMS loop -10.4)
   * - ``make views``
     - FAIL on one item: the Liberty model's ``core_clk`` to ``dac_valid`` arc is 10.1, 8.9 and 8.4 ps under the block at SS, TT and FF (2% allowed); the abstract, the SPEF, the SDC and the other arcs pass

The clock check cannot map the sign-off SPEF's clock-net names, as in the first full run, so it read ``final.spef``, the flow's own extraction of the same wires with the platform's rules.
The timing-model miss stands in the pending list; its cause has not been found.
Not run on this layout: CI's clean-clone run (it ran on commit bc2b90d's flow, 18.5 minutes, passing, before this layout existed) and the views' own clock check, which the failing view check stopped.

Timing model
------------

The ``core_clk`` to ``dac_valid`` arc of run 4's models was short of the block for two reasons, which partly cancelled on the other outputs.
``write_timing_model`` sets the SDC's ``set_timing_derate`` aside by design, so every arc was nominal.
The SS model written after the derates had been removed was the same to the last digit, and the block reaches ``dac_valid`` in 425.6 ps without them against 446.9 ps with them.
The model also counted the output load twice.
The command sets ``set_load`` aside too, but the arrivals it starts from kept the SDC's 4 fF, because the reduced network of a port net keeps the load it was first timed with, and the table then adds the top's load.
Written from an SDC without ``set_load``, the ``dac_valid`` table at SS dropped by 11.5 ps at every index:

.. code-block:: text

   with set_load 4     values("428.90881,433.07727,440.69583,455.51761,484.89822,543.50610,660.62280");
   without set_load    values("417.39835,421.56677,429.18536,444.00711,473.38779,531.99554,649.11230");

At ``dac_valid`` the second count of 4 fF added 11.5 ps where the derate takes 21.3 ps, so the arc read 10 ps short.
At ``cfg_ack`` and ``enc_tready`` the 10 fF load added 30 to 35 ps, which covered the derate, so those arcs passed.
Without loads and derates the model and the block agree within 0.3 ps at ``dac_valid`` (425.3 against 425.6 ps at 4.29 fF), so the clock branch, the scheduled delay buffers, the port buffer and the clock's slew play no part.

The model SDC now leaves out ``set_load`` as well as ``set_driving_cell``.
After ``write_timing_model``, ``flow/views.tcl`` sets every register check to the block's derated margin from that input, and scales every clock-to-output table by the derated arrival over the table's value at the port's own wire load.
The top must therefore not derate the model again.
The reset inputs are bounded by ``set_max_delay`` without clock latency, which gives no margin of the model's kind, so their setup margins are found with those exceptions set aside for the moment (``core_rst_n`` at SS: -86.9 ps derated, -110.6 ps as written by the command).

The view check now covers every pin of the four interfaces at SS, TT and FF, in functional mode: the clock-to-output arcs of ``dac_*``, ``enc_tready``, ``cfg_rdata`` and ``cfg_ack``, the setup and hold arcs of both edges at every ``obs_*``, ``enc_*`` and ``cfg_*`` data input, and the setup arcs of the four reset inputs.
A clock-to-output arc may read up to 2% under the block's arrival and a setup arc up to 2% of the delays that it lumps, while a hold arc may read under the block's margin by 0.5 ps of rounding only.
Run 4's models fail the extended check on every class, hold included (``obs_i[29]`` at SS reads -211.7 ps against the block's -183.9 ps).
A copy of the new SS model with one hold value of ``cfg_wdata[29]`` lowered by 1 ps failed on that arc alone.

.. list-table:: Late clock-to-output arrival at the constraints' loads (ps)
   :header-rows: 1

   * - arc
     - corner
     - block
     - run 4 model
     - new model
   * - ``core_clk`` to ``dac_valid``
     - SS / TT / FF
     - 446.9 / 342.7 / 287.5
     - 436.8 / 333.8 / 279.1
     - 446.6 / 342.4 / 287.2
   * - ``cfg_clk`` to ``cfg_ack``
     - SS / TT / FF
     - 446.4 / 314.3 / 242.2
     - 458.8 / 320.4 / 244.9
     - 445.2 / 313.1 / 241.0
   * - ``enc_clk`` to ``enc_tready``
     - SS / TT / FF
     - 566.9 / 413.8 / 330.1
     - 562.6 / 408.3 / 325.0
     - 563.1 / 409.4 / 324.7

The arc nearest the limit is ``enc_tready`` at FF, 1.65% under the block.
Its port net carries 4.9 fF of wire and 19 ps of wire delay at SS, and the model's load table holds only the port buffer's delay, not the resistance of that wire.
The model keeps one table an arc, so an output's early arrival stays the late one, and hold at the top on the block's outputs still needs flat timing.
Scan shift is not modelled.
The committed views under ``views/`` are run 4's and must be written again from the layout that is signed off.


Early timing model
------------------

A Liberty arc holds one delay table, so each model gave an output's early arrival as its late one, and a top timing hold against it read the block's outputs later than they switch.
Run 6's view check noted by how much at the output nearest its limit: 202.3 ps at ``enc_tready`` at SS, 99.0 ps at FF, and 30 to 58 ps on the DAC and register ports.
OpenSTA reads no ``min_delay_flag`` arc, but it takes a separate library for the early side of a corner (``read_liberty -min``).
``flow/views.tcl`` therefore writes a second library of each corner, ``holtite_dpd_<corner>_early.lib``, whose clock-to-output tables are scaled to the block's derated arrival on the earliest path, with every other line as in the model.

The view check reads each pair as the top would and now judges the early arcs as it judges hold: the model's early arrival may exceed the block's by 0.5 ps of rounding only.
On run 6's layout, views written by commit 6fbdd23 passed at every corner (``views_check.log``):

.. code-block:: text

   PASS liberty SS: enc early clock to output, 1 arc, least room at enc_tready enc_clk: model 350.5 ps, block 359.9
   PASS liberty FF: dac early clock to output, 81 arcs, least room at dac_q[9] core_clk: model 261.5 ps, block 261.9
   PASS liberty FF: enc early clock to output, 1 arc, least room at enc_tready enc_clk: model 211.5 ps, block 219.2

A copy of the FF early model with the ``dac_valid`` delays raised by 10% failed on that arc (model 275.2 ps, block 250.7), and the sign-off run plants that copy as a fault.
The late models changed in their first line only.
The hand-off SDC now carries ``set_units -time ps -capacitance fF -resistance kohm -voltage V -current mA``, and its read-back fails where OpenSTA warns that a unit differs from the libraries'; a copy stating ns failed so.


The view check compares each model with figures that ``flow/views.tcl`` computes while it writes the model, so a wrong margin would pass it.
``scripts/model_cross_check.tcl`` (``make model-cross-check``) therefore times the routed netlist whole, with its SPEF and the functional constraints, after replacing every port constraint by a delay of 0 on the port's clock, setting the view check's output loads and removing the uncertainty.
It then times the model pair of the corner on the view check's wrapper with the same port constraints, and compares the slack from every data input (setup and hold) and at every output (late and early).
The block side reads its SPEF a second time after the loads are set, because a port net reduced before ``set_load`` kept no load (``enc_tready`` arrived 16.6 ps early at SS until then).
On run 8's views it took about 3 minutes:

.. code-block:: text

   PASS SS hold: 177 ports, 0 missing in the model, model slack minus block slack -0.0 to 0.0 ps, least room at enc_tdata[51]: model -125.9 ps, block -125.9, 0.5 allowed
   PASS SS late: 115 ports, 0 missing in the model, model slack minus block slack 0.2 to 3.7 ps, least room at cfg_rdata[5]: model 9594.2 ps, block 9593.3, 8.1 allowed
   PASS SS early: 115 ports, 0 missing in the model, model slack minus block slack -9.4 to -0.7 ps, least room at dac_q[4]: model 388.3 ps, block 388.9, 0.5 allowed
   PASS FF late: 115 ports, 0 missing in the model, model slack minus block slack 0.2 to 5.4 ps, least room at enc_tready: model 3674.0 ps, block 3668.5, 6.6 allowed
   PASS FF early: 115 ports, 0 missing in the model, model slack minus block slack -7.8 to -0.4 ps, least room at dac_q[9]: model 261.5 ps, block 261.9, 0.5 allowed

Setup and hold from all 177 data inputs agree with the whole block to the rounding of the report at every corner.
The late model reads 0.2 to 5.4 ps optimistic at the outputs, within the 2% that its lumped port net allows, and the early model 0.4 to 9.4 ps pessimistic.
Two damaged copies of run 8's SS models failed it: the ``enc_tready`` delays cut by 10% (late, model 3490.8 ps of slack against 3430.5) and one hold value of ``enc_tdata[51]`` lowered by 2 ps in the early model (hold, -123.9 against -125.9).
The same hold value lowered in the late model alone passed, since the hold checks come from the early model.


Incremental ECO routing
-----------------------

The func ECO session now keeps the wires of every net it leaves alone.
A net loses its wires only when a pin on it changed: nets of new, resized or moved cells, nets whose pin list changed (the split clock net and the nets around inserted buffers), and the dirty nets, whose wires ``global_route -end_incremental`` already removes.
The detailed router then runs its first three passes on the unrouted nets only and repairs markers as usual afterwards.
If it stops on a pin of a kept net without an access point (DRT-1231), the session reads the pin from the message, removes that net's wires and routes again.
This was tried on a stub router that raised the error once, and it did not occur in the runs below.

The 1.8 million markers of the earlier attempt came from the extraction, not from the router.
``extract_parasitics`` rewrites the encoding of every routed wire in the session that runs it.
On run 4's ``route.odb`` all 63,815 wires changed (``_000_`` went from 14 entries to 2), and the router then took the rewritten wires as its own.
The same database read straight into the router gave no marker on the first pass, with or without its fillers, while the ECO session as it was gave these counts before it was stopped:

.. code-block:: text

   Completing 30% with 692387 violations.
   Completing 60% with 1112840 violations.

So each session now extracts its input database in a child process and reads only the SPEF.
The extraction for the final figures comes after ``write_db``, so it cannot alter the written wires.
With that change the first pass of the func session ended at 265 markers, where a full reroute starts at about 15,700 (15,638 in run 3, 15,759 in run 4's shift session), and the route was clean after four passes:

.. code-block:: text

   eco: 233 nets touched, 0 routed wires removed
   [INFO DRT-0199]   Number of violations = 265.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 DRC markers after detailed routing

The shift session was run incrementally on this database as well.
Its first two passes fell from 1,781 to 256 markers, and the third stopped on a kept net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_adapter.observation/write_data\[0\]$_DFF_P_/D does not have access point
   eco_shift: u_adapter.observation/packed_word\[0\] rerouted, since u_adapter.observation/write_data\[0\]$_DFF_P_/D has no access point

The repeat starts the router from its pin access again, and it did not converge.
From the fifth pass on, each pass took no time and left the same 250 markers up to the 64th, mostly shorts on M2 between kept nets and the nets of new hold buffers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2031.
   [INFO DRT-0199]   Number of violations = 507.
   [INFO DRT-0199]   Number of violations = 492.
   [INFO DRT-0199]   Number of violations = 267.
   [INFO DRT-0199]   Number of violations = 250.
   violation type: Short
   	srcs: net:u_adapter.registers/_0106_ net:net3709

The marker report counts 181 shorts, 45 end-of-line keep-outs, 16 metal spacing, 5 end-of-line spacing, 2 cut spacing and 1 cut short.
Shift hold came out at +23.0, +19.0 and +10.8 ps at SS, TT and FF with 37.7 ps of clock-pin slew, but the session took 40.1 minutes against 30.0 for the full reroute.
A further trial removed the wires of every net that the marker report names (374 nets) and ran the detailed router again, three rounds in all.
Each round began near 1,390 markers and ended at the same 250, mostly the same thin M2 shorts between an old net and a new hold buffer's net:

.. code-block:: text

   eco_shift: round 1, 374 nets in markers routed again
   [INFO DRT-0199]   Number of violations = 1395.
   ...
   [INFO DRT-0199]   Number of violations = 250.
   eco_shift: round 2, 374 nets in markers routed again
   [INFO DRT-0199]   Number of violations = 1391.
   ...
   [INFO DRT-0199]   Number of violations = 250.

Rerouting the named nets does not clear these markers, so their cause lies outside those nets' wires, and it was not found in this session.
So the shift session keeps its full reroute. Its 1,758 hold buffers are spread over the whole block, which leaves the router little to gain by keeping the other wires.

The table compares the func session that reroutes every net with the incremental one, on the same routed database.
Run 4's func session log was overwritten by a later partial run, so the full-reroute figures are those of run 5, which rebuilt run 4's flow from a clean clone at 8 threads and reached the same routed database (its figures before the ECO equal run 4's to the tenth of a ps).
Run 5 ran at 8 threads and the incremental session at 6, both on a shared machine, so the times compare only roughly.

.. list-table::
   :header-rows: 1

   * - figure
     - full reroute (run 5)
     - incremental func session
   * - func setup at SS (ps)
     - +15.9
     - +18.8
   * - func hold at SS / FF (ps)
     - +19.1 / +3.8
     - +17.8 / +4.1
   * - worst member error, lane tables, SS / FF (ps)
     - +4.3 / +4.4
     - +5.6 / +4.1
   * - worst member error, LMS loop, SS / FF (ps)
     - +9.0 / -10.3
     - +10.5 / -10.0
   * - members more than 15 ps from plan
     - 0 of 128
     - 0 of 128
   * - markers after the first pass, final markers
     - 15,264, 0
     - 265, 0
   * - detailed routing (min)
     - 23.7
     - 12.4
   * - session (min)
     - 31.2
     - 23.3

For the shift session, run 4's full reroute gave shift hold +23.0, +19.0 and +10.9 ps at SS, TT and FF, 39.3 ps of clock-pin slew, no marker, 22.7 minutes of detailed routing and 30.0 minutes in all.
On the incremental func database the shift session estimated shift hold at -12.4 ps at FF before repair and +15.0 ps after it, with 3,407 nets touched by the split and 1,758 hold buffers.
Not run: sign-off on either database, and the committed shift session (full reroute) on the incremental func database.
