source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC)
source $rc_file
set_propagated_clock [all_clocks]

# insertion delay counts from the clock port, without the source latency of aclk
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# macro clock pins that a tree must reach
set macro_pins {}
set tied_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^clk[0-9]*$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      # a pin held by a tie cell is a port that no clock serves, not a sink
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        puts "clock_report: macro pin tied off [$inst getName]/[[$iterm getMTerm] getName]"
        lappend tied_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# late arrivals at every sink, with the constraints' derates
set reached {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set macros 0
  set earliest {}
  set latest {}
  set early {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set edge [expr {[get_name $pin] eq "CLK_N" ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {[get_full_name $pin] in $tied_pins} {
      continue
    }
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts "clock_report: unclocked $name [get_full_name $pin]"
      continue
    }
    set early_arrival [get_property $pin arrival_min_$edge]
    if {$early eq {} || $early_arrival < $early} {
      set early $early_arrival
    }
    set full_name [get_full_name $pin]
    if {$full_name in $macro_pins} {
      incr macros
      lappend reached $full_name
    }
    incr count
    if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $full_name]
    }
    if {$latest eq {} || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $full_name]
    }
  }
  if {$count == 0} {
    puts "clock_report: clock $name sinks 0"
    continue
  }
  puts [format "clock_report: clock %s sinks %d macro_pins %d min %.4f max %.4f early %.4f first %s last %s" \
    $name $count $macros [lindex $earliest 0] [lindex $latest 0] $early [lindex $earliest 1] [lindex $latest 1]]
}

foreach pin $macro_pins {
  if {$pin ni $reached} {
    puts "clock_report: macro pin off every tree $pin"
  }
}
puts "clock_report: macro pins [llength $macro_pins]"

# worst slew on every pin of both trees, from the ports to the register pins
set queue [lmap port $clock_ports {[[ord::get_db_block] findBTerm $port] getNet}]
set worst_slew 0.0
set worst_pin none
set counted 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    incr counted
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] ||
        ![regexp {__(clk)?(buf|inv)[a-z]*_|__s?dlclkp_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts [format "clock_report: slew %.4f pins %d at %s" $worst_slew $counted $worst_pin]
puts "clock_report: done"
