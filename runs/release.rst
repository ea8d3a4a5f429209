Releases
========

Release 1.0 is commit cae275b and release 1.1 is commit 253d76a, both on the layout first built in run 6.
Release 1.1 changes the hand-off views and the proofs, not the layout, and the netlist and DEF of runs 6 to 10 are identical byte for byte.
It adds a second timing model of each corner with the early clock-to-output arrivals, which the top reads with ``read_liberty -min`` so that hold at the top sees the block's outputs as early as they switch.
Read alone, the late model put the early arrival at ``enc_tready`` 202.3 ps later than the block's at SS in run 6's view check (run record Second full runs, section Early timing model).
Release 1.1 also states the units of the hand-off SDC and proves mutant 92 equivalent to the design (run record Bench and mutants).

Release 1.2 adds CTRL.DAC_FORMAT to release 1.1 as the ``dac_format`` ECO on its routed database.
Its layout was first built and signed off as ECO run C (run record ECO dac_format), and release 1.2 is run 10's ECO'd layout, identical to run C's, at commit fa58e83.

.. list-table:: Releases and the runs that signed them off
   :header-rows: 1

   * - release
     - commit
     - layout
     - sign-off
   * - 1.0
     - cae275b
     - run 6
     - run 6 (``--release`` on commit d791537), run 7 from a fresh clone
   * - 1.1
     - 253d76a
     - run 6, built again in runs 8 to 10
     - run 8 from a fresh clone (``--release`` on commit 6dab354), run 9 on commit 89ef544 with the model cross-check, run 10 on commit fa58e83
   * - 1.2
     - fa58e83
     - ECO run C, built again in run 10
     - ECO run C (``--release`` on commit 1e402ac), run 10 (``--release`` on commit fa58e83)
   * - 1.3, the 860 ps grade
     - 35c3024
     - grade run G3, built again in runs 12 and 13
     - grade run G3 (``--release`` on commit 6fb05d4), run 12 from a fresh clone of e96ac24, run 13 from a fresh clone of 35c3024 (``--release`` on commit 35c3024)
   * - 1.4, the first adapter fix
     - 52af455
     - adapter fix run F2
     - run F2 (860 ps and 947 ps, commit 52af455)
   * - 1.5, the adapter fix with the arming and CAPTURE_OBS mends
     - 834e21a
     - run 14, a fresh clone resumed across two sessions
     - run 14 (860 ps and 947 ps, ``make signoff`` at commit 834e21a)

Releases 1.1 to 1.4 are withdrawn, because their RTL carries two or four of the adapter faults of the run record ECO adapter_fix.
The layouts of 1.1 to 1.3 stay in the build as the steps under release 1.5, and their configurations and sign-off targets stay in the tree outside ``make signoff`` and CI.
Releases 1.1 to 1.3 were last signed off together in run 13, at commit 35c3024.
At later commits the bench of their configurations carries the checks of the fix, which their RTL fails.

Run 4 was signed off on a layout built in a second working tree at 6 threads, while the Makefile's default was 4.
Every stage now runs at 8 threads, and the grade's at 4, fixed in the Makefile.
The runs below, except run 11, were built by ``make signoff`` from fresh clones, each with ``build/`` linked to an empty cache folder.
Runs 5 to 12 ran on a machine shared with other work, so their stage times are upper bounds.

Run 5: run 4's flow from a clean clone
--------------------------------------

Run 5 is a fresh clone of commit 4094848, which pins the thread count and leaves run 4's flow scripts as they were.
Its databases repeat run 4's: every figure printed by the stages from the global route on equals run 4's to the tenth of a ps, for example after the final stage:

.. code-block:: text

   final: worst setup slack at SS 18.1 ps
   final: worst hold slack at SS 23.0 ps
   final: worst hold slack at FF 6.2 ps

The thread count therefore does not change this flow's layout, and run 4's figures hold for a rebuild.
Once its GDS was written, run 5 was stopped and its clone updated to commit 380be96, whose view, sign-off and own-check steps were then run on that layout with ``make -o`` for the layout stages, since the ECO scripts had changed meanwhile.
``signoff run`` gave SIGNOFF PASS with 31 checks passed, ``rebuilt``, ``faults`` and ``record`` among them, and every own check and the view check passed.
Its full-reroute ECO figures are compared with the incremental session in ``closure.rst``, section Incremental ECO routing.

