include = "signoff/holtite_dpd.limits.toml"
design = "design.json"

[vars]
stage = "final"
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# feed points where the transceiver top's vertical M9 straps, at a pitch of 43.2 um, cross the block's M8 straps
[power]
sources.VDD = [["M8", 21.6, 126.96], ["M8", 64.8, 126.96], ["M8", 108.0, 126.96], ["M8", 21.6, 116.16], ["M8", 64.8, 116.16], ["M8", 108.0, 116.16], ["M8", 21.6, 105.36], ["M8", 64.8, 105.36], ["M8", 108.0, 105.36], ["M8", 21.6, 94.56], ["M8", 64.8, 94.56], ["M8", 108.0, 94.56], ["M8", 21.6, 83.76], ["M8", 64.8, 83.76], ["M8", 108.0, 83.76], ["M8", 21.6, 72.96], ["M8", 64.8, 72.96], ["M8", 108.0, 72.96], ["M8", 21.6, 62.16], ["M8", 64.8, 62.16], ["M8", 108.0, 62.16], ["M8", 151.2, 62.16], ["M8", 194.4, 62.16], ["M8", 21.6, 51.36], ["M8", 64.8, 51.36], ["M8", 108.0, 51.36], ["M8", 151.2, 51.36], ["M8", 194.4, 51.36], ["M8", 21.6, 40.56], ["M8", 64.8, 40.56], ["M8", 108.0, 40.56], ["M8", 151.2, 40.56], ["M8", 194.4, 40.56], ["M8", 21.6, 29.76], ["M8", 64.8, 29.76], ["M8", 108.0, 29.76], ["M8", 151.2, 29.76], ["M8", 194.4, 29.76], ["M8", 21.6, 18.96], ["M8", 64.8, 18.96], ["M8", 108.0, 18.96], ["M8", 151.2, 18.96], ["M8", 194.4, 18.96], ["M8", 21.6, 8.16], ["M8", 64.8, 8.16], ["M8", 108.0, 8.16], ["M8", 151.2, 8.16], ["M8", 194.4, 8.16]]
sources.VSS = [["M8", 21.6, 124.96], ["M8", 64.8, 124.96], ["M8", 108.0, 124.96], ["M8", 21.6, 114.16], ["M8", 64.8, 114.16], ["M8", 108.0, 114.16], ["M8", 21.6, 103.36], ["M8", 64.8, 103.36], ["M8", 108.0, 103.36], ["M8", 21.6, 92.56], ["M8", 64.8, 92.56], ["M8", 108.0, 92.56], ["M8", 21.6, 81.76], ["M8", 64.8, 81.76], ["M8", 108.0, 81.76], ["M8", 21.6, 70.96], ["M8", 64.8, 70.96], ["M8", 108.0, 70.96], ["M8", 21.6, 60.16], ["M8", 64.8, 60.16], ["M8", 108.0, 60.16], ["M8", 151.2, 60.16], ["M8", 194.4, 60.16], ["M8", 21.6, 49.36], ["M8", 64.8, 49.36], ["M8", 108.0, 49.36], ["M8", 151.2, 49.36], ["M8", 194.4, 49.36], ["M8", 21.6, 38.56], ["M8", 64.8, 38.56], ["M8", 108.0, 38.56], ["M8", 151.2, 38.56], ["M8", 194.4, 38.56], ["M8", 21.6, 27.76], ["M8", 64.8, 27.76], ["M8", 108.0, 27.76], ["M8", 151.2, 27.76], ["M8", 194.4, 27.76], ["M8", 21.6, 16.96], ["M8", 64.8, 16.96], ["M8", 108.0, 16.96], ["M8", 151.2, 16.96], ["M8", 194.4, 16.96], ["M8", 21.6, 6.16], ["M8", 64.8, 6.16], ["M8", 108.0, 6.16], ["M8", 151.2, 6.16], ["M8", 194.4, 6.16]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_mode and scan_en low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "obs_rst_n", "enc_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.release_chain", "u_obs_reset_sync.release_chain", "u_enc_reset_sync.release_chain", "u_cfg_reset_sync.release_chain"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the two flops of its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.release_chain[1]", "u_obs_reset_sync.release_chain[1]", "u_enc_reset_sync.release_chain[1]", "u_cfg_reset_sync.release_chain[1]"]
to = ["u_adapter.crossing_reset.u_sync_a_to_b.stage", "u_adapter.crossing_reset.u_sync_b_to_a.stage", "u_enc_fifo.u_xreset.u_sync_a_to_b.stage", "u_enc_fifo.u_xreset.u_sync_b_to_a.stage", "u_cfg_port.u_xreset.u_sync_a_to_b.stage", "u_cfg_port.u_xreset.u_sync_b_to_a.stage"]
modes = ["func"]
reason = "a domain's synchronized reset reaches the far end of each crossing that it shares through two flops there, so the far end stops before either end is cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_adapter.crossing_reset.phase_a", "u_adapter.crossing_reset.phase_b", "u_adapter.crossing_reset.pending_a", "u_adapter.crossing_reset.pending_b",
        "u_enc_fifo.u_xreset.phase_a", "u_enc_fifo.u_xreset.phase_b", "u_enc_fifo.u_xreset.pending_a", "u_enc_fifo.u_xreset.pending_b",
        "u_cfg_port.u_xreset.phase_a", "u_cfg_port.u_xreset.phase_b", "u_cfg_port.u_xreset.pending_a", "u_cfg_port.u_xreset.pending_b"]
