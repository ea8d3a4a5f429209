Holtite-DPD integration notes
=============================

Holtite-DPD is delivered as one flat hard block, ``holtite_dpd``, for the transceiver top.
It contains about 55,000 synthesized standard cells and 13 SRAM macros in ASAP7 and has five clocks (``core``, ``obs``, ``enc``, ``cfg`` and ``scan``) in two modes, functional and scan shift.
Ports and registers are described in the interface document and the function in the specification.

.. include:: integration_run.inc

The other figures are design values, which no run changes.

Outline
-------

The outline is a rectangle of width W and height H = W / 1.6 less a northeast notch 0.4 W wide and 0.45 H tall, which holds the DAC serializer.
W is set by 52% starting utilization over the notched core, counting the placed standard cells with scan flip-flops and the 13 macros.
From the synthesis at TAPS = 6 the flow gives the outline below, which is fixed at RTL freeze and then locked.

.. list-table::
   :header-rows: 1

   * - dimension
     - value
   * - width W, height H
     - 207.36 um, 129.60 um
   * - notch, width by height
     - 82.944 um by 58.32 um
   * - inner corner of the notch
     - (124.416, 71.280) um
   * - core inset from the outline
     - 2.16 um
   * - bounding box, notched die
     - 26,874 um2, 22,037 um2

The origin is the south-west corner of the outline.
The notch's two faces are its south face at y = 71.28 um (x from 124.416 to 207.36 um) and its west face at x = 124.416 um (y from 71.28 to 129.60 um).

Pins
----

Every signal pin is a stub 0.2 um deep on the routing track of its layer, M3 on a horizontal edge and M4 on a vertical one.

.. include:: integration_sides.inc

A bus split between two sides is given with its bit ranges.
Lane k of ``dac_i`` and ``dac_q`` is bits 10k + 9 to 10k.
The full list follows.

.. include:: integration_pins.inc

Abstract and blockages
----------------------

The abstract ``holtite_dpd.lef`` is a macro of class BLOCK with the size of the outline's bounding box, 207.36 by 129.60 um.
LEF can describe a notched outline only with an overlap layer, which the ASAP7 technology LEF does not define, so a top placer sees the whole box as the block.
Cells that the top places in the notch must be allowed inside the block's box.
The database keeps the notch as reserved obstructions on every layer, and these are left out of the abstract, because the notch belongs to the top.

The obstructions follow the block's own shapes one by one and are not drawn over whole layers.
On M8 each obstruction covers one ``VDD`` and ``VSS`` strap pair.

.. include:: integration_obstructions.inc

M9 is free over the whole block for the top's supply straps.
On M1 to M7 a top router can find gaps between the obstructions.
The top must place a routing blockage of its own on M1 to M8 over the block's box less the notch, because wires in those gaps would couple to the block's nets without being timed with them.

Supply
------

``VDD`` and ``VSS`` are horizontal M8 straps, 1.6 um wide at a pitch of 10.8 um, which are the block's supply pins.
The six pairs below the notch run from x = 2.16 to 205.2 um, and the six pairs above it from x = 2.16 to 123.416 um.
Vertical M7 straps at a pitch of 5.4 um join them to the M6 mesh (2.7 um) and the M5 mesh, because M6 and M8 are both horizontal.

The top is expected to feed the M8 straps from its own vertical M9 straps at a pitch of 43.2 um, at x = 21.6 + 43.2 k um in the block's coordinates.
Static IR drop is judged with one feed point wherever such a top strap crosses a block strap of the same net, at x = 21.6, 64.8 and 108.0 um on every strap and also at 151.2 and 194.4 um on the six pairs below the notch.
That gives 48 points for ``VDD`` and 48 for ``VSS``, listed in the sign-off configuration, each at the centre of its strap (``VDD`` at y = 8.16 + 10.8 k um, ``VSS`` 2 um lower).
Each feed point stands for the via array where the two straps cross, with the top's M9 taken as ideal.

.. include:: integration_ir.inc

The block's drop is designed to stay under 2% of the supply, so that about 1% of the 3% limit is left for the top's M9 straps and bumps.
A top with fewer or narrower M9 straps than this must be analysed again, since the drop grows with the distance between feed points.
The run record "Power grid for the LUT macros" gives the drop with only the 24 feed points of every other M8 pair, which exceeds the 2% design value.
The drop rests on the macro power assumed for IR analysis (1.2 mW for each 64x28 macro, 1.8 mW for each 64x64 macro and 2.5 mW for each 128x64 macro), so it is an estimate.

Clocks
------

