# Picture of the routed block: macros, cells and the clock wires
# Signal wires would cover the cells at this scale, so they are left out.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