reason = "crossing reset handshake: the phase is Gray coded, so one bit changes at a time, and pending is a level held until the far side has cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_enc_fifo.u_sync_write.d"]
to = ["u_enc_fifo.u_sync_write.stage"]
gated_by = ["u_enc_fifo.u_xreset.phase_b"]
reason = "FIFO write pointer in Gray code; cleared with the core end of the crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_enc_fifo.read_gray", "u_enc_fifo.read_bin[4]"]
to = ["u_enc_fifo.u_sync_read.stage"]
gated_by = ["u_enc_fifo.u_xreset.phase_a"]
reason = "FIFO read pointer in Gray code; its top bit equals the binary count's, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request"]
to = ["u_cfg_port.u_sync_request.stage"]
gated_by = ["u_cfg_port.u_xreset.phase_b"]
reason = "register port request, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.answer"]
to = ["u_cfg_port.u_sync_answer.stage"]
gated_by = ["u_cfg_port.u_xreset.phase_a"]
reason = "register port answer, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_adapter.control.trigger_toggle"]
to = ["u_adapter.observation.trigger_synchronizer.stage"]
gated_by = ["u_obs_reset_sync.release_chain", "u_adapter.crossing_reset.phase_b"]
reason = "capture trigger, a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_adapter.observation.done_toggle"]
to = ["u_adapter.done_synchronizer.stage"]
gated_by = ["u_core_reset_sync.release_chain", "u_adapter.crossing_reset.phase_a"]
reason = "observation capture done, a toggle"

[[crossing]]
scheme = "qualified"
from = ["u_enc_fifo.entry"]
reason = "FIFO words, which change at the enc edge that advances the Gray write pointer, so the framer can take a word two core edges after the pointer reaches the core side; the set_max_delay of one core period from enc to core keeps each word's path below those two core periods, and a word is not rewritten until the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.bus_we", "u_cfg_port.bus_addr", "u_cfg_port.bus_wdata"]
reason = "request fields, held from the start of a request until its answer, and taken on the core side after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_hold"]
reason = "read data, loaded in the cycle that raises the answer and held until the next access completes, and taken on the cfg side after the synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["u_adapter.control.delay_held"]
reason = "observation delay, loaded when a run starts, before its trigger toggles, and held until the next start, and taken on the obs side after the synchronized trigger"

[[crossing]]
scheme = "qualified"
from = ["u_adapter.observation.done_error"]
reason = "gap error, written with the done toggle and held until the next one, and taken on the core side after the synchronized done"

# hand-off views from make views, committed for the transceiver top
[[rebuilt]]
committed = "views/holtite_dpd.lef"
built = "build/flow/views/holtite_dpd.lef"

[[rebuilt]]
committed = "views/holtite_dpd_*.lib"
built = "build/flow/views/holtite_dpd_*.lib"

