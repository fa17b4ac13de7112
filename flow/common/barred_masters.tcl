# barred_masters INSTS PATTERNS ALLOWED: the instances among INSTS (odb) whose master matches one of
# the glob PATTERNS (the flow's DONT_USE_CELLS) and is not named in ALLOWED, as "name master" pairs.
# The timing ECO calls it on its new and resized cells; scripts/eco_barred_selftest.sh tests it.
proc barred_masters {insts patterns allowed} {
    set found {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master in $allowed} continue
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                lappend found [list [$inst getName] $master]
                break
            }
        }
    }
    return $found
}
