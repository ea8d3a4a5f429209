Speed grade at 860 ps
=====================

The speed grade runs core and obs at 860 ps (1.163 GHz, a DAC rate of 4.651 GS/s) with release 1.2's function, outline, ports, pins and pin order, so that it takes release 1.2's place on the chip.
Every other target of the statement of work is unchanged, and the grade's limits are the specification's at that period.
The constraints take the core period from ``CORE_PERIOD_PS`` (947 when unset), and the grade's make rules and sign-off configuration set it to 860.

Baseline
--------

Release 1.2's routed layout was timed against the grade's constraints on sign-off's own extraction of it: the database and SPEF that ``signoff run signoff/holtite_dpd_dac_format.toml`` exported in run 10, which is identical to release 1.2.
``scripts/path_classes.tcl`` timed setup at SS and hold at FF in each mode, one session a mode and corner, with ``CORE_PERIOD_PS=860``.
Hold does not depend on the period, so hold at SS stays at release 1.2's +23.2 ps (sign-off, run 10).

.. list-table:: Release 1.2 at 860 ps, failing classes (setup at SS, functional mode)
   :header-rows: 1

   * - class
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - levels on the worst path
     - worst path
   * - LMS correlation adder
     - -67.8
     - -593.5
     - 15
     - 21
     - ``imaginary_previous_adder.b[2]`` to ``product_sum_8[3][27]``
   * - LMS error adder
     - -43.9
     - -56.7
     - 3
     - 21
     - ``error_adder_q.a[3]`` to ``error_sum_5[1][16]``
   * - reset release to the lane clock gates
     - -33.1
     - -55.6
     - 2
     - 2 (9 cells)
     - ``u_core_reset_sync.release_chain[1]`` to lane 0's ``clock_gate.u_icg/ENA``
   * - LMS update loop
     - -20.9
     - -244.1
     - 24
     - 16 (18 cells)
     - ``master_1.macro/rdata_out[0]`` to ``master_write_data_1[2]``
   * - whole block
     - -67.8
     - -949.9
     - 44
     -
     -

Every other class passes at 860 ps.
The closest are the lane multipliers (+86.3 ps), the observation inputs (+112.5 ps), the observation read (+203.4 ps) and the LMS master write (+271.2 ps). The DAC ports keep +307.3 ps against the 520 ps that their 340 ps output delay leaves.
Hold at FF is release 1.2's in both modes (+4.8 ps functional, +11.0 ps shift), and shift setup at SS is +1,607.9 ps.

All 44 failing endpoints lie in the LMS datapath and on the core reset's release to two lane clock gates.
None is a macro input or output, a port or a crossing, and none needs a clock offset.
The worst path is a 28-bit carry chain of 21 levels, of which 11 are MAJx2 stages of about 37 ps at SS, and the release is almost entirely LVT (SLVT is 2.00% of cells, against the 32% allowed).
So the baseline decides for a timing ECO on release 1.2's routed database (approach a), by threshold-voltage swaps from LVT to SLVT on the failing paths.
ASAP7's L and SL cells have the same footprint and, as their LEFs show, the same pin shapes (only the threshold implant layers differ), so a swap moves no cell and changes no wire.

Plan
----

