# SCAN FLOP SWAP
# Synthesis maps every register to DFFHQN, which has no scan input. Each one is replaced by the
# SDFH of the same drive and flavour under the same instance name, so that registers keep their
# RTL names. Its scan enable joins scan_en. Scan inputs stay open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous reset have no scan twin in the kit and stay as they are.
set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]
puts "scan swap: $swapped flops now SDFH, [llength $left] flops without a scan twin left"
