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

# MACRO VIA PADS
# The macros' M4 bars are 96 nm tall, so each via onto them gets an M4 pad of that height, an even
# multiple of the 24 nm minimum, which the deck forbids (M4.W.3). The macros' own layouts are empty,
# so the pad is the only M4 there. A 120 nm bar over each such via makes the shape five widths tall.
# The bar stands 24 nm beyond the pad at both ends as well: with the two sharing their ends, the
# deck read a bend at each of the pad's lower corners (M4.AUX.3, 42 markers in partition routing 7).
set block [ord::get_db_block]
set padded 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set pads {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getName] eq "M4" && [$shape yMax] - [$shape yMin] == 96} {
          lassign [$box getViaXY] x y
          lappend pads [list $layer [expr {$x + [$shape xMin] - 24}] [expr {$y + [$shape yMin] - 12}] \
            [expr {$x + [$shape xMax] + 24}] [expr {$y + [$shape yMax] + 12}]]
        }
      }
    }
    foreach pad $pads {
      odb::dbSBox_create $swire {*}$pad STRIPE
      incr padded
    }
  }
}
puts "M4 via pads widened to 120 nm: $padded"

write_db $::env(PARTITION_DIR)/pdn.odb
