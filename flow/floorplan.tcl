source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# SIZES
# Every SRAM keeps a 2 um halo, and each pin edge faces a channel of at
# least 12 um that holds the macro's own registers.
set halo 2.0
set channel 12.0
set core_space 2.16

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set line_master [[ord::get_db] findMaster fakeram_256x128]
set palette_master [[ord::get_db] findMaster fakeram7_256x32]
set line_width [expr {[$line_master getWidth] / double($dbu)}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]
set palette_width [expr {[$palette_master getWidth] / double($dbu)}]
set palette_height [expr {[$palette_master getHeight] / double($dbu)}]

# OUTLINE
# The outline was frozen with the RTL: 4,547 sites by 732 rows, the
# smallest core of the planned shape at which the cells of that netlist
# filled 47% of what the macros, their halos and the keep-out leave. The
# core holds the video band, three luma columns, a gap for the estimator
# and the plane block in x, and two stacked luma macros over a south band
# of tapped rows in y.
set core_width [expr {4547 * $site_width}]
set core_height [expr {732 * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]

set video_band 12.0
set column_pitch [expr {$line_width + 2 * $halo + $channel}]
set plane_block_width [expr {4 * ($line_width + 2 * $halo) + 2 * $channel}]
set least_width [expr {$video_band + 3 * $column_pitch + 2 * $channel + $plane_block_width}]
set least_height [expr {2 * $line_height + 3 * $halo + 20.0}]
if {$core_width < $least_width || $core_height < $least_height} {
  error "the core is too small for the macro arrangement"
}

# Seven macros stand flush with the north edge and one with the east, so
# part of their halos lies outside the core. The keep-out is a fifth of
# each side of the die.
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + ([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + 2 * $halo)}]
}
set outside_halo [expr {7 * ($line_width + 2 * $halo) * $halo + ($line_height + $halo) * $halo}]
set macro_area [expr {$macro_area - $outside_halo}]
set keepout_area [expr {($die_width / 5 - $core_space) * ($die_height / 5 - $core_space)}]
set free [expr {$core_width * $core_height - $macro_area - $keepout_area}]
if {$cell_area > $free} {
  error "the cells fill [format %.0f $cell_area] um2, more than the [format %.0f $free] um2 that the outline leaves"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left $core_space
set core_bottom $core_space
set core_right [expr {$die_width - $core_space}]
set core_top [expr {$die_height - $core_space}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, cells [format %.1f $cell_area] um2, [format %.1f [expr {100 * $cell_area / $free}]]% of [format %.0f $free] um2 free"

# KEEP-OUT
# The southeast fifth of each side is left to the SoC's thermal sensor and
# process monitor: no cells, and no metal on M1 to M4.
set keepout_left [expr {$die_width * 4 / 5}]
set keepout_top [expr {$die_height / 5}]
create_blockage -region [list $keepout_left 0 $die_width $keepout_top]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_left * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round($keepout_top * $dbu)}]
}

# Rows that run into the keep-out stop at its west edge, and so does the
# row that sits on its north edge, whose rail would otherwise reach in.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round(($keepout_top + $row_height / 2) * $dbu)} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set sites [expr {int((round($keepout_left * $dbu) - [lindex $origin 0]) / [$site getWidth])}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

