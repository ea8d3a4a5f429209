Holtite-DPD integration notes
=============================

Holtite-DPD is delivered as one flat hard block, ``holtite_dpd``, for the transceiver top.
This document gives what the top needs to place, supply, clock and time it.
Ports and registers are in the interface document, the function in the specification.

Outline and pins
----------------

The outline is a rectangle of width W and height H = W / 1.6 less a northeast notch 0.4 W wide and 0.45 H tall, which holds the DAC serializer.
W is set by 52% starting utilization over the notched core, counting the placed standard cells with scan flip-flops and the 13 macros.
From the synthesis at TAPS = 6 the flow gives W = 207.36 um and H = 129.60 um, with the notch's inner corner at (124.416, 71.280) um and a core inset of 2.16 um.
The die's bounding box is 26,874 um2 and the notched die 22,037 um2.
The outline is fixed at RTL freeze and is then locked.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``dac_i``, ``dac_q`` lanes 0 and 1, ``dac_valid``
     - notch, south face
     - M3
   * - ``dac_i``, ``dac_q`` lanes 2 and 3
     - notch, west face
     - M4
   * - ``obs_*``
     - north, west of the notch
     - M3
   * - ``enc_*``
     - west
     - M4
   * - ``cfg_*``, ``scan_*``, ``core_clk``, ``core_rst_n``
     - south
     - M3

Signals route on M1 to M7.
Pins lie on the routing tracks of their layer.

Supply
------

``VDD`` and ``VSS`` are horizontal M8 straps, 1.6 um wide at a pitch of 10.8 um, which are the block's supply pins.
Vertical M7 straps at a pitch of 5.4 um join them to the M6 mesh (2.7 um) and the M5 mesh, because M6 and M8 are both horizontal.
The top is expected to feed the M8 straps from its own vertical M9 straps, at a pitch of 43.2 um and at x = 21.6 + 43.2 k um in the block's coordinates.
Static IR drop is judged with one feed point wherever such a top strap crosses a block strap of the same net, at x = 21.6, 64.8 and 108.0 um on every strap and also at 151.2 and 194.4 um on the six pairs below the notch (48 points for ``VDD`` and 48 for ``VSS``, listed in the sign-off configuration).
Each feed point stands for the via array where the two straps cross, with the top's M9 taken as ideal.
The block's own drop is designed to stay under 2% of the supply, so that about 1% of the 3% limit is left for the top's M9 straps and bumps.
A top with fewer or narrower M9 straps than this must be analysed again, since the drop grows with the distance between feed points.
Fed on every other M8 pair only (24 points a net), the block's drop rises to about 2.6%.

Clocks and timing
-----------------

Each functional clock passes a clock multiplexer right after its port (``u_*_clock_mux``), which selects ``scan_clk`` in scan mode.
The port budgets of the interface table in the specification count from the mean clock arrival at the port registers, except the observation inputs, which are timed against the ``obs_clk`` pin.
The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, both built on ``constraints/holtite_dpd.sdc``.
Every path between clocks is bounded by a commented ``set_max_delay -ignore_clock_latency`` of one core period, with no hold check.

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
     - timing model, from ``write_timing_model``
     - SS, TT and FF, functional mode
   * - ``holtite_dpd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, from ``extract_parasitics``
     - one RC corner, named after the cell corner
   * - ``holtite_dpd_func.sdc``, ``holtite_dpd_shift.sdc``
     - constraints, from ``write_sdc``
     - functional and scan shift, port budgets placed at SS
   * - ``skew_schedule_SS.txt``, ``skew_schedule_FF.txt``
     - achieved offsets of every skew schedule group, from the clock check
     - SS and FF, functional mode

The abstract's size is the bounding box of the outline, 207.36 by 129.60 um.
Signal pins are on M3 and M4, and ``VDD`` and ``VSS`` are the M8 straps.
Obstructions follow the block's own shapes, so M9 stays free over the block for the top's supply straps.
The database keeps the notch as reserved obstructions on every layer, and these are left out of the abstract, because the notch belongs to the top.
LEF can describe a notched outline only with an overlap layer, which the ASAP7 technology LEF does not define, so a top placer sees the whole box as the block.
Cells that the top places in the notch must be allowed inside the block's box.

Each timing model is written in an OpenROAD session of its own, with only that corner's libraries and parasitics loaded, because a model written with several corners loaded takes clock-to-output times from the wrong corner.
It is written from ``constraints/func.sdc`` with the clocks propagated and with every ``set_driving_cell`` removed in a run-time copy, because the driving cell of a clock port would otherwise be counted into every arc, on top of the driver that the top provides.
The clock insertion delay of each clock port is held in ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the top's timer adds only where the clock is propagated.
The scan ports have no arcs, because scan shift is not modelled.
``VDD`` and ``VSS`` appear in the Liberty as input pins without arcs.

The kit's extraction rules hold one process corner, so the three SPEF files have the same resistance and capacitance and differ only in their date line.
The corners differ in the cell libraries only, and via resistance is not extracted.

Each mode's SDC is written after the clock tree is built (``::clock_tree_built`` set), from the committed constraints, with the SS parasitics.
The port budgets count from the register that ``at_mean_arrival`` picks at SS, and the written file names that register's clock pin in ``-reference_pin``.

The timing model has one table an arc, for the late path.
At an output it therefore gives the early arrival of the latest path, not of the earliest one, and hold at the top on the block's outputs reads optimistic.
On the routed layout checked, the early arrival from the model was 32 ps later than the block's own at ``dac_valid`` at FF, and up to 164 ps later at ``enc_tready`` at SS.
Hold on paths from the block's outputs must be timed flat at the top, from the netlist and the SPEF, and not from the timing model.

.. list-table:: Checks of ``make views``
   :header-rows: 1

   * - view
     - check
   * - abstract
     - OpenROAD reads it with the technology LEF and finds a BLOCK macro. Every signal pin lies on M2 to M7, and no obstruction of its layer covers it. ``VDD`` and ``VSS`` are on M8 only, M1 to M7 carry obstructions, and no M9 obstruction covers an M8 supply strap.
   * - netlist
     - Every port, bit by bit, is a pin of the abstract, and the counts agree.
   * - timing model
     - ``read_liberty`` reads each corner, and every pin of the abstract is a pin of the model. The arcs from ``core_clk`` to ``dac_valid``, ``cfg_clk`` to ``cfg_ack`` and ``enc_clk`` to ``enc_tready`` are timed on a wrapper with the block's loads. Each may not undercut the block's own late arrival at its corner by more than 2%, and must lie nearer that figure than the block's figure at any other corner.
   * - parasitics
     - ``read_spef`` reads each file back. ``report_parasitic_annotation`` may list only drivers whose net has no load, and no net may be annotated in part.
   * - constraints
     - Each written SDC is read again in a new session. Its clocks, ``check_setup`` report, worst paths per group and worst slacks must equal those of the committed constraints.
   * - skew schedule
     - ``scripts/clock_check.tcl`` runs on the SPEF above. A missed offset is reported in the file and does not stop the target.

A view that fails to write, or fails a check above, stops ``make views``.
