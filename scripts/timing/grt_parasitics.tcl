# Global-route parasitics of one database under several RC tables, each written as a SPEF
# Environment: GRT_ODB, GRT_LIBERTY (one file, for units), GRT_JOBS (lines of "spef table table ...")

read_liberty $::env(GRT_LIBERTY)
read_db $::env(GRT_ODB)

foreach job [split [string trim $::env(GRT_JOBS)] \n] {
    set spef [lindex $job 0]
    foreach table [lrange $job 1 end] { source $table }
    estimate_parasitics -global_routing -spef_file $spef
    if {![file exists $spef] || ![file size $spef]} {
        puts "grt_parasitics: no SPEF written for $spef"
        exit 1
    }
    puts "grt_parasitics: wrote $spef"
}
exit 0
