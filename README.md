# Holtite-DPD

Holtite-DPD is the single-carrier transmit front end of a 60 GHz IEEE 802.15.3e proximity-link transceiver.
It frames coded bits from the LDPC encoder into pi/2-BPSK, QPSK or 16-QAM chips, resamples them from 1.76 Gchip/s to 4.224 GS/s with a root-raised-cosine polyphase filter, and predistorts the samples for the power amplifier with a two-tap memory polynomial held in lookup tables.
An adapter captures predistorter inputs and observation-receiver samples, aligns them on a unique word and trains the tables by LMS.
The block is one flat level, `holtite_dpd`, in ASAP7 at 1.056 GHz (947 ps), with about 55,000 standard cells and 13 SRAM macros on a notched outline.

![placed layout, cells coloured by unit](runs/place.png)

The picture shows the placed design of the run recorded in `runs/place.rst`: lanes 0 to 3 in red, orange, yellow and green-yellow, the resampler in green, the framer in cyan, the LMS in blue, the aligner in purple, the rest of the adapter in magenta and the encoder FIFO in grey, with the macros outlined.

**Status: not signed off.** The design has been taken through placement; clock trees, routing, the GDS and the full sign-off run have not been run yet.

## Targets

Figures come from the runs named, at the commit given in `runs/runs.rst`.

| target (statement of work) | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C with OCV, both modes | slack >= 0 | +9.2 ps after placement and repair, ideal clocks, func mode | `runs/place.rst` |
| hold at SS and at the fast corner, both modes | slack >= 0 | not run (no clock tree yet) | |
| core skew, excluding scheduled offsets | <= 80 ps | not run | |
| core insertion delay | <= 350 ps | not run | |
| skew schedule, every offset within 15 ps of plan at both corners | 15 ps | not run | |
| hold buffers | < 10% of standard-cell area | not run | |
| SLVT cells | <= 32% | see `runs/place.rst` | `runs/place.rst` |
| starting utilization | 52% | 52.0% over the notched core | `runs/place.rst` |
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

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, KLayout with its Python module, GNU make and Python 3 with pytest.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, `signoff run signoff/holtite_dpd.toml --only lock,design,bench,mutants`, the flow through global placement, the floorplan and scan check, and `signoff run --early` on the placed database.
Build results go to `build/`, which may be a link to a cache folder.
Single stages are `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early` and `make picture`.
A stage reruns when the content of its inputs changes.
