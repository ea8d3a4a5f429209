# Holtite-DPD

Holtite-DPD is the single-carrier transmit front end of a 60 GHz IEEE 802.15.3e proximity-link transceiver.
It frames coded bits from the LDPC encoder into pi/2-BPSK, QPSK or 16-QAM chips, resamples them from five chips every three core cycles to four samples a cycle with a root-raised-cosine polyphase filter, and predistorts the samples for the power amplifier with a two-tap memory polynomial held in lookup tables.
An adapter captures predistorter inputs and observation-receiver samples, aligns them on a unique word and trains the tables by LMS.
The block is one flat level, `holtite_dpd`, in ASAP7, with about 54,700 synthesized cells and 13 SRAM macros on a notched outline, so its flat timing is the sign-off timing itself.
Releases 1.1 and 1.2 run the core at 947 ps (1.056 GHz, 4.224 GS/s at the DAC), and the speed grade runs it at 860 ps (1.163 GHz, 4.651 GS/s).

![routed layout of run 8, cells coloured by unit](runs/final.png)

The picture shows release 1.1 as routed in run 8, with lanes 0 to 3 in red, orange, yellow and green-yellow inside their placement regions, the resampler in green, the framer in cyan, the LMS in blue, the aligner in purple, the rest of the adapter in magenta and the encoder FIFO in grey, and the macros outlined.

## Targets

Release 1.1's figures come from run 8, a fresh clone of commit 253d76a built by `make signoff` at the pinned 8 threads, and runs 6, 7, 9, 10 and 11 built the same layout.
Release 1.2's come from ECO run C on run 8's database, whose netlist and DEF runs 10 and 11 built again.
The grade's come from run G3 in the working build on run 11's release 1.2 (run record Speed grade at 860 ps), judged by `signoff run signoff/holtite_dpd_fast_grade.toml` and the own checks on its layout. Run 13 built all three layouts again from a fresh clone, and every sign-off figure except the bench's run time equalled run 10's (releases 1.1 and 1.2) and run G3's.

| target (statement of work) | limit | release 1.1, run 8 | release 1.2, ECO run C | 860 ps grade, run G3 | measured by |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, both modes | slack >= 0 | func +19.2 ps, shift +1,607.9 ps | as release 1.1, and +182.0 ps through the ECO cells | func +10.6 ps, shift +1,607.9 ps | sign-off |
| hold at SS and FF, both modes | slack >= 0 | func +23.2 ps at SS and +4.8 ps at FF, shift +23.2 ps at SS and +11.0 ps at FF | as release 1.1, and +27.3 ps at FF through the ECO cells | as release 1.2, and +29.2 ps at FF through the swapped cells | sign-off |
| core skew, excluding scheduled offsets | <= 80 ps | 43.9 ps at SS, 34.8 ps at FF | 43.9 ps at SS, 34.8 ps at FF | 43.9 ps at SS, 34.8 ps at FF | `make clock-check` |
| core insertion delay | <= 350 ps | 337.6 ps at SS, 219.3 ps at FF | 337.6 ps at SS, 219.3 ps at FF | 337.6 ps at SS, 219.3 ps at FF | `make clock-check` |
| skew schedule offsets from plan, both corners | <= 15 ps | 9.9 ps at SS, 9.6 ps at FF (LMS loop) | 9.9 ps at SS, 9.6 ps at FF (LMS loop) | 9.9 ps at SS, 9.6 ps at FF (LMS loop) | `make clock-check` |
| hold buffers | < 10% of cell area | 5.07% | 5.06% | 5.06% | `make cell-mix` |
| SLVT cells | <= 32% | 2.00% (1,298 of 65,004) | 2.00% (1,298 of 65,029) | 2.12% (1,378 of 65,029) | `make cell-mix` |
| size | about 50,000 cells (sign-off allows 1.5 times the locked 100,000) | 54,736 synthesized at TAPS 6 (plan corrected to about 55,000) | 54,991 synthesized, 25 added to the layout | release 1.2's netlist with 80 cells swapped to SLVT, none added or moved | synthesis, sign-off |
| outline | bounding box <= 26,874 um2 | 26,874 um2 (207.36 um by 129.60 um, notched) | unchanged (frozen) | unchanged (frozen) | sign-off goal |
| starting utilization | 52% | 51.9% over the notched core | unchanged (frozen) | unchanged (frozen) | `make check-floorplan` |
| static IR drop per rail | <= 3% | 1.63% VDD, 1.64% VSS | 1.63% VDD, 1.64% VSS | 1.79% VDD, 1.80% VSS | sign-off |
| first chip at the resampler to first DAC sample | <= 16 cycles | 12 cycles | 12 cycles | 12 cycles | bench `+test=workload` |
| DAC samples per 1,000 core cycles inside frames | >= 4,000 | 4,000 | 4,000 | 4,000 | bench `+test=workload` |

