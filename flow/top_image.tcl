# ============================================================================
# top_image.tcl : layout picture of the placed top
# ============================================================================

read_db $::env(INPUT)

# The M8 and M9 mesh covers everything, so the picture leaves supplies out
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(OUT)
