proc fail {message} {
  puts "BANNED COUNT FAIL: $message"
  exit 1
}

set database $::env(BANNED_ODB)
set list $::env(BANNED_LIST)
foreach file [list $database $list] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# banned cells by class
set channel [open $list]
set class [dict create]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 3} {
    fail "$list: cannot read the line \"$line\""
  }
  dict set class [lindex $line 0] [lindex $line 1]
}
close $channel
if {[dict size $class] == 0} {
  fail "$list names no cell"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

set found [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $class $master]} {
    dict incr found $master
    incr total
  }
}

foreach kind {delay xor xnor} {
  set count 0
  set cells {}
  dict for {master number} $found {
    if {[dict get $class $master] eq $kind} {
      incr count $number
      lappend cells "[regsub {^.*__} $master {}] $number"
    }
  }
  puts [format "%-6s %6d  %s" $kind $count [join $cells {, }]]
}

if {$total > 0} {
  fail "$total banned instances in $database"
}
puts "BANNED COUNT PASS: no banned instance among [llength [$block getInsts]] in $database"
