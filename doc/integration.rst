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

Abstract and timing model
-------------------------

The abstract (LEF) and the timing models (Liberty at the slow, typical and fast corners) are built from the routed block, which does not exist yet.