Run 6: the release run
----------------------

Run 6 is a fresh clone of commit daecd7b, with the incremental func ECO session, built by ``make signoff`` in 2 h 13 min:

.. list-table:: Stage times of run 6 (minutes, 8 threads)
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan
     - 1.4
   * - placement and its shift-mode pass
     - 10.1
   * - clock tree, schedule and shift-mode pass
     - 14.1
   * - global route
     - 5.9
   * - detailed route
     - 22.0
   * - ECO, func session (incremental route)
     - 14.4
   * - ECO, shift session (full reroute)
     - 24.1
   * - final reports and stream
     - 1.8
   * - views
     - 15.6
   * - sign-off run
     - about 15.5
   * - own checks and worst paths by class
     - about 8

The views passed at SS, TT and FF, among them every interface arc of the timing models.
The sign-off run passed every check but ``rebuilt``, because the committed views were still run 4's, and every own check passed.
The views of run 6 were then committed (465a0df), and the clone was updated to that commit.
The update changes no input of any flow stage: the content stamps of every stage, recomputed by make, stayed as they were, so nothing was rebuilt.
On that layout ``signoff run --record`` gave ``SIGNOFF PASS holtite_dpd: 30 passed; not applicable: frozen, antenna, levels, record``, with 27 of 30 and 18 of 20 mutants caught, and its figures are in ``signoff.csv``.
``signoff run --release`` on commit d791537, which allows nothing open, passed every check (excerpt of its log):

.. code-block:: text

   N/A frozen the configuration freezes nothing
   PASS lock 2 of 2 items passed, 0 s
   PASS rebuilt 4 of 4 items passed, 0 s
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 27 s
   PASS size 2 of 2 items passed, 32 s
   PASS structure 6 of 6 items passed, 35 s
   PASS grid 7 of 7 items passed, 37 s
   PASS design 14 of 14 items passed, 72 s
   PASS equiv 6 of 6 items passed, 75 s
   PASS parasitics 3 of 3 items passed, 137 s
   PASS electrical 13 of 13 items passed, 138 s
   PASS slack 45 of 45 items passed, 139 s
   PASS corners 11 of 11 items passed, 139 s
   PASS crossings 18 of 18 items passed, 196 s
   PASS lvs 7 of 7 items passed, 229 s
   PASS coverage 3 of 3 items passed, 366 s
   PASS bench 19 of 19 items passed, 424 s
   PASS exceptions 3 of 3 items passed, 459 s
   PASS constrained 19 of 19 items passed, 459 s
   PASS clocks 19 of 19 items passed, 460 s
   PASS sdc 24 of 24 items passed, 460 s
   PASS power 6 of 6 items passed, 539 s
   PASS macros 19 of 19 items passed, 613 s
   PASS routing 5 of 5 items passed, 633 s
   PASS ir 2 of 2 items passed, 698 s
   PASS rtl 7 of 7 items passed, 701 s
   PASS gatesim 24 of 24 items passed, 740 s
   PASS drc 3 of 3 items passed, 769 s
   PASS mutants 2 of 2 items passed, 867 s
   N/A levels no macro is a hardened block with a gds and no netlist
   PASS goals 3 of 3 items passed, 0 s
   PASS faults 8 of 8 items passed, 252 s
   PASS record 17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels

``.ci/run`` on a clean clone of the same commit, with an empty home folder, passed in 18.6 minutes.

.. list-table:: Run 4 against run 6
   :header-rows: 1

   * - figure
     - run 4
     - run 6
   * - func setup at SS / TT / FF (ps)
     - +18.1 / +255.7 / +362.1
     - +19.2 / +258.0 / +364.9
   * - func hold at SS / FF (ps)
     - +23.0 / +5.1
     - +23.2 / +4.8
   * - shift setup at SS, hold at SS / FF (ps)
     - +1,578 / +23.0 / +10.9
     - +1,608 / +23.2 / +11.0
   * - core skew, insertion at SS (ps)
     - 43.9, 336.9
     - 43.9, 337.6
   * - worst schedule member error at SS / FF (ps)
     - 9.2 / 10.4
     - 9.9 / 9.6
   * - clock-pin slew at TT (ps)
     - 35.5
     - 35.7
   * - hold buffers, SLVT share
     - 5.05%, 2.00%
     - 5.07%, 2.00%
   * - cells placed, cell area (um2)
     - 64,987, 9,505
     - 65,004, 9,506
   * - IR drop VDD / VSS
     - 1.63% / 1.64%
     - 1.63% / 1.64%
   * - router and deck DRC markers
     - 0, 0
     - 0, 0

