# cells banned by the late kit update: delay buffers and drive-1 xor and xnor
set banned {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {__(dlygate|dlymetal|clkdlybuf|dlybuf)} $name] || [regexp {__x(n)?or[23]_1$} $name]} {
      lappend banned $name
    }
  }
}
set_dont_use $banned

# swap each banned instance for the drive-2 cell of its function, where the footprint allows
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $banned && [regsub {_1$} $name {_2} stronger]} {
    set master [[ord::get_db] findMaster $stronger]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
