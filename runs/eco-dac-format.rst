ECO dac_format
==============

The ``dac_format`` ECO adds CTRL[5] DAC_FORMAT, an offset-binary DAC format, to the routed layout of release 1.1.
The frozen RTL, constraints and flow scripts are unchanged, so ``make`` still rebuilds release 1.1's ``final.odb``.
The change is a set of patches in ``eco/dac_format/`` (RTL, model, bench and vectors), which ``make eco-copy`` applies to a copy under ``build/eco/dac_format/src/``, and three OpenROAD sessions that edit release 1.1's routed database by query.
The patched RTL is synthesized with the release's own synthesis script, and that netlist is what equivalence compares the ECO'd netlist with.
The plan was reviewed before its RTL was written (``doc/design_review.rst``, section ECO dac_format).

All figures below come from ECO run C, on commit 9d7cd71, built on run 8's release database (identical to release 1.1's) in ``build/``, at 8 threads.

The edit
--------

The release netlist holds each CTRL bit as a scan flop with ``D = OA211(Q, write enable, NAND2(data, write enable), not reset)``.
``eco_func.tcl`` finds the pieces from register names (``cfg_pilots``, ``request_data[5]``, ``bus_rdata[5]``, each lane's ``dac_i[9]``, ``dac_q[9]``, ``valid[10]`` and clock gate) and the cells that drive them, checks their form, and builds the new logic beside them.
Every new cell is named ``eco_fmt_*``.

.. list-table:: Cells of the edit
   :header-rows: 1

   * - place
     - cells
     - function
   * - register port (about 49, 41 um)
     - SDFHx1, INVx1, NAND2x1, OA211x2
     - the DAC_FORMAT register in the release's form of a CTRL bit, on the write enable and reset term of the other CTRL bits
   * - read path (about 45, 6 um)
     - AND4x1, OR2x2
     - the CTRL address decode and DAC_FORMAT, ORed into the value input of ``bus_rdata[5]``'s AND-OR
   * - each lane, beside its DAC registers
     - 2 XNOR2x1
     - bit 9 of ``dac_i`` and ``dac_q`` through an XNOR with the inverted format
   * - each lane
     - XOR2x1, OR2x2
     - ``dac_i[9]`` against the format, ORed into the ``valid[10]`` input of the clock gate's enable OR (review case E1)

That is 22 cells, and the edit changes the pins of 48 nets.

.. figure:: eco-dac-format.png

   Run C's layout (``make eco-picture``), cells coloured by unit as in the README, with the ECO's cells in black and drawn 2 um larger than they are.
   The cluster at about (49, 41) um is the register, the one at the south edge near x = 45 um the read path, and the marks along the notch's faces and inside the lane regions are the lanes' cells and the repair buffers of the format net.

Each cell takes the nearest run of abutting filler and decap cells at least as wide as itself, an exact fit preferred, and only those fillers are removed (31 in the edit session); what a cell leaves of a run is filled again with fillers named ``eco_fmt_fill_*``.
No start cell moves.

The register is clocked from ``clknet_leaf_19_core_clock_regs``, the leaf net of the other CTRL bits, and takes their scan enable.
It is stitched into scan chain 4 after ``u_adapter.registers/auto_copy``, the nearest core flop, so chain 4 grows from 621 to 622 flops and its inversion count changes from 1 to 0.
The ECO writes ``scan_chains.txt`` beside its database, and ``make scan-shift`` on the ECO'd layout traces and flushes all 16 chains against it.

Repair and routing
------------------

The new nets carry no parasitics until they are routed, so repair waits for them.
The edit session routes incrementally (``global_route -start_incremental`` before the edit, only the 48 changed nets lose their wires, detailed routing with the DRT-1231 restart of the release's ECO stage).
Then ``eco_repair.tcl`` runs once a mode on the extracted wires, with its own constraints.
Every start cell and every start net that the edit did not change is held by ``set_dont_touch``, so repair can touch only the new paths, and it routes again only where it changed something.

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: eco_fmt_format resized from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L
   eco_shift: no repair needed, the routing of build/eco/dac_format/flow/eco_func_repair.odb stands

In func mode the inverted format net, which reaches all four lanes, got three buffers (``eco_fmt_func_repair_0`` to ``_2``) and a stronger register.
On the routed edit, before them, setup at SS was -55.9 ps; after them it was +19.2 ps, the release's own worst path, so the miss lay on paths that only this repair changed, those through the format net.

.. code-block:: text

   eco_func: func setup at SS before -55.9 ps
   eco_func: func setup at SS after repair 19.2 ps
Shift mode needed nothing: hold of the new scan connections is met at both corners.

.. list-table:: Stage times of run C (minutes, 8 threads)
   :header-rows: 1

   * - stage
     - time
   * - edit and incremental route (``eco_func.tcl``)
     - 10.7
   * - func repair and incremental route
     - 11.1
   * - shift repair (nothing to route)
     - 1.7
   * - final database, extraction and stream
     - 1.6

The router's clock trunks
-------------------------

ECO run B, on commit e727a6f, passed sign-off's logic, timing and layout groups, but its frozen check counted 109 rerouted nets against the goal of 80.
Its DEF showed why: besides the changed nets, all 54 nets with the trunks' non-default rule had been written back by the detailed router without their taper marks and with more wire entries, although no shape moved.

.. code-block:: text

   -      NEW M2 TAPER ( 23571 3357 ) ( 23625 * )
   +      NEW M2 ( 23571 3357 ) ( 23625 * )

A probe that removed the wires of one signal net from release 1.1's database and ran the router alone gave the same rewrite (1,391 taper marks in the DEF before, 500 after), and the frozen check counted 46 rerouted nets for that one net.
So the routing procedure now copies the wire of every net with a non-default rule before detailed routing and puts it back afterwards wherever the router left the shape count as it was; a copy put back this way was seen to give the net's DEF text unchanged.
Run C put back all 54 trunks in both routing sessions, and the frozen check then counted 63 rerouted nets.

Run A, on commit 487be9d, was the first routed ECO; its netlist could not be read by sign-off, because each new net had its cell's name (``Cannot add cell `\eco_fmt_format' because a signal with the same name was already created``).
New nets now take the suffix ``_net``.

Sign-off figures
----------------

``signoff run signoff/holtite_dpd_dac_format.toml -j 8 --record`` on run C's layout and commit 05696da (run C's committed views and the faults' messages) gave SIGNOFF PASS with 31 checks passed in 14 minutes; ``record`` was not applicable in that run, because it wrote the ECO's 15 figures into ``runs/signoff.csv``.
It judged equivalence of all 8,798 registers and 115 outputs with the patched RTL's synthesis, and the layout, timing, drop (1.63% on ``VDD``, 1.64% on ``VSS``, an estimate) and deck checks.
The seven faults of the configuration, one for each own check on the ECO'd layout and for the view check, were each caught.

That run's bench checks were not valid, though: the copy under ``build/eco/dac_format/src/`` had last been made when only the RTL patch existed, and no rule rebuilt it before the sign-off run, so its bench, model and vectors were release 1.1's on the patched RTL.
The copy was then made again from all patches, and ``--only lock,design,bench,coverage,mutants,gatesim,power`` on it passed: 12 bench runs on the RTL and on both netlists from four starts each, 99.1% of lines and 97.7% of branches covered, 27 of 30 and 18 of 20 mutants caught, and the same workload power (76.2 mW) and bench figures.
``make eco-signoff`` now builds the copy first, since ``eco-signoff`` depends on the copy's synthesis, and the fresh clone's run makes it from the committed patches.

On commit 1e402ac, with the copy made from all patches, ``signoff run signoff/holtite_dpd_dac_format.toml -j 4 --release`` on run C's layout gave SIGNOFF PASS with 32 checks in 41 minutes (beside another run), ``record`` among them (17 of 17 figures within 2% of ``runs/signoff.csv``) and the faults again 7 of 7.
The release run itself followed a fresh clone's ``make signoff`` (run 10 in ``release.rst``), whose ECO'd netlist and DEF equal run C's byte for byte, and passed the same way on commit fa58e83.

The ECO's own checks on run C's layout passed: the scan shift through all 16 chains (chain 4 with 622 flops and inversion 0), the four-state simulation, the clock check with the skew schedule at SS and FF on sign-off's extraction (skew 43.9 and 34.8 ps, insertion 337.6 and 219.3 ps, every offset within 9.9 ps of plan), the cell mix (hold buffers 5.06% of cell area, SLVT 2.00%), the view check and the model cross-check at SS, TT and FF.

The mutant survivors are 2, 4, 16, 92 and 103.
Mutant 103 is release 1.1's mutant 102 (the capture of ``request_data`` under the inverted ``bus_req``) in the patched ``regs``.
The release's proof of it covers the release's ``regs``, whose miter does not compare the new ``dac_format`` output, so ``make eco-formal`` proves it again on the patched copy with a patched miter (``eco/dac_format/formal.patch``, ``eco/dac_format/mutants.sby``): abc pdr passed in 8 s.
The same miter fails at step 24, on the ``dac_format`` comparison, for a copy of the mutant that also drops the write of control[5]; the release's miter caught that copy only at step 45, through the CTRL read-back.
Mutants 2, 4 and 92 are proved as in release 1.1, on modules that the ECO does not change, and 16 is caught by the formal check of the handshake.
The draw placed one mutant in the new RTL, number 101 (the lane's clock-gate enable held at 1), which sign-off set aside by rule.
The bench was also seen to fail on eight hand-made edits of the new logic (the gate's new term held at 0, the bit 9 inversion left out of ``dac_i``, the idle ``dac_q`` held at 0, DAC_FORMAT's reset value, its read-back, its write, the lane's reset value, and a bench amplifier that does not decode offset binary).

The goals were written into ``signoff/holtite_dpd_dac_format.toml`` before the first ECO run, from the edit list: 22 cells and 48 nets, plus up to 12 repair buffers with one net each, and up to 20 neighbouring nets that the router might move.

.. list-table:: Frozen figures of run C
   :header-rows: 1

   * - figure
     - goal
     - run C
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``cells_added``
     - at most 34
     - 25
   * - ``nets_rerouted``
     - at most 80
     - 63 (109 in run B)

The [frozen] table keeps ports, pins, pin order, outline, placement and clock tree against release 1.1's ``final.odb``, with ``eco_fmt_*`` as its only exception; the clock tree's one change is the new register on its leaf net.

.. list-table:: Timing before (release 1.1, run 8's sign-off) and after (ECO run C, sign-off), worst slack in ps
   :header-rows: 1

   * - check
     - release 1.1
     - ECO
     - worst path through an ECO cell
   * - func setup at SS
     - +19.2
     - +19.2
     - +182.0, ``eco_fmt_format`` to lane 0's clock-gate enable
   * - func hold at SS
     - +23.2
     - +23.2
     - +68.5, ``saturated_11[0][9]`` to lane 0's ``dac_i[9]``
   * - func setup at FF
     - +364.9
     - +364.9
     - +468.3, as at SS
   * - func hold at FF
     - +4.8
     - +4.8
     - +27.3, as at SS
   * - shift setup at SS
     - +1,607.9
     - +1,607.9
     - +5,133.7
   * - shift hold at SS
     - +23.2
     - +23.2
     - +68.5
   * - shift hold at FF
     - +11.0
     - +11.0
     - +27.3

The last column is ``eco/dac_format/new_paths.tcl`` on run C's final extraction, one mode and corner a session.
The longest new path runs from the register port out to lane 0 and back to its clock gate beside the core clock root, about 360 um, and still leaves 182 ps.

A metal-only version
--------------------

The release layout has no spare cells, so this ECO had to place cells.
A metal-only version would have needed spares placed at global placement and left in the layout with tied inputs: near the register port a scan flop already on a core clock leaf and in a chain (a dont_touch spare flop stops the tree builder, so it would have been clocked and stitched like any flop), an inverter, a NAND2, an OA211, an AND4 and an OR2, and beside each lane's DAC registers two XNOR2, an XOR2 and an OR2, with three buffers along the path from the register port to the lanes for the inverted format net.
The base layers would then stay as they were, and only the wiring of the nets above would change.
