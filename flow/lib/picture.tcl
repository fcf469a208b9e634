# LAYOUT PICTURE
# Cells only: the supply grid and the routing layers are left out, so placement shows.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
