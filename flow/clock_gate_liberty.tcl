# CLOCK GATES IN SHIFT MODE
# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, as scan_en
# is in shift mode, so the registers behind a clock gate go untimed there, while sign-off times
# them. The flops' libraries are read from copies in which the gate's falling clock arc has no
# condition. The flow's shift-mode repairs had never seen those registers: sign-off read a hold miss
# of 12.4 ps at SS from scan_in[2] into u_reg_port/hold_wdata[28] behind the register port's gate,
# where the flow found no path (release 1.0).

# Returns FILE, or for a flops' library a copy of it in DIRECTORY without the condition.
proc ungated_liberty {file directory} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set arcs [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {!$arcs} {
    error "no conditional clock gate arc in $file"
  }
  file mkdir $directory
  set copy $directory/[file tail $file]
  # Sessions side by side may write the same copy, so each writes its own and renames it.
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
