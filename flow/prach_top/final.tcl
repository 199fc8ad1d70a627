# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $::out/final.v

extract_parasitics -ext_model_file $::kit(rcx)
write_spef $::out/final.spef
read_spef $::out/final.spef
