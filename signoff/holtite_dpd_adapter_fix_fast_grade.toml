include = "signoff/holtite_dpd_fast_grade.limits.toml"
design = "build/eco/adapter_fix/fast_grade/design.json"

[vars]
build = "build/eco/adapter_fix/flow"

# the fixed copy of release 1.2's sources synthesized with the release's synthesis script, and the fixed layout
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The fix starts from the grade's routed database. Its cells take filler sites, and its registers hang on three new
# clock leaf buffers, each on the parent net of a leaf of the start.
[frozen]
start = "build/eco/fast_grade/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_fix_*"]
reason = "the fix's own cells, all named eco_fix_: two register stages with their inverters in front of the LMS shift and overflow mask registers, on three new clock leaf buffers, the done register of the observation capture with its clear gate and inverter, the gate of the block start that arms a run, the two gates that keep CAPTURE_OBS refused while a done toggle is outstanding, the repair buffers and the fill of the gaps"

# Goals from the edit list. The edit adds 85 cells, three of them clock leaf buffers, and touches 139 nets, the scan
# connections and the leaves' parent nets among them. Repair may add up to 24 buffers, two nets each. Run F1
# rerouted 245 nets, 97 of them neighbours moved by the router around 148 changed nets; the balanced stitching after
# it runs scan wires to chains farther off, so up to 150 neighbours are allowed. No cell of the start changes size or
# place.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 109

[[goal]]
figure = "nets_rerouted"
max = 337

[power]
sources.VDD = [["M8", 21.6, 126.96], ["M8", 64.8, 126.96], ["M8", 108.0, 126.96], ["M8", 21.6, 116.16], ["M8", 64.8, 116.16], ["M8", 108.0, 116.16], ["M8", 21.6, 105.36], ["M8", 64.8, 105.36], ["M8", 108.0, 105.36], ["M8", 21.6, 94.56], ["M8", 64.8, 94.56], ["M8", 108.0, 94.56], ["M8", 21.6, 83.76], ["M8", 64.8, 83.76], ["M8", 108.0, 83.76], ["M8", 21.6, 72.96], ["M8", 64.8, 72.96], ["M8", 108.0, 72.96], ["M8", 21.6, 62.16], ["M8", 64.8, 62.16], ["M8", 108.0, 62.16], ["M8", 151.2, 62.16], ["M8", 194.4, 62.16], ["M8", 21.6, 51.36], ["M8", 64.8, 51.36], ["M8", 108.0, 51.36], ["M8", 151.2, 51.36], ["M8", 194.4, 51.36], ["M8", 21.6, 40.56], ["M8", 64.8, 40.56], ["M8", 108.0, 40.56], ["M8", 151.2, 40.56], ["M8", 194.4, 40.56], ["M8", 21.6, 29.76], ["M8", 64.8, 29.76], ["M8", 108.0, 29.76], ["M8", 151.2, 29.76], ["M8", 194.4, 29.76], ["M8", 21.6, 18.96], ["M8", 64.8, 18.96], ["M8", 108.0, 18.96], ["M8", 151.2, 18.96], ["M8", 194.4, 18.96], ["M8", 21.6, 8.16], ["M8", 64.8, 8.16], ["M8", 108.0, 8.16], ["M8", 151.2, 8.16], ["M8", 194.4, 8.16]]
sources.VSS = [["M8", 21.6, 124.96], ["M8", 64.8, 124.96], ["M8", 108.0, 124.96], ["M8", 21.6, 114.16], ["M8", 64.8, 114.16], ["M8", 108.0, 114.16], ["M8", 21.6, 103.36], ["M8", 64.8, 103.36], ["M8", 108.0, 103.36], ["M8", 21.6, 92.56], ["M8", 64.8, 92.56], ["M8", 108.0, 92.56], ["M8", 21.6, 81.76], ["M8", 64.8, 81.76], ["M8", 108.0, 81.76], ["M8", 21.6, 70.96], ["M8", 64.8, 70.96], ["M8", 108.0, 70.96], ["M8", 21.6, 60.16], ["M8", 64.8, 60.16], ["M8", 108.0, 60.16], ["M8", 151.2, 60.16], ["M8", 194.4, 60.16], ["M8", 21.6, 49.36], ["M8", 64.8, 49.36], ["M8", 108.0, 49.36], ["M8", 151.2, 49.36], ["M8", 194.4, 49.36], ["M8", 21.6, 38.56], ["M8", 64.8, 38.56], ["M8", 108.0, 38.56], ["M8", 151.2, 38.56], ["M8", 194.4, 38.56], ["M8", 21.6, 27.76], ["M8", 64.8, 27.76], ["M8", 108.0, 27.76], ["M8", 151.2, 27.76], ["M8", 194.4, 27.76], ["M8", 21.6, 16.96], ["M8", 64.8, 16.96], ["M8", 108.0, 16.96], ["M8", 151.2, 16.96], ["M8", 194.4, 16.96], ["M8", 21.6, 6.16], ["M8", 64.8, 6.16], ["M8", 108.0, 6.16], ["M8", 151.2, 6.16], ["M8", 194.4, 6.16]]

