source [file dirname [info script]]/settings.tcl

set corner $::env(LEAF_CORNER)
define_corners $corner
foreach lib $::env(LEAF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LEAF_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# arrivals count from the clock ports, without the source latency of aclk,
# as in the clock report
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}

# parasitics from a given file, or extracted here with the corner's rules
if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
  read_spef -corner $corner $::env(LEAF_SPEF)
} else {
  set rules $::env(LEAF_RC)
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  set spef $::env(LEAF_WORK)/extracted_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set out [open $::env(LEAF_OUT) w]
puts $out [join [list corner $corner [$block getName] $::env(LEAF_DB)] \t]

set micron [expr {double([$block getDbUnitsPerMicron])}]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
}

# every register and macro clock pin with its net, place, late arrival and slew
set sinks [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set edge [expr {[get_name $pin] eq "CLK_N" ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || $arrival in {INF -INF}} {
      puts $out [join [list unclocked [get_name $clock] [get_full_name $pin]] \t]
      continue
    }
    set slew 0.0
    foreach side {rise fall} {
      set value [get_property $pin slew_max_$side]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    set macro [[$inst getMaster] isBlock]
    puts $out [join [list sink [get_name $clock] [get_full_name $pin] [$net getName] $macro \
      {*}[centre $inst] $arrival $slew] \t]
    dict set sinks [$inst getName]/[[$iterm getMTerm] getName] 1
  }
}

# drivers of the trees from the ports down, where a net behind a clock gate
# counts as the gate's group, as does every net below it
set tree_masters {__(clk)?(buf|inv)[a-z]*_}
set gate_masters {__s?dlclkp_}
set queue {}
foreach port $clock_ports {
  lappend queue [list [[$block findBTerm $port] getNet] $port 0 port]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net clock gated driver
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $sinks [$inst getName]/[[$iterm getMTerm] getName]] && ![[$inst getMaster] isBlock]} {
      incr registers
      continue
    }
    incr others
    if {![regexp $tree_masters $master] && ![regexp $gate_masters $master]} {
      continue
    }
    set behind [expr {$gated || [regexp $gate_masters $master]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $clock $behind $inst]
      }
    }
  }
  if {$registers == 0 || $driver eq "port"} {
    continue
  }
  set master [[$driver getMaster] getName]
  set kind [expr {$gated ? "gated" : [regexp {__(clk)?inv} $master] ? "inverter" : "buffer"}]
  puts $out [join [list leaf $clock [$net getName] [$driver getName] $master $kind {*}[centre $driver] \
    $registers $others] \t]
}

# spare registers, as places to measure from
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *__sdf* [[$inst getMaster] getName]]} {
    puts $out [join [list spare [$inst getName] {*}[centre $inst]] \t]
  }
}

puts $out done
close $out
puts "leaf_headroom: $corner written to $::env(LEAF_OUT)"
