read_db $::env(SCAN_SIM_ODB)
set block [ord::get_db_block]
set top [$block getName]
set run_dir $::env(SCAN_SIM_DIR)
file mkdir $run_dir

# CHAIN TRACE
# From a net, the scan path runs through buffers and inverters to exactly one scan input or to the
# chain's output port. Other loads are functional and are passed over.
proc scan_ends {net parity out_port visited_name} {
  upvar $visited_name visited
  set ends {}
  if {[info exists visited([$net getId])]} {
    return $ends
  }
  set visited([$net getId]) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      lappend ends [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend ends [list flop $inst $parity]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend ends [list block $iterm $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [lindex [lmap candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} { set candidate } else { continue }
      }] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set through [expr {$kind eq "INV" ? 1 - $parity : $parity}]
        lappend ends {*}[scan_ends [$output getNet] $through $out_port visited]
      }
    }
  }
  return $ends
}

# HARDENED BLOCKS
# SCAN_SIM_BLOCKS names the stitched database of each hardened block, as MASTER=ODB. A session of
# this script writes the block's netlist and its chain list, which the trace below steps through.
set script [file normalize [info script]]
proc block_session {master odb dir cut} {
  file mkdir $dir
  if {[catch {exec env SCAN_SIM_ODB=$odb SCAN_SIM_DIR=$dir SCAN_SIM_CUT=$cut SCAN_SIM_BLOCKS= SCAN_SIM_BLOCK_ONLY=1 \
      openroad -no_init -exit $::script >@ stdout 2>@ stdout}]} {
    puts "scan trace: FAIL, the session for $master stopped"
    puts "SCAN SHIFT FAIL"
    exit 1
  }
  source $dir/chains.tcl
  return $block_chains
}

set block_odbs {}
if {[info exists ::env(SCAN_SIM_BLOCKS)]} {
  foreach entry $::env(SCAN_SIM_BLOCKS) {
    lassign [split $entry =] master odb
    dict set block_odbs $master $odb
  }
}
set block_chains {}
foreach master [lsort -unique [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} { $master getName } else { continue }
  }]] {
  if {![dict exists $block_odbs $master]} {
    puts "scan trace: FAIL, SCAN_SIM_BLOCKS names no database for $master"
    puts "SCAN SHIFT FAIL"
    exit 1
  }
  dict set block_chains $master [block_session $master [dict get $block_odbs $master] $run_dir/$master ""]
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  puts "scan trace: FAIL, $top has no scan_in port"
  exit 1
}

set failures 0
set chains {}
set lengths {}
set inverts {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set order {}
  set length 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after $length flops"
      break
    }
    array unset visited
    set ends [scan_ends $net $parity $out_port visited]
    if {[llength $ends] != 1} {
      set problem "[llength $ends] scan loads after $length flops"
      break
    }
    lassign [lindex $ends 0] kind object parity
    if {$kind eq "port"} {
      break
    }

    # A block's chain counts as its flops, with the inversions of its own chain.
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set entries [dict get $block_chains [[$inst getMaster] getName]]
      set index [lsearch -exact -index 0 $entries $pin]
      if {$index < 0} {
        set problem "[$inst getName]/$pin starts no chain of its block"
        break
      }
      lassign [lindex $entries $index] in_pin out_pin block_length block_invert
      set name "[$inst getName]/$in_pin"
      if {[dict exists $chained $name]} {
        set problem "$name is reached twice"
        break
      }
      dict set chained $name $chain
      lappend order [list block $inst $index $block_length]
      incr length $block_length
      set parity [expr {$parity ^ $block_invert}]
      set net [[$inst findITerm $out_pin] getNet]
      continue
    }

    if {[dict exists $chained [$object getName]]} {
      set problem "[$object getName] is reached twice"
      break
    }
    dict set chained [$object getName] $chain
    lappend order [list flop $object]
    incr length
    set parity [expr {1 - $parity}]
    set net [[$object findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "scan trace chain $chain: FAIL, $problem"
    incr failures
  }
  lappend chains $order
  lappend lengths $length
  lappend inverts $parity
}

# Every scan flop and every chain of a block must sit on a chain, and no plain flop may be left but
# those with an asynchronous reset, which have no scan twin in the kit.
set outside {}
set asynchronous 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    incr asynchronous
  } elseif {[string match DFF* $master] || ([string match SDF* $master] && ![dict exists $chained [$inst getName]])} {
    lappend outside [$inst getName]
  } elseif {[dict exists $block_chains $master]} {
    foreach entry [dict get $block_chains $master] {
      if {![dict exists $chained "[$inst getName]/[lindex $entry 0]"]} {
        lappend outside "[$inst getName]/[lindex $entry 0]"
      }
    }
  }
}
if {[llength $outside] > 0} {
  puts "scan trace: FAIL, [llength $outside] flops or block chains on no chain, first [lindex $outside 0]"
  incr failures
}
if {$failures > 0} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "scan trace: $chain_count chains of [join $lengths {, }] flops, [tcl::mathop::+ {*}$lengths] scan flops in all"
if {$asynchronous > 0} {
  puts "scan trace: $asynchronous flops with an asynchronous reset are on no chain"
}