# both modes at the grade's core and obs period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "860" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "860" }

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
from = ["eco_fix_done_sent"]
to = ["u_adapter.done_synchronizer.stage"]
gated_by = ["u_core_reset_sync.release_chain", "u_adapter.crossing_reset.phase_a"]
reason = "observation capture done, a toggle sent at the edge that writes the last word"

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
reason = "gap error, written one obs cycle before the done toggle leaves and held until the next one, and taken on the core side after the synchronized done"

# hand-off views of the fixed layout from make fix-views
[[rebuilt]]
committed = "views/adapter_fix/holtite_dpd.lef"
built = "build/eco/adapter_fix/flow/views/holtite_dpd.lef"

[[rebuilt]]
committed = "views/adapter_fix/holtite_dpd_*.lib"
built = "build/eco/adapter_fix/flow/views/holtite_dpd_*.lib"

# Each own check on the fixed layout gets a damaged copy of its input. Checks called through make have the fix's
# outputs marked old (make -o), so that no stamp rebuilds a layout first. Checks that read the constraints run at
# the grade's period.
[[fault]]
name = "fix_scan_chain_cut"
build = "FAULT_DB=build/eco/adapter_fix/flow/final.odb FAULT_CHAINS=build/eco/adapter_fix/flow/scan_chains.txt openroad -no_init -exit -threads 1 tests/faults/cut_scan_chain.tcl"
command = "MAKEFLAGS= make -o build/eco/adapter_fix/flow/final.odb BUILD=build/flow NUM_THREADS=1 SCAN_DB=build/eco/adapter_fix/flow/final.odb CHECKS_DIR=build/eco/adapter_fix/flow/checks scan-shift"
says = "chain 3: broken after 300 flops"
needs = ["build/eco/adapter_fix/flow/final.odb", "build/eco/adapter_fix/flow/scan_chains.txt"]

[[fault]]
name = "fix_format_without_reset"
build = "FAULT_DB=build/eco/adapter_fix/flow/final.odb openroad -no_init -exit -threads 1 tests/faults/eco_format_without_reset.tcl"
command = "python3 -B scripts/four_state.py --db build/eco/adapter_fix/flow/final.odb --work build/eco/adapter_fix/flow/checks/four_state"
says = "dac_i is X or Z"
needs = ["build/eco/adapter_fix/flow/final.odb"]

# The clock check is called as make fix-views calls it, on the views' extraction at each corner, because
# make fix-own-checks reads the report of a finished sign-off run, which the run planting the faults has not yet
# written.
[[fault]]
name = "fix_lms_offset_moved"
patch = "tests/faults/lms_offset_moved.patch"
command = "export NUM_THREADS=1 CORE_PERIOD_PS=860 CLOCK_DB=build/eco/adapter_fix/flow/final.odb; CLOCK_CORNER=SS CLOCK_SPEF=build/eco/adapter_fix/flow/views/holtite_dpd_SS.spef openroad -no_init -exit -threads 1 scripts/clock_check.tcl && CLOCK_CORNER=FF CLOCK_SPEF=build/eco/adapter_fix/flow/views/holtite_dpd_FF.spef openroad -no_init -exit -threads 1 scripts/clock_check.tcl"
says = "FAIL offset lms_loop"
needs = ["build/eco/adapter_fix/flow/final.odb", "build/eco/adapter_fix/flow/views/holtite_dpd_SS.spef", "build/eco/adapter_fix/flow/views/holtite_dpd_FF.spef"]

[[fault]]
name = "fix_slvt_everywhere"
build = "FAULT_DB=build/eco/adapter_fix/flow/final.odb openroad -no_init -exit -threads 1 tests/faults/slvt_swap.tcl"
command = "MAKEFLAGS= make -o build/eco/adapter_fix/flow/final.odb BUILD=build/flow NUM_THREADS=1 CELL_DB=build/eco/adapter_fix/flow/final.odb CHECKS_DIR=build/eco/adapter_fix/flow/checks cell-mix"
says = "FAIL SLVT"
needs = ["build/eco/adapter_fix/flow/final.odb"]

[[fault]]
name = "fix_macro_off_track"
build = "FAULT_DB=build/eco/adapter_fix/flow/final.odb openroad -no_init -exit -threads 1 tests/faults/macro_off_track.tcl"
command = "CHECK_DB=build/eco/adapter_fix/flow/final.odb NUM_THREADS=1 openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl"
says = "pins off the M4 tracks"
needs = ["build/eco/adapter_fix/flow/final.odb", "build/eco/adapter_fix/flow/scan_chains.txt"]

