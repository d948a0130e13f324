source flow/common.tcl

# LAYOUT
# The picture is drawn by OpenROAD from the final DEF, since the router's
# database cannot be read here and the router draws none.
read_kit
foreach lef $block_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# IMAGE
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