The func hold at FF is the least margin of the block, at an encoder input (``enc_tdata[56]`` to the FIFO entry), and the func setup at SS is set by the LMS product stage; ``paths.rst`` gives the worst path of each class.
Not run on run 6: a second seed of the DRC windows and of the mutant draw.

Runs 7 and 8: the release commits from fresh clones
---------------------------------------------------

Run 6 passed only once its own views had been committed, so neither release commit had yet been built and signed off from a fresh clone by ``make signoff`` alone.
Run 7 is a fresh clone of commit cae275b, release 1.0 with its records.
Run 8 is a fresh clone of commit 253d76a, release 1.1, which adds the early timing models, the units of the hand-off SDC, the fault that checks the early models and the proof of mutant 92, and changes no input of any layout stage.
Both passed every check with nothing committed or changed after the clone:

.. code-block:: text

   run 7:  SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels   (faults 8 of 8)
   run 8:  SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels   (faults 9 of 9)

Every own check passed in both: scan shift through the 16 chains, the four-state simulation, the clock check at SS and FF, the cell mix and the worst paths by class, and in run 8 the view check with the early models (``closure.rst``, section Early timing model).
The ``record`` check of both runs passed against ``signoff.csv`` as recorded from run 6, and every figure of run 8's report equals that file's to its last digit.
The final netlists and DEF files of runs 6, 7 and 8 are identical byte for byte. Their streamed GDS files differ only in the date fields of the library and structure records (135 records), and KLayout's layout comparison finds the same cells, instances and shapes in all three.
The six timing models that run 8 built equal the committed ones byte for byte.

.. list-table:: Stage times of runs 7 and 8 (minutes, 8 threads)
   :header-rows: 1

   * - stage
     - run 7
     - run 8
   * - synthesis, floorplan
     - 1.1
     - 0.9
   * - placement and its shift-mode pass
     - 7.1
     - 6.6
   * - clock tree, schedule and shift-mode pass
     - 10.8
     - 10.3
   * - global route
     - 4.8
     - 4.3
   * - detailed route
     - 17.0
     - 16.8
   * - ECO, func and shift sessions
     - 30.2
     - 28.5
   * - final reports and stream
     - 2.6
     - 2.5
   * - views
     - 14.2
     - 14.3
   * - sign-off run
     - 14.8
     - 14.3
   * - own checks and worst paths by class
     - 6.7
     - 6.2
   * - total
     - 109.4
     - 104.7

Run 8 overlapped run 7's views, sign-off and own checks for about 40 minutes and the CI run below for 20, so the machine ran more than 8 threads at times.
``.ci/run`` on a clean clone of commit 253d76a, with an empty home folder, passed in 13.6 minutes.
Run 8's clone was then updated to commit 6dab354, which records these runs, and make recomputed the content stamps of every stage without a change.
The commits after 253d76a up to e484d4d change only documents and run records, which no flow stage reads.
``signoff run --release`` on that clone, with its own output folder, gave (last lines of its log):

.. code-block:: text

   PASS  faults       9 of 9 items passed, 184 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels

The layout picture drawn from run 8's database equals run 6's byte for byte, so ``final.png`` stays as committed.

Run 9: the model cross-check in ``make signoff``
------------------------------------------------

Commit f3aea2e added ``make model-cross-check`` (``closure.rst``, section Early timing model) to the own checks, and run 9 is a fresh clone of commit 89ef544, built by ``make signoff`` in 1 h 52 min with nothing committed or changed after the clone:

.. code-block:: text

   SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels   (faults 9 of 9)
   model_cross_check SS: PASS
   model_cross_check TT: PASS
   model_cross_check FF: PASS

Every other own check, the view check and the worst paths by class passed as in run 8.
The final netlist and DEF equal run 8's byte for byte, and the abstract and the six timing models that run 9 built equal the committed ones byte for byte.
Its stage times, in minutes, were 0.9 for synthesis and floorplan, 6.9 for placement, 10.3 for the clock tree, 4.6 for global and 16.9 for detailed routing, 30.8 for the ECO sessions, 2.6 for the final stage, 14.6 for the views, 14.7 for the sign-off run and 10.0 for the own checks and worst paths, 112.2 in all, with the machine running nothing else of this project.

