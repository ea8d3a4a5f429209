# Holtite-DPD

Holtite-DPD is the single-carrier transmit front end of a 60 GHz IEEE 802.15.3e proximity-link transceiver.
It frames coded bits from the LDPC encoder into pi/2-BPSK, QPSK or 16-QAM chips, resamples them from five chips every three core cycles to four samples a cycle with a root-raised-cosine polyphase filter, and predistorts the samples for the power amplifier with a two-tap memory polynomial held in lookup tables.
An adapter captures predistorter inputs and observation-receiver samples, aligns them on a unique word and trains the tables by LMS.
The block is one flat level, `holtite_dpd`, in ASAP7, with about 54,700 synthesized cells and 13 SRAM macros on a notched outline, so its flat timing is the sign-off timing itself.
Release 1.5, the one offered for hand-off, is laid out for a core period of 860 ps (1.163 GHz, 4.651 GS/s at the DAC) and is signed off both there and at the statement of work's 947 ps (1.056 GHz, 4.224 GS/s).

![routed layout of release 1.5, run 14, cells coloured by unit](runs/adapter-fix.png)

The picture shows release 1.5 as routed in run 14, with lanes 0 to 3 in red, orange, yellow and green-yellow inside their placement regions, the resampler in green, the framer in cyan, the LMS in blue, the aligner in purple, the rest of the adapter in magenta and the encoder FIFO in grey, the cells of the dac_format and adapter_fix ECOs in black, and the macros outlined.

## Targets

The figures are release 1.5's from run 14, a fresh clone's `make signoff`, whose last call ran at commit 834e21a. It judged the layout by `signoff run signoff/holtite_dpd_adapter_fix_fast_grade.toml` (860 ps, 32 checks) and `signoff run signoff/holtite_dpd_adapter_fix.toml` (947 ps, 30 checks), both SIGNOFF PASS, and by the own checks on its layout, which all passed (run record ECO adapter_fix, section Run 14: release 1.5).

| target (statement of work) | limit | release 1.5 at 860 ps | release 1.5 at 947 ps | measured by |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, both modes | slack >= 0 | func +10.9 ps, shift +1,607.9 ps | func +97.9 ps, shift +1,607.9 ps | sign-off |
| hold at SS and FF, both modes | slack >= 0 | +22.8 ps at SS and +1.4 ps at FF in both modes | as at 860 ps | sign-off |
| core skew, excluding scheduled offsets | <= 80 ps | 46.8 ps at SS, 34.8 ps at FF | the same layout and clock tree | `make fix-clock-check` |
| core insertion delay | <= 350 ps | 338.1 ps at SS, 219.5 ps at FF | the same | `make fix-clock-check` |
| skew schedule offsets from plan, both corners | <= 15 ps | 10.2 ps at SS, 9.1 ps at FF (LMS loop) | the same | `make fix-clock-check` |
| hold buffers | < 10% of cell area | 5.06% | the same | `make cell-mix` |
| SLVT cells | <= 32% | 2.12% (1,381 of 65,117) | the same | `make cell-mix` |
| size | about 50,000 cells (sign-off allows 1.5 times the locked 100,000) | 54,941 synthesized from the fixed copy; in the layout, release 1.3's cells and 88 added | the same | synthesis, sign-off |
| outline | bounding box <= 26,874 um2 | 26,874 um2 (207.36 um by 129.60 um, notched), frozen since release 1.1 | the same | sign-off goal |
| starting utilization | 52% | 52.0% over the notched core | the same | `make check-floorplan` |
| static IR drop per rail | <= 3% | 1.79% VDD, 1.80% VSS | 1.63% VDD, 1.64% VSS | sign-off |
| first chip at the resampler to first DAC sample | <= 16 cycles | 12 cycles | 12 cycles | bench `+test=workload` |
| DAC samples per 1,000 core cycles inside frames | >= 4,000 | 4,000 | 4,000 | bench `+test=workload` |

The workload drew 83.3 mW at 860 ps and 76.2 mW at 947 ps.
Power and IR drop are estimates, because the macros have typical views only and their power is the statement of work's (scaled by 947/860 at 860 ps).
Clock-pin slew is at most 35.9 ps at TT (60 ps allowed), and the router and the kit's DRC deck report no violation.
The bench passes its 12 runs at each period, with 99.1% of lines and 97.7% of branches covered, and catches 27 of 30 and 18 of 20 mutants.

## Status

The RTL is frozen at commit 9971537 (specification, section RTL freeze), and `signoff/pending` is empty.
Each later release is an ECO on the routed database of the one before it, and only release 1.5 is offered.

