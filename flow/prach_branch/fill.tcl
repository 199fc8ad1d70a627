# plain fill only: the kit's decap cells break M1.b
filler_placement $::level(filler_cells)
global_connect
check_placement -verbose
