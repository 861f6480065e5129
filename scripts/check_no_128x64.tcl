#!/usr/bin/env tclsh
# Usage: tclsh check_no_128x64.tcl NETLIST...

if {[llength $argv] == 0} {
  puts "FAIL: no netlist given"
  exit 1
}

# A 128x64 1R1W memory is a cell whose name holds 128x64 and that has a read and a write address,
# or the kit's register file of that shape under any name suffix.
proc is_withdrawn {cell pins} {
  if {![string match -nocase *128x64* $cell]} {
    return 0
  }
  if {[string match -nocase *regfile* $cell]} {
    return 1
  }
  set read_address [regexp -nocase {\.(r_?addr|raddr_in|ra|addr_r)\w*\s*\(} $pins]
  set write_address [regexp -nocase {\.(w_?addr|waddr_in|wa|addr_w)\w*\s*\(} $pins]
  return [expr {$read_address && $write_address}]
}

set found 0
foreach netlist $argv {
  if {[catch {open $netlist r} channel]} {
    puts "FAIL: cannot read $netlist"
    exit 1
  }
  set modules 0
  set instances 0
  set statement ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }

    # INSTANCE STATEMENTS
    if {[regexp {^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)$} $statement -> cell name pins]
        && $cell ni {input output inout wire reg assign logic supply0 supply1 tri}} {
      incr instances
      if {[is_withdrawn $cell $pins]} {
        puts "FAIL: $netlist: instance $name is a $cell"
        incr found
      }
    }
    set statement ""
  }
  close $channel
  if {$modules == 0} {
    puts "FAIL: $netlist holds no module"
    exit 1
  }
  puts "$netlist: $modules modules, $instances instances read"
}

if {$found > 0} {
  puts "FAIL: $found instances of a 128x64 1R1W memory"
  exit 1
}
puts "PASS: no 128x64 1R1W memory in [llength $argv] netlists"
