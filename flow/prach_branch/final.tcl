puts "spares kept: [check_spares $::out/reports/spares.txt] cells"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $::out/final.v

# timed on the wires as sign-off extracts and scales them
extract_corners $::out/final_wires
file rename -force $::out/final_wires.spef $::out/final.spef
