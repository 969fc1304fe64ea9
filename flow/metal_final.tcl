# the spliced DEF of a metal-only change as the layout's final database,
# netlist and parasitics

source [file dirname [info script]]/corners.tcl

define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $::env(SRAM_LIB)
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $::env(SRAM_LIB)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[info exists ::env(METAL_ROUTED_DEF)]} {
  read_def $::env(METAL_ROUTED_DEF)
} else {
  read_def $layout_dir/metal_spliced.def
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set ::clock_tree_built 1
read_flow_sdc

# the dont_touch marks of the change's database
set block [ord::get_db_block]
set file [open $layout_dir/metal_marks.txt]
set marks [split [string trim [read $file]] "\n"]
close $file
foreach mark $marks {
  lassign $mark kind name
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal: marked $kind $name is not in the spliced layout"
  }
  $object setDoNotTouch 1
}
puts "metal: [llength $marks] dont_touch marks set again"

# the database, the DEF and the netlist are written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $fill_cells $layout_dir/final.v

source $rc_file
extract_corners final
report_corners metal
