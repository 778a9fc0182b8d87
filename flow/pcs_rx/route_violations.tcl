# Violations left in a detailed router's report (-output_drc)
# Each violation is a 'violation type:' line followed by its 'srcs:' and
# 'bbox' lines. A missing report or a line of any other form is an error,
# never a count of zero.
proc route_violations { path } {
  if { ![file readable $path] } {
    error "route_violations: $path is missing"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set count 0
  set number 0
  foreach line $lines {
    incr number
    if { [regexp {^violation type:\s*\S} $line] } {
      incr count
    } elseif { ![regexp {^\s*$|^\s+srcs:|^\s+bbox = } $line] } {
      error "route_violations: $path line $number is not understood: $line"
    }
  }
  return $count
}
