# Holtite-DPD

Holtite-DPD is the single-carrier transmit front end of a 60 GHz IEEE 802.15.3e proximity-link transceiver.
It frames coded bits from the LDPC encoder into pi/2-BPSK, QPSK or 16-QAM chips, resamples them from 1.76 Gchip/s to 4.224 GS/s with a root-raised-cosine polyphase filter, and predistorts the samples for the power amplifier with a two-tap memory polynomial held in lookup tables.
An adapter captures predistorter inputs and observation-receiver samples, aligns them on a unique word and trains the tables by LMS.
The block is one flat level, `holtite_dpd`, in ASAP7 at 1.056 GHz (947 ps), with 54,749 synthesized cells (56,192 placed) and 13 SRAM macros on a notched outline.

![placed layout, cells coloured by unit](runs/place.png)

The picture shows the placed design of the run recorded in `runs/place.rst`: lanes 0 to 3 in red, orange, yellow and green-yellow, the resampler in green, the framer in cyan, the LMS in blue, the aligner in purple, the rest of the adapter in magenta and the encoder FIFO in grey, with the macros outlined.

**Status: not signed off.** The design has been taken through placement at commit ad6243a; clock trees, routing, the GDS and the full sign-off run have not been run yet, and every check they feed stands in `signoff/pending`.

Closed so far: the specification and reference model, the full RTL with all 13 macros, the bench (12 runs) with the mutant bars met (26 of 30 and 17 of 20), TAPS set to 6 from the cell count (`runs/synthesis-taps.rst`), and the flow through placement with stitched scan chains and the early sign-off passing.
Open: placement regions for the lanes and the observation logic (the global placer stops on them), clock trees and the skew schedule, routing, power and IR drop, the scan shift simulation, the four-state simulation (Icarus 13 does not finish compiling the transmit path), and a cell count above the plan's 50,000 estimate (54,749, with the excess in the predistorter lanes and the LMS).

## Targets

Figures come from the runs named, at the commit given in `runs/runs.rst`.

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, both modes | slack >= 0 | +3.1 ps after placement and repair, ideal clocks, func mode | `runs/place.rst` |
| hold at SS and at the fast corner, both modes | slack >= 0 | not run (no clock tree yet) | |
| core skew, excluding scheduled offsets | <= 80 ps | not run | |
| core insertion delay | <= 350 ps | not run | |
| skew schedule, every offset within 15 ps of plan at both corners | 15 ps | not run | |
| hold buffers | < 10% of standard-cell area | not run | |
| SLVT cells | <= 32% | 0% after placement (55,919 LVT, 273 RVT) | `runs/place.rst` |
| starting utilization | 52% | 51.9% over the notched core (W 207.36 um, H 129.60 um) | `runs/place.rst` |
| static IR drop per rail | <= 3% | not run | |
| first chip at the resampler to first DAC sample | <= 16 cycles | 12 cycles | bench `+test=workload` |
| DAC samples per 1,000 core cycles inside frames | >= 4,000 | 4,000 | bench `+test=workload` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports and registers), design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the macro simulation models (`tb/macros/`) |
| `model/` | bit-exact Python reference model, its self-checks and the case generator |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, pins, power grid and placement scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`, Verilator, KLayout with its Python module, GNU make and Python 3 with pytest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database.
Build results go to `build/`, which may be a link to a cache folder.
Single stages are `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early` and `make picture`.
A stage reruns when the content of its inputs changes.
