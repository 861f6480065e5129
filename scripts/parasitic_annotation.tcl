# Loaded drivers without parasitics, and drivers annotated in part. A driver that loads nothing
# needs none, such as a tie cell or an unused input.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr unannotated
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr unannotated
          break
        }
      }
      $edges finish
    }
  }
  return [list $unannotated $partial]
}