- Release 1.5 mends four faults of the adapter as the functional ECO `adapter_fix` on release 1.3's routed database (`eco/adapter_fix/`, run record ECO adapter_fix). The observation capture's done toggle left one obs edge before the window's last word was written, so a run whose `obs_clk` stopped in between reported result 1 on a stale word. A STEP write during the LMS gave up to two updates the rounding of one shift and the shift of another. A START accepted just after CTRL.BYPASS was cleared in the middle of a frame captured a block of that frame, which is still sent in bypass, so the LMS trained the master on unpredistorted output. After a timeout or an abort, CAPTURE_OBS accesses were accepted while the obs side could still write the macro. The bench checks each case, and each of its runs that does so fails on the RTL without the mend (the first two on releases 1.2 and 1.3, the last two on release 1.4).
- Run 14 is a fresh clone's `make signoff`, resumed in the same clone and build folder across two sessions from the content stamps, because the whole chain takes about 8 hours here. It was cloned at commit a86a33c and built release 1.1, then stopped on a fault of the Makefile (fixed in commit 3120d16). Brought to commit 52af455, it built the dac_format ECO and the grade, whose DEFs and netlists, like release 1.1's, equal run F2's byte for byte. Brought to commit 7a1afd5, which adds the last two mends, it built the fix and its views, and was stopped as sign-off began, so that the views could be committed (commit 834e21a). Its last `make signoff`, at 834e21a, rebuilt no layout and gave SIGNOFF PASS at 860 ps and at 947 ps, and every own check passed.
- Release 1.4 (run F2) and releases 1.1 (947 ps), 1.2 (CTRL.DAC_FORMAT, 947 ps) and 1.3 (860 ps) are withdrawn, because their RTL carries two or four of the faults. The layouts of 1.1 to 1.3 are the steps under release 1.5, built by the same make rules. Their configurations and sign-off targets (`make release-signoff`, `make eco-signoff`, `make grade-signoff`) are kept outside `make signoff` and CI. They were last signed off together at commit 35c3024 (run 13). At later commits the bench of their configurations carries the checks of the fix, which their RTL fails.

These known limits fail no check:

- Release 1.1's shift-mode ECO session reroutes every signal wire, because kept wires left 250 router markers that three trials did not clear. The grade adds no cell, and the fix routes the nets of the cells that it adds and the neighbouring wires that the router moves around them.
- Every figure through an SRAM macro is an estimate, because the macros have typical views only.
- Mutants 2, 4, 92 and 103 survive the bench of release 1.5 and are proved equivalent to the design, 4 and 92 in modules that release 1.5 keeps from release 1.1 (`make formal`), 2 and 103 on release 1.5's patched copy (`make fix-formal`), and mutant 16 is caught by the formal check of the handshake.
- The goal on nets that the fix reroutes (at most 337) was raised from 229 after run F1 rerouted 245, and by 8 for the three gates of the last two mends, and is the project's own estimate, not a limit of the specification.

The run records Releases, ECO dac_format, Speed grade at 860 ps and ECO adapter_fix give the runs and commits of each release.

## Hand-off views

| view | release 1.5 |
|---|---|
| GDS | `build/eco/adapter_fix/flow/final.gds` (`make fix-final`) |
| abstract, late and early timing models at SS, TT and FF (committed) | `views/adapter_fix/`, from run 14 |
| netlist, SPEF at SS, TT and FF, SDC of each mode and corner at 860 ps, clock insertion, achieved skew schedule | `build/eco/adapter_fix/flow/views/` (`make fix-views`) |

The SDC reads the core period from `CORE_PERIOD_PS` (947 ps when unset), so the same constraints serve both periods.
The early models are read with `read_liberty -min`.
The committed abstracts and models equal the ones that the targets rebuild, which sign-off checks (`rebuilt`).
The integration notes in `doc/` give the interface, with tables generated by `doc/integration_tables.py` from run 8, and each release's model arcs against the one before it, tabulated by `doc/integration_model_change.py`.

## Tools

The project needs the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 with pytest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the proofs of the crossing reset handshake and of the equivalent mutants of releases 1.1, 1.2 and 1.5, the model's self-checks on release 1.5's patched copy, `signoff run signoff/holtite_dpd_adapter_fix.toml --only lock,design,bench,mutants,coverage` and `--only lock,design,bench` of its 860 ps configuration, the flow through global placement, the floorplan and scan check with its planted fault, and `signoff run --early` on the placed database.
Build results go to `build/`, which may be a link to a cache folder.

`make signoff` builds release 1.1, the dac_format ECO on it and the speed grade on that, each to its GDS, then release 1.5 on the grade, and runs release 1.5's hand-off views, both of its sign-off runs (8 and 4 threads) beside its own checks (3 threads), and last the clock check, which reads the sign-off report (`make fix-signoff`).
Every stage of release 1.1 and the ECO runs at 8 threads, every stage of the grade at 4 (`eco/fast_grade/settings.mk`) and every stage of release 1.5 at 12, so that a rebuild repeats the recorded layouts, and a stage reruns when the content of its inputs changes.
Every step runs even when one before it failed.

| target | checks |
|---|---|
| `make scan-shift` | traces the 16 chains in the final netlist and flushes a pattern through all of them in Icarus |
| `make four-state` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make clock-check` | core skew and insertion delay, and every skew-schedule offset against plan, at SS and at FF |
| `make cell-mix` | hold-buffer area against standard-cell area, and the share of SLVT cells |
| `make check-floorplan` | starting utilization within 0.9 points of 52% (the placed netlist with scan flip-flops and the 13 macros over the notched core), keep-outs, pin sides, macro orientation and M4 track alignment, chains, routing layers; `make check-floorplan-fault`, part of `make ci`, shows it failing on a copy grown to about 60% |
| `make views` | abstract against the technology and the netlist, every interface arc of the models against the block's timing at its corner, SPEF and SDC read back |
| `make model-cross-check` | the whole routed block against each corner's model pair on the same plain port constraints, at every data input and output |
| `make path-classes` | worst path of each timing class at SS (setup) and FF (hold) in both modes, failing when a class matches no path |

The sign-off run plants each configuration's faults in copies of the project and its build, and each own check and the view check must pass on the clean copy and fail on its damaged one.
The constraints set no clock-path slew limit, so no own clock-slew check is needed, and the sign-off command holds clock-pin slew at the typical corner.
The flow repairs each mode with its own constraints in a session of its own, because this OpenROAD's multi-mode analysis gave port and clock arrivals that disagreed with single-mode analysis of the same database.
