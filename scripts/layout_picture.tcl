# The layout picture of a routed database without its fill and tap cells,
# which would otherwise cover the logic in grey. The database is not written.
# usage: INPUT_DB=build/flow/6_final.odb PICTURE=runs/NAME.png \
#        openroad -exit -no_init scripts/layout_picture.tcl
foreach name {INPUT_DB PICTURE} {
  if {![info exists ::env($name)]} {
    error "layout_picture: set $name"
  }
}
read_db $::env(INPUT_DB)
source [file join [file dirname [file dirname [info script]]] flow scripts common.tcl]
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "layout_picture: no fill or tap cell in $::env(INPUT_DB); is it the final database?"
}
save_layout_image $::env(PICTURE)
puts "layout_picture: $::env(PICTURE) without $removed fill and tap cells"
