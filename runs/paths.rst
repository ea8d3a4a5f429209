Run 4: clock check on the sign-off extraction, and the worst paths by class
===========================================================================

Both checks below were run on the layout of run 4 (``closure.rst``), the one that ``signoff run --record`` passed, with at most 2 threads.

Clock check on the sign-off extraction
--------------------------------------

Until now ``make clock-check`` read the flow's own ``final.spef``.
Read on the flow's database, the SPEF that sign-off extracts left 1069 clock nets bare, and the check stopped:

.. code-block:: text

   [WARNING STA-1650] .../parasitics/SS.spef line 240529, net clknet_3_2_0_u_enc_fifo/g_entry\[11\].entry_clk not found.
   FAIL cannot run: 1069 clock nets have no parasitics, such as the one driven by clkbuf_0_u_adapter.alignment/clock_gate.gclk/Y

The divider was not the cause, since the check already took it from the file (``|``) as sign-off's own timing does.
Sign-off extracts a copy of the layout that its export step writes (``layout/final.odb``), and the export renames every instance and net whose name holds an escaped slash.
The tree builder names its buffers and nets after the clock net that they drive and escapes the slash of a gated clock's name (``clknet_3_2_0_u_enc_fifo\/g_entry\[11\].entry_clk`` in the flow's DEF, ``clknet_3_2_0_u_enc_fifo/g_entry\[11\].entry_clk`` in sign-off's), so only the exported database matches that SPEF.

The check now reads sign-off's ``layout/final.odb`` with ``parasitics/<corner>.spef`` from the sign-off folder (``CLOCK_SIGNOFF``, by default ``build/signoff/holtite_dpd``).
It first requires that the run's ``report.json`` lists the SHA-256 of ``$(BUILD)/final.odb`` among its inputs, and it stops when the report, the exported database or the SPEF is missing.
The fallbacks to the platform's extraction and to a placement estimate are removed.
``make signoff`` runs the sign-off command before the own checks, so the files exist when the check runs.
The SPEF now reads without a single STA-1650 warning, and every figure equals the one from the flow's extraction, because both use the platform's rules with the same via resistances from V1 to V8.

.. list-table::
   :header-rows: 1

   * - figure
     - flow ``final.spef`` (before)
     - sign-off ``SS.spef`` and ``FF.spef`` (after)
   * - core skew, SS and FF
     - 43.9 and 34.1 ps
     - 43.9 and 34.1 ps
   * - core insertion delay, SS and FF
     - 336.9 and 219.3 ps
     - 336.9 and 219.3 ps
   * - LMS loop group, worst member against +25 ps, SS and FF
     - +9.2 and -10.4 ps
     - +9.2 and -10.4 ps
   * - macro groups, worst member against -30 ps, SS and FF
     - within 6.2 and 6.6 ps
     - within 6.2 and 6.6 ps

Each way of failing was run once:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a sign-off folder without a run
     - ``FAIL cannot run: no file .../report.json, so sign-off has not extracted this layout`` (exit 2 at both corners)
   * - ``CLOCK_DB`` set to the routed database before the ECO stage (``route.odb``)
     - ``FAIL cannot run: .../report.json does not list .../route.odb among its inputs, so its parasitics are of another layout``
   * - a schedule with the LMS loop planned at +55 ps instead of +25 ps
     - ``FAIL offset lms_loop SS 26.5 ps (worst member, plan 55, error -28.5, tolerance 15)`` and ``clock_check SS: FAIL, 1 missed``

Note that ``eco.odb`` of this build is the same file as ``final.odb``, so it passes as the same layout.
The clock check of ``make views`` still reads the views' own SPEF on the flow's database, which matches by construction.

Worst paths by class
--------------------

