source [file dirname [info script]]/common.tcl

read_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# every flip-flop becomes its scan twin under the same name
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
    continue
  }
  set scan_master [$db findMaster ${prefix}s${base}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net

  # the scan input holds the flop's own output until the chains are stitched
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_q]
  }
  [$inst findITerm SCD] connect [$q getNet]
  dict incr swapped $master_name
}
global_connect

foreach master_name [lsort [dict keys $swapped]] {
  puts [format "scan: %6d %s" [dict get $swapped $master_name] $master_name]
}
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flip-flops replaced"

foreach inst [$block getInsts] {
  if {[regexp {__dl[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    puts "scan: latch [$inst getName] ([[$inst getMaster] getName]) stays off the chains"
  }
}

save_stage scan_replace
