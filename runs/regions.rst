Placement regions
=================

This run takes commit 7dc18ec with the lane and observation regions built by default, through ``make place`` and ``make check-floorplan`` at 4 threads.
The lane macros of each pair also stand 0.48 um apart (ten M4 tracks).

Cause
-----

With the regions, global placement stopped as follows::

   [INFO GPL-0015] Region area:                  2200.380 um^2
   [INFO GPL-0017] Fixed instances area:         4536.829 um^2
   [INFO GPL-0019] Utilization:                   -65.033 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density -0.6500.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fixed area of every region was the same 4,537 um2, which is the placement blockage that the floorplan makes over the notch (80.78 um by 56.16 um inside the core).
The global placer charges every blockage of the block to every region, inside it or not, so each region was left with a negative free area and a negative target density.
The charge does not depend on the region type, the box sizes or the target density, which is why the earlier trials with other sizes and settings failed the same way.
The notch has no rows, so the blockage is taken off for global placement and put back after it.

A second limit showed in detailed placement.
The detailed placer keeps every cell that is not a member out of a region, whatever the region type, and when one member finds no site it places the whole group as bricks toward the region edges.
Kept through legalization, the regions stopped it on 200 repair buffers left inside them (``DPL-0036``).
With those buffers made members, legalization passed, but its wire length rose by 53% and setup fell to -66.3 ps on paths from the resampler into lane 1.
The groups are therefore removed after repair, ahead of legalization, and the region boxes stay in the database as a record.
Cells then move an average of 0.3 um (10.0 um at most) from where global placement put them.

Each box holds its cells at 60% and its macros with their 2 um halo, and the macros are members for global placement, so that it counts them as fixed.
Clock gates and clock muxes are not members, because the clock tree script moves them.
The boxes stop four rows short of the edges that carry their ports, where the port buffers stand.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - free placement
     - regions
   * - worst setup slack at SS (ps)
     - +1.7
     - +11.4
   * - TNS (ps)
     - 0
     - 0
   * - worst hold slack at SS and FF, ideal clocks (ps)
     - -7.0, -9.7
     - -7.0, -9.7
   * - utilization after placement
     - 52.5%
     - 52.6%
   * - floorplan and scan check
     - pass
     - pass

The worst path still ends in the LMS carry-propagate adders (``u_adapter.lms/product_sum_8[0][27]``).
Every lane endpoint has more than 400 ps, the observation logic 334.3 ps and the resampler 167.1 ps.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - cells inside (um2)
     - utilization
     - own cells outside
   * - obs
     - (2.16 114.36) (31.27 126.36)
     - 81.3
     - 23.3%
     - 1 of 432
   * - lane0
     - (163.73 12.27) (205.20 68.04)
     - 1,185.6
     - 59.9%
     - 20 of 7,886
   * - lane1
     - (122.26 13.21) (163.73 68.04)
     - 1,159.3
     - 59.7%
     - 21 of 7,732
   * - lane2
     - (43.63 69.12) (121.18 98.28)
     - 1,162.5
     - 61.5%
     - 16 of 7,768
   * - lane3
     - (43.63 98.28) (121.18 127.44)
     - 1,165.6
     - 60.5%
     - 12 of 7,774

Utilization counts every cell inside the box against the box less the macros and their halos.
Synthesized cells outside a box lie at most 2.5 um from it.
The cells farther out are repair buffers on nets that leave the box (33.5 um in lane 3, 64.1 um for the observation logic).
The floorplan check now holds every cell of a region, repair buffers aside, to within 5 um of its box, and it was seen to fail on a copy of the database with one lane 2 register moved 40.5 um south.

Not run: clock trees, routing and sign-off with the regions.