Each functional clock passes a clock multiplexer right after its port (``u_*_clock_mux``), which selects ``scan_clk`` in scan mode.
Each domain has its own tree from its multiplexer, so the clocks share no buffer.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``core``
     - ``core_clk``
     - 947 ps (1.056 GHz)
     - functional
   * - ``obs``
     - ``obs_clk``
     - 947 ps, asynchronous to ``core``
     - functional
   * - ``enc``
     - ``enc_clk``
     - 4 ns
     - functional
   * - ``cfg``
     - ``cfg_clk``
     - 10 ns
     - functional
   * - ``scan``
     - ``scan_clk``
     - 10 ns, through all four multiplexers
     - scan shift

Insertion delay
~~~~~~~~~~~~~~~

The top balances its clocks against the mean arrival at the block's registers, because every port budget except the observation inputs counts from it.
The table gives the arrival at the register and macro clock pins, midway between early and late, from the clock port.
``make views`` writes it to ``clock_insertion.txt``.

.. include:: integration_arrival.inc

The last column gives, at each corner, the offset from the mean of the register that the hand-off constraints count the budgets from (see Constraints).
``obs`` has none, because its budgets count from the ``obs_clk`` pin.
The earliest ``core`` pins are the scheduled macro clock pins, which are clocked 30 ps early on purpose.
The ``scan`` figures span all four trees, since ``scan_clk`` reaches every register in shift mode.

Port registers
~~~~~~~~~~~~~~

The block meets every budget with each port register's own clock arrival, so the budgets hold bit by bit.
The table gives, for each clock, the port register furthest from the mean arrival, which bounds how much clock skew alone spreads the timing of one bus.

.. include:: integration_port_registers.inc

Skew schedule
~~~~~~~~~~~~~

The ``core`` tree has an insertion delay of at most 350 ps and a skew of at most 80 ps among its unscheduled registers, at the slow and at the fast corner.
A few groups of clock pins are scheduled away from the mean on purpose.
An offset is measured from the mean arrival at the unscheduled register and macro clock pins of the same clock, and every member of a group must lie within 15 ps of plan at SS and at FF.

The clock tree stage builds each offset at SS on estimated wires to the value in the column "built at SS", which is the plan divided by 0.775, because a buffered offset at FF is about 0.55 of its value at SS.
The ECO stage then tunes every branch and loop buffer on the extracted wires toward the plan itself at both corners.
``make views`` measures every member on the routed layout with the flow's extraction and writes the table to ``skew_schedule.txt``, and each member's offsets to ``checks/skew_members.txt``.

.. include:: integration_skew.inc

The groups' pins are the lane table macros' ``clk``, the input capture macros' ``clk``, both clocks of the master macros, the observation capture macro's ``rclk`` and ``wclk``, and the ``CLK`` pins of ``master_write_data_*`` and ``gain_old_*`` in the LMS loop.
The offsets lie inside the block and ask nothing of the top.

``make views`` also runs the clock check (``scripts/clock_check.tcl``) on the SPEF of each corner in a session of its own and writes its reports to ``skew_schedule_SS.txt`` and ``skew_schedule_FF.txt``.
It judges the skew and insertion delay of ``core`` against the limits above and every group's worst member against the 15 ps tolerance.

.. include:: integration_clock_check.inc

Timing at the ports
-------------------

The budgets come from the interface table of the specification.
Each counts from the mean clock arrival at the registers of its clock, except the observation inputs, which are timed against the ``obs_clk`` pin because the ADC forwards that clock with the data.

.. list-table:: Functional mode budgets
   :header-rows: 1

   * - ports
     - direction
     - clock, counted from
     - delay outside the block, max / min
     - load or driver
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - out
     - ``core``, mean arrival
     - 340 ps / 0
     - 4 fF
   * - ``obs_i``, ``obs_q``, ``obs_valid``
     - in
     - ``obs``, ``obs_clk`` pin
     - 425 ps / 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``enc_tdata``, ``enc_tvalid``, ``enc_tlast``
     - in
     - ``enc``, mean arrival
     - 2.0 ns / 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``enc_tready``
     - out
     - ``enc``, mean arrival
     - 2.0 ns / 0
     - 10 fF
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``cfg``, mean arrival
     - 5.0 ns / 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``cfg_rdata``, ``cfg_ack``
     - out
     - ``cfg``, mean arrival
     - 5.0 ns / 0
     - 10 fF

In scan shift every input but the clocks and ``scan_mode`` has an input delay of 4.0 ns against the mean arrival of ``scan``, every output an output delay of 4.0 ns, and every output a load of 10 fF.
``scan_mode`` is held by case analysis in both modes, and ``scan_en`` and ``scan_in`` are held low in functional mode.
Every input, clock ports included, is driven by ``BUFx4_ASAP7_75t_R``.
Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock.

