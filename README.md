# Holtite-DPD

Holtite-DPD is the single-carrier transmit front end of a 60 GHz IEEE 802.15.3e proximity-link transceiver.
It frames coded bits from the LDPC encoder into pi/2-BPSK, QPSK or 16-QAM chips, resamples them from 1.76 Gchip/s to 4.224 GS/s with a root-raised-cosine polyphase filter, and predistorts the samples for the power amplifier with a two-tap memory polynomial held in lookup tables.
An adapter captures predistorter inputs and observation-receiver samples, aligns them on a unique word and trains the tables by LMS.
The block is one flat level, `holtite_dpd`, in ASAP7 at 1.056 GHz (947 ps), with about 54,700 synthesized cells and 13 SRAM macros on a notched outline.

![routed layout of run 8, cells coloured by unit](runs/final.png)

The picture shows the routed design of run 8, the release run (`runs/release.rst`), whose layout equals runs 6 and 7: lanes 0 to 3 in red, orange, yellow and green-yellow inside their placement regions, the resampler in green, the framer in cyan, the LMS in blue, the aligner in purple, the rest of the adapter in magenta and the encoder FIFO in grey, with the macros outlined.

RTL freeze is declared at commit 9971537 (see the specification, section RTL freeze).
From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.
The design is one level, so its flat timing is the sign-off timing itself.

## Targets

Release 1.1's figures come from run 8 (`runs/release.rst`), a fresh clone of commit 253d76a built by `make signoff` at the pinned 8 threads, judged by `signoff run` and the project's own checks. Runs 6, 7 and 9 built the same layout and gave the same figures.
The ECO's figures come from ECO run C (`runs/eco-dac-format.rst`), built on run 8's release database and judged by `signoff run signoff/holtite_dpd_dac_format.toml` and the own checks on the ECO'd layout.

| target (statement of work) | limit | release 1.1 | ECO dac_format (release 1.2) | source |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, both modes | slack >= 0 | func +19.2 ps at SS (+258.0 at TT, +364.9 at FF); shift +1,607.9 ps at SS | func +19.2 ps at SS (+258.0 at TT, +364.9 at FF); shift +1,607.9 ps at SS; through the ECO cells +182.0 ps | sign-off |
| hold at SS and at the fast corner, both modes | slack >= 0 | func +23.2 ps at SS, +4.8 ps at FF; shift +23.2 ps at SS, +11.0 ps at FF | func +23.2 ps at SS, +4.8 ps at FF; shift +23.2 ps at SS, +11.0 ps at FF; through the ECO cells +27.3 ps at FF | sign-off |
| core skew, excluding scheduled offsets | <= 80 ps | 43.9 ps at SS, 34.8 ps at FF | 43.9 ps at SS, 34.8 ps at FF | `make clock-check`, sign-off extraction |
| core insertion delay | <= 350 ps | 337.6 ps at SS, 219.3 ps at FF | 337.6 ps at SS, 219.3 ps at FF | `make clock-check`, sign-off extraction |
| skew schedule, every offset within 15 ps of plan at both corners | 15 ps | worst member 9.9 ps from plan at SS and 9.6 ps at FF (LMS loop), macro groups within 5.1 ps | unchanged: 9.9 ps at SS and 9.6 ps at FF (LMS loop) | `make clock-check`, `constraints/skew_schedule.tsv` |
| hold buffers | < 10% of standard-cell area | 5.07% | 5.06% | `make cell-mix` |
| SLVT cells | <= 32% | 2.00% (1,298 of 65,004) | 2.00% (1,298 of 65,029) | `make cell-mix` |
| size | about 50,000 cells (statement of work); locked ceiling 100,000 | 54,736 synthesized cells at TAPS 6, the bottom of the accepted range. The planned size is corrected to about 55,000 (lanes about 7,600 cells each, LMS 9,298), with nothing padded or cut | 54,991 cells from the patched RTL; 25 cells added to the layout | synthesis log, sign-off |
| outline | bounding box <= 26,874 um2 | 26,874 um2 (W 207.36 um by H 129.60 um, notched) | unchanged (frozen) | sign-off goal |
| starting utilization | 52% | 51.9% over the notched core | unchanged (frozen) | floorplan log |
| static IR drop per rail | <= 3% | 1.63% VDD, 1.64% VSS (estimate: macro power from the statement of work) | 1.63% VDD, 1.64% VSS (estimate) | sign-off |
| first chip at the resampler to first DAC sample | <= 16 cycles | 12 cycles | 12 cycles | bench `+test=workload` |
| DAC samples per 1,000 core cycles inside frames | >= 4,000 | 4,000 | 4,000 | bench `+test=workload` |

