ECO adapter_fix
===============

Two faults of the adapter were found in the RTL of releases 1.1, 1.2 and 1.3 by simulation against the specification.
Both leave wrong gains in the master while the run reports result 1.
Release 1.4 is a functional ECO on the speed grade's routed database (release 1.3) that mends both, and the earlier releases are withdrawn.

Faults
------

The observation capture flipped its done toggle at the obs edge that loads the write registers of the window's last word.
The macro writes that word at the next obs edge.
When ``obs_clk`` stopped between the two edges, which the specification allows (result 3 exists for a stopped clock), the core took the toggle, ran the LMS and read the previous run's data in word 127.
With OBS_DELAY 40 and a loop delay of about 50 cycles, alignment gave lag 62, so the LMS read up to word 127, and MASTER_G0 bin 15 read (4345, 56) where the LMS on the samples on the bus gives (4229, -180).

The LMS datapath added the rounding term 2^(s-1) of STEP.SHIFT to its constants when a pair entered the correlation stage, but registered the shift and the overflow mask that shift and saturate the same pair's products from the live register two cycles later.
A write of STEP during the LMS therefore gave up to two pairs (v + 2^(s_old-1)) >> s_new, which is no value of the formula in the specification (section LMS).
From 24 to 16 this adds 128 to d, and from 27 to 0 it saturates d.

Fix
---

``eco/adapter_fix/rtl.patch`` changes three files of release 1.2's patched copy:

* ``obs_capture`` sends the done toggle through one more register (``done_sent``), with the same synchronous clear, so that it leaves at the edge that writes the last word.
* ``lms_update`` takes the shift and the overflow mask in the cycle that the rounding joins the constants and carries them two stages (``step_6``, ``step_7``, ``mask_6``, ``mask_7``) to the shift and saturation registers.
* ``adapter`` connects the renamed port.

The edit on the layout (``eco/adapter_fix/eco_func.tcl``) puts the two stages in front of the D pin of each of the 19 registers ``step_copy[4:0]`` and ``overflow_mask[26:13]`` as a scan flip-flop on that register's clock leaf and an inverter from its QN, and adds the done register with an AND gate for the clear and an inverter in front of the done synchronizer's first-stage gate.
That is 39 scan flip-flops, 39 inverters and one AND gate, 79 cells in filler sites beside the registers that they feed.
The new flip-flops join the shortest scan chain of their domain that passes within 20 um, after its nearest flop, which puts 19 into each of core chains 0 and 1 and the done register into the obs chain.
Repair then runs on the extracted wires in each mode, on the fix's nets only, as for the dac_format ECO.

Bench
-----

Two checks were added to the bench from the specification, each in an existing run, since the bench has its twelve runs.
``+test=obs_gap`` stops ``obs_clk`` 100 ps after each obs edge from window edge 124 on, until a run succeeds, and requires result 3, or result 1 with all 128 CAPTURE_OBS words equal to the bus and ALIGN and the master equal to the bench's own LMS reference.
``obs_clk`` stays stopped while the registers are read, because a restart completes the late macro write and would hide the fault.
``+test=refusals`` writes STEP.SHIFT from 24 to 16 as soon as STATUS.MASTER_DIRTY rises, and from 27 to 0 300 core cycles later, and requires the master to equal the loop with the old shift up to some pair n and the new one after it, for n from 0 to 448.

Both runs were built with Verilator on release 1.2's patched copy and on the same copy with ``eco/adapter_fix/rtl.patch``, at 0.947 and 0.860 ns.
On release 1.2 the other ten runs passed and these two failed:

.. code-block:: text

   MISMATCH obs_clk stopped after window edge 128: RESULT 1 but obs capture word 127 reads 0c19f41ae30bed16, the bus carried f9e90dee1afb13f0
   MISMATCH obs_clk stopped after window edge 128: 2 master words differ from the LMS at lag 60, first G0 bin 23 reads (8191, -2061), reference (8191, -2190)
   MISMATCH STEP.SHIFT 24 to 16 in the LMS: no pair n makes the master the LMS with SHIFT 24 up to n and 16 after; nearest n 67 differs in 4 words, G0 bin 24 reads (-7252, -1944), loop (-7380, -2072)
   MISMATCH STEP.SHIFT 27 to 0 in the LMS: no pair n makes the master the LMS with SHIFT 27 up to n and 0 after; nearest n 365 differs in 2 words, G0 bin 21 reads (8191, -1), loop (8190, -1)

With the fix all twelve runs passed at both periods: stops after edges 124 to 128 gave result 3 and the stop after edge 129 a correct result 1, and the STEP writes matched the loop switching after pair 68 (24 to 16) and pairs 363 to 364 (27 to 0) at 0.947 ns.
The twelve runs took 14.6 s together at 0.947 ns and 16.2 s at 0.860 ns.

What the checks leave out: a saturating STEP write early in the LMS matches a range of switching pairs and can hide the fault, which is why 27 to 0 is written late, and at 0.947 ns it misses by one LSB on release 1.2.
The STEP check relies on MASTER_DIRTY rising with the first update.
The stop sweep runs at one obs phase, so the case in which the trigger synchronizer resolves one edge late is not exercised, and a NORM write during the LMS is not checked.
