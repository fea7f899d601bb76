# ============================================================================
# final_image.tcl : picture of the routed slice
# ============================================================================

source flow/open.tcl

save_image -resolution 0.03 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(OUT)
