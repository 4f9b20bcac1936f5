# Scan swap: every DFFHQN flop becomes the SDFH flop of the same drive and Vt.
# SE joins the scan enable, and SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set target [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $target $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    puts "scan swap: $master [$inst getName] has no scan twin"
    incr left
  }
}
puts "scan swap: $swapped flops swapped, $left left without scan"
if {$left} {
  error "scan swap: flops without a scan twin"
}
