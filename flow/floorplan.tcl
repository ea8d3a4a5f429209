source flow/setup.tcl
set build $::env(BUILD)
read_views
read_timing

read_verilog $build/synth.v
link_design $::env(TOP)
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }

source flow/scan.tcl

# cell and macro area of the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# The outline is locked at H 129.60 um (W 207.36 um), where the placed scan netlist and the macros fill 52%
# of the notched core. DIE_HEIGHT overrides it for a trial, in steps of 2.16 um; note that heights from
# 131.76 to 136.08 um leave some lane macros off the power grid (PSM-0069).
set height 129.60
if {[info exists ::env(DIE_HEIGHT)]} { set height $::env(DIE_HEIGHT) }
set width [expr {round(1.6 * $height / 0.432) * 0.432}]

# core inset 2.16 um from the die, so rows (0.27), sites (0.054) and M4 tracks (0.048) meet at every core edge
set margin 2.16
set notch_x [expr {round(0.6 * $width / 0.432) * 0.432}]
set notch_y [expr {round(0.55 * $height / 0.54) * 0.54}]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, W %.3f H %.3f notch at (%.3f, %.3f), core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $width $height $notch_x $notch_y $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# core edges
set west $margin
set south $margin
set east [expr {$width - $margin}]
set north [expr {$height - $margin}]
set face_x [expr {$notch_x - $margin}]
set face_y [expr {$notch_y - $margin}]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $west $south $east $south $east $face_y $face_x $face_y $face_x $north $west $north]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl

# taps, with rows cut 2 um around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

source flow/regions.tcl
source flow/pins.tcl
source flow/pdn.tcl

write_db $build/floorplan.odb