Power on the workload is 76.2 mW, of which 67.8 mW is in the macros (an estimate, since their views are typical only).
Clock-pin slew is at most 35.7 ps at TT (60 allowed), and the router and the kit's DRC deck report no violation.
Bench 12 runs pass, with 99.1% of lines and 97.7% of branches covered and 27 of 30 and 18 of 20 mutants caught; four of the five survivors are proved equivalent to the design (`runs/bench-mutants.rst`).
The worst path of each timing class in both modes is tabulated in `runs/paths.rst` (run 4, with the limiting classes of run 6, whose layout run 8 repeats).

## Release 1.2: the dac_format ECO

Release 1.2 adds CTRL[5] DAC_FORMAT to release 1.1 as a functional ECO on its routed database.
With the bit set, bit 9 of each of the eight DAC samples is inverted in every cycle, so the bus carries offset binary and reads 0x200 between frames; the new format reaches the bus in the core cycle after the write, also between frames, when each lane's clock gate opens once for it (specification, section DAC format; interface, requests that meet).
The frozen RTL, constraints and flow scripts are unchanged, so `make` still rebuilds release 1.1.
The RTL, model, bench and vector changes are patches in `eco/dac_format/`, applied to a copy under `build/eco/dac_format/src/`, and `eco/dac_format/eco_func.tcl` and `eco_repair.tcl` edit release 1.1's `final.odb` by query: 22 new cells in filler sites, a scan flop stitched into chain 4 and clocked from the leaf net of the other CTRL bits, repair in each mode on extracted wires (three buffers and one resize in func mode, nothing in shift mode), and incremental routing (`runs/eco-dac-format.rst`).