Paths between clocks are bounded by ``set_max_delay -ignore_clock_latency`` of one core period (947 ps) with no hold check, because every crossing passes a two-flop synchronizer or carries a word that a synchronized control signal qualifies.
The encoder FIFO's words depend on this bound.
A word and the Gray write pointer that shows it change at the same ``enc_clk`` edge, and the framer can take the word two ``core_clk`` edges after the pointer's first synchronizer flop has caught it, so the word has about two core periods to settle and the bound keeps its path well below that.

Resets
------

Each clock domain has its own active-low reset, which may be asserted asynchronously and is released through a two-flop synchronizer in its domain.
Resets may be asserted together, in any order and at any point of a transfer.
Each must stay low for its minimum time, which covers four cycles of the slowest clock that shares a crossing with the domain, because the far end of a crossing learns of a reset two or three of its own cycles after it is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - path bound from the port
   * - ``core_rst_n``
     - 40 ns (4 cycles of ``cfg_clk``)
     - 947 ps
   * - ``obs_rst_n``
     - 4 ``obs_clk`` cycles
     - 947 ps
   * - ``enc_rst_n``
     - 4 ``enc_clk`` cycles
     - 4.0 ns
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - 10 ns

Each reset port must reach its synchronizer within one period of its own clock, which the constraints state as ``set_max_delay -ignore_clock_latency`` with no hold check.
The minimum times assume that the clocks run while a reset is low, since the synchronizers and the crossing handshakes clear only on clock edges.
After a release, each affected crossing reopens within 16 cycles of the slower of its two clocks, and no port accepts a transfer while the logic behind it is in reset.
In scan mode every reset synchronizer passes its port's reset directly.

Scan
----

Full scan replaces every flip-flop but the reset synchronizers' with a scan flip-flop.
Sixteen chains, none mixing clock domains, shift from ``scan_in[k]`` to ``scan_out[k]`` on the rising edge of ``scan_clk`` while ``scan_mode`` and ``scan_en`` are high.
``scan_out`` is low while ``scan_mode`` is low.
The scan flip-flops have only an inverted output, so a chain of odd length delivers the inverse of what was shifted in.

.. include:: integration_scan.inc

The order of every chain is written by the flow to ``build/flow/scan_chains.txt``, one line a flip-flop with its position and whether it holds the inverse of the value at ``scan_in``.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed database into ``build/flow/views/`` and reads each one back.
The GDS is ``build/flow/final.gds`` from ``make gds``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - corner and mode
   * - ``holtite_dpd.lef``
     - abstract, from ``write_abstract_lef``
     - none
   * - ``holtite_dpd.v``
     - final netlist, without supply ports
     - none
   * - ``holtite_dpd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model with the late arrivals, from ``write_timing_model``
     - SS, TT and FF, functional mode
   * - ``holtite_dpd_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the same model with the early arrivals at the outputs, read with ``read_liberty -min``
     - SS, TT and FF, functional mode
   * - ``holtite_dpd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, from ``extract_parasitics``
     - one RC corner, named after the cell corner
   * - ``holtite_dpd_func_SS.sdc`` and the five other pairs of mode and corner
     - constraints, from ``write_sdc``
     - functional and scan shift, each at SS, TT and FF
   * - ``clock_insertion.txt``
     - clock arrival at the register and macro clock pins, and the registers that the budgets count from
     - SS, TT and FF, both modes
   * - ``skew_schedule.txt``
     - achieved offsets of every skew schedule group against plan
     - SS and FF, functional mode
   * - ``skew_schedule_SS.txt``, ``skew_schedule_FF.txt``
     - clock check report, with the verdict on each offset
     - SS and FF, functional mode

Constraints
~~~~~~~~~~~

The hand-off SDC is the committed constraints of a mode as the sign-off timed them, written by the timer after the clock tree is built and read back in a new session.
It differs from ``constraints/func.sdc`` and ``constraints/shift.sdc`` as follows:

* Every clock is propagated, where the committed files leave that to the session.
* Every budget that counts from the mean arrival names one register's clock pin in ``-reference_pin``, the register nearest the mean that ``at_mean_arrival`` picks. The file therefore needs no helper script.
* That register differs from corner to corner, as the sign-off picks it in a session of each corner, so there is one file for each mode and corner. Its offset from the mean is given in the table of clock arrival.
* Loops and bus patterns are expanded bit by bit, and exceptions that share a value are merged. The comments with the reasons for each exception stay in the committed files.
* Times are in ps and capacitances in fF, the units of the ASAP7 Liberty, which a ``set_units`` line states. OpenSTA warns where a library's units differ, and the read-back fails on that warning.