``make path-classes`` (``scripts/path_classes.tcl``) times one mode at one corner per session: setup at SS and hold at FF, in functional and shift mode.
It reads ``$(BUILD)/final.odb`` with a SPEF (``PATH_SPEF``, by default ``$(BUILD)/final.spef``), with the clocks propagated, on-chip variation, and recovery, removal and clock gating checks enabled, and reads the SPEF again after the constraints, as sign-off does.
The sign-off SPEF cannot be read on the flow's database for the reason above, and the script stops on it (``FAIL cannot run: 1069 nets have no parasitics in .../SS.spef``), so the flow's extraction was used, which gives the same clock figures.
A copy of the script with the lane read pattern misspelled (``rdout``) failed with ``FAIL lane_read: -through pins u_tx_path.lanes*.predistorter/table_*.macro/rdout* matches nothing`` and exit 1.
The last class of the table, the block, has no filter.
Its rows equal sign-off's worst slacks of the same run: 18.1 ps of functional setup at SS (sign-off 18.093 ps), 5.1 ps of functional hold at FF (5.084 ps), 1577.7 ps of shift setup at SS (1577.719 ps) and 10.9 ps of shift hold at FF (10.920 ps).

Levels count the cells of the data path other than buffers and inverters, and the cell count is in parentheses.
A clock entry gives the arrival at the launching or capturing clock pin (midway between early and late), its offset from the mean of the unscheduled registers of that clock, and in parentheses the planned offset of ``constraints/skew_schedule.tsv``.
A port end shows ``port``, because its budget counts from the reference register that the SDC names.
Slacks on paths that start or end at a macro pin rest on the typical-only macro Liberty with its 10% derate and are estimates.
The full path reports are in ``$(BUILD)/checks/path_classes_<mode>_<corner>.txt``, and the table in ``path_classes.tsv``.

