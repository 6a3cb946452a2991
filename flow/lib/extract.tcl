source flow/lib/corner_rc.tcl
read_db $::env(INPUT)

# the corners one after another, each into a part file renamed once written
file mkdir $::env(SPEF_DIR)
foreach corner $::env(CORNERS) {
    extract_corner $corner
    write_spef $::env(SPEF_DIR)/$corner.spef.part
    file rename -force $::env(SPEF_DIR)/$corner.spef.part $::env(SPEF_DIR)/$corner.spef
}
