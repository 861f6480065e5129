# Every RVT cell of the partition is swapped for its SLVT twin, which puts the partition's SLVT share
# far over the specification's limit. The SLVT check must fail on the database written here.
read_db $::env(CHECK_SLVT_CASE_INPUT)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "RVT cells swapped for SLVT: $swapped"

write_db $::env(CHECK_SLVT_CASE_OUTPUT)