The driving cell on every input and the output loads stand for the top and are kept as signed off.
A top that times the block in context replaces them with its own drivers and wires.

Timing model
~~~~~~~~~~~~

Each timing model is written in an OpenROAD session of its own, with only that corner's libraries and parasitics loaded, because a model written with several corners loaded takes clock-to-output times from the wrong corner.
It is written from ``constraints/func.sdc`` with the clocks propagated, and with every ``set_driving_cell`` and ``set_load`` removed in a run-time copy.
The driving cell of a clock port would otherwise be counted into every arc, on top of the driver that the top provides, and the output load would be counted once in the arrival and again in the load table.
``write_timing_model`` leaves the SDC's on-chip variation out, so ``flow/views.tcl`` then sets every register check to the block's derated margin and scales each clock-to-output table to the block's derated arrival at the port's own wire load.
The model therefore already carries the block's 5% derate, and the top must not derate it again.

.. list-table::
   :header-rows: 1

   * - in the model
     - left out
   * - setup and hold at every functional input against its clock, setup only at the four reset ports
     - scan shift, so the ``scan_*`` ports have no arcs
   * - clock to output at ``dac_*``, ``enc_tready``, ``cfg_rdata`` and ``cfg_ack``, late in the model and early in the early model
     - paths inside the block, crossings included
   * - insertion delay of the four functional clocks, in ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for the top's clock tree builder. The clock-to-output, setup and hold arcs already contain it, and OpenSTA added nothing further on a wrapper with propagated clocks
     - signal integrity and power
   * - ``VDD`` and ``VSS`` as input pins without arcs
     -

A Liberty arc holds one delay table, so the early arrivals at the outputs are written into a second library of each corner.
The early model differs from the model only in its clock-to-output tables, each scaled to the block's derated arrival on the earliest path, and in its library name.
It carries the same register checks, and OpenSTA takes the hold checks from the library read with ``-min``.
The top reads both, for example at the fast corner:

.. code-block:: tcl

   read_liberty -corner FF -max holtite_dpd_FF.lib
   read_liberty -corner FF -min holtite_dpd_FF_early.lib

Read alone, the model gives hold at the top the late arrival of the latest path, which is later than the block's early arrival by the figures below, so hold on the block's outputs would read optimistic by as much.

.. include:: integration_model.inc

Estimates
~~~~~~~~~

The SRAM macros have a typical Liberty view only, which serves at every corner with a derate of 10% early and late.
Every figure that includes a macro path is therefore an estimate: the setup and hold slacks of the macro paths, the skew schedule's macro members and the insertion delays measured at macro clock pins, the timing models' arcs through the macros, and the IR drop and power, which rest on the assumed macro power.
The kit's extraction rules hold one process corner, so the three SPEF files have the same resistance and capacitance and differ only in their date line, and via resistance is not extracted.

Checks
~~~~~~

.. list-table:: Checks of ``make views``
   :header-rows: 1

   * - view
     - check
   * - abstract
     - OpenROAD reads it with the technology LEF and finds a BLOCK macro. Every signal pin lies on M2 to M7, and no obstruction of its layer covers it. ``VDD`` and ``VSS`` are on M8 only, M1 to M7 carry obstructions, and no M9 obstruction covers an M8 supply strap.
   * - netlist
     - Every port, bit by bit, is a pin of the abstract, and the counts agree.
   * - timing model
     - ``read_liberty`` reads each corner's model with ``-max`` and its early model with ``-min``, and every pin of the abstract is a pin of the model. Every arc of the four interfaces is timed on a wrapper with the block's loads: clock to output at ``dac_*``, ``enc_tready``, ``cfg_rdata`` and ``cfg_ack``, setup and hold at both edges of every ``obs_*``, ``enc_*`` and ``cfg_*`` data input, and setup at the four reset inputs. A late arc may undercut the block by 2% (of the arrival, or of the delays that a setup arc lumps) and must lie nearest the block's own corner. A hold arc may undercut the block's margin, and an early arc of the early model may exceed the block's early arrival, by 0.5 ps of rounding only.
   * - timing model against the block
     - ``make model-cross-check`` times the routed netlist with its SPEF and the functional constraints, with every port constraint replaced by a delay of 0 on its clock, the view check's output loads and no uncertainty, and then each corner's model pair on a wrapper with the same port constraints. The slacks from every data input (setup and hold) and at every output (late and early) are compared, with the tolerances above. It runs with the own checks of ``make signoff``, after the views.
   * - parasitics
     - ``read_spef`` reads each file back. ``report_parasitic_annotation`` may list only drivers whose net has no load, and no net may be annotated in part.
   * - constraints
     - Each written SDC is read again in a new session at its corner. Its clocks, ``check_setup`` report, worst paths per group, worst slacks, and the early and late arrival at every input and slack at every output must equal those of the committed constraints.
   * - skew schedule
     - ``scripts/clock_check.tcl`` runs on the SPEF above. A missed offset is reported in the file and does not stop the target.

