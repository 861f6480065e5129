set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
lassign $argv level patch
if {$level ni {rtl netlist} || ($patch ne "" && $level ne "rtl")} {
  puts "usage: tclsh scripts/reset_sim.tcl rtl ?PATCH? | netlist"
  exit 2
}
set run_dir $root/build/reset_sim/$level
if {$patch ne ""} {
  set run_dir $root/build/reset_sim/[file rootname [file tail $patch]]
}
file delete -force $run_dir
file mkdir $run_dir

proc fail {message} {
  puts "reset sim: $message"
  puts "RESET-SIM FAIL"
  exit 1
}

# SOURCES
# The RTL file list is the first "files" list of the design description, which is the top's.
set file [open designs/egress_repacker.json]
set design [read $file]
close $file
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  fail "no file list in designs/egress_repacker.json"
}
set sources [regexp -all -inline {[^",\s]+} $listed]

# A patched run works on a copy of the RTL, so the checkout stays as it is
if {$patch ne ""} {
  foreach source $sources {
    file mkdir [file dirname $run_dir/$source]
    file copy $source $run_dir/$source
  }
  if {[catch {exec patch -p1 -d $run_dir --no-backup-if-mismatch < [file normalize $patch]} message]} {
    fail "$patch does not apply: $message"
  }
  puts $message
  set sources [lmap source $sources {file join $run_dir $source}]
}
set top_source [lsearch -inline $sources *egress_repacker.sv]
if {$top_source eq ""} {
  fail "rtl/egress_repacker.sv is not in the file list"
}

# TOP PORTS
set file [open $top_source]
set text [read $file]
close $file
set first [string first "module egress_repacker" $text]
set last [string first "\n);" $text $first]
if {$first < 0 || $last < 0} {
  fail "no port list found in $top_source"
}
set header [string range $text $first $last]
set ports {}
foreach line [split $header \n] {
  if {![regexp {^\s*(input|output)\M} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*(//.*)?$} $line -> direction msb name]} {
    fail "port line not understood: [string trim $line]"
  }
  set width [expr {$msb eq "" ? 1 : $msb + 1}]
  if {$width > 4096} {
    fail "$name is wider than the 4096 bits that the testbench checks"
  }
  dict set ports $name [list $direction $width]
}

# PORT CLASSES
# Control inputs are held at their idle values and every other input is driven unknown. An
# input named like a control without an idle value here stops the run.
set clocks {clk_core clk_reg}
set resets {rst_core_n rst_reg_n}
set idle {
  scan_en 0
  scan_mode 0
  verdict_valid 0
  xbar_valid 0
  link_ready 1
  link_credit_valid 0
  link_ack_valid 0
  reg_req 0
}
set control_pattern {_(valid|ready|req|ack|en|mode)$}

# Outputs listed here are data, each with the valid that qualifies it (one valid bit per equal
# group of data bits). Every other output is a control output and must never be unknown.
set data_outputs {
  egress_data egress_valid
  reg_rdata reg_ack
  scan_out scan_en
}

foreach name [concat $clocks $resets] {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "input"} {
    fail "$name is not an input of egress_repacker"
  }
}
dict for {name qualifier} $data_outputs {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "output"} {
    fail "data output $name is not an output of egress_repacker"
  }
  if {![dict exists $ports $qualifier]} {
    fail "$qualifier, the valid of $name, is not a port of egress_repacker"
  }
}
dict for {name value} $idle {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "input"} {
    fail "control input $name is not an input of egress_repacker"
  }
}

set control_inputs {}
set data_inputs {}
set control_outputs {}
set declarations {}
set connections {}
set checks {}
dict for {name port} $ports {
  lassign $port direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend connections "    .$name ($name)"
  if {$name in $clocks || $name in $resets} {
    continue
  }
  if {$direction eq "input"} {
    if {[dict exists $idle $name]} {
      lappend control_inputs "$name=[dict get $idle $name]"
      lappend declarations "  logic ${range}$name = '[dict get $idle $name];"
    } elseif {[regexp $control_pattern $name]} {
      fail "input $name looks like a control but has no idle value"
    } else {
      lappend data_inputs $name
      lappend declarations "  logic ${range}$name = 'x;"
    }
  } elseif {[dict exists $data_outputs $name]} {
    set qualifier [dict get $data_outputs $name]
    lappend declarations "  wire ${range}$name;"
    lappend checks "      check_data(\"$name\", $name, $width, $qualifier, [lindex [dict get $ports $qualifier] 1]);"
  } else {
    lappend control_outputs "$name\[$width\]"
    lappend declarations "  wire ${range}$name;"
    lappend checks "      check_control(\"$name\", $name, $width);"
  }
}
if {[llength $control_outputs] == 0} {
  fail "no control output found"
}
puts "reset sim: control inputs at idle: [join $control_inputs {, }]"
puts "reset sim: data inputs unknown: [join $data_inputs {, }]"
puts "reset sim: control outputs checked: [join $control_outputs {, }]"
puts "reset sim: data outputs, unknown allowed while their valid is low: [join [dict keys $data_outputs] {, }]"

foreach {name lines separator} [list ports $declarations \n connections $connections ",\n" checks $checks \n] {
  set file [open $run_dir/reset_sim_$name.svh w]
  puts $file [join $lines $separator]
  close $file
}

# MODELS
# The kit's cell models are typical RVT only, and every flavour shares its function. The clock
# gate cell is instantiated in the RTL as well.
if {[info exists ::env(PLATFORM_DIR)] && [file isdirectory $::env(PLATFORM_DIR)/verilog/stdcell]} {
  set cells $::env(PLATFORM_DIR)/verilog/stdcell
} else {
  set cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
}
set sequential [lindex [glob -nocomplain $cells/asap7sc7p5t_SEQ_RVT_TT_*.v] 0]
if {$sequential eq ""} {
  fail "no sequential cell models in $cells"
}
set macros [lsort [glob rtl/macros/*.v]]

if {$level eq "rtl"} {
  set design_files [concat $sources $macros [list $sequential]]
} else {
  # Flop outputs get one time step (10 ps) of delay, because the models have none and a flop
  # behind a clock gate would otherwise take its neighbour's new value in the same time step.
  set file [open $sequential]
  set text [read $file]
  close $file
  if {[regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.01 (\2, \3);} text] == 0} {
    fail "no flop output found in $sequential"
  }
  set file [open $run_dir/sequential_models.v w]
  puts -nonewline $file $text
  close $file
  set design_files [list $run_dir/sequential_models.v]
  foreach family {AO INVBUF OA SIMPLE} {
    lappend design_files [lindex [glob $cells/asap7sc7p5t_${family}_RVT_TT_*.v] 0]
  }
  lappend design_files {*}$macros

  # The make flow names the netlists, and a run by hand takes the synthesis results in build/synth
  set synth $root/build/synth/results/asap7
  set netlists [list egress_repacker $synth/egress_repacker/base/1_2_yosys.v \
    egress_partition $synth/egress_partition/base/1_2_yosys.v]
  foreach {block variable} {egress_repacker TOP_NETLIST egress_partition PARTITION_NETLIST} {
    if {[info exists ::env($variable)]} {
      dict set netlists $block $::env($variable)
    }
  }
  dict for {block netlist} $netlists {
    if {![file exists $netlist]} {
      fail "no netlist $netlist"
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text
    set file [open $run_dir/$block.v w]
    puts -nonewline $file $text
    close $file
    lappend design_files $run_dir/$block.v
    puts "reset sim: netlist $netlist"
  }
}

# SIMULATION
set image $run_dir/reset_sim.vvp
set start [clock seconds]
if {[catch {exec iverilog -g2012 -o $image -s reset_sim_tb -I $run_dir scripts/reset_sim.sv {*}$design_files 2>@1} message]
    || ![file exists $image]} {
  puts $message
  fail "the $level did not compile"
}
set compiled [clock seconds]
if {[catch {exec timeout 600 vvp -n $image 2>@1} output]} {
  puts $output
  fail "vvp stopped"
}
puts $output
puts "reset sim: $level compiled in [expr {$compiled - $start}] s, simulated in [expr {[clock seconds] - $compiled}] s"

# VERDICT
set lines [lsearch -all -inline -not -regexp [split [string trimright $output] \n] {\$finish called}]
if {[regexp -line {^RESET-SIM FAIL} $output] || [lindex $lines end] ne "RESET-SIM PASS"} {
  if {![regexp -line {^RESET-SIM FAIL} $output]} {
    puts "RESET-SIM FAIL"
  }
  exit 1
}
