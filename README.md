# Holtite-DPD

Holtite-DPD is the single-carrier transmit front end of a 60 GHz IEEE 802.15.3e proximity-link transceiver.
It frames coded bits from the LDPC encoder into pi/2-BPSK, QPSK or 16-QAM chips, resamples them from 1.76 Gchip/s to 4.224 GS/s with a root-raised-cosine polyphase filter, and predistorts the samples for the power amplifier with a two-tap memory polynomial held in lookup tables.
An adapter captures predistorter inputs and observation-receiver samples, aligns them on a unique word and trains the tables by LMS.
The block is one flat level, `holtite_dpd`, in ASAP7 at 1.056 GHz (947 ps), with about 54,700 synthesized cells and 13 SRAM macros on a notched outline.

![routed layout, cells coloured by unit](runs/final.png)

The picture shows the routed design of the full run recorded in `runs/full-run.rst`: lanes 0 to 3 in red, orange, yellow and green-yellow, the resampler in green, the framer in cyan, the LMS in blue, the aligner in purple, the rest of the adapter in magenta and the encoder FIFO in grey, with the macros outlined.

**Status: not signed off.** The first full run (commit 9971537, `runs/full-run.rst`) reached a routed, streamed GDS and was judged by every check of `signoff run`.
Functional-mode timing passes at SS, TT and FF, and bench, gate simulation, equivalence, crossings, placement, grid, power, DRC and LVS pass.
Open, each in `signoff/pending` with its figure: shift-mode timing and electrical checks (`scan_en` is not buffered, and the flow repairs func mode only), 4 M4 spacing markers where each lane's two LUT macros abut, static IR drop of 7.75% against 3%, the register matching of the RTL comparison, and four skew-schedule groups at SS.

RTL freeze is declared at commit 9971537 (see the specification, section RTL freeze).
From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit.
The design is one level, so its flat timing is the sign-off timing itself.

## Targets

Figures come from the runs named. The first full run is commit 9971537; the placement figures are from the same run.

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, both modes | slack >= 0 | func: +18.3 ps at SS (+229 at TT, +345 at FF); shift: -202.9 ns, from the unbuffered `scan_en` | `runs/full-run.rst`, sign-off |
| hold at SS and at the fast corner, both modes | slack >= 0 | func: +12.0 ps at SS, +1.7 ps at FF; shift: -105.9 ps at SS, -89.9 ps at FF | `runs/full-run.rst`, sign-off |
| core skew, excluding scheduled offsets | <= 80 ps | 61.8 ps at SS, 41.9 ps at FF | `make clock-check`, own extraction |
| core insertion delay | <= 350 ps | 343.0 ps at SS, 219.3 ps at FF | `make clock-check`, own extraction |
| skew schedule, every offset within 15 ps of plan at both corners | 15 ps | FF: every member within 14.6 ps; SS: worst members miss by up to 28.1 ps (lane tables), 26.5 (master tables), 20.4 (input captures) and 18.1 (LMS loop) | `make clock-check`, `runs/full-run.rst` |
| hold buffers | < 10% of standard-cell area | 3.74% | `make cell-mix` |
| SLVT cells | <= 32% | 2.27% (1,412 of 62,237) | `make cell-mix` |
| starting utilization | 52% | 51.9% over the notched core (W 207.36 um, H 129.60 um) | placement log |
| static IR drop per rail | <= 3% | 7.18% VDD, 7.75% VSS (estimate: macro power from Liberty and the statement of work) | sign-off |
| first chip at the resampler to first DAC sample | <= 16 cycles | 12 cycles | bench `+test=workload` |
| DAC samples per 1,000 core cycles inside frames | >= 4,000 | 4,000 | bench `+test=workload` |

Power on the workload is 76.4 mW, of which 67.8 mW is in the macros (an estimate, since their views are typical only).
Bench 12 runs pass, with 99.1% of lines and 97.3% of branches covered and 26 of 30 and 17 of 20 mutants caught.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports and registers), design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the macro simulation models (`tb/macros/`) |
| `model/` | bit-exact Python reference model, its self-checks and the case generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/formal/` | proof of the crossing reset handshake |
| `tests/scan/` | damaged netlists that the scan shift check must reject |
| `constraints/` | SDC for the `func` and `shift` modes, and the skew schedule |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, shift-mode repair, clock tree, routing, ECO, stream and hand-off view scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog, KLayout with its Python module, GNU make and Python 3 with pytest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, the proof of the crossing reset handshake, `signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database.
Build results go to `build/`, which may be a link to a cache folder.

`make signoff` builds the flow to the GDS (`make gds`: clock tree, global and detailed routing, the ECO stage, filler, stream) and the hand-off views (`make views`: abstract LEF, Liberty models and SPEF at SS, TT and FF, the SDC of both modes, the netlist and the achieved skew schedule, each read back), runs the full `signoff run`, and then the project's own checks of what the command does not measure (`make own-checks`):

| target | checks |
|---|---|
| `make scan-shift` | traces the 16 chains in the final netlist and flushes a pattern through all of them in Icarus |
| `make four-state` | four-state Icarus simulation of the synthesized netlist: no control output unknown after reset |
| `make clock-check` | core skew and insertion delay, and every skew-schedule offset against plan, at SS and at FF |
| `make cell-mix` | hold-buffer area against standard-cell area, and the share of SLVT cells |
| `make check-floorplan` | starting utilization, keep-outs, pin sides, macro orientation and M4 track alignment, chains, routing layers |

The constraints set no clock-path slew limit, so no own clock-slew check is needed; the sign-off command's clock check holds clock-pin slew at the typical corner.
The flow repairs each mode with its own constraints in a session of its own (`flow/shift.tcl` after placement and after the clock tree, `flow/eco_shift.tcl` after routing), because this OpenROAD's multi-mode analysis gave port and clock arrivals that disagreed with single-mode analysis of the same database.
A stage reruns when the content of its inputs changes.