Functional mode, setup at SS:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - levels (cells)
     - start
     - end
     - launch clock (ps)
     - capture clock (ps)
   * - lane read
     - 591.6
     - 1 (1)
     - ``u_tx_path.lanes[3].predistorter/table_1.macro/rd_out[14]``
     - ``u_tx_path.lanes[3].predistorter/gain_1[14]$_SDFF_PP0_/D``
     - 275.7, -27.0 (-30)
     - 287.7, -14.9 (0)
   * - lane table inputs
     - 581.9
     - 0 (4)
     - ``u_tx_path.lanes[1].predistorter/ram_data_0[21]$_DFF_P_/QN``
     - ``u_tx_path.lanes[1].predistorter/table_0.macro/wd_in[21]``
     - 293.2, -9.4 (0)
     - 277.2, -25.5 (-30)
   * - lane multiplier
     - 167.5
     - 13 (15)
     - ``u_tx_path.lanes[1].predistorter/digit_one[0][1]$_DFF_P_/QN``
     - ``u_tx_path.lanes[1].predistorter/product_first_8[4][8]$_DFF_P_/D``
     - 293.2, -9.5 (0)
     - 292.4, -10.3 (0)
   * - lane dac register
     - 593.0
     - 2 (3)
     - ``u_tx_path.lanes[1].predistorter/valid[11]$_SDFF_PP0_/QN``
     - ``u_tx_path.lanes[1].predistorter/dac_i[2]$_SDFF_PP0_/D``
     - 311.0, +8.3 (0)
     - 291.7, -11.0 (0)
   * - lms bin compare
     - 514.0
     - 6 (6)
     - ``u_adapter.lms/master_read_address_1[5]$_DFF_P_/QN``
     - ``u_adapter.lms/deselect_0[0]$_SDFF_PP0_/D``
     - 311.8, +9.1 (0)
     - 302.0, -0.7 (0)
   * - lms update loop
     - 63.8
     - 16 (18)
     - ``u_adapter.master_1.macro/rdata_out[0]``
     - ``u_adapter.lms/master_write_data_1[0]$_DFF_P_/D``
     - 275.6, -27.1 (-30)
     - 329.3, +26.7 (+25)
   * - lms master write
     - 360.1
     - 1 (4)
     - ``u_adapter.lms/master_write_0$_SDFF_PP0_/QN``
     - ``u_adapter.master_0.macro/wdata_in[2]``
     - 303.0, +0.3 (0)
     - 275.0, -27.7 (-30)
   * - dac ports
     - 394.5 (output setup)
     - 0 (2)
     - ``u_tx_path.lanes[0].predistorter/dac_q[9]$_SDFF_PP0_/QN``
     - ``dac_q[9]``
     - 321.3, +18.6 (0)
     - port
   * - observation inputs
     - 200.7
     - 0 (13)
     - ``obs_i[22]``
     - ``u_adapter.observation/packed_word[38]$_DFF_P_/D``
     - port
     - 165.5, -4.3 (0)
   * - observation write
     - 659.6
     - 0 (2)
     - ``u_adapter.observation/write_data[12]$_DFF_P_/QN``
     - ``u_adapter.observation_capture.macro/wdata_in[12]``
     - 172.3, +2.5 (0)
     - 140.3, -29.5 (-30)
   * - observation read
     - 306.0
     - 6 (7)
     - ``u_adapter.observation_capture.macro/rdata_out[5]``
     - ``u_adapter.registers/bus_rdata[5]$_SDFFCE_PP0P_/D``
     - 274.6, -28.1 (-30)
     - 303.8, +1.2 (0)
   * - encoder ports
     - 1565.6
     - 2 (5)
     - ``enc_tvalid``
     - ``u_enc_fifo/g_entry[8].u_icg.u_icg/ENA``
     - port
     - 117.6, -84.2 (0)
   * - register ports
     - 4681.7 (output setup)
     - 0 (6)
     - ``u_cfg_port/cfg_ack$_SDFFE_PP0P_/QN``
     - ``cfg_ack``
     - 153.3, -0.2 (0)
     - port
   * - crossings
     - 458.7
     - 11 (12)
     - ``u_enc_fifo/entry[847]$_DFF_P_/QN``
     - ``u_tx_path.chip_framer/chip1_i[1]$_SDFF_PP0_/D``
     - 201.3, -0.6 (0)
     - 297.1, -5.6 (0)
   * - reset recovery
     - 757.1 (recovery)
     - 0 (6)
     - ``core_rst_n``
     - ``u_core_reset_sync.release_chain[1]$_DFF_PN0_/RESETN``
     - port
     - 300.1, -2.6 (0)
   * - reset release
     - 55.4
     - 2 (9)
     - ``u_core_reset_sync.release_chain[1]$_DFF_PN0_/QN``
     - ``u_tx_path.lanes[0].predistorter/clock_gate.u_icg/ENA``
     - 300.1, -2.6 (0)
     - 137.5, -165.1 (0)
   * - scan shift
     - 654.0
     - 0 (0)
     - ``u_adapter.lms/digits_previous[0][14]$_DFF_P_/QN``
     - ``u_adapter.capture/write_data_b[24]$_DFF_P_/SI``
     - 308.8, +6.1 (0)
     - 298.2, -4.4 (0)
   * - block
     - 18.1
     - 21 (21)
     - ``u_adapter.lms/imaginary_previous_adder.b[2]$_DFF_P_/QN``
     - ``u_adapter.lms/product_sum_8[3][27]$_DFF_P_/D``
     - 315.7, +13.1 (0)
     - 315.3, +12.6 (0)

