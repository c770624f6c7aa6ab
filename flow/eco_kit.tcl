# The late kit update's banned cells, as scripts/banned_cells.py lists them in the build folder: a dict from
# each banned master to its class (delay, xor, xnor) and its replacement ("-" for a delay buffer). Stops on
# an empty list.
proc read_banned {file} {
  set banned [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
      dict set banned [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
  if {[dict size $banned] == 0} {
    utl::error FLW 40 "$file lists no cell"
  }
  return $banned
}
