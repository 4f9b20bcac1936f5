# Scan swap: every plain flop becomes its mux-D twin (SDFH), except the reset
# synchronizers, which test_mode bypasses and the chains must not hold

set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizer flops, found from the reset pins through buffers and inverters
set synchronizer {}
set nets {}
foreach port {rst_n reg_rst_n} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] && [[$iterm getMTerm] getName] eq "D"} {
      if {[lsearch -exact $synchronizer $inst] < 0} {
        lappend synchronizer $inst
        lappend nets [[$inst findITerm QN] getNet]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
puts "scan swap: [llength $synchronizer] reset synchronizer flops stay plain"

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
  if {[lsearch -exact $synchronizer $inst] >= 0} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set pins {}
  foreach term {CLK D QN} {
    dict set pins $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {term net} $pins {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped to SDFH"

global_connect