# BROKEN COPY
# SCAN_SIM_CUT=CHAIN:POSITION opens the scan input of one flop in the netlist that is simulated,
# while the expected sequence still follows the intact chain, so the run must fail. A flop inside a
# block is cut in a copy of the block's netlist that only the instance holding it uses.
set netlist $run_dir/$top.v
set cut_block ""
if {[info exists ::env(SCAN_SIM_CUT)] && $::env(SCAN_SIM_CUT) ne ""} {
  if {![regexp {^(\d+):(\d+)$} $::env(SCAN_SIM_CUT) -> cut_chain cut_position]
      || $cut_chain >= $chain_count || $cut_position >= [lindex $lengths $cut_chain]} {
    puts "SCAN_SIM_CUT=$::env(SCAN_SIM_CUT) names no flop"
    exit 1
  }
  set position $cut_position
  foreach item [lindex $chains $cut_chain] {
    set item_length [expr {[lindex $item 0] eq "flop" ? 1 : [lindex $item 3]}]
    if {$position < $item_length} {
      break
    }
    incr position -$item_length
  }
  set netlist $run_dir/${top}_cut.v
  if {[lindex $item 0] eq "flop"} {
    set cut_flop [lindex $item 1]
    [$cut_flop findITerm SI] disconnect
    puts "scan input of [$cut_flop getName] cut (chain $cut_chain, position $cut_position)"
  } else {
    lassign $item kind cut_inst block_chain
    set master [[$cut_inst getMaster] getName]
    puts "scan input cut inside [$cut_inst getName] (chain $cut_chain, position $cut_position)"
    block_session $master [dict get $block_odbs $master] $run_dir/${master}_cut $block_chain:$position
    set cut_block [list $cut_inst $master]
  }
}

# NETLIST
# The kit's models are typical RVT only. Every flavour shares its function, so the copy for
# simulation names the RVT cells.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $run_dir/written.v
set file [open $run_dir/written.v]
set text [read $file]
close $file
regsub -all {(_ASAP7_75t_)(SL|L)\M} $text {\1R} text
if {$cut_block ne ""} {
  lassign $cut_block cut_inst master
  set instance " $master \\[string map {\\ {}} [$cut_inst getName]] "
  set at [string first $instance $text]
  if {$at < 0} {
    puts "scan simulation: FAIL, [$cut_inst getName] not found in the netlist"
    exit 1
  }
  set text [string replace $text $at [expr {$at + [string length $master]}] " ${master}_cut"]
}
set file [open $netlist w]
puts -nonewline $file $text
close $file

