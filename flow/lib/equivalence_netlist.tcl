source flow/lib/kit.tcl
set ::level(blocks) {}
source flow/$::env(LEVEL)/setup.tcl

# the stage's netlist without the scan outputs, which the stitch rewired
read_kit_liberty
read_db $::env(OUT)/$::env(STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST)
