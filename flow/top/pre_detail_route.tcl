# Before the top's detailed route: clock nets take the default routing rule
#
# The tree builder gives its nets a non-default rule that doubles the spacing on every layer (T13: 1,297
# of 3,279 clock nets, 960 of them the gated clock regions' nets). In T12's full route, 61 of the last
# 74 violations involved clock nets, all in the densest rows, where those nets reach the flops' clock
# pins; the doubled spacing takes the tracks that the pins need. Global routing has reserved room for
# the rule; the detailed route draws the clock nets at the default width and spacing.

set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr cleared
}
puts "pre_detail_route: non-default rule taken off $cleared clock nets"
