# Layout picture

read_db $::env(PICTURE_DB)

# Draw cells, macros and signal wires without the grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