Run 10: release 1.1 and the dac_format ECO from a fresh clone
-------------------------------------------------------------

Run 10 is a fresh clone of commit fa58e83, in which ``make signoff`` builds release 1.1 and signs it off, and beside that builds the ``dac_format`` ECO on release 1.1's final database and signs it off (``eco-dac-format.rst``), with ``build/`` linked to an empty cache folder and nothing committed or changed after the clone.
Release 1.1's netlist and DEF equal run 8's byte for byte, and the ECO's netlist and DEF equal those of ECO run C, built in the working build, byte for byte.
The abstracts and the twelve timing models that run 10 built equal the committed ones of both layouts byte for byte.

.. code-block:: text

   SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels   (faults 9 of 9, record 17 of 17)

Release 1.1's own checks, its view check and the model cross-check passed as in run 9.
The ECO's configuration gave SIGNOFF PASS too, with its frozen figures as in run C (25 cells added, 0 moved, 63 nets rerouted):

.. code-block:: text

   SIGNOFF PASS holtite_dpd_dac_format: 32 passed; not applicable: antenna, levels   (faults 7 of 7, record 17 of 17)

The flow to release 1.1's GDS took 87 minutes (synthesis 04:40, final database 06:06), more than run 9's 73, because a CI run shared the machine during the ECO sessions.
Release 1.1's views, sign-off run and own checks then ran beside the ECO's copy, synthesis, sessions (28 minutes to its GDS), views and sign-off.
The ECO's own checks then passed on its layout: the scan shift through all 16 chains, the four-state simulation, the clock check with the skew schedule at SS and FF, the cell mix and the model cross-check at SS, TT and FF.
``make signoff`` ended without a failure after 2 h 48 min (``real 168m20.589s``).

On that clone, ``signoff run signoff/holtite_dpd_dac_format.toml -j 8 --release``, which allows nothing open, gave SIGNOFF PASS with 32 checks in 31 minutes:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 865 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd_dac_format: 32 passed; not applicable: antenna, levels

Release 1.2 is run 10's ECO'd layout at commit fa58e83.
The commits after fa58e83 up to 4fa2465, which records the release, change only documents, the picture script, the CI and formal rules of ``eco/dac_format/eco.mk`` and the formal patch, none of which a stage of either layout reads.

Commit c3d716e then made the core period a variable of the SDC (``CORE_PERIOD_PS``, 947 ps unless it is set) for the speed grade, and made the ECO's routing step put a non-default-rule wire back where its centre lines, vias and patches are unchanged rather than where its entry count is.
Both change inputs of layout stages, so their content stamps change.

Run 11: both releases rebuilt with the period variable
------------------------------------------------------

Run 11 is ``make final eco-final`` at commit c3d716e in the working build, a copy of run 10's, in which make rebuilt release 1.1 from placement and the ECO from its first session, because their stamps had changed.
It shows that neither change alters either release:

.. list-table::
   :header-rows: 1

   * - file
     - against run 10
   * - release 1.1 ``final.v``, ``final.def``, ``final.odb``
     - identical byte for byte
   * - ECO ``final.v``, ``final.def``, ``final.odb``
     - identical byte for byte
   * - ECO ``final.gds``
     - same size; 828 bytes differ, all in the date fields of the library and structure records

The stages printed release 1.1's figures, for example ``final: worst setup slack at SS 19.2 ps`` and ``worst hold slack at FF 5.7 ps``, and the ECO's routing step put back the same wires as in run 10, now by their shapes:

.. code-block:: text

   eco: 54 wires of non-default-rule nets put back as they were, 0 left as routed:
   eco: 31 cells added, 31 fillers removed, 48 nets touched

The shape comparison itself was seen to tell wires apart: of the 54 trunk nets, 48 differ between release 1.1's ``route.odb`` and its ``final.odb``, where the release's ECO stage had changed the trunks, and none between the ECO's input and output.
Run 11 took 1 h 55 min (08:42 to 10:37) at 8 threads, beside the grade's trials at 4.

Run 12: all three configurations from a fresh clone
---------------------------------------------------

