read_db $::env(FLOW_IMAGE_DB)

set name [file rootname [file tail $::env(FLOW_IMAGE_DB)]]
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M7 false} \
    $::env(REPORTS_DIR)/$name.png
