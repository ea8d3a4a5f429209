Clean runs at 8 threads and the release run
===========================================

Run 4 was signed off on a layout built in a second working tree at 6 threads, while the Makefile's default was 4.
Every stage now runs at 8 threads, fixed in the Makefile, and the two runs below were built by ``make signoff`` from fresh clones, each with ``build/`` linked to an empty cache folder.
Both ran on a machine shared with other work, so their stage times are upper bounds.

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
RELEASE_VERDICT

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