Run 12 is a fresh clone of commit e96ac24, in which ``make signoff`` builds release 1.1 and signs it off, builds the ``dac_format`` ECO beside it, and once the ECO's final database is written builds the 860 ps grade on it (``fast-grade.rst``), each with its views, sign-off run and own checks, with ``build/`` linked to an empty cache folder.
It started at 11:13, beside the grade's sign-off runs in the working build and a CI run.

.. list-table::
   :header-rows: 1

   * - file
     - against
     - result
   * - release 1.1 ``final.v``, ``final.def``
     - run 10
     - identical byte for byte
   * - ECO ``final.v``, ``final.def``
     - run 10
     - identical byte for byte
   * - grade ``final.v``, ``final.def``, swap list
     - grade run G3
     - identical byte for byte

The flow to release 1.1's GDS took 96 minutes (11:13 to 12:49), the ECO's GDS followed at 13:21 and the grade's at 13:30.
Release 1.1's sign-off gave ``SIGNOFF PASS holtite_dpd: 30 passed; not applicable: lock, frozen, antenna, levels`` with ``faults 10 of 10``, the new model cross-check fault among them, and ``record 17 of 17``.
The ECO's sign-off gave ``SIGNOFF PASS holtite_dpd_dac_format: 31 passed; not applicable: lock, antenna, levels`` with ``frozen 7 of 7``, ``faults 7 of 7`` and ``record 17 of 17``.
The lock check of both had nothing to compare, because the clone stood in a cache folder with no lock folder beside it; ``signoff lock``, run in the clone once one was linked there, passed on all 11 locked files.

Every own check of both passed on the clone: the scan shift, the four-state simulation, the clock check at SS and FF, the cell mix and the model cross-check at SS, TT and FF, and for release 1.1 the view check and the worst paths by class.
``make signoff`` ended after 3 h 7 min (``real 186m44.207s``) with exit status 2, from the grade's branch alone.

The grade's sign-off did not start.
Its stitch list was copied from the ECO's by a rule whose prerequisite, ``build/eco/dac_format/flow/scan_chains.txt``, is written by the ECO's first session and named by no rule, so make stopped the grade's branch at once:

.. code-block:: text

   make[1]: *** No rule to make target 'build/eco/dac_format/flow/scan_chains.txt', needed by 'build/eco/fast_grade/flow/scan_chains.txt'.
   make[1]: Target 'grade-signoff' not remade because of errors.

The working build had not shown it, because there the ECO's list already existed.
Commit 128a9c6 makes the list follow the ECO's final database.
It changes no stamped input, so the clone was updated to it and ``make grade-signoff`` was run there, with every layout as built.
That run rebuilt no layout, built the grade's views at 4 threads and gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  faults       8 of 8 items passed, 1050 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd_fast_grade: 32 passed; not applicable: antenna, levels

Every own check then passed on the grade's layout: the scan shift, the four-state simulation, the clock check at SS and FF, the cell mix (hold buffers 5.06%, SLVT 1,378 of 65,029 cells), the floorplan check, the view check, the model cross-check at SS, TT and FF and the worst paths by class, and ``make grade-signoff`` ended with status 0 after 84 minutes.
So every configuration passed sign-off and every own check on run 12's layouts, but not in one ``make signoff``: the grade needed the rule fix and a second make call on the clone.
A fresh clone of a commit with the fix, built by ``make signoff`` alone, is run 13.
A CI run (``.ci/run`` on a clean clone of f501c69, with an empty ``HOME``) passed beside run 12 in 21 min 51 s.


Run 13: all three configurations from one make signoff
------------------------------------------------------

Run 13 is a fresh clone of commit 35c3024, with ``build/`` linked to an empty cache folder and the lock folder beside the clone, built by a single ``make signoff`` with nothing committed or changed after the clone.
Nothing else ran on the machine.
It started at 15:43 and wrote release 1.1's GDS at 17:06, the ECO's at 17:33 and the grade's at 17:40.

.. list-table::
   :header-rows: 1

   * - file
     - against
     - result
   * - release 1.1 ``final.v``, ``final.def``
     - run 10
     - identical byte for byte
   * - ECO ``final.v``, ``final.def``
     - run 10
     - identical byte for byte
   * - grade ``final.v``, ``final.def``, swap list
     - grade run G3
     - identical byte for byte
   * - sign-off figures of each configuration
     - run 10 (releases 1.1 and 1.2), run G3 (grade)
     - 100, 105 and 105 figures, equal except the bench's run time

