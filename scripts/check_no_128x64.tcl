#!/usr/bin/env tclsh
# Usage: tclsh check_no_128x64.tcl [-platform DIRECTORY]... NETLIST...

set withdrawn fakeregfile_128x64

set platforms {}
set netlists {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  if {$word eq "-platform"} {
    if {![llength $argv]} {
      puts "FAIL: -platform needs a directory"
      exit 1
    }
    set argv [lassign $argv directory]
    lappend platforms $directory
  } else {
    lappend netlists $word
  }
}
if {![llength $netlists] && ![llength $platforms]} {
  puts "FAIL: no netlist or platform copy given"
  exit 1
}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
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

# NETLISTS
# Every netlist must be there. A missing one fails by name and the others are still read.
set found 0
foreach netlist $netlists {
  if {![file isfile $netlist]} {
    fail "netlist $netlist does not exist"
    continue
  }
  if {[catch {open $netlist r} channel]} {
    fail "cannot read $netlist"
    continue
  }
  set modules 0
  set instances 0
  set statement ""
  set first_line 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $statement] eq ""} {
      set first_line $number
    }
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> module_name]} {
      incr modules
      if {[string match -nocase *$withdrawn* $module_name]} {
        puts "FAIL: $netlist:$number defines module $module_name"
        incr found
      }
      set statement ""
      continue
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
      continue
    }

    # INSTANCE STATEMENTS
    set instance [expr {[regexp {^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)$} $statement -> cell name pins]
      && $cell ni {input output inout wire reg assign logic supply0 supply1 tri}}]
    if {$instance} {
      incr instances
    }
    if {$instance && [is_withdrawn $cell $pins]} {
      puts "FAIL: $netlist:$first_line instance $name is a $cell"
      incr found
    } elseif {[string match -nocase *$withdrawn* $statement]} {
      puts "FAIL: $netlist:$first_line names $withdrawn"
      incr found
    }
    set statement ""
  }
  close $channel
  if {$modules == 0} {
    fail "$netlist holds no module"
    continue
  }
  puts "$netlist: $modules modules, $instances instances read"
}
if {$found > 0} {
  fail "$found instances or mentions of a 128x64 1R1W memory in the netlists"
}

# PLATFORM COPY
# Every LEF, Liberty, GDS and Verilog file is read whole, compressed ones too, and must not name the
# withdrawn register file. A copy without files of one of these kinds cannot be checked and fails.
proc files_below {directory} {
  set files {}
  foreach path [lsort [glob -nocomplain -directory $directory *]] {
    if {[file isdirectory $path]} {
      lappend files {*}[files_below $path]
    } else {
      lappend files $path
    }
  }
  return $files
}

proc file_kind {path} {
  set name [file tail $path]
  foreach {kind patterns} {
    LEF {*.lef *.lef.gz}
    Liberty {*.lib *.lib.gz}
    GDS {*.gds *.gds.gz *.gds2 *.gdsii}
    Verilog {*.v *.sv *.v.gz *.sv.gz}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return ""
}

proc read_whole {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

foreach platform $platforms {
  if {![file isdirectory $platform]} {
    fail "platform copy $platform does not exist"
    continue
  }
  set counts [dict create LEF 0 Liberty 0 GDS 0 Verilog 0]
  foreach path [files_below $platform] {
    if {[string match -nocase *$withdrawn* [file tail $path]]} {
      fail "the platform copy holds $path"
    }
    set kind [file_kind $path]
    if {$kind eq ""} {
      continue
    }
    if {[catch {read_whole $path} text]} {
      fail "cannot read $path: $text"
      continue
    }
    dict incr counts $kind
    if {[string first $withdrawn $text] >= 0} {
      fail "$kind file $path names $withdrawn"
    }
  }
  dict for {kind count} $counts {
    if {$count == 0} {
      fail "the platform copy $platform holds no $kind file, so it cannot be checked"
    }
  }
  puts "$platform: [join [lmap {kind count} $counts {format {%d %s} $count $kind}] {, }] files read"
}

if {$failures > 0} {
  puts "FAIL: $failures failures"
  exit 1
}
puts "PASS: no 128x64 1R1W memory in [llength $netlists] netlists and [llength $platforms] platform copies"