# MACROS
# Both SRAM kinds have all pins on M4 along their west edge in R0, so R0
# faces the pins west and MY faces them east. Each is found by its
# wrapper's instance name.
proc find_macro {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_ram" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Macros snap down onto the M4 track pitch, so that their pins sit on
# tracks and one flush with the north edge stays inside the core.
proc place_at {inst x y orient} {
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Luma lines: three columns against the video band, left eye above right,
# pins east into each column's channel.
set upper_y [expr {$core_top - $line_height}]
set lower_y [expr {$upper_y - 2 * $halo - $line_height}]
foreach column {0 1 2} {
  set x [expr {$core_left + $video_band + $column * $column_pitch + $halo}]
  place_at [find_macro $block u_luma_lines.u_line_l$column] $x $upper_y MY
  place_at [find_macro $block u_luma_lines.u_line_r$column] $x $lower_y MY
}

# Plane buffers: a row under the DMA pins, flush with the north and east
# edges. Each plane's two buffers face one channel that holds its DMA and
# read registers, and the two planes stand back to back.
set plane_y [expr {$core_top - $line_height}]
set buffer_p1b_x [expr {$core_right - $line_width}]
set channel_p1_x [expr {$buffer_p1b_x - $halo - $channel}]
set buffer_p1a_x [expr {$channel_p1_x - $halo - $line_width}]
set buffer_p0b_x [expr {$buffer_p1a_x - 2 * $halo - $line_width}]
set channel_p0_x [expr {$buffer_p0b_x - $halo - $channel}]
set buffer_p0a_x [expr {$channel_p0_x - $halo - $line_width}]
place_at [find_macro $block u_plane_fetch.u_buf_p0a] $buffer_p0a_x $plane_y MY
place_at [find_macro $block u_plane_fetch.u_buf_p0b] $buffer_p0b_x $plane_y R0
place_at [find_macro $block u_plane_fetch.u_buf_p1a] $buffer_p1a_x $plane_y MY
place_at [find_macro $block u_plane_fetch.u_buf_p1b] $buffer_p1b_x $plane_y R0

# Palettes: under the plane buffers, each plane's pair facing a channel in
# line with that plane's, so index and colour registers stay between them
# and the blender below.
set palette_y [expr {$plane_y - 2 * $halo - $palette_height}]
foreach plane {0 1} {
  set middle [expr {[set channel_p${plane}_x] + $channel / 2}]
  set left_x [expr {$middle - $channel / 2 - $halo - $palette_width}]
  set right_x [expr {$middle + $channel / 2 + $halo}]
  place_at [find_macro $block u_palette.u_pal_p${plane}l] $left_x $palette_y MY
  place_at [find_macro $block u_palette.u_pal_p${plane}r] $right_x $palette_y R0
}

set margin [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# TEST CLOCKS
# The shift clock generator and the group and ring clock muxes stay
# together south of the estimator, so every group's tree starts from one
# point near the middle of the core.
set estimator_left [expr {$core_left + $video_band + 3 * $column_pitch}]
set estimator_right [expr {$buffer_p0a_x - $halo}]
set clocks_x [expr {($estimator_left + $estimator_right) / 2}]
set clocks_y [expr {$core_bottom + 8.0}]
set region [odb::dbRegion_create $block test_clocks]
odb::dbBox_create $region \
  [expr {round(($clocks_x - 8.0) * $dbu)}] [expr {round(($clocks_y - 5.0) * $dbu)}] \
  [expr {round(($clocks_x + 8.0) * $dbu)}] [expr {round(($clocks_y + 5.0) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region test_clocks]
foreach inst [$block getInsts] {
  if {[string match u_test_clocks.* [$inst getName]]} {
    $group addInst $inst
  }
}

# The kit cells that the RTL instantiates for the clocks and the reset
# synchronizers keep their sizes through repair.
set_dont_touch [get_cells {u_test_clocks.* u_prst_sync.* u_ring_rst_sync.*}]

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# POWER GRID
source flow/pdn.tcl

# PINS
# Video on the west edge and write-back on the east on M4 and M6; DMA over
# the plane buffers on the north edge, and ring, test, clocks and resets on
# the south edge on M5 and M7. No pin lies on the keep-out's edges, and
# write-back stays below the plane buffers, whose M4 obstruction reaches
# the east edge.
set video_ports {}
set dma_ports {}
set writeback_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    vin_* { lappend video_ports $name }
    dma_* { lappend dma_ports $name }
    wb_* { lappend writeback_ports $name }
    default { lappend south_ports $name }
  }
}

set_io_pin_constraint -pin_names $video_ports -region left:*
set_io_pin_constraint -pin_names $dma_ports \
  -region top:[format %.3f [expr {$buffer_p0a_x - $halo}]]-[format %.3f $die_width]
set_io_pin_constraint -pin_names $writeback_ports \
  -region right:[format %.3f [expr {$keepout_top + $halo}]]-[format %.3f [expr {$palette_y - $halo}]]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:0-[format %.3f [expr {$keepout_left - $halo}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} \
  -exclude right:0-[format %.3f [expr {$keepout_top + $halo}]] \
  -exclude bottom:[format %.3f [expr {$keepout_left - $halo}]]-[format %.3f $die_width]

# SCAN
source flow/scan_swap.tcl

# SAVE
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