.. list-table:: Fix and budget of each failing class
   :header-rows: 1

   * - class
     - fix
     - budget spent
   * - LMS update loop
     - SLVT on the carry chain of the add and on the forward select
     - At 860 ps the loop has 860 - 28 (uncertainty) - 24.3 (setup) - 239.8 (macro access, 218 ps derated by 10%) + 11.3 (capture clock later than the macro's) + 13.4 (reconvergence) = 592.6 ps for its logic, against the 613.6 ps it takes now. The 10 ps swap margin asks for 31.0 ps from 16 stages.
   * - LMS correlation adder
     - SLVT on the 28-bit carry chains of the four product sums
     - 77.8 ps from 21 stages, with the margin
   * - LMS error adder
     - SLVT on the carry chains of the two error sums
     - 53.9 ps from 21 stages, with the margin
   * - reset release to the lane clock gates
     - SLVT on the reset fan-out (an OAI21, two LVT buffers and an RVT INVx8), whose lane enable OR is already SLVT
     - 43.1 ps from 9 cells. The enable path has +216.8 ps of hold at FF, so the swaps leave it far from a hold miss.

Registers, macros and every cell of the clock network are excluded from the swaps, so clock-to-output times, macro timing, skew and insertion delay stay as released.
Hold is timed through each swapped cell at FF, and each mode then repairs hold in a session of its own, with only the nets of failing endpoints free, by buffers that take filler sites.
The repair path was run once with a hold margin of 10 ps, which makes it insert buffers, to show that it works (run G2).

.. list-table:: Budgets of the targets that the swaps and the faster clock touch
   :header-rows: 1

   * - target
     - release 1.2
     - grade, planned
   * - hold buffers (< 10% of cell area)
     - 5.06%
     - unchanged, unless hold repair adds buffers: each BUFx2 (0.073 um2) adds 0.0008 points
   * - SLVT (<= 32% of cells)
     - 2.00%
     - about 2.2%, with up to 160 swaps
   * - core skew (<= 80 ps), insertion (<= 350 ps), schedule offsets (15 ps)
     - 43.9 ps, 337.6 ps, 9.9 ps at SS
     - unchanged, since no clock cell changes
   * - static IR drop (<= 3% per rail)
     - 1.63% VDD, 1.64% VSS
     - about 1.8%: dynamic power scales by 947/860 and the macro power of the limits likewise, and the swapped cells add little leakage
   * - port budgets and port-register skew
     - 22.5 ps of core port-register skew at SS
     - unchanged, against 43.0 ps (5% of 860)
   * - power and IR on the workload
     - measured at 947 ps
     - measured at 860 ps: every bench run of the grade, the workload included, takes ``+period_ns=0.860``, since sign-off runs the workload at the SDC's period

Goals of the grade's ECO, committed (eec8bf6) while run G0 was in its first session, before any result of an ECO run had been read:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - ``cells_moved``
     - at most 0
     - swaps keep the footprint, and hold buffers take filler sites
   * - ``cells_resized``
     - at most 160
     - a setup-repair probe on sign-off's extraction swapped 77 cells at a margin of 5 ps. The flow's margin is 10 ps, and the cells of the reset release are shared by many endpoints
   * - ``cells_added``
     - at most 16
     - hold buffers on the reset release and the carry chains' short paths, if the swaps make them fail
   * - ``nets_rerouted``
     - at most 40
     - two nets a hold buffer and the neighbours that the router moves around them; swaps reroute nothing

Runs
----

Every grade run starts from release 1.2's ``final.odb`` as run 10 built it, at 4 threads, with ``CORE_PERIOD_PS=860``.

Run G0: the swaps drop their nets' wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first start of run G0 was stopped after two minutes: its script escaped the brackets of instance names, which the database already stores escaped, so it found none of the registers that it had to hold.
The first script ran ``repair_timing -setup -sequence vt_swap`` in the functional session itself, after ``global_route -start_incremental``, which the resizer needs (without it, the first swap stopped the session with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``).
It swapped 80 cells and reported +10.6 ps of setup at SS, but sign-off's extraction of its layout found bare nets:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 202 s
           fail SS: 261 of 65683 loaded nets have no or partial parasitics (unrouted or open?): _000_, _165_, _166_, core_rst, net3789 and 256 more

Every bare net touches a swapped cell (``_000_`` had 14 wire entries in release 1.2 and none after the session).
The incremental router marks each net of a resized cell and drops its detailed wires, to be routed again at ``global_route -end_incremental``.
The script now chooses the swaps in a session of its own (``eco/fast_grade/swaps.tcl``), which writes only the list, and the functional session applies the list with ``swapMaster`` before the router starts.
Applied so, the 80 swaps left every wire in place (no net with two or more pins lacks a wire, and ``_000_`` keeps its 14 entries).

Run G1: swaps alone close the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the swaps chosen apart (commit 91a0227's scripts), ``swaps.tcl`` chose 80 swaps at the 10 ps margin: 79 LVT cells and one RVT ``INVx8`` to their SL twins.
No endpoint fell under the hold margin of 0 ps in either mode, so no cell was added and no net was routed again.
The through-swap hold at FF is at least +29.2 ps.

.. code-block:: text

   grade_swaps: func setup at SS before -67.8 ps
   grade_swaps: func setup at SS after 10.6 ps
   grade_func: 80 cells swapped to SLVT, worst FF hold through them 29.2 ps
   grade_func: no cell added, the routing of .../eco/dac_format/flow/final.odb stands
   grade_shift: shift hold at FF after 11.0 ps

A trial configuration with the grade's limits and ``CORE_PERIOD_PS=860`` ran sign-off's timing and layout groups on this layout.
Every timing check passed, and so did placement, grid, routing (0 router markers) and macros.
Power failed because the workload still ran at 947 ps (the review's case F2), and IR drop with it.

.. list-table:: Run G1 against release 1.2 at 860 ps (sign-off extraction)
   :header-rows: 1

   * - class or figure
     - release 1.2 at 860 ps
     - run G1
   * - LMS correlation adder, setup at SS
     - -67.8 ps (15 failing)
     - met
   * - LMS error adder, setup at SS
     - -43.9 ps (3 failing)
     - met
   * - reset release to the lane clock gates, setup at SS
     - -33.1 ps (2 failing)
     - met
   * - LMS update loop, setup at SS
     - -20.9 ps (24 failing)
     - met
   * - func setup at SS, TT, FF
     - -67.8, +171.0, +277.9 ps
     - +10.6, +188.7, +284.1 ps
   * - func hold at SS, TT, FF
     - +23.2, +16.3, +4.8 ps
     - +23.2, +16.3, +4.8 ps
   * - shift setup at SS, hold at FF
     - +1,607.9, +11.0 ps
     - +1,607.9, +11.0 ps
   * - clock-pin slew at TT, skew figure, core insertion at SS
     - 35.7 ps, 177.4 ps, 310.3 ps (sign-off's figures)
     - unchanged

Run G2: the hold repair, forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G1 needed no hold repair, so the repair path was run once on its swaps with a hold margin of 10 ps, which puts 16 functional endpoints under the margin at FF.
The resizer added 13 BUFx2 cells, each placed in the nearest run of filler sites, and FF hold rose from +5.7 to +10.1 ps with setup at SS unchanged at +10.6 ps.
The 22 changed nets were routed incrementally, the router reached 0 markers after three passes (24, 1, 0), and the copied wires of all 54 clock-trunk nets passed the shape comparison and were put back.

.. code-block:: text

   grade_func: 16 endpoints under the hold margin of 10 ps at FF
   grade_func: 13 hold buffers added
   grade_func: func hold at FF after 10.1 ps
   [INFO DRT-0199]   Number of violations = 0.
   eco: 54 wires of non-default-rule nets put back as they were, 0 left as routed:
   eco: 23 cells added, 21 fillers removed, 22 nets touched
   grade_func: wrote .../grade_func.odb after 21.4 minutes

The 23 added cells are the 13 buffers and 10 fillers in the gaps that they left.
This layout is a test of the script and is not used further.

Run G3: the grade in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run G3 is ``make grade-final grade-views`` in the working build, on run 11's release 1.2 (identical to run 10's), with the scripts of commit 91a0227 and the make rules of the grade's configuration.
It chose and applied the same 80 swaps as run G1, and its netlist, DEF and database equal run G1's byte for byte.
The grade's own timing at 860 ps, on the flow's extraction:

.. code-block:: text

   grade_swaps: func setup at SS before -67.8 ps
   grade_swaps: func setup at SS after 10.6 ps
   grade_func: 0 endpoints under the hold margin of 0 ps at FF
   grade_shift: 0 endpoints under the hold margin of 0 ps at FF
   final: worst setup slack at SS 10.6 ps
   final: worst hold slack at FF 5.7 ps

The ECO stage took 6.4 minutes at 4 threads (10:41 to 10:47), the final stage and stream 2, and the views 21.
The views pass their own check, and the timing models equal release 1.2's within 0.0018 ps, since no swapped cell lies on an interface path (integration notes, section Release 1.3).

``signoff run signoff/holtite_dpd_fast_grade.toml --record`` then wrote the grade's figures to ``signoff.csv`` and passed every check but ``faults``, whose scan-shift and floorplan faults failed on the clean copy, because the working build had no stitch list in the grade's folder (``make grade-signoff`` copies release 1.2's, and only ``grade-final grade-views`` had been run).
With the list in place, the sign-off run gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 249 s
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed, 894 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 879 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd_fast_grade: 32 passed; not applicable: antenna, levels

.. list-table:: Release 1.2 and the grade at 860 ps, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.2 at 860 ps (baseline)
     - grade, run G3
     - goal or limit
   * - func setup at SS, TT, FF
     - -67.8, +171.0, +277.9 ps
     - +10.6, +188.7, +284.1 ps
     - >= 0
   * - func hold at SS, TT, FF
     - +23.2, +16.3, +4.8 ps
     - +23.2, +16.3, +4.8 ps
     - >= 0
   * - shift setup at SS, hold at FF
     - +1,607.9, +11.0 ps
     - +1,607.9, +11.0 ps
     - >= 0
   * - failing endpoints (func setup at SS)
     - 44, TNS -949.9 ps
     - 0
     -
   * - cells moved, added, resized; nets rerouted
     -
     - 0, 0, 80; 0
     - at most 0, 16, 160; 40
   * - power on the workload at 860 ps
     - 76.2 mW at 947 ps (release 1.2)
     - 83.3 mW, 74.5 mW of it in the macros
     -
   * - static IR drop, VDD and VSS
     - 1.63%, 1.64% at 947 ps (release 1.2)
     - 1.79%, 1.80%
     - <= 3%
   * - bench: first chip to first DAC sample, samples per 1,000 cycles
     - 12 cycles, 4,000 at 947 ps
     - 12 cycles, 4,000 at 860 ps
     - <= 16, >= 4,000
   * - coverage (lines, branches); mutants caught (all, control)
     - 99.1%, 97.7%; 27 of 30, 18 of 20
     - 99.1%, 97.7%; 27 of 30, 18 of 20 (the same survivors)
     - 90%, 90%; 85%, 70%

Power and IR drop are estimates, because the macros have typical views only and their power is the limits' figure scaled by 947/860.

``make grade-own-checks`` then passed every own check on run G3's layout in 15 minutes at 4 threads: the scan shift through all 16 chains, the four-state simulation, the clock check at SS and FF, the cell mix, the floorplan check, the view check, the model cross-check at SS, TT and FF and the worst paths by class in both modes.

.. code-block:: text

   PASS core skew SS 43.9 ps (limit 80.0, scheduled offsets excluded)
   PASS core insertion SS 337.6 ps (limit 350.0)
   PASS offset lms_loop SS 34.9 ps (worst member, plan 25, error +9.9, tolerance 15)
   PASS offset lms_loop FF 15.4 ps (worst member, plan 25, error -9.6, tolerance 15)
   PASS hold buffers 5.06% of standard-cell area (under 10%)
   PASS SLVT 1378 of 65029 cells, 2.12% (at most 32%)

.. list-table:: Failing classes of the baseline in run G3 (setup at SS, functional mode, flow extraction)
   :header-rows: 1

   * - class
     - release 1.2 at 860 ps
     - run G3
   * - LMS correlation adder
     - -67.8 ps, 15 endpoints, TNS -593.5 ps
     - +12.6 ps
   * - LMS error adder
     - -43.9 ps, 3 endpoints, TNS -56.7 ps
     - +12.0 ps
   * - reset release to the lane clock gates
     - -33.1 ps, 2 endpoints, TNS -55.6 ps
     - +29.0 ps
   * - LMS update loop
     - -20.9 ps, 24 endpoints, TNS -244.1 ps
     - +10.6 ps
   * - every other class
     - unchanged
     - unchanged (lane multipliers +86.3 ps, observation inputs +112.5 ps)

Release 1.3
-----------

On run G3's layout and commit 6fb05d4, ``signoff run signoff/holtite_dpd_fast_grade.toml --release``, which allows nothing open and compares the figures with ``signoff.csv``, gave SIGNOFF PASS with 32 checks in 36 minutes at ``-j 6``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 908 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd_fast_grade: 32 passed; not applicable: antenna, levels

Run 12, a fresh clone of commit e96ac24 (the grade's views committed, its figures not yet recorded), builds all three configurations with ``make signoff`` (run record Releases).
Its release 1.1 and release 1.2 netlists and DEFs equal run 10's byte for byte, and its grade netlist, DEF and swap list equal run G3's.
Its grade branch stopped on a missing make rule for release 1.2's stitch list, fixed in commit 128a9c6, after which ``make grade-signoff`` on the same clone gave SIGNOFF PASS with 32 checks and passed every own check.

Run 13, a fresh clone of commit 35c3024 beside the lock folder, built all three configurations with one ``make signoff`` (run record Releases).
The grade's netlist, DEF and swap list again equal run G3's byte for byte, its 105 sign-off figures equal run G3's except the bench's run time, and every own check passed on its layout.
On that clone, ``signoff run signoff/holtite_dpd_fast_grade.toml --release -j 8`` gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 157 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 725 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd_fast_grade: 32 passed; not applicable: antenna, levels

It took 25 minutes (18:52 to 19:17), with nothing else running, so release 1.3 is run 13's layout at commit 35c3024.
