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
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after [llength $order] flops"
      break
    }
    array unset visited
    set ends [scan_ends $net $parity $out_port visited]
    if {[llength $ends] != 1} {
      set problem "[llength $ends] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $ends 0] kind object parity
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $chained [$object getName]]} {
      set problem "[$object getName] is reached twice"
      break
    }
    dict set chained [$object getName] $chain
    lappend order $object
    set parity [expr {1 - $parity}]
    set net [[$object findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "scan trace chain $chain: FAIL, $problem"
    incr failures
  }
  lappend chains $order
  lappend lengths [llength $order]
  lappend inverts $parity
}

# Every scan flop must sit on a chain, and no plain flop may be left.
set outside {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || ([string match SDF* $master] && ![dict exists $chained [$inst getName]])} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside] > 0} {
  puts "scan trace: FAIL, [llength $outside] flops on no chain, first [lindex $outside 0]"
  incr failures
}
if {$failures > 0} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "scan trace: $chain_count chains of [join $lengths {, }] flops, [dict size $chained] scan flops in all"

# BROKEN COPY
# SCAN_SIM_CUT=CHAIN:POSITION opens the scan input of one flop in the netlist that is simulated,
# while the expected sequence still follows the intact chain, so the run must fail.
set netlist $run_dir/$top.v
if {[info exists ::env(SCAN_SIM_CUT)] && $::env(SCAN_SIM_CUT) ne ""} {
  if {![regexp {^(\d+):(\d+)$} $::env(SCAN_SIM_CUT) -> cut_chain cut_position]
      || $cut_chain >= $chain_count || $cut_position >= [lindex $lengths $cut_chain]} {
    puts "SCAN_SIM_CUT=$::env(SCAN_SIM_CUT) names no flop"
    exit 1
  }
  set cut_flop [lindex $chains $cut_chain $cut_position]
  [$cut_flop findITerm SI] disconnect
  set netlist $run_dir/${top}_cut.v
  puts "scan input of [$cut_flop getName] cut (chain $cut_chain, position $cut_position)"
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
set file [open $netlist w]
puts -nonewline $file $text
close $file

# CELL MODELS
# Flop outputs get one time step (10 ps) of delay. The models have none, and a flop behind a clock
# gate or tree buffer would otherwise take its neighbour's new value in the same time step.
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set file [open [lindex [glob $models/asap7sc7p5t_SEQ_RVT_TT_*.v] 0]]
set text [read $file]
close $file
set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.01 (\2, \3);} text]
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
# Every input other than the clock and the scan ports is held at 0.
set file [open $run_dir/scan_shift_sim_chains.svh w]
puts $file "localparam int CHAINS = $chain_count;"
puts $file "localparam logic \[CHAINS*32-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format 32'd%d $length}] {, }]};"
puts $file "localparam logic \[CHAINS-1:0\] INVERTS = [llength $inverts]'b[join [lreverse $inverts] {}];"
close $file
set held {}
foreach bterm [$block getBTerms] {
  set name [regsub {\[\d+\]$} [$bterm getName] {}]
  if {[$bterm getIoType] eq "INPUT" && $name ni {clk_core scan_en scan_in}} {
    dict set held $name 1
  }
}
set file [open $run_dir/scan_shift_sim_ports.svh w]
foreach name [lsort [dict keys $held]] {
  puts $file "    .$name ('0),"
}
close $file

# SIMULATION
set image [file rootname $netlist].vvp
set start [clock seconds]
if {[catch {exec iverilog -g2012 -o $image -s scan_shift_sim_tb -I $run_dir \
    $::env(PROJECT_ROOT)/scripts/scan_shift_sim.sv $netlist {*}$model_files 2>@1} message]} {
  if {![file exists $image] || [regexp -line {^.*(error|Error).*$} $message line]} {
    puts $message
    puts "scan simulation: FAIL, the netlist did not compile"
    puts "SCAN SHIFT FAIL"
    exit 1
  }
}
set compiled [clock seconds]
if {[catch {exec vvp -n $image 2>@1} output]} {
  puts $output
  puts "scan simulation: FAIL, vvp stopped"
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