Functional mode, hold at FF.
Crossings have no hold relation, and removal from the reset ports is a false path, so neither appears:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - levels (cells)
     - start
     - end
     - launch clock (ps)
     - capture clock (ps)
   * - lane read
     - 136.7
     - 1 (1)
     - ``u_tx_path.lanes[0].predistorter/table_0.macro/rd_out[0]``
     - ``u_tx_path.lanes[0].predistorter/gain_0[0]$_SDFF_PP0_/D``
     - 173.7, -25.6 (-30)
     - 212.5, +13.2 (0)
   * - lane table inputs
     - 11.6
     - 0 (3)
     - ``u_tx_path.lanes[1].predistorter/ram_data_0[19]$_DFF_P_/QN``
     - ``u_tx_path.lanes[1].predistorter/table_0.macro/wd_in[19]``
     - 189.1, -10.2 (0)
     - 174.5, -24.8 (-30)
   * - lane multiplier
     - 37.3
     - 1 (1)
     - ``u_tx_path.lanes[3].predistorter/digit_negative[1][1]$_DFF_P_/QN``
     - ``u_tx_path.lanes[3].predistorter/product_second_8[1][3]$_DFF_P_/D``
     - 195.1, -4.2 (0)
     - 195.3, -4.0 (0)
   * - lane dac register
     - 19.0
     - 1 (1)
     - ``u_tx_path.lanes[3].predistorter/saturated_11[0][6]$_DFFE_PP_/QN``
     - ``u_tx_path.lanes[3].predistorter/dac_i[6]$_SDFF_PP0_/D``
     - 197.5, -1.8 (0)
     - 197.4, -1.9 (0)
   * - lms bin compare
     - 34.4
     - 3 (3)
     - ``u_adapter.lms/master_write_address_0[0]$_DFF_P_/QN``
     - ``u_adapter.lms/deselect_1[2]$_SDFF_PP1_/D``
     - 205.7, +6.4 (0)
     - 201.3, +2.0 (0)
   * - lms update loop
     - 17.2
     - 0 (1)
     - ``u_adapter.lms/master_write_data_1[10]$_DFF_P_/QN``
     - ``u_adapter.lms/gain_old_1[10]$_DFF_P_/D``
     - 217.7, +18.4 (+25)
     - 217.5, +18.2 (+25)
   * - lms master write
     - 20.7
     - 1 (2)
     - ``u_adapter.registers/master_write_1$_SDFF_PP0_/QN``
     - ``u_adapter.master_1.macro/wen_in``
     - 200.0, +0.7 (0)
     - 170.4, -28.9 (-30)
   * - dac ports
     - 29.5 (output hold)
     - 0 (2)
     - ``u_tx_path.lanes[1].predistorter/dac_i[3]$_SDFF_PP0_/QN``
     - ``dac_i[13]``
     - 187.8, -11.5 (0)
     - port
   * - observation inputs
     - 10.4
     - 0 (12)
     - ``obs_q[14]``
     - ``u_adapter.observation/packed_word[30]$_DFF_P_/D``
     - port
     - 112.8, +2.8 (0)
   * - observation write
     - 14.6
     - 0 (1)
     - ``u_adapter.observation/write_data[52]$_DFF_P_/QN``
     - ``u_adapter.observation_capture.macro/wdata_in[52]``
     - 111.1, +1.1 (0)
     - 81.7, -28.4 (-30)
   * - observation read
     - 154.0
     - 1 (1)
     - ``u_adapter.observation_capture.macro/rdata_out[23]``
     - ``u_adapter.alignment/z_signs[250]$_DFFE_PP_/D``
     - 169.5, -29.8 (-30)
     - 199.1, -0.2 (0)
   * - encoder ports
     - 5.1
     - 0 (2)
     - ``enc_tdata[56]``
     - ``u_enc_fifo/entry[56]$_DFF_P_/D``
     - port
     - 136.7, +6.4 (0)
   * - register ports
     - 8.4
     - 0 (3)
     - ``cfg_wdata[29]``
     - ``u_cfg_port/bus_wdata[29]$_DFF_P_/D``
     - port
     - 97.5, -0.6 (0)
   * - reset release
     - 16.2
     - 0 (1)
     - ``u_cfg_reset_sync.release_chain[0]$_DFF_PN0_/QN``
     - ``u_cfg_reset_sync.release_chain[1]$_DFF_PN0_/D``
     - 99.3, +1.2 (0)
     - 99.2, +1.1 (0)
   * - scan shift
     - 10.9
     - 0 (1)
     - ``u_adapter.capture/write_data_a[14]$_DFF_P_/QN``
     - ``u_adapter.lms/imaginary_now_adder.a[18]$_DFF_P_/SI``
     - 194.7, -4.6 (0)
     - 196.9, -2.4 (0)
   * - block
     - 5.1
     - 0 (2)
     - ``enc_tdata[56]``
     - ``u_enc_fifo/entry[56]$_DFF_P_/D``
     - port
     - 136.7, +6.4 (0)

