# Overrun interrupt ECO picture

source flow/settings.tcl

# Read the routed scratch layout, in which only the changed nets have wiring
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the area around the changed nets
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
