# Every other flop of chain 5 moves to the point mirrored through the core's centre, so that the chain runs
# across the die from flop to flop, as route10's stitch by x over the whole die did.
source scripts/scan_trace.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set index 0
foreach flop [dict get [scan_trace $block 5] flops] {
  if {$index % 2} {
    lassign [$flop getLocation] x y
    $flop setLocation [expr {[$core xMin] + [$core xMax] - $x}] [expr {[$core yMin] + [$core yMax] - $y}]
  }
  incr index
}
puts "every other flop of chain 5 mirrored through the core's centre"
