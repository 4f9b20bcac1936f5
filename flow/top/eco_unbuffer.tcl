# Hold buffers that setup can't afford, for the ECO stage (flow/top/eco.tcl)
#
# Hold repair at global route pads paths against the clock arrivals that the
# tree has on global-route wires. Once the tree is routed some of those
# arrivals move, and a path can keep buffers for a hold margin that it no
# longer needs while it misses setup by them. On the routed, extracted
# layout, every end that misses the setup target has its latest path walked;
# a hold buffer on it (a buffer that hold repair named hold*) is taken out
# when the least hold slack through its output, over every corner loaded,
# stays above the hold margin after losing the buffer's slow-corner delay on
# that path, which is its largest. The loop takes the worst end first and
# stops when no end below the target has such a buffer, or at the limit.
#
# Each removal joins the buffer's two nets. Their wires are destroyed, so
# that the router lays the joined net again; the timing of the joined net
# until then reads the wires of the input side alone, which the margins
# cover, and the reports after routing and extraction give the result.

proc eco_hold_buffers_on_path {path_end} {
  set found {}
  set previous_arrival {}
  set previous_pin {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> inst_name] && $previous_pin eq "$inst_name/A"} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [list $inst_name [expr {$arrival - $previous_arrival}] [get_property $pin slack_min]]
      }
    }
    set previous_pin $name
    set previous_arrival $arrival
  }
  return $found
}

proc eco_remove_hold_buffer {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  # The driver of the buffer's input net drives the joined net afterwards.
  set in_net [[$inst findITerm A] getNet]
  set driver {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      set driver $iterm
    }
  }
  set out_net [[$inst findITerm Y] getNet]
  foreach net [list $in_net $out_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  remove_buffers $inst_name
  if {$driver ne {}} {
    set joined [$driver getNet]
    if {$joined ne "NULL" && [$joined getWire] ne "NULL"} {
      odb::dbWire_destroy [$joined getWire]
    }
  }
}

# target and hold_margin in the SDC's time unit; limit is the most buffers
# taken out. Returns the names of the buffers taken out.
proc eco_unbuffer {target hold_margin limit} {
  set removed {}
  set done_ends {}
  while {[llength $removed] < $limit} {
    set progress 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                        -slack_max $target -sort_by_slack] {
      set end_name [get_full_name [get_property $path_end endpoint]]
      if {[lsearch -exact $done_ends $end_name] >= 0} {
        continue
      }
      # The buffer with the most hold slack to spare goes first.
      set best {}
      set best_spare $hold_margin
      foreach entry [eco_hold_buffers_on_path $path_end] {
        lassign $entry inst_name delay hold_slack
        set spare [expr {$hold_slack - $delay}]
        if {$spare > $best_spare} {
          set best $inst_name
          set best_spare $spare
        }
      }
      if {$best eq {}} {
        lappend done_ends $end_name
        continue
      }
      eco_remove_hold_buffer $best
      lappend removed $best
      puts "eco: hold buffer $best taken out for $end_name ([format %.1f [get_property $path_end slack]], [format %.1f $best_spare] of hold to spare)"
      set progress 1
      break
    }
    if {!$progress} {
      break
    }
  }
  return $removed
}
