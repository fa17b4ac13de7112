# Writes a damaged copy of a placed partition database for the floorplan check's own test:
# one core pin moved to the south edge and the west LDQ macro turned to R0.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {core_op_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(BROKEN_ODB)
exit 0
