# Macro placement by query: each kit macro is found by master and instance path

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set halo $::geometry::sram_halo

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Halo on the sides of a macro that face the core
proc block_halo {inst halo core_lx core_ly core_ux core_uy} {
  set box [$inst getBBox]
  set lx [expr {max($core_lx, [ord::dbu_to_microns [$box xMin]] - $halo)}]
  set ly [expr {max($core_ly, [ord::dbu_to_microns [$box yMin]] - $halo)}]
  set ux [expr {min($core_ux, [ord::dbu_to_microns [$box xMax]] + $halo)}]
  set uy [expr {min($core_uy, [ord::dbu_to_microns [$box yMax]] + $halo)}]
  create_blockage -region [list $lx $ly $ux $uy] -inst [$inst getName]
}

set placed {}

# Bank SRAM columns
# Low halves (u_sram_lo*) stand against the west edge mirrored, high halves (u_sram_hi*)
# against the east edge, so the pins on the macros' left edge face the logic in between.
# Words 0 to 255 (suffix 0) sit at the bottom, words 256 to 511 (suffix 1) above them.
# The upper macro stands two M4 pitches clear of the lower one. Abutted, its lowest pin lies
# 48 nm from the wide obstruction of the macro below, and M4 wants 72 nm beside wide metal,
# also between the two obstructions.
set stack_gap 0.096
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $::geometry::sram_master} {
    continue
  }
  if {![regexp {u_sram_(lo|hi)([01])[./]} [$inst getName] -> half word_block]} {
    utl::error FLW 901 "SRAM [$inst getName] does not follow the u_sram_lo/hi 0/1 naming"
  }
  lassign [macro_size $inst] width height
  set y [expr {$core_ly + $word_block * ($height + $stack_gap)}]
  if {$half eq "lo"} {
    set x $core_lx
    set orient MY
  } else {
    set x [expr {floor(($core_ux - $width - $core_lx) / $site_width) * $site_width + $core_lx}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# Query output buffer
# The register file stands in the north-west corner, mirrored so that its pins face east,
# next to the result stream on the west edge. Its M4 pins must lie on M4 tracks, so it
# steps down in units that are whole rows and whole track pitches.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_step [lindex [$m4_grid getGridPatternY 0] 2]
set row_step [[lindex [$block getRows] 0] getSite]
set row_step [$row_step getHeight]
set a $track_step
set b $row_step
while {$b} {
  lassign [list $b [expr {$a % $b}]] a b
}
set placement_step [ord::dbu_to_microns [expr {$track_step * $row_step / $a}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::geometry::regfile_master} {
    continue
  }
  lassign [macro_size $inst] width height
  set steps [expr {floor(($core_uy - $core_ly - $height) / $placement_step)}]
  set y [expr {$core_ly + $steps * $placement_step}]
  place_macro -macro_name [$inst getName] -location [list $core_lx $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 902 "macro [$inst getName] ([[$inst getMaster] getName]) has no placement rule"
  }
}

foreach inst $placed {
  block_halo $inst $halo $core_lx $core_ly $core_ux $core_uy
}

foreach inst $placed {
  set box [$inst getBBox]
  puts [format "macro %-40s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
