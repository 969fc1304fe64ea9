source [file dirname [info script]]/eco1_common.tcl

read_eco_session $layout_dir/eco1_patch.odb
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $layout_dir/eco1_patch_$corner.spef
}
set block [ord::get_db_block]
report_corners routed

# every cell but the patch's stays where it is
set file [open $layout_dir/eco1_cells.txt]
set patch_cells [split [string trim [read $file]] \n]
close $file
remove_fillers
set routed_places [place_table]
set frozen_places $routed_places
foreach name $patch_cells {
  dict unset frozen_places $name
}
set routed_nets [net_table]

# repair on extracted wires
set eco_setup_margin 0.3
repair_patch $frozen_places $eco_setup_margin $eco_hold_margin
legalize_patch $frozen_places
set repaired [lmap inst [$block getInsts] {
  expr {[dict exists $frozen_places [$inst getName]] || [lsearch -exact $patch_cells [$inst getName]] >= 0 ? [continue] : [$inst getName]}
}]
puts "eco: repair added [llength $repaired] cells"

route_patch $routed_nets $routed_places eco1_repair

set file [open $layout_dir/eco1_cells.txt w]
puts $file [join [lsort [concat $patch_cells $repaired]] \n]
close $file
save_stage eco1_repair
report_stage eco1_repair