ECO run C (built by the scripts of commit 9d7cd71 on run 8's release database in the working build) gave SIGNOFF PASS with 31 checks from `signoff run signoff/holtite_dpd_dac_format.toml` on commit 05696da, whose [frozen] table holds ports, pins, pin order, outline, placement and clock tree to release 1.1's database.
That run's bench checks ran on a stale copy of the sources, and were run again on the copy made from all patches, where they passed (`runs/eco-dac-format.rst`).
Its frozen figures are within the goals written before the first ECO run: `cells_moved` 0 (at most 0), `cells_added` 25 (at most 34) and `nets_rerouted` 63 (at most 80).
Timing equals release 1.1's in both modes at every corner, and the worst paths through ECO cells leave +182.0 ps of setup at SS and +27.3 ps of hold at FF.
The patched bench passes its 12 runs on the RTL and on both netlists, with 99.1% of lines and 97.7% of branches covered and 27 of 30 and 18 of 20 mutants caught; equivalence proves the ECO'd netlist against the patched RTL's synthesis.
The own checks run on the ECO'd layout too, and the ECO's configuration plants a fault for each, the model cross-check included.

On run C's layout and commit 1e402ac, `signoff run signoff/holtite_dpd_dac_format.toml --release`, which allows nothing open and compares the figures with `runs/signoff.csv`, gave SIGNOFF PASS with 32 checks.
Run 10, a fresh clone of commit fa58e83 whose `make signoff` builds and signs off release 1.1 and beside it the ECO, gave SIGNOFF PASS with 31 checks on release 1.1, on a netlist and DEF identical to run 8's, and built the ECO's netlist and DEF identical to run C's (`runs/release.rst`).
In run 10 the ECO's configuration then gave SIGNOFF PASS with 32 checks (frozen figures 25 cells added, 0 moved, 63 nets rerouted; faults 7 of 7; record 17 of 17).
Every own check passed on both layouts, and run 10's `make signoff` ended without a failure in 2 h 48 min.
The commits after fa58e83 change only documents, the picture script, the CI and formal rules of `eco/dac_format/eco.mk` and the formal patch, none of which a stage of either layout reads.
On run 10's clone (commit fa58e83), `signoff run signoff/holtite_dpd_dac_format.toml --release`, which allows nothing open, then gave SIGNOFF PASS with 32 checks (faults 7 of 7, record 17 of 17), so release 1.2 is run 10's ECO'd layout at commit fa58e83.

## Release 1.1

Release 1.1 is the layout of runs 8 and 9 (`runs/release.rst`).
Run 8 is a fresh clone of commit 253d76a, with `build/` linked to an empty folder, whose `make signoff` at 8 threads ran in 1 h 45 min and gave SIGNOFF PASS with 31 checks passed and every own check and the view check passed, with nothing committed or changed after the clone.
The sign-off run planted a fault for each own check and for the view check, and each one caught its fault.
The commits after it up to e484d4d change only documents and run records, which no flow stage reads, and on run 8's clone updated to commit 6dab354, with every stage's content stamp unchanged, `signoff run --release`, which allows nothing open, gave SIGNOFF PASS with 31 checks passed.
Commit f3aea2e then added `make model-cross-check`, which times the whole routed block against the timing models, to the own checks.
Run 9, a fresh clone of commit 89ef544, the last commit that changes a script, passed `make signoff` the same way in 1 h 52 min, the model cross-check at SS, TT and FF included, with the same netlist, DEF and views as run 8.
`signoff/pending` is empty.

The last commit of release 1.0 (cae275b, the layout of run 6) passed the same way from a fresh clone in run 7.
Release 1.1 changes the hand-off views and the proofs, not the layout: the netlist and DEF of runs 6 to 9 are identical byte for byte.
It adds a second timing model of each corner with the early clock-to-output arrivals, which the top reads with `read_liberty -min`, so that hold at the top sees the block's outputs as early as they switch (read alone, the late model put the early arrival at `enc_tready` 202.3 ps later than the block's at SS in run 6's view check). The hand-off SDC now states its units, and mutant 92 is proved equivalent (`runs/bench-mutants.rst`).

Known limits, none of which fails a check:

- The shift ECO session still removes and reroutes every signal wire. Kept wires left 250 markers that three trials did not clear (`runs/closure.rst`, section Incremental ECO routing).
- The SRAM macros have typical views only, so every figure through a macro, IR drop and power are estimates.
- The model cross-check has no planted fault in release 1.1's sign-off configuration. It was seen to fail on two damaged models, and the ECO's configuration plants one.
- Five mutants of the draw survive the bench: 2, 4, 92 and 102 are proved equivalent to the design, and 16 is caught by the formal check of the handshake (`runs/bench-mutants.rst`).

The hand-off views and the targets that build them:

| view | file | target |
|---|---|---|
| GDS | `build/flow/final.gds` | `make gds` |
| netlist | `build/flow/views/holtite_dpd.v` | `make views` |
| abstract | `views/holtite_dpd.lef` (committed) | `make views` |
| timing models | `views/holtite_dpd_SS.lib`, `_TT.lib`, `_FF.lib` (late arrivals) and `holtite_dpd_SS_early.lib`, `_TT_early.lib`, `_FF_early.lib` (early arrivals, read with `read_liberty -min`), committed | `make views` |
| parasitics | `build/flow/views/holtite_dpd_SS.spef`, `_TT.spef`, `_FF.spef` | `make views` |
| constraints | `build/flow/views/holtite_dpd_func_SS.sdc` and the five other files of each mode and corner | `make views` |
| clock insertion and achieved skew schedule | `build/flow/views/clock_insertion.txt`, `skew_schedule.txt` | `make views` |
| integration notes | `doc/integration.rst`, tables generated by `doc/integration_tables.py` from run 8 | |
| ECO dac_format: GDS, netlist, SPEF, SDC, clock insertion and achieved skew schedule | `build/eco/dac_format/flow/final.gds` and `build/eco/dac_format/flow/views/`, as above | `make eco-final eco-views` |
| ECO dac_format: abstract and late and early timing models | `views/dac_format/` (committed); the arcs that changed from release 1.1 are tabulated in the integration notes by `doc/integration_model_change.py` | `make eco-views` |

The committed abstract and models equal the ones that `make views` rebuilds, which sign-off checks (`rebuilt`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports and registers), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the macro simulation models (`tb/macros/`) |
| `model/` | bit-exact Python reference model, its self-checks and the case generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/formal/` | proofs of the crossing reset handshake and of the mutants that change no output |
| `tests/scan/` | damaged netlists that the scan shift check must reject |
| `tests/faults/` | damaged copies of the build, one for each own check, planted by the sign-off run |
| `constraints/` | SDC for the `func` and `shift` modes, and the skew schedule |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, shift-mode repair, clock tree, routing, ECO, stream and hand-off view scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | hand-off abstract and timing models of the release run, written by `make views` and held to the rebuilt ones by sign-off; `views/dac_format/` those of the ECO |
| `eco/dac_format/` | the dac_format ECO: patches of the RTL, model, bench and vectors, the scripts that edit release 1.1's routed database, and their make rules |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 with pytest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the proofs of the crossing reset handshake and of four equivalent mutants, `signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants,coverage`, the ECO's patched copy with its model's self-checks, the proof of its mutant 103 (`make eco-formal`) and `signoff run signoff/holtite_dpd_dac_format.toml --only lock,design,bench` (about 1.3 min of the CI run without the proof, which took 8 s alone), the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database.
Build results go to `build/`, which may be a link to a cache folder.

`make signoff` builds the flow to the GDS (`make gds`: clock tree, global and detailed routing, the ECO stage, filler, stream) and the hand-off views (`make views`: abstract LEF, Liberty models and SPEF at SS, TT and FF, the SDC of each mode at SS, TT and FF, the netlist, the clock insertion and the achieved skew schedule, each read back), runs the full `signoff run`, which reads the views, then the project's own checks of what the sign-off command does not measure (`make own-checks`), since the clock check reads the extraction of that run, and the table of worst paths by class (`make path-classes`), and last the ECO (`make eco-signoff`: the patched copy and its synthesis, the ECO sessions, the stream, the ECO's views, `signoff run signoff/holtite_dpd_dac_format.toml` and the own checks on the ECO'd layout).
Every stage runs at 8 threads, fixed in the Makefile, so that a rebuild repeats the recorded layout.

| target | checks |
|---|---|
| `make scan-shift` | traces the 16 chains in the final netlist and flushes a pattern through all of them in Icarus |
| `make four-state` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make clock-check` | core skew and insertion delay, and every skew-schedule offset against plan, at SS and at FF |
| `make cell-mix` | hold-buffer area against standard-cell area, and the share of SLVT cells |
| `make check-floorplan` | starting utilization, keep-outs, pin sides, macro orientation and M4 track alignment, chains, routing layers |
| `make views` | abstract against the technology and the netlist, every interface arc of the timing models against the block's own timing at its corner, SPEF and SDC read back |
| `make model-cross-check` | the whole routed block against each corner's model pair on a wrapper, with the same plain port constraints: setup and hold slack from every data input, late and early slack at every output |
| `make path-classes` | worst path of each timing class at SS (setup) and FF (hold) in both modes; fails when a class matches no path |

Every step of `make signoff` runs even when one before it failed.
The sign-off run plants the faults of `signoff/holtite_dpd.toml` in copies of the project and its build, and each own check and the view check must pass on the clean copy and fail on its damaged one.
The model cross-check has no planted fault in `signoff/holtite_dpd.toml`, whose release configuration is left as release 1.1 signed it off; `signoff/holtite_dpd_dac_format.toml` plants one on the ECO's models.

The constraints set no clock-path slew limit, so no own clock-slew check is needed; the sign-off command's clock check holds clock-pin slew at the typical corner.
The flow repairs each mode with its own constraints in a session of its own (`flow/shift.tcl` after placement and after the clock tree, `flow/eco_shift.tcl` after routing), because this OpenROAD's multi-mode analysis gave port and clock arrivals that disagreed with single-mode analysis of the same database.
A stage reruns when the content of its inputs changes.