Shift mode, where ``scan_clk`` drives every tree, with the hold path of each class:

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS (ps)
     - hold at FF (ps)
     - hold path
   * - lane read
     - 9644.6
     - 136.7
     - ``u_tx_path.lanes[0].predistorter/table_0.macro/rd_out[0]`` to ``u_tx_path.lanes[0].predistorter/gain_0[0]$_SDFF_PP0_/D``
   * - lane table inputs
     - 9634.9
     - 11.6
     - ``u_tx_path.lanes[1].predistorter/ram_data_0[19]$_DFF_P_/QN`` to ``u_tx_path.lanes[1].predistorter/table_0.macro/wd_in[19]``
   * - lane multiplier
     - 9220.5
     - 37.3
     - ``u_tx_path.lanes[3].predistorter/digit_negative[1][1]$_DFF_P_/QN`` to ``u_tx_path.lanes[3].predistorter/product_second_8[1][3]$_DFF_P_/D``
   * - lane dac register
     - 9646.0
     - 19.0
     - ``u_tx_path.lanes[3].predistorter/saturated_11[0][6]$_DFFE_PP_/QN`` to ``u_tx_path.lanes[3].predistorter/dac_i[6]$_SDFF_PP0_/D``
   * - lms bin compare
     - 9567.0
     - 34.4
     - ``u_adapter.lms/master_write_address_0[0]$_DFF_P_/QN`` to ``u_adapter.lms/deselect_1[2]$_SDFF_PP1_/D``
   * - lms update loop
     - 9116.8
     - 17.2
     - ``u_adapter.lms/master_write_data_1[10]$_DFF_P_/QN`` to ``u_adapter.lms/gain_old_1[10]$_DFF_P_/D``
   * - lms master write
     - 9413.1
     - 20.7
     - ``u_adapter.registers/master_write_1$_SDFF_PP0_/QN`` to ``u_adapter.master_1.macro/wen_in``
   * - dac ports
     - 5758.2
     - 45.1
     - ``u_tx_path.lanes[1].predistorter/dac_i[3]$_SDFF_PP0_/QN`` to ``dac_i[13]``
   * - observation inputs
     - 5427.3
     - 145.8
     - ``obs_q[14]`` to ``u_adapter.observation/packed_word[30]$_DFF_P_/D``
   * - observation write
     - 9712.6
     - 14.6
     - ``u_adapter.observation/write_data[52]$_DFF_P_/QN`` to ``u_adapter.observation_capture.macro/wdata_in[52]``
   * - observation read
     - 9359.0
     - 154.0
     - ``u_adapter.observation_capture.macro/rdata_out[23]`` to ``u_adapter.alignment/z_signs[250]$_DFFE_PP_/D``
   * - encoder ports
     - 1577.7
     - 47.8
     - ``u_enc_fifo/u_xreset.pending_a$_SDFFE_PP1P_/QN`` to ``enc_tready``
   * - register ports
     - 5585.6
     - 18.5
     - ``u_cfg_port/cfg_rdata[3]$_SDFFE_PP0P_/QN`` to ``cfg_rdata[3]``
   * - reset recovery
     - 5724.5
     - 22.4
     - ``core_rst_n`` to ``u_core_reset_sync.release_chain[0]$_DFF_PN0_/RESETN``
   * - scan shift
     - 5545.8
     - 10.9
     - ``u_adapter.capture/write_data_a[14]$_DFF_P_/QN`` to ``u_adapter.lms/imaginary_now_adder.a[18]$_DFF_P_/SI``
   * - block
     - 1577.7
     - 10.9
     - ``u_adapter.capture/write_data_a[14]$_DFF_P_/QN`` to ``u_adapter.lms/imaginary_now_adder.a[18]$_DFF_P_/SI``

What limits each mode
---------------------

In functional setup, the listed classes are led by the reset release (55.4 ps) and the LMS update loop (63.8 ps).
The block's worst path, 18.1 ps in the product stage of the LMS update pipeline (``imaginary_previous_adder`` to ``product_sum_8``), belongs to none of the classes.

The LMS loop path starts at the master macro's read and ends at ``master_write_data_1[0]``.
The schedule puts the macro clock at -27.1 ps and the loop register at +26.7 ps from the mean, so the loop gets about 54 ps that an unscheduled tree would not give it, and would keep only about 10 ps of slack without it.
The 14-bit add is a ripple of 12 ``MAJx2`` cells of 36.6 to 38.9 ps each:

