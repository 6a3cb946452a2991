source flow/lib/corner_rc.tcl
set block $::env(BLOCK)
set corner $::env(CORNER)
set folder build/$block/final
if {[info exists ::env(FINAL_DIR)]} {
    set folder $::env(FINAL_DIR)
}
if {![file exists $folder/final.odb]} {
    error "$folder/final.odb not found"
}
read_db $folder/final.odb

# the corner's wires (corner_rc.tcl), written for flat timing and the clock report
extract_corner $corner
write_spef $folder/${block}_$corner.spef.part
file rename -force $folder/${block}_$corner.spef.part $folder/${block}_$corner.spef
