source $::env(PROJECT_ROOT)/flow/partition/libraries.tcl

read_db $::env(PARTITION_DIR)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 under every row, M5 straps across them and M6 straps on top. The M6 straps
# are the partition's supply pins, where the top's M7 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are 0.216 um wide. At 0.12 um the register files dropped 0.906% against the
# partition's 0.6% share, and 0.216 um on the same pitch read 0.56% on the routed
# database of partition routing 4.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their full width. The core grid's M5 straps cross them
# every 2.7 um, which puts three pairs over each register file, and vias join the two.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# MACRO SUPPLY PINS
# The macros' supply pins are M4 bars 96 nm tall, an even multiple of the 24 nm minimum, which the
# deck forbids (M4.W.3), and the deck reads them from the macros' abstracts as layout. Each pin is
# covered along its whole length by a bar 120 nm tall, so that pin, bar and the grid's via pads
# merge into one rectangle five widths tall. Bars over the via pads alone crossed the pins and left
# a bend at each corner (M4.AUX.3, 42 markers in partition routing 8).
# The SRAMs' supply pins end 48 nm from their pin edge, on the same M4 track as a signal pin, and
# the router's wire to that pin ends 36 nm from the bar, against the deck's 40 nm (M4.S.2, 200
# markers at the top in closure run 1). Bars stopped 96 nm from the edge left a 48 nm stub of the
# pin outside the bar, which bent (M4.AUX.3 in closure run 2's partition), so the bars cover the
# whole pin again.
source [file join [file dirname [info script]] macro_box.tcl]
set block [ord::get_db_block]
set covered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4" || [$shape yMax] - [$shape yMin] != 96} {
          continue
        }
        lassign [macro_box $inst $shape] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 - 12}] $x2 [expr {$y2 + 12}] STRIPE
        incr covered
      }
    }
  }
}
puts "macro supply pins covered by 120 nm bars: $covered"

write_db $::env(PARTITION_DIR)/pdn.odb