.. code-block:: text

   239.80  534.59 ^ u_adapter.master_1.macro/rdata_out[0] (fakeregfile_64x64)
    37.29  581.50 v u_adapter.lms/_09315_/Y (OA222x2_ASAP7_75t_L)
    32.42  613.92 v u_adapter.lms/_09316_/Y (OR2x2_ASAP7_75t_L)
    37.87  651.79 v u_adapter.lms/_09318_/Y (MAJx2_ASAP7_75t_L)
   ...
    38.86 1070.12 v u_adapter.lms/_09336_/Y (MAJx2_ASAP7_75t_L)
    23.63 1148.07 ^ u_adapter.lms/_09366_/Y (AO21x1_ASAP7_75t_L)
    63.83   slack (MET)

The RTL writes a Sklansky tree (``prefix_adder``), and technology mapping turned it back into a carry chain, most likely because its 947 ps delay target does not see the macro's 240 ps ahead of the adder.
The next move is to keep the carry tree through mapping (a tighter delay target for the LMS, or the adder kept as a module of its own).
Four carry levels in place of 12 would give back roughly 300 ps.

The reset release path runs from ``u_core_reset_sync.release_chain[1]``, clocked at a leaf (323.9 ps), through six buffers and an inverter of the reset net to the enable of lane 0's clock gate, whose clock pin sits at 125.4 ps, near the top of the tree.
The capturing clock pin is thus 198.5 ps earlier than the launching one.
Hanging the core reset synchronizer on the tree at the depth of the clock gates, as a group of its own in the skew schedule, would give most of that back, and the reset's paths to the registers would lose as much hold margin.

In functional hold at FF, the encoder inputs set the limit at 5.1 ps (``enc_tdata[56]`` to ``u_enc_fifo/entry[56]``).
The minimum input delay of 0 counts from the reference register nearest the mean ``enc`` arrival, and the capturing register's clock arrives 27.9 ps after it in this check (6.4 ps of it from the tree, the rest from the early and late derates).
The path holds two buffers:

.. code-block:: text

   119.93  119.93   clock network delay (propagated)
     2.56  122.48 v enc_tdata[56] (in)
    15.43  137.92 v hold4985/Y (BUFx2_ASAP7_75t_R)
    22.56  160.48 v input435/Y (BUFx2_ASAP7_75t_L)
   ...
   147.83  147.83   clock network delay (propagated)
     5.08   slack (MET)

The register port inputs (8.4 ps), the observation inputs (10.4 ps), scan shift into the LMS (10.9 ps) and the lane table inputs (11.6 ps) follow.
The lane table inputs are where the -30 ps macro offset moves hold: the macro's hold time is 50 ps, and its clock pin arrives 24.8 ps before the mean.
The next move is hold margin on the encoder and register inputs in the ECO stage's repair, as run 3 gave the shift-mode inputs.

In shift mode every setup slack is above 1.5 ns, and hold is limited by scan shift at 10.9 ps (``u_adapter.capture/write_data_a[14]`` to ``u_adapter.lms/imaginary_now_adder.a[18]`` through one hold buffer), where the capture clock path is 30.7 ps later than the launch clock path, less 10.1 ps of reconvergence pessimism.
The library keeps an SI check that does not depend on ``SE``, so the same path has the same slack in functional mode.

Not covered
-----------

Hold at SS is left to sign-off, which measured 23.0 ps at worst in both modes.
The reset recovery class covers the synchronizers' asynchronous pins only.
The synchronized resets are ordinary data paths and appear under the reset release class.
Each class reports its single worst path, so the next paths of a class, and the paths of units outside the classes other than the block's worst, are not listed.
``make signoff`` of run 6 (``release.rst``) ran ``make path-classes`` again, and the same classes limit each check there.
Functional setup at SS is limited by reset release at 54.4 ps and the LMS update loop at 66.1 ps, functional hold at FF by the encoder inputs at 4.8 ps and the register ports at 8.2 ps, and shift hold at FF by scan shift at 11.0 ps and the lane table inputs at 11.9 ps.
The tables above stay those of run 4.