# A session for a block stops here, and leaves its chains for the level above.
if {[info exists ::env(SCAN_SIM_BLOCK_ONLY)] && $::env(SCAN_SIM_BLOCK_ONLY) ne ""} {
  set entries {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend entries [list "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $lengths $chain] [lindex $inverts $chain]]
  }
  set file [open $run_dir/chains.tcl w]
  puts $file [list set block_chains $entries]
  close $file
  exit 0
}

set netlists [list $netlist]
foreach master [dict keys $block_chains] {
  lappend netlists $run_dir/$master/$master.v
}
if {$cut_block ne ""} {
  lassign $cut_block cut_inst master
  set file [open $run_dir/${master}_cut/${master}_cut.v]
  set text [read $file]
  close $file
  if {[regsub -line "^module $master\\M" $text "module ${master}_cut" text] != 1} {
    puts "scan simulation: FAIL, module $master not found in its cut copy"
    exit 1
  }
  set file [open $run_dir/${master}_cut.v w]
  puts -nonewline $file $text
  close $file
  lappend netlists $run_dir/${master}_cut.v
}

# SIMULATOR
# SCAN_SIM_SIMULATOR=verilator compiles the netlists into a model, which a whole top needs for
# speed, with SCAN_SIM_JOBS compiler jobs.
set simulator icarus
if {[info exists ::env(SCAN_SIM_SIMULATOR)] && $::env(SCAN_SIM_SIMULATOR) ne ""} {
  set simulator $::env(SCAN_SIM_SIMULATOR)
}
if {$simulator ni {icarus verilator}} {
  puts "scan simulation: FAIL, SCAN_SIM_SIMULATOR=$simulator is neither icarus nor verilator"
  puts "SCAN SHIFT FAIL"
  exit 1
}
set jobs 4
if {[info exists ::env(SCAN_SIM_JOBS)] && $::env(SCAN_SIM_JOBS) ne ""} {
  set jobs $::env(SCAN_SIM_JOBS)
}

# CELL MODELS
# For Icarus, flop outputs get one time step (10 ps) of delay. The models have none, and a flop
# behind a clock gate or tree buffer would otherwise take its neighbour's new value in the same
# time step.
# Verilator updates the kit's flop table at once on the clock edge, which gives the same race, and
# with the delays a top took over half an hour to build and run. Each table is replaced by a clocked
# process with a nonblocking assignment instead.
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set file [open [lindex [glob $models/asap7sc7p5t_SEQ_RVT_TT_*.v] 0]]
set text [read $file]
close $file
if {$simulator eq "icarus"} {
  set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.01 (\2, \3);} text]
} else {
  set delayed [regsub -all -line {^(\s*)altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);} $text \
    {\1scan_sim_flop u_storage (\2, \3, \4);} text]
  append text "\nmodule scan_sim_flop (output reg q, input clk, input d);\n  always @(posedge clk) q <= d;\nendmodule\n"
}
if {$delayed == 0} {
  puts "scan simulation: FAIL, no flop output found in the sequential models"
  exit 1
}
set file [open $run_dir/sequential_models.v w]
puts -nonewline $file $text
close $file
set model_files [list $run_dir/sequential_models.v]
foreach family {AO INVBUF OA SIMPLE} {
  lappend model_files [lindex [glob $models/asap7sc7p5t_${family}_RVT_TT_*.v] 0]
}
lappend model_files {*}[lsort [glob $::env(PROJECT_ROOT)/rtl/macros/*.v]]

# CHAIN PARAMETERS AND PORTS
# Every clock takes the shift clock, scan_mode is held at 1 as in shift mode, and every other
# input but the scan ports is held at 0.
set file [open $run_dir/scan_shift_sim_chains.svh w]
puts $file "`define SCAN_SIM_DUT $top"
puts $file "localparam int CHAINS = $chain_count;"
puts $file "localparam logic \[CHAINS*32-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format 32'd%d $length}] {, }]};"
puts $file "localparam logic \[CHAINS-1:0\] INVERTS = [llength $inverts]'b[join [lreverse $inverts] {}];"
close $file
set held {}
foreach bterm [$block getBTerms] {
  set name [regsub {\[\d+\]$} [$bterm getName] {}]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk_core scan_en scan_in}} {
    continue
  }
  if {[string match clk_* $name]} {
    dict set held $name clk_core
  } elseif {$name eq "scan_mode"} {
    dict set held $name '1
  } else {
    dict set held $name '0
  }
}
set file [open $run_dir/scan_shift_sim_ports.svh w]
foreach name [lsort [dict keys $held]] {
  puts $file "    .$name ([dict get $held $name]),"
}
close $file

# SIMULATION
set bench $::env(PROJECT_ROOT)/scripts/scan_shift_sim.sv
set start [clock seconds]
if {$simulator eq "verilator"} {
  set image_dir [file rootname $netlist]_verilator
  set image $image_dir/scan_shift_sim
  file delete -force $image_dir
  set status [catch {exec verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --top-module scan_shift_sim_tb -I$run_dir -Mdir $image_dir -o scan_shift_sim \
      $bench {*}$netlists {*}$model_files >& $image_dir.log}]
  if {$status != 0 || ![file exists $image]} {
    puts [exec tail -n 40 $image_dir.log]
    puts "scan simulation: FAIL, the netlist did not compile"
    puts "SCAN SHIFT FAIL"
    exit 1
  }
  set run [list $image]
} else {
  set image [file rootname $netlist].vvp
  if {[catch {exec iverilog -g2012 -o $image -s scan_shift_sim_tb -I $run_dir \
      $bench {*}$netlists {*}$model_files 2>@1} message]} {
    if {![file exists $image] || [regexp -line {^.*(error|Error).*$} $message line]} {
      puts $message
      puts "scan simulation: FAIL, the netlist did not compile"
      puts "SCAN SHIFT FAIL"
      exit 1
    }
  }
  set run [list vvp -n $image]
}
set compiled [clock seconds]
if {[catch {exec {*}$run 2>@1} output]} {
  puts $output
  puts "scan simulation: FAIL, [file tail [lindex $run 0]] stopped"
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts $output
puts "scan simulation: compiled in [expr {$compiled - $start}] s, simulated in [expr {[clock seconds] - $compiled}] s"

# VERDICT
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![regexp -line "^scan chain $chain: PASS" $output]} {
    incr failures
  }
}
if {$failures > 0 || [regexp -line {: FAIL} $output]} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "SCAN SHIFT PASS"
