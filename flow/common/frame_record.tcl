# The clock tree's cells and the pin shapes of a level, to compare before and after an edit

proc frame_clock_instances {block} {
  set instances {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend instances $inst
      }
    }
  }
  return $instances
}

proc frame_record {block} {
  set record {}
  foreach inst [frame_clock_instances $block] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend record [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $record]
}

# Number of entries of the first record that the second lacks, each one warned
proc frame_compare {before after} {
  set changed 0
  foreach item $before {
    if {[lsearch -sorted -exact $after $item] < 0} {
      utl::warn FLW 7404 "frame changed: $item"
      incr changed
    }
  }
  return $changed
}
