# GLOBAL ROUTE MESSAGES
# The router tells in GRT-9010 whether the gcell edges over the adjusted
# capacity still have free tracks. Returns their count, or "" if it did not
# say that all of them have.
proc free_track_edges {log} {
  foreach line [split $log "\n"] {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $line -> edges]} {
      return $edges
    }
  }
  return ""
}