A view that fails to write, or fails a check above, stops ``make views``.

Release 1.2: the dac_format ECO
-------------------------------

Release 1.2 is release 1.1's layout with the ``dac_format`` ECO, which adds CTRL[5] DAC_FORMAT (offset-binary DAC samples, see the interface document).
Ports, pins, outline, supply, placement of every release cell and the clock tree are unchanged, which the ECO's sign-off checks against release 1.1's database.
Its views are written by ``make eco-views`` into ``build/eco/dac_format/flow/views/``, and the abstract and timing models are committed in ``views/dac_format/``.
The abstract's pins and obstructions are those of release 1.1.

The timing models differ from release 1.1's only where the ECO loads a port register.
Bit 9 of each lane's ``dac_i`` register now also drives the comparison that opens the lane's clock gate, so ``dac_i[9]``, ``dac_i[19]``, ``dac_i[29]`` and ``dac_i[39]`` leave later than before, the most at ``dac_i[39]``.
The table lists every group of ports in which some table entry moved by 0.05 ps or more, and every other arc, clock insertion included, moved by less than 0.05 ps.

.. include:: integration_model_change.inc

Release 1.3: the speed grade at 860 ps
--------------------------------------

Release 1.3 runs ``core_clk`` and ``obs_clk`` at 860 ps (1.163 GHz) with release 1.2's function, outline, ports, pins, pin order, placement and clock tree, so it takes release 1.2's place on the chip unchanged.
The other clocks, the port budgets in ns, the uncertainty and the derates are release 1.2's.
It is a timing ECO on release 1.2's routed database: 80 cells of the LMS datapath and of the core reset's release to the lane clock gates have their LVT or RVT master swapped for the SLVT one, which has the same footprint and pin shapes, so no cell moves and no wire changes.
Its views are written by ``make grade-views`` into ``build/eco/fast_grade/flow/views/`` with the SDC at 860 ps, and the abstract and timing models are committed in ``views/fast_grade/``.
The abstract's pins and its obstructions on the metal and via layers equal release 1.2's, and only its threshold-implant obstructions (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) differ, where the swapped cells stand.

The top reads the grade's SDC with ``CORE_PERIOD_PS`` set to 860, or the hand-off SDC files of the grade, which state the period.
The crossings and the reset ports are bounded by one core period in both grades.
Clock insertion, skew and the achieved skew schedule are release 1.2's, because no clock cell, register or macro changed.

No swapped cell lies on an interface path, and the period enters no arc, so the grade's timing models equal release 1.2's within rounding.

.. include:: integration_grade_change.inc

Release 1.5: the adapter fix
----------------------------

Release 1.5 is release 1.3's layout with the ``adapter_fix`` ECO, which mends four faults of the adapter (see the specification, sections Run, LMS and Master ownership).
The observation capture's done toggle leaves at the obs edge that writes the window's last word, the shift and overflow mask of each LMS pair are taken with its rounding, a run arms only on a frame sent without bypass, and CAPTURE_OBS is refused while a done toggle is outstanding.
It replaces releases 1.1 to 1.4, which are withdrawn.
Its ports, pins, pin order, outline, supply and the placement of every cell of release 1.3 are unchanged, which the ECO's sign-off checks against release 1.3's database.
The ECO adds 39 scan flip-flops, 43 logic cells, three clock leaf buffers and its repair buffers in filler sites. The leaf buffers hang on the parents of existing LMS leaves, so no existing leaf carries more load.

Two sign-off configurations judge the layout, one at 860 ps with the grade's limits and one at 947 ps with the release limits, so that the top may run it at either period.
Its views are written by ``make fix-views`` into ``build/eco/adapter_fix/flow/views/`` with the SDC at 860 ps, and the abstract and timing models are committed in ``views/adapter_fix/``.

In the views of run 14 (run record ECO adapter_fix), the timing models differ from the grade's by at most 1.01 ps, in the clock insertion of ``core_clk`` at SS, and no data arc moved by more than 0.57 ps.
The table lists every group of ports in which some table entry moved by 0.05 ps or more.

.. include:: integration_fix_change.inc
