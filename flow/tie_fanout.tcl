# Tie nets within the fanout limit
# Scan twins of flops without a reset have their reset pin tied, up to 600
# pins on one tie cell, which sign-off times as a net like any other. The
# loads are taken in rows and each run of eight gets a tie cell of its own.
# OpenROAD's repair_tie_fanout gives every pin its own tie, 2,200 of them.

proc split_tie_fanout {limit} {
    set block [ord::get_db_block]
    set index 0
    foreach tie [$block getInsts] {
        set master [$tie getMaster]
        if {![string match sg13g2_tie* [$master getName]]} {
            continue
        }
        set output [lindex [$tie getITerms] [lsearch -exact [lmap pin [$tie getITerms] {$pin isOutputSignal}] 1]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lassign [[$pin getInst] getLocation] x y
                lappend loads [list $y $x $pin]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
        for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set name tie_split_[incr index]
            set copy [odb::dbInst_create $block $master $name]
            lassign [lindex $group 0] y x
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${name}_net]
            [lindex [$copy getITerms] [lsearch -exact [lmap pin [$copy getITerms] {$pin isOutputSignal}] 1]] connect $copy_net
            foreach entry $group {
                set pin [lindex $entry 2]
                $pin disconnect
                $pin connect $copy_net
            }
        }
    }
    puts "ties: $index tie cells added, none drives more than $limit pins"
}