The workload drew 76.2 mW at 947 ps in both releases and 83.3 mW at 860 ps in the grade, of which the macros took 67.8 and 74.5 mW.
Power and IR drop are estimates, because the macros have typical views only and their power is the statement of work's (scaled by 947/860 for the grade).
Clock-pin slew is at most 35.7 ps at TT (60 ps allowed) in all three, and the router and the kit's DRC deck report no violation.
The bench passes its 12 runs in each, at 860 ps for the grade, with 99.1% of lines and 97.7% of branches covered, and catches 27 of 30 and 18 of 20 mutants.

## Status

The RTL is frozen at commit 9971537 (specification, section RTL freeze), and `signoff/pending` is empty.

- Release 1.1 is signed off: run 8 gave SIGNOFF PASS with 31 checks and every own check, and `--release` passed on commit 6dab354. Run 10, a fresh clone of fa58e83, passed again on the same netlist and DEF.
- Release 1.2 adds CTRL.DAC_FORMAT (offset-binary DAC samples) as a functional ECO on release 1.1's routed database (`eco/dac_format/`). It is run 10's ECO'd layout at commit fa58e83, where `--release` gave SIGNOFF PASS with 32 checks.
- Commit c3d716e made the core period an SDC variable (`CORE_PERIOD_PS`, 947 ps unless set) and made the ECO's routing step compare wires by shape. Run 11 rebuilt both releases from it with netlists, DEFs and databases identical to run 10's.
- Release 1.3, the 860 ps speed grade, is a timing ECO on release 1.2's routed database (`eco/fast_grade/`): 80 cells of the LMS datapath and the core reset's release swap from LVT or RVT to SLVT in place. It was first signed off as run G3 (`--release` at commit 6fb05d4). Run 13, a fresh clone of commit 35c3024, then built all three layouts with one `make signoff` in 3 h 7 min. It gave SIGNOFF PASS on each (31, 32 and 32 checks, the lock compared) and every own check passed, with the netlists and DEFs of releases 1.1 and 1.2 identical to run 10's and the grade's to run G3's. `signoff run signoff/holtite_dpd_fast_grade.toml --release` then gave SIGNOFF PASS with 32 checks on that clone, so release 1.3 is run 13's layout at commit 35c3024 (run record Releases).

These known limits fail no check:

- The release's shift-mode ECO session reroutes every signal wire, because kept wires left 250 router markers that three trials did not clear. The grade routes only the nets of cells that it adds, and adds none.
- Every figure through an SRAM macro is an estimate, because the macros have typical views only.
- Mutants 2, 4, 92 and 102 survive the bench and are proved equivalent to the design, and mutant 16 is caught by the formal check of the handshake. In releases 1.2 and 1.3, mutant 103 replaces 102 and is proved by `make eco-formal`.

The run records Releases, ECO dac_format and Speed grade at 860 ps give the runs and commits of each release.

## Hand-off views

| view | release 1.1 | release 1.2 | release 1.3 (860 ps) |
|---|---|---|---|
| GDS | `build/flow/final.gds` (`make gds`) | `build/eco/dac_format/flow/final.gds` (`make eco-final`) | `build/eco/fast_grade/flow/final.gds` (`make grade-final`) |
| abstract, late and early timing models at SS, TT and FF (committed) | `views/` | `views/dac_format/` | `views/fast_grade/` |
| netlist, SPEF at SS, TT and FF, SDC of each mode and corner, clock insertion, achieved skew schedule | `build/flow/views/` (`make views`) | `build/eco/dac_format/flow/views/` (`make eco-views`) | `build/eco/fast_grade/flow/views/` (`make grade-views`) |

The early models are read with `read_liberty -min`.
The committed abstracts and models equal the ones that the targets rebuild, which sign-off checks (`rebuilt`).
The integration notes in `doc/` give the interface, with tables generated by `doc/integration_tables.py` from run 8, and each release's model arcs against the one before it, tabulated by `doc/integration_model_change.py`.

## Tools

The project needs the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 with pytest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the proofs of the crossing reset handshake and of four equivalent mutants, `signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants,coverage`, the ECO's patched copy with its model's self-checks and the proof of its mutant 103, `--only lock,design,bench` of the ECO's and the grade's configurations (the grade's at 860 ps), the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database.
Build results go to `build/`, which may be a link to a cache folder.

`make signoff` builds release 1.1 to the GDS and its hand-off views, runs the full `signoff run`, the project's own checks and the worst paths by class, and beside them builds the ECO and then the grade, each with its views, sign-off run and own checks (`make eco-signoff`, `make grade-signoff`).
Every stage of the releases runs at 8 threads and every stage of the grade at 4 (`eco/fast_grade/settings.mk`, which holds the grade's settings), so that a rebuild repeats the recorded layouts, and a stage reruns when the content of its inputs changes.
Every step runs even when one before it failed.
The three branches are not yet fitted to 15 cores: release 1.1's views and sign-off (8 threads) run beside the ECO's stages (8) and, from the ECO's GDS on, the grade's (4), so up to 20 threads are asked for at once (run record Releases, run 13).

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
