# Vias that join the routed top's grid to each slice's and SRAM's supply pins

set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $kit/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
source [file join [file dirname [info script]] supply_joins.tcl]

set block [ord::get_db_block]
set joins [supply_joins $block]

# Vias, cuts and pin shapes reached, for each instance and rail
set table {}
foreach join $joins {
  lassign $join inst net cut x y cuts index
  set key [list $inst $net]
  dict incr vias $key
  dict incr cut_count $key $cuts
  dict set reached $key $index 1
  dict set cut_layers $key $cut 1
}
set handle [open $::env(OUT)/joins.txt w]
puts $handle [format "%-48s %-18s %-4s %6s %6s %8s %s" instance master net vias cuts shapes layers]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set master [[[$block findInst $inst] getMaster] getName]
  foreach net {VDD VSS} {
    set key [list $inst $net]
    set shapes [llength [[[$block findInst $inst] findITerm $net] getGeometries]]
    if {[dict exists $vias $key]} {
      set line [format "%-48s %-18s %-4s %6d %6d %4d/%-3d %s" $inst $master $net [dict get $vias $key] \
        [dict get $cut_count $key] [dict size [dict get $reached $key]] $shapes [lsort [dict keys [dict get $cut_layers $key]]]]
    } else {
      set line [format "%-48s %-18s %-4s %6d %6d %4d/%-3d -" $inst $master $net 0 0 0 $shapes]
    }
    puts $handle $line
    puts "joins: $line"
  }
}
close $handle
puts "joins: done"
