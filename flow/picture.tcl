# ============================================================================
# picture.tcl  Cell and macro outlines by unit, for the layout picture
# ============================================================================
# The GUI cannot save images on a headless machine, so the outlines go to a
# text file that flow/picture.py draws.
read_db $::env(PICTURE_ODB)
set block  [ord::get_db_block]
set stream [open $::env(PICTURE_BOXES) w]

proc ::picture_box {stream kind box} {
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

::picture_box $stream die  [$block getDieArea]
::picture_box $stream core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [string map {\\ {}} [$inst getName]]
  set slash  [string first / $name]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {$slash < 0} {
    set kind top
  } else {
    regsub {^g_unit\[[0-9]+\]\.} [string range $name 0 [expr {$slash - 1}]] {} kind
  }
  ::picture_box $stream $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  ::picture_box $stream blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      ::picture_box $stream pin $box
    }
  }
}
close $stream