# An own check called through make has the flow's outputs marked old (make -o), so that the copy's content stamps cannot
# rebuild the layout first. The caller's make flags are cleared and the build folder is named relative to the copy,
# because make signoff exports both and an absolute folder would send the check to the original build.
[[fault]]
name = "macro_off_track"
build = "openroad -no_init -exit -threads 1 tests/faults/macro_off_track.tcl"
command = "MAKEFLAGS= make -o build/flow/place.odb BUILD=build/flow NUM_THREADS=1 check-floorplan"
says = "pins off the M4 tracks"
needs = ["build/flow/place.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "grown_netlist"
build = "openroad -no_init -exit -threads 1 tests/faults/grown_netlist.tcl"
command = "MAKEFLAGS= make -o build/flow/place.odb BUILD=build/flow NUM_THREADS=1 check-floorplan"
says = "more than 0.9 points from 52%"
needs = ["build/flow/place.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "placed_scan_chain_cut"
build = "FAULT_DB=build/flow/place.odb openroad -no_init -exit -threads 1 tests/faults/cut_scan_chain.tcl"
command = "MAKEFLAGS= make -o build/flow/place.odb BUILD=build/flow NUM_THREADS=1 check-floorplan"
says = "chain 3 splits or breaks after 300 flops"
needs = ["build/flow/place.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "scan_chain_cut"
build = "openroad -no_init -exit -threads 1 tests/faults/cut_scan_chain.tcl"
command = "MAKEFLAGS= make -o build/flow/final.odb BUILD=build/flow NUM_THREADS=1 scan-shift"
says = "chain 3: broken after 300 flops"
needs = ["build/flow/final.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "reset_sync_without_clear"
build = "python3 -B tests/faults/reset_sync_without_clear.py"
command = "MAKEFLAGS= make -o build/flow/synth.v BUILD=build/flow NUM_THREADS=1 four-state"
says = "dac_valid is X or Z"
needs = ["build/flow/synth.v"]

# The clock check is called as make views calls it, on the views' extraction at each corner, because make clock-check
# reads the report of a finished sign-off run, which the run planting the faults has not yet written.
[[fault]]
name = "lms_offset_moved"
patch = "tests/faults/lms_offset_moved.patch"
command = "export NUM_THREADS=1 CLOCK_DB=build/flow/final.odb; CLOCK_CORNER=SS CLOCK_SPEF=build/flow/views/holtite_dpd_SS.spef openroad -no_init -exit -threads 1 scripts/clock_check.tcl && CLOCK_CORNER=FF CLOCK_SPEF=build/flow/views/holtite_dpd_FF.spef openroad -no_init -exit -threads 1 scripts/clock_check.tcl"
says = "FAIL offset lms_loop"
needs = ["build/flow/final.odb", "build/flow/views/holtite_dpd_SS.spef", "build/flow/views/holtite_dpd_FF.spef"]

[[fault]]
name = "extra_hold_buffers"
build = "openroad -no_init -exit -threads 1 tests/faults/extra_hold_buffers.tcl"
command = "MAKEFLAGS= make -o build/flow/final.odb BUILD=build/flow NUM_THREADS=1 cell-mix"
says = "FAIL hold buffers"
needs = ["build/flow/final.odb"]

[[fault]]
name = "slvt_everywhere"
build = "openroad -no_init -exit -threads 1 tests/faults/slvt_swap.tcl"
command = "MAKEFLAGS= make -o build/flow/final.odb BUILD=build/flow NUM_THREADS=1 cell-mix"
says = "FAIL SLVT"
needs = ["build/flow/final.odb"]

# The view check is called as make views calls it, on the views that make signoff writes ahead of the sign-off run.
[[fault]]
name = "optimistic_model_arc"
build = "python3 -B tests/faults/optimistic_arc.py"
command = "BUILD=build/flow TOP=holtite_dpd NUM_THREADS=1 openroad -no_init -exit -threads 1 flow/views_check.tcl"
says = "FAIL liberty SS: enc clock to output"
needs = ["build/flow/views/holtite_dpd.lef", "build/flow/views/holtite_dpd.v", "build/flow/views/holtite_dpd_SS.lib",
         "build/flow/views/holtite_dpd_TT.lib", "build/flow/views/holtite_dpd_FF.lib", "build/flow/views/holtite_dpd_SS_early.lib",
         "build/flow/views/holtite_dpd_TT_early.lib", "build/flow/views/holtite_dpd_FF_early.lib",
         "build/flow/views/checks/block_arcs_SS.txt", "build/flow/views/checks/block_arcs_TT.txt",
         "build/flow/views/checks/block_arcs_FF.txt"]

[[fault]]
name = "late_early_model_arc"
build = "python3 -B tests/faults/late_early_arc.py"
command = "BUILD=build/flow TOP=holtite_dpd NUM_THREADS=1 openroad -no_init -exit -threads 1 flow/views_check.tcl"
says = "FAIL liberty FF: dac early clock to output"
needs = ["build/flow/views/holtite_dpd.lef", "build/flow/views/holtite_dpd.v", "build/flow/views/holtite_dpd_SS.lib",
         "build/flow/views/holtite_dpd_TT.lib", "build/flow/views/holtite_dpd_FF.lib", "build/flow/views/holtite_dpd_SS_early.lib",
         "build/flow/views/holtite_dpd_TT_early.lib", "build/flow/views/holtite_dpd_FF_early.lib",
         "build/flow/views/checks/block_arcs_SS.txt", "build/flow/views/checks/block_arcs_TT.txt",
         "build/flow/views/checks/block_arcs_FF.txt"]

# The cross-check times the whole routed block against the damaged SS model, on release 1.1's views.
[[fault]]
name = "model_cross_check"
build = "python3 -B tests/faults/optimistic_arc.py"
command = "MAKEFLAGS= make BUILD=build/flow VIEWS=build/flow/views -o build/flow/views/views.done NUM_THREADS=1 model-cross-check"
says = "FAIL SS late"
needs = ["build/flow/final.odb", "build/flow/views/views.done", "build/flow/views/holtite_dpd.lef", "build/flow/views/holtite_dpd_SS.lib",
         "build/flow/views/holtite_dpd_SS_early.lib", "build/flow/views/holtite_dpd_SS.spef",
         "build/flow/views/holtite_dpd_TT.lib", "build/flow/views/holtite_dpd_TT_early.lib", "build/flow/views/holtite_dpd_TT.spef",
         "build/flow/views/holtite_dpd_FF.lib", "build/flow/views/holtite_dpd_FF_early.lib", "build/flow/views/holtite_dpd_FF.spef",
         "build/flow/views/model/func.sdc", "build/flow/views/model/holtite_dpd.sdc",
         "build/flow/views/checks/block_arcs_SS.txt", "build/flow/views/checks/block_arcs_TT.txt",
         "build/flow/views/checks/block_arcs_FF.txt", "build/flow/views/checks/arc_top.v"]