The three sign-off runs gave:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 768 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS holtite_dpd: 31 passed; not applicable: frozen, antenna, levels

   PASS  frozen       7 of 7 items passed, 179 s
   PASS  faults       7 of 7 items passed, 750 s
   SIGNOFF PASS holtite_dpd_dac_format: 32 passed; not applicable: antenna, levels

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 805 s
   SIGNOFF PASS holtite_dpd_fast_grade: 32 passed; not applicable: antenna, levels

The lock check ran and passed in all three, so release 1.1 counts 31 checks and release 1.2 counts 32, one more than in run 12.
Every own check passed on every layout: the scan shift, the four-state simulation, the clock check at SS and FF, the cell mix, the view check and the model cross-check at SS, TT and FF on each, the worst paths by class on release 1.1 and the grade, and the floorplan check on the grade.
The cell mix read hold buffers at 5.07%, 5.06% and 5.06% of standard-cell area and SLVT at 1,298 of 65,004, 1,298 of 65,029 and 1,378 of 65,029 cells.
``make signoff`` ended with status 0 at 18:51, after 3 h 7 min.

On the same clone, ``signoff run signoff/holtite_dpd_fast_grade.toml --release -j 8`` then gave SIGNOFF PASS with 32 checks in 25 minutes (lock 3 of 3, frozen 6 of 6, goals 7 of 7, faults 8 of 8, record 17 of 17), so release 1.3 is run 13's layout at commit 35c3024.
Run 13 is the first in which one ``make signoff`` from a fresh clone signed off all three configurations and passed every own check.

The branches oversubscribed the 15 cores for about an hour.
Release 1.1's views, sign-off (``-j 8``) and own checks ran from 17:06 to 18:02 at 8 threads, the ECO's stages, views, sign-off and own checks from 17:06 to 18:25 at 8, and the grade's from 17:33 to 18:51 at 4, so 16 threads were asked for from 17:06 and 20 from 17:33 to 18:02.
The layouts and sign-off figures do not depend on it, since each stage's thread count is pinned and every figure equalled runs 10 and G3, but the run time does.
Running release 1.1's views, sign-off and own checks at 3 threads while the other two branches run would keep the sum at 15.
That change has not been made, because it changes the Makefile that run 13 built, and a new ``make signoff`` from a fresh clone would then have to show it again.
A CI run (``.ci/run`` on a clean clone of d2454db, with an empty ``HOME``) passed after run 13 in 18 min 24 s.


The model cross-check fault of release 1.1
------------------------------------------

Release 1.1's configuration, as runs 9 and 10 signed it off, planted no fault for the model cross-check.
The check had been seen to fail on two damaged copies of run 8's SS models (run record Second full runs, section Early timing model), and the ECO's configuration plants one on the ECO's models.
Release 1.1's configuration now plants the same damage on release 1.1's views, the ``enc_clk`` to ``enc_tready`` delays cut by 10% in the SS late model, and runs ``make model-cross-check`` on the damaged copy with the views marked as built.

``signoff run signoff/holtite_dpd.toml --only faults -j 2`` on a copy of run 10's build caught it, with the nine other faults, in 18 minutes.
The check cannot be given a single fault, since ``--only`` takes only checks and groups.
The clean copy passed at SS, TT and FF, and the damaged one failed at SS:

.. code-block:: text

   fault: enc_clk to enc_tready delays cut by 10% in build/flow/views/holtite_dpd_SS.lib
   FAIL SS late: 115 ports, 0 missing in the model, model slack minus block slack 0.2 to 60.3 ps, least room at enc_tready: model 3490.8 ps, block 3430.5, 11.4 allowed
   model_cross_check SS: FAIL, 1 missed

   PASS  faults       10 of 10 items passed, 1068 s

The slacks at ``enc_tready`` equal those of the earlier trial on run 8's views.
The run noted that its copies of the project lacked 38 built files of over 1 MB, because the project is over 3 GB, and each fault names the files that it reads.
Runs 12 and 13 included it in whole sign-off runs of release 1.1 (``faults 10 of 10``), and no run with ``--release`` of release 1.1 has yet included it.
