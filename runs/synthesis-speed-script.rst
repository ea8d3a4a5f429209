Placement with the platform's delay script for ABC
==================================================

The LMS carry-propagate adders sat at the top of the placed worst paths with yosys's default ABC script, which maps every adder as a ripple chain.
A trial synthesized with the platform's delay script (``$FLOW_HOME/scripts/abc_speed.script``, with a BUFx2 driver and a 3.9 fF load as its constraints) and placed with the same scripts and scan chains.

.. list-table::
   :header-rows: 1

   * - synthesis
     - placed cells
     - cell area (um2)
     - outline W x H (um)
     - utilization
     - worst setup slack at SS
   * - default script
     - 56,174
     - 8,653
     - 207.36 x 129.60
     - 52.6%
     - +0.5 ps
   * - delay script
     - 62,244
     - 9,313
     - 217.73 x 136.08
     - 50.4%
     - +129.2 ps
   * - delay script, outline 221.18 x 138.24
     - 62,258
     - 9,314
     - 221.18 x 138.24
     - 48.8%
     - +121.0 ps

The delay script buys about 120 ps of setup margin for 11% more placed cells and 8% more cell area.
It was not kept, because the outline that gives the specification's 52% starting utilization for its netlist (H about 133.9 um) leaves lane macros off the power grid: at heights of 131.76, 133.92 and 136.08 um the grid check stops with PSM-0069, since the macro grid's M5 straps end short of the core's M6 straps for macros whose edges fall between two M6 straps.
The block therefore keeps the default script and the outline of 207.36 x 129.60 um.
Fixing the macro grid (straps that reach the nearest core M6 strap whatever the macro's position) would let the delay script return, and is the next step once the clock tree shows how much setup margin routing needs.
