read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros only: the supply grid would hide the placement at this scale.
file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -width 1200 -display_option {Nets/* false} -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/* false} \
    $::env(PICTURE_PNG)
