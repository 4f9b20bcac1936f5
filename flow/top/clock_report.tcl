# Clock arrival at the port registers against their own mean and against
# the mean of every clk register, with the slices' clock pins, at each corner

proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The registers nearest each port: forward from an input, back from an
# output, through at most two cells
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set found {}
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          lappend found "[$inst getName]/CLK"
        } elseif {![$master isBlock]} {
          foreach other [$inst getITerms] {
            set direction [expr {$input ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$direction && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $next
  }
  return {}
}

set block [ord::get_db_block]
set port_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern $::env(TOP_PORT_REGISTERS) {
    if {[string match $pattern $name]} {
      foreach pin [port_registers $bterm] {
        dict set port_pins $pin $name
      }
      break
    }
  }
}

set report [open $::env(OUT)/$::env(STAGE)_clock.rpt w]
puts $report "port registers: [dict size $port_pins]"
foreach scene [sta::scenes] {
  set name [$scene name]
  set arrivals {}
  foreach pin [dict keys $port_pins] {
    set time [rising_arrival [get_pins $pin] $name]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  set all [mean_clock_arrival clk $name]
  if {[llength $arrivals]} {
    set port_mean [mean $arrivals]
    set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $port_mean, $port_mean - [tcl::mathfunc::min {*}$arrivals])}]
    puts $report [format "%s: port registers mean %.1f ps, min %.1f, max %.1f, spread against their mean %.1f ps; all clk registers mean %.1f ps" \
      $name $port_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread $all]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rf_slice"} {
      puts $report [format "%s: [$inst getName]/clk arrival %.1f ps" $name [rising_arrival [get_pins [$inst getName]/clk] $name]]
    }
  }
}
close $report
with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
set handle [open $::env(OUT)/$::env(STAGE)_clock.rpt a]
puts $handle $latency
close $handle
report_clock_skew -digits 1 > $::env(OUT)/$::env(STAGE)_skew.rpt
puts [exec cat $::env(OUT)/$::env(STAGE)_clock.rpt]