[[fault]]
name = "fix_grown_netlist"
build = "FAULT_DB=build/eco/adapter_fix/flow/final.odb openroad -no_init -exit -threads 1 tests/faults/grown_netlist.tcl"
command = "CHECK_DB=build/eco/adapter_fix/flow/final.odb NUM_THREADS=1 openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl"
says = "more than 0.9 points from 52%"
needs = ["build/eco/adapter_fix/flow/final.odb", "build/eco/adapter_fix/flow/scan_chains.txt"]

[[fault]]
name = "fix_optimistic_model_arc"
build = "FAULT_VIEWS=build/eco/adapter_fix/flow/views python3 -B tests/faults/optimistic_arc.py"
command = "BUILD=build/eco/adapter_fix/flow TOP=holtite_dpd NUM_THREADS=1 openroad -no_init -exit -threads 1 flow/views_check.tcl"
says = "FAIL liberty SS: enc clock to output"
needs = ["build/eco/adapter_fix/flow/views/holtite_dpd.lef", "build/eco/adapter_fix/flow/views/holtite_dpd.v",
         "build/eco/adapter_fix/flow/views/holtite_dpd_SS.lib", "build/eco/adapter_fix/flow/views/holtite_dpd_SS_early.lib",
         "build/eco/adapter_fix/flow/views/holtite_dpd_TT.lib", "build/eco/adapter_fix/flow/views/holtite_dpd_TT_early.lib",
         "build/eco/adapter_fix/flow/views/holtite_dpd_FF.lib", "build/eco/adapter_fix/flow/views/holtite_dpd_FF_early.lib",
         "build/eco/adapter_fix/flow/views/checks/block_arcs_SS.txt", "build/eco/adapter_fix/flow/views/checks/block_arcs_TT.txt",
         "build/eco/adapter_fix/flow/views/checks/block_arcs_FF.txt"]

# The cross-check reads the whole routed block and the damaged model at each corner.
[[fault]]
name = "fix_model_cross_check"
build = "FAULT_VIEWS=build/eco/adapter_fix/flow/views python3 -B tests/faults/optimistic_arc.py"
command = "CORE_PERIOD_PS=860 MAKEFLAGS= make BUILD=build/eco/adapter_fix/flow VIEWS=build/eco/adapter_fix/flow/views -o build/eco/adapter_fix/flow/views/views.done NUM_THREADS=1 model-cross-check"
says = "FAIL SS late"
needs = ["build/eco/adapter_fix/flow/final.odb", "build/eco/adapter_fix/flow/views/views.done", "build/eco/adapter_fix/flow/views/holtite_dpd.lef",
         "build/eco/adapter_fix/flow/views/holtite_dpd_SS.lib", "build/eco/adapter_fix/flow/views/holtite_dpd_SS_early.lib",
         "build/eco/adapter_fix/flow/views/holtite_dpd_SS.spef", "build/eco/adapter_fix/flow/views/holtite_dpd_TT.lib",
         "build/eco/adapter_fix/flow/views/holtite_dpd_TT_early.lib", "build/eco/adapter_fix/flow/views/holtite_dpd_TT.spef",
         "build/eco/adapter_fix/flow/views/holtite_dpd_FF.lib", "build/eco/adapter_fix/flow/views/holtite_dpd_FF_early.lib",
         "build/eco/adapter_fix/flow/views/holtite_dpd_FF.spef", "build/eco/adapter_fix/flow/views/model/func.sdc",
         "build/eco/adapter_fix/flow/views/model/holtite_dpd.sdc", "build/eco/adapter_fix/flow/views/checks/block_arcs_SS.txt",
         "build/eco/adapter_fix/flow/views/checks/block_arcs_TT.txt", "build/eco/adapter_fix/flow/views/checks/block_arcs_FF.txt",
         "build/eco/adapter_fix/flow/views/checks/arc_top.v"]

# The path classes read the fix's own extraction, as make fix-own-checks calls them.
[[fault]]
name = "fix_bin_compare_unloaded"
build = "FAULT_DB=build/eco/adapter_fix/flow/final.odb openroad -no_init -exit -threads 1 tests/faults/bin_compare_unloaded.tcl"
command = "CORE_PERIOD_PS=860 MAKEFLAGS= make -o build/eco/adapter_fix/flow/final.odb BUILD=build/flow NUM_THREADS=1 PATH_DB=build/eco/adapter_fix/flow/final.odb PATH_SPEF=build/eco/adapter_fix/flow/final.spef CHECKS_DIR=build/eco/adapter_fix/flow/checks path-classes"
says = "FAIL lms_bin_compare: no setup path in func mode"
needs = ["build/eco/adapter_fix/flow/final.odb", "build/eco/adapter_fix/flow/final.spef"]
