# SESSION
set_thread_count 4

# LIBERTY
# The three flavours that synthesis maps to, and the two macros, whose typical view serves every corner.
proc liberty_files {corner} {
  set directory $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $directory/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}
    }
  }
  lappend files $directory/fakeregfile_64x64.lib $directory/fakeram_256x64.lib
  return $files
}

source [file join [file dirname [info script]] .. clock_gate_liberty.tcl]

# The same list with the flops' libraries taken from copies in DIRECTORY whose clock gates pass
# their clock in shift mode (clock_gate_liberty.tcl), for the sessions that time shift mode.
proc shift_liberty_files {corner directory} {
  return [lmap file [liberty_files $corner] {ungated_liberty $file $directory}]
}

proc read_libraries {corner} {
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# LEF
proc read_physical_libraries {} {
  set directory $::env(PLATFORM_DIR)/lef
  read_lef $directory/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $directory/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $directory/fakeregfile_64x64.lef
  read_lef $directory/fakeram_256x64.lef
}

# PARASITIC ESTIMATES
# The platform's clock wire figure is 51 ohm/um, but the tree is routed on M5, which has 19.
proc set_parasitic_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
}
