Power grid for the LUT macros
=============================

The full run missed the static IR drop limit with 7.18% on ``VDD`` and 7.75% on ``VSS`` (3% allowed), worst at ``u_tx_path.lanes[3].predistorter/table_1.macro`` on the north edge.
This run finds the cause on the full run's databases, changes ``flow/pdn.tcl`` and rebuilds the floorplan and placement (``make place``, 4 threads) on the same netlist.

Sign-off's power and IR checks need a routed database, since their power figure rests on extracted parasitics (``extraction found no routed net`` on the placed database).
The drop was therefore computed with ``analyze_power_grid`` in a scratch OpenROAD session, with sign-off's sheet and via resistances, the feed points of the sign-off configuration, and the power of each instance from the full run's power check (76.4 mW, the macros' figures of the specification included).
On the full run's routed database this gives 7.18% and 7.75%, equal to sign-off's figures, and on its placed database 7.14% and 7.71% (73.0 mW, without the clock tree and hold buffers).

Cause
-----

The 13 macros draw 67.8 mW of the 76.4 mW, and each LUT macro about 6 mA through a 14.6 by 6 um footprint.
Setting one layer's resistance to nearly zero on the placed database showed where the drop lies:

.. list-table::
   :header-rows: 1

   * - layer made ideal
     - ``VDD`` drop (%)
   * - none
     - 7.14
   * - M6 (0.288 um at 5.4 um)
     - 3.23
   * - M7 (0.544 um at 21.6 um)
     - 3.85
   * - M5
     - 5.14
   * - M8 (1.6 um at 21.6 um)
     - 6.07
   * - V4, V5, V6 or V7
     - 6.85 to 7.05

Most of the drop is lateral, in M6 and M7, and not in the vias or the macros' own M5 straps.
Each LUT macro is crossed by one or two M6 straps of each net, and its current runs along them to the nearest M7 strap of the net, up to 10.8 um away.
The lane 3 macros lie 5 to 11 um north of the last M8 pair (y = 116.16 um), so their current also climbs the M7 straps to reach it.
Inside each macro, the current also runs up to 1.35 um along its 96 nm M4 supply pins to the next M5 strap of the macro grid (2.7 um pitch).

Fix
---

M6 now has a pitch of 2.7 um, M7 5.4 um (already at the widest width in the deck's table) and M8 10.8 um, so that an M8 pair runs over the north row of macros, and the macro grid's M5 straps have a pitch of 1.35 um.
Widths, the via cut pitches above M6 and the M5 straps over the logic are unchanged.
The top's M9 straps keep their pitch of 43.2 um, and so now cross twice as many M8 straps: the sign-off configuration lists 48 feed points a net instead of 24.
Steps on the full run's placement, each added to the one above:

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - full run
     - 7.15
     - 7.72
   * - M8 at 10.8 um
     - 4.46
     - 4.50
   * - M7 at 10.8 um
     - 3.91
     - 4.07
   * - M6 at 2.7 um
     - 2.67
     - 3.41
   * - macro M5 at 1.35 um
     - 2.33
     - 2.81
   * - M7 at 5.4 um
     - 1.74
     - 1.85

With M7 at 7.2 um the drop was 1.96% and 2.35%.
Fed at only the 24 points of every other M8 pair, the new grid gives 2.41% and 2.60%.

Result
------

.. list-table::
   :header-rows: 1

   * - database
     - grid
     - ``VDD`` (%)
     - ``VSS`` (%)
     - worst macro
   * - full run, routed
     - full run
     - 7.18
     - 7.75
     - lane 3 ``table_1``, 50.2 and 54.3 mV
   * - full run, routed, grid rebuilt
     - new
     - 1.74
     - 1.85
     - lane 2 ``table_1`` 12.2 mV, lane 0 ``table_0`` 13.0 mV
   * - new placement
     - new
     - 1.74
     - 1.75
     - lane 2 ``table_1``

The drops of the eight LUT macros now lie within 9.7 to 13.0 mV, and the worst standard cell sees 10.1 mV on ``VDD`` and 5.3 mV on ``VSS``.
``scripts/check_floorplan.tcl`` passes on the new placement, with ``check_power_grid`` on both nets.
Placement itself is unchanged (setup slack +1.7 ps at SS, as before).

The denser straps take about 20% of the M6 and 19% of the M7 area, against 10% and 5% before.
Global routing of the placed design (pin access, then ``global_route`` with the flow's layers and adjustment of 0.25) lost 13% of the M6 and 17% of the M7 resources and still had no overflow:

.. list-table::
   :header-rows: 1

   * - grid
     - M6 resources
     - M6 usage
     - M7 resources
     - M7 usage
     - overflow
     - wire length (um)
   * - full run
     - 359,205
     - 8.81%
     - 382,834
     - 0.22%
     - 0
     - 421,447
   * - new
     - 311,919
     - 9.55%
     - 317,629
     - 0.32%
     - 0
     - 423,637

In the full run's detailed routing, signals used 18,402 um of M6 and 230 um of M7, and 142 of their 1,014 M6 segments and 13 of their 44 M7 segments lie under the new straps, so the router has to move them.

Not checked
-----------

Sign-off's IR check itself, DRC of the new via arrays and detailed routing with the new grid wait for the next full run.
On the placed database, sign-off's grid check also reports 2,870 supply pins of placement buffers on no net, which the later stages connect.
