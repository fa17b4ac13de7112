# Self-test of barred_masters (flow/common/barred_masters.tcl) on a copy of a placed database:
# a buffer of an allowed master must pass, the same buffer swapped to a barred master must be named,
# and a barred master listed as allowed (a hold delay cell) must pass. Prints PASS or FAIL lines.
source $::env(REPO_DIR)/flow/common/barred_masters.tcl
read_db $::env(SELFTEST_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set patterns $::env(DONT_USE_CELLS)
set bad_master [$db findMaster HB1xp67_ASAP7_75t_SL]
if {$bad_master eq "NULL"} { puts "FAIL  the database has no HB1xp67_ASAP7_75t_SL master"; exit 1 }
set buffer NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} { set buffer $inst; break }
}
if {$buffer eq "NULL"} { puts "FAIL  no BUFx2_ASAP7_75t_L instance to test on"; exit 1 }
set failures 0
proc expect {label got want} {
    upvar failures failures
    if {$got == $want} { puts "PASS  $label: $got named" } else { puts "FAIL  $label: $got named, $want expected"; incr failures }
}
expect "allowed buffer" [llength [barred_masters [list $buffer] $patterns {}]] 0
$buffer swapMaster $bad_master
set found [barred_masters [list $buffer] $patterns {}]
expect "buffer swapped to HB1xp67_ASAP7_75t_SL" [llength $found] 1
puts "      named: $found"
expect "the same master listed as allowed" [llength [barred_masters [list $buffer] $patterns {HB1xp67_ASAP7_75t_SL}]] 0
if {$failures} { puts "ECO BARRED SELFTEST FAIL"; exit 1 }
puts "ECO BARRED SELFTEST PASS"
