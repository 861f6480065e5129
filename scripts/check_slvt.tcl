# SETTINGS
# The limit is the specification's 35% of cells, at each level and over the whole block.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {reason} {
  puts "CHECK-SLVT FAIL: $reason"
  exit 1
}

set partition_database [setting CHECK_SLVT_PARTITION_DB ""]
set top_database [setting CHECK_SLVT_TOP_DB ""]
set limit [setting CHECK_SLVT_MAX_PCT 35]
foreach file [list $partition_database $top_database] {
  if {$file eq "" || ![file isfile $file]} {
    stop "database '$file' not found"
  }
}

# CELL COUNTS
# Each level is read into a database of its own. Fill, decap and tap cells and macros are left
# out, and every other cell must carry one of the kit's flavour suffixes.
set flavours {SL SLVT L LVT R RVT SRAM SRAM}

proc count_cells {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0 physical 0]
  set macros [dict create]
  set unknown [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr macros $name
      continue
    }
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr counts physical
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
      dict incr counts [dict get $::flavours $suffix]
    } else {
      dict incr unknown $name
    }
  }
  return [list [$block getName] $counts $macros $unknown]
}

proc share {counts} {
  set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SRAM]}]
  if {$cells == 0} {
    return [list 0 0.0]
  }
  return [list $cells [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}

lassign [count_cells $partition_database] partition_name partition_counts partition_macros partition_unknown
lassign [count_cells $top_database] top_name top_counts top_macros top_unknown

# WHOLE BLOCK
# The top holds the partition as a macro, so the block is the top's own cells and one copy of the
# partition's cells for each instance.
if {![dict exists $top_macros $partition_name]} {
  stop "the top $top_name holds no instance of $partition_name"
}
set copies [dict get $top_macros $partition_name]
set block_counts [dict create]
foreach key {SLVT LVT RVT SRAM physical} {
  dict set block_counts $key [expr {[dict get $top_counts $key] + $copies * [dict get $partition_counts $key]}]
}

# REPORT
set failures {}
puts ""
puts "SLVT SHARE (limit $limit% of cells)"
puts "partition  $partition_database"
puts "top        $top_database"
puts ""
puts [format "%-34s %8s %8s %8s %8s %6s %8s" level cells SLVT LVT RVT SRAM "SLVT %"]
foreach {label counts} [list \
    "$partition_name" $partition_counts \
    "$top_name, own cells" $top_counts \
    "block, top and $copies partitions" $block_counts] {
  lassign [share $counts] cells percent
  puts [format "%-34s %8d %8d %8d %8d %6d %7.2f%%" $label $cells [dict get $counts SLVT] \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SRAM] $percent]
  if {$cells == 0} {
    lappend failures "$label has no standard cells to count"
  } elseif {$percent > $limit} {
    lappend failures [format "%s SLVT share %.2f%% over %s%%" $label $percent $limit]
  }
}
puts ""
puts [format "left out: %d fill, decap and tap cells in the partition and %d in the top" \
  [dict get $partition_counts physical] [dict get $top_counts physical]]
dict for {name count} $partition_macros {
  puts "left out: $count $name in the partition"
}
dict for {name count} $top_macros {
  puts "left out: $count $name in the top"
}
foreach {label unknown} [list $partition_name $partition_unknown $top_name $top_unknown] {
  dict for {name count} $unknown {
    puts "no flavour suffix: $count $name in $label"
  }
  if {[dict size $unknown]} {
    lappend failures "$label has cells of [dict size $unknown] masters without a flavour suffix"
  }
}

# VERDICT
puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "CHECK-SLVT FAIL"
  exit 1
}
puts "CHECK-SLVT PASS"
