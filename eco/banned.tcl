# ============================================================================
# banned.tcl  The cells that the kit update removes
# ============================================================================
# Reads the list that eco/kit.py writes (cell name and class on each line)
# into a dictionary from cell name to class. An empty list is an error, so
# that a kit built wrong cannot pass as one that bans nothing.
namespace eval ::davos::eco {}

proc ::davos::eco::banned_cells {path} {
  set banned [dict create]
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^([A-Za-z0-9_]+)\s+(\S+)$} $line -> name class]} {
      dict set banned $name $class
    }
  }
  close $stream
  if {[dict size $banned] == 0} {
    error "eco: no banned cell read from $path"
  }
  return $banned
}
