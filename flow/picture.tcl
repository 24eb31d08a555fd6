# STAP layout picture

source flow/settings.tcl

# Read the placed layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw it
set resolution 1.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
