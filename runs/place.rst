Placement at 947 ps
===================

This run takes the RTL of commit ad6243a (TAPS = 6) through synthesis, scan flop replacement, the locked floorplan, the power grid, timing-driven global placement, scan stitching, repair and detailed placement (``make ci-place``, 4 threads).
Clocks are ideal, and setup is judged at the slow corner with 5% OCV on cells and nets, 10% on the macros and 28 ps of uncertainty.

The floorplan reported::

   scan: 8788 flops replaced
   floorplan: cells 8524.3 um2, macros 2173.6 um2, W 207.360 H 129.600 notch at (124.416, 71.280), core 20599.6 um2, utilization 51.9%

Repair found no setup violation after the stitched chains were buffered (``RSZ-0098 No setup violations found``), and the report gave::

   place: worst setup slack at SS 3.1 ps
   worst slack max 3.1
   tns max 0.0

The five worst paths all end in the LMS's 28-bit carry-propagate adders (``u_adapter.lms/product_sum_8[*][27]``), launched by the carry-save product registers, with 3.1 to 12.7 ps of slack.
Every other group has more than 400 ps: the crossings from the FIFO entries into the framer (441.7 ps against their one-period bound), the observation inputs (443.7 ps) and the register port.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed standard cells (without taps)
     - 56,192
   * - cell area at placement (GPL)
     - 10,906 um2 with padding
   * - LVT / RVT / SLVT cells
     - 55,919 / 273 / 0
   * - scan chains
     - 12 core of 621, 2 enc of 536, 1 obs of 172, 1 cfg of 92
   * - early sign-off
     - lock, placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL)
   * - floorplan and scan check
     - pass

The floorplan and scan check (``scripts/check_floorplan.tcl``) was seen to fail on two bad inputs: a copy of the database with ``capture_a`` moved up 12 nm (``FAIL macro u_adapter.capture_a.macro: 138 pins off the M4 tracks``), and one with the scan inputs of flop 10 of chains 0 and 12 swapped (nine failures, among them ``chain 12 mixes the domains enc core``).
A trial with the placement regions enabled (``FLOW_REGIONS=1``), once with routability-driven placement off and once with regions sized for cells at 40% density, stopped both times with GPL-0302 (target density 0.62 too low for the free area) and GPL-0305 (divergence).

Not run: clock trees, hold at either corner, global and detailed routing, IR drop.
The placement regions for the lanes and the observation logic are built only with ``FLOW_REGIONS=1``, because this OpenROAD's global placer stops on them (GPL-0302, then GPL-0305), so the lanes are placed around their macros without fences.
The cause, the notch's blockage charged to every region, was found later; ``regions.rst`` records it and the fix.
The picture is ``runs/place.png``.
