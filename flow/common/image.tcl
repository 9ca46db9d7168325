# Picture of a routed level, without the supply nets and fill
read_db $::env(LEVEL_DIR)/final.odb
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(LEVEL_DIR)/final.png
