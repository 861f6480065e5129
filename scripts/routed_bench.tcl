package require json

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc fail {message} {
  puts "routed bench: $message"
  puts "ROUTED-BENCH FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set work [file normalize [setting ROUTED_BENCH_WORK $root/build/routed_bench/routed]]
set log_dir [file normalize [setting ROUTED_BENCH_LOG_DIR $work/runs]]
set netlists [dict create \
  egress_repacker [setting ROUTED_BENCH_TOP_NETLIST $root/build/top/final.v] \
  egress_partition [setting ROUTED_BENCH_PARTITION_NETLIST $root/build/partition/final.v]]
set starts [setting ROUTED_BENCH_STARTS "random:1 ones"]
set timeout [setting ROUTED_BENCH_TIMEOUT 300]
set build_timeout [setting ROUTED_BENCH_BUILD_TIMEOUT 3000]
set jobs [setting NUM_CORES 4]
set platform [setting PLATFORM_DIR $root/build/platform/asap7]

# BENCH
# Files, include folders, runs and period come from the bench entry of the design description.
# The bench imports the design's package, which the netlists do not hold.
set design [json::json2dict [read_file designs/egress_repacker.json]]
set bench [dict get $design bench]
set packages {}
foreach source [dict get $design files] {
  if {[regexp -line {^\s*package\s} [read_file $source]]} {
    lappend packages $source
  }
}
set bench_files [concat $packages [dict get $bench files] [list scripts/routed_bench.sv]]
set includes [lmap folder [dict get $bench inc] {string cat -I $folder}]
set timescale [dict get $bench timescale]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set runs [dict get $bench plusargs]

# NETLISTS
# The kit's cell models exist for RVT only, and every flavour has the same function, so the copies
# name every cell by its RVT twin.
file mkdir $work/netlists
set netlist_files {}
set fingerprint {}
dict for {module path} $netlists {
  if {![file isfile $path]} {
    fail "no netlist $path"
  }
  set text [read_file $path]
  if {![regexp "(^|\n)module $module\[ (\]" $text]} {
    fail "$path does not define $module"
  }
  set renamed [regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text]
  set copy $work/netlists/$module.v
  write_file $copy $text
  lappend netlist_files $copy
  set digest [lindex [exec md5sum $path] 0]
  lappend fingerprint $path $digest
  puts "routed bench: netlist $path (md5 $digest), $renamed cells named by their RVT twin"
}
set instances [regexp -all {\n\s*egress_partition\s} [read_file $work/netlists/egress_repacker.v]]
puts "routed bench: $instances instances of egress_partition in the top's netlist"

# CELL MODELS
# The kit's sequential models are tables that Verilator cannot build, so clock gates, scan flops and
# the set/reset flop take the functional models under tb/cells.
set cells $platform/verilog/stdcell
set sequential_models [setting ROUTED_BENCH_CELL_MODELS tb/cells/asap7_sequential_cells.v]
set cell_files {}
foreach family {AO INVBUF OA SIMPLE} {
  set found [glob -nocomplain $cells/asap7sc7p5t_${family}_RVT_TT_*.v]
  if {[llength $found] != 1} {
    fail "no single $family cell model in $cells"
  }
  lappend cell_files [lindex $found 0]
}
foreach path [list $cells/empty.v $sequential_models] {
  if {![file isfile $path]} {
    fail "no cell model $path"
  }
  lappend cell_files $path
}

# The functional models are first compared with the kit's table models in Icarus, on a copy of the
# kit's file whose modules take the prefix kit_. Icarus skips the kit's ifnone edge paths, which
# hold only delays.
set kit_sequential [glob -nocomplain $cells/asap7sc7p5t_SEQ_RVT_TT_*.v]
if {[llength $kit_sequential] != 1} {
  fail "no single sequential cell model in $cells"
}
file mkdir $work/cells
regsub -all -line {^module (\w+_ASAP7_75t_R)\M} [read_file [lindex $kit_sequential 0]] {module kit_\1} text
write_file $work/cells/kit_sequential.v $text
set compare_files [list tb/cells/asap7_sequential_cells_tb.sv $sequential_models $work/cells/kit_sequential.v]
if {[catch {exec iverilog -g2012 -o $work/cells/compare.vvp -s asap7_sequential_cells_tb {*}$compare_files >& $work/cells/compare_build.log}]
    || ![file exists $work/cells/compare.vvp]} {
  puts [read_file $work/cells/compare_build.log]
  fail "the cell model comparison did not build"
}
catch {exec timeout 300 vvp -n $work/cells/compare.vvp >& $work/cells/compare.log}
set output [read_file $work/cells/compare.log]
foreach line [lrange [regexp -all -inline -line {^CELL MISMATCH.*$} $output] 0 4] {
  puts "routed bench: $line"
}
set lines [lsearch -all -inline -not -regexp [split [string trimright $output \n] \n] {\$finish called}]
if {[lindex $lines end] ne "CELL-MODELS PASS"} {
  puts "routed bench: [lindex $lines end-1]"
  fail "the functional models in $sequential_models differ from the kit's table models"
}
puts "routed bench: [lindex $lines end-1] against the kit's models"

# BUILD
# The C++ compiler runs at Verilator's own optimization (-Os). A model built from the same netlists,
# sources and options is used again.
set model $work/model/egress_repacker_tb
set command [list verilator --binary --timing --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --timescale $timescale --x-initial unique --x-assign unique \
  --top-module [dict get $bench top] -Mdir $work/model -o egress_repacker_tb {*}$includes \
  {*}$bench_files {*}$netlist_files {*}$cell_files]
foreach path [concat $bench_files $cell_files [glob tb/*.svh]] {
  lappend fingerprint $path [lindex [exec md5sum $path] 0]
}
lappend fingerprint command $command
if {[file exists $model] && [file exists $work/model.key] && [read_file $work/model.key] eq $fingerprint} {
  puts "routed bench: model $model reused, built from the same netlists, sources and options"
} else {
  file delete -force $work/model $work/model.key
  set start [clock seconds]
  set status [catch {exec timeout $build_timeout {*}$command >& $work/build.log} message]
  set seconds [expr {[clock seconds] - $start}]
  if {$status || ![file exists $model]} {
    puts [exec tail -n 40 $work/build.log]
    fail "the model did not build in $seconds s (build.log): $message"
  }
  write_file $work/model.key $fingerprint
  puts "routed bench: model built in $seconds s"
}

# RUNS
# Each run starts from random flop, latch and memory states (Verilator's reset randomization with a
# fixed seed) or from all ones. Zeros, as in an RTL run, exist for the bad case of the start check.
set figures [dict create workload egress_beats_per_kcycle latency first_beat_latency_cycles \
  markers marker_placement_errors]
set names {}
foreach plusargs $runs {
  set name [string map {" +" ","} [string trimleft $plusargs +]]
  regsub {^test=} $name {} name
  lappend names $name
}
dict for {name figure} $figures {
  if {$name ni $names} {
    fail "the bench has no run $name, which prints $figure"
  }
}

file mkdir $log_dir
set failures {}
set table {}
foreach start $starts {
  switch -regexp -matchvar match -- $start {
    {^random:([0-9]+)$} {set start_args [list +verilator+rand+reset+2 +verilator+seed+[lindex $match 1]]}
    {^ones$} {set start_args [list +verilator+rand+reset+1]}
    {^zeros$} {set start_args [list +verilator+rand+reset+0]}
    default {fail "unknown start $start (random:SEED, ones or zeros)"}
  }
  foreach plusargs $runs name $names {
    set log $log_dir/$name.[string map {: _} $start].log
    set started [clock milliseconds]
    set status [catch {exec timeout $timeout $model {*}$start_args {*}$plusargs +period_ns=$period_ns >& $log}]
    set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
    set code 0
    if {$status} {
      lassign $::errorCode kind pid code
      if {$kind ne "CHILDSTATUS"} {
        set code crash
      }
    }
    set output [read_file $log]
    set lines [lsearch -all -inline -not -regexp [split [string trimright $output \n] \n] {^- }]

    # VERDICT OF ONE RUN
    set problems {}
    if {$code eq "124"} {
      lappend problems "timed out after $timeout s"
    } elseif {$code ne "0"} {
      lappend problems "ended with status $code"
    }
    if {[regexp -line {^BENCH FAIL} $output]} {
      lappend problems "BENCH FAIL"
    }
    if {[lindex $lines end] ne "BENCH PASS"} {
      lappend problems "last line is not BENCH PASS"
    }
    if {[regexp -line {%Error|%Fatal|Assertion failed} $output]} {
      lappend problems "error from the simulator"
    }
    if {![regexp -line {^START-STATE PASS$} $output] || [regexp -line {^START-STATE FAIL} $output]} {
      lappend problems "start-state check not passed"
    }
    set value -
    if {[dict exists $figures $name]} {
      set figure [dict get $figures $name]
      if {![regexp -line "^FIGURE $figure (\[0-9\]+)$" $output -> value]} {
        lappend problems "no FIGURE $figure"
        set value -
      }
    }
    foreach line [lrange [regexp -all -inline -line {^(?:START-STATE FAIL|MISMATCH|%Error).*$} $output] 0 4] {
      puts "routed bench: $name from $start: $line"
    }
    if {[llength $problems]} {
      set verdict "FAIL ([join $problems {, }])"
      lappend failures "$name $start"
    } else {
      set verdict PASS
    }
    puts "routed bench: $name from $start: $verdict, figure $value, $seconds s"
    lappend table [list $name $start $value $verdict $seconds]
  }
}

# SUMMARY
puts ""
puts [format "%-16s %-10s %-8s %-8s %s" run start figure seconds verdict]
foreach row $table {
  lassign $row name start value verdict seconds
  puts [format "%-16s %-10s %-8s %-8s %s" $name $start $value $seconds $verdict]
}
if {[llength $failures]} {
  fail "[llength $failures] of [llength $table] runs failed: [join $failures {; }]"
}
puts "ROUTED-BENCH PASS"
