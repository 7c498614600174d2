set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# REGION BALANCE
# The tree builder balances each region's subtree on its own, so regions end at different times. Each
# region-level cell takes the size and threshold flavour, and if need be the delay buffers in front,
# that bring its registers' mean arrival nearest the target at the slow and the fast corner together.
# Flavours scale unlike sizes between the corners, so the two knobs set the cross-corner shift as
# well as the delay. No class is set late at one corner to make up for a lead at the other.
set tolerance 2.0
# The slow target sits this far below the latest region at its fastest, which trades a few ps of skew
# for the mean insertion delay, and never above the mean's aim. Sign-off's mean, taken midway between
# the early and late arrivals, came to 259.4 ps where this session aimed at 268 ps (run C3). A later
# tree leaves the SRAMs room for their 40 ps lead.
set late_allowance 10.0
set mean_aim 280.0
# The stream's capture registers lead the mean. Release 1.2 held +11.7 ps of stream hold at FF with a
# lead of 14.0 ps there, so 10 ps at FF leaves about 5 ps over the 5 ps target. Built from stages like
# the mean path's, which keep about 0.7 of their slow delay at FF, the lead is 14 ps at SS.
set capture_lead_slow 14.0
set capture_lead_fast 10.0

# The weakest gate is left out: an RVT ICGx2 that drove a region of seven registers straight gave them
# 77 ps of clock slew at TT against the 60 ps limit (run C12)
set flavours {SL L R}
set ::buffer_variants {}
set ::gate_variants {}
set delay_variants {}
foreach flavour $flavours {
    foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
        lappend ::buffer_variants ${size}_ASAP7_75t_$flavour
    }
    foreach size {ICGx3 ICGx4 ICGx5} {
        lappend ::gate_variants ${size}_ASAP7_75t_$flavour
    }
    foreach size {BUFx2 BUFx3 BUFx4} {
        lappend delay_variants ${size}_ASAP7_75t_$flavour
    }
}

# REGION CELLS
set ::region_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(region|array)_(\d+|capture)$} $name]} {
        lappend ::region_cells $inst
        continue
    }
    foreach original [dict values $::region_gates] {
        if {$name eq $original || [string match ${original}_clone_* $name]} {
            lappend ::region_cells $inst
        }
    }
}
foreach inst $::region_cells {
    $inst setDoNotTouch 0
}
set ::samples [dict create]
set ::weights [dict create]
foreach inst $::region_cells {
    set pins [sink_pins $inst]
    dict set ::weights [$inst getName] [llength $pins]
    dict set ::samples [$inst getName] [lmap {pin skip1 skip2 skip3} $pins { set pin }]
}

proc variants_of {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $::gate_variants : $::buffer_variants}
}

proc report_means {label} {
    set slow_means {}
    set fast_means {}
    foreach inst $::region_cells {
        lassign [mean_arrivals [dict get $::samples [$inst getName]]] slow fast
        lappend slow_means $slow
        lappend fast_means $fast
    }
    puts [format "Region balance: %s, means %.1f to %.1f ps at the slow corner, %.1f to %.1f ps at the fast" $label \
              [tcl::mathfunc::min {*}$slow_means] [tcl::mathfunc::max {*}$slow_means] \
              [tcl::mathfunc::min {*}$fast_means] [tcl::mathfunc::max {*}$fast_means]]
}
report_means "before"

# SLOW TARGET
# Every region cell is first made as fast as it goes
set fastest_means {}
foreach inst $::region_cells {
    set_best_pair $inst [variants_of $inst] 0.0 0.0 [dict get $::samples [$inst getName]] 1.0 0.0
    lassign [mean_arrivals [dict get $::samples [$inst getName]]] slow fast
    puts [format "Region balance: %s at its fastest %.1f ps slow, %.1f ps fast" [$inst getName] $slow $fast]
    if {[$inst getName] ne "clock_region_capture"} {
        lappend fastest_means $slow
    }
}
set slow_target [expr {min([tcl::mathfunc::max {*}$fastest_means] - $late_allowance, $mean_aim)}]

# FAST TARGET
# The fast target is the register-weighted mean of the fast arrivals once every region is at the
# slow target
set total 0.0
set count 0
foreach inst $::region_cells {
    set name [$inst getName]
    if {$name eq "clock_region_capture"} continue
    set_best_pair $inst [variants_of $inst] $slow_target 0.0 [dict get $::samples $name] 1.0 0.0
    set total [expr {$total + [dict get $::weights $name] * [lindex [mean_arrivals [dict get $::samples $name]] 1]}]
    incr count [dict get $::weights $name]
}
set fast_target [expr {$total / $count}]
puts [format "Region balance: targets %.1f ps at the slow corner, %.1f ps at the fast" $slow_target $fast_target]

# BOTH CORNERS
# Cells on one net load each other's driver, so a second pass takes up what the first moved
set delays 0
set first_delay [llength [lmap inst [$block getInsts] { expr {[string match clock_balance_* [$inst getName]] ? 1 : [continue]} }]]
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach inst $::region_cells {
        set name [$inst getName]
        set pins [dict get $::samples $name]
        set variants [variants_of $inst]
        if {$name eq "clock_region_capture"} {
            set slow_aim [expr {$slow_target - $capture_lead_slow}]
            set fast_aim [expr {$fast_target - $capture_lead_fast}]
        } else {
            set slow_aim $slow_target
            set fast_aim $fast_target
        }
        lassign [set_best_pair $inst $variants $slow_aim $fast_aim $pins] slow_error fast_error
        set chain 0
        while {$balance_delays && $slow_error < -$tolerance && $fast_error < -$tolerance && $chain < 3} {
            incr chain
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            lassign [$inst getLocation] x y
            set pin [$inst findITerm $input]
            set feed [$pin getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_variants 0]] clock_balance_[expr {$first_delay + $delays}]]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set delay_net [odb::dbNet_create $block clock_balance_[expr {$first_delay + $delays}]_net]
            $delay_net setSigType CLOCK
            set kept [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            $pin disconnect
            $pin connect $delay_net
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $delay_net
            $feed setDoNotTouch $kept
            incr delays
            set_best_pair $delay $delay_variants $slow_aim $fast_aim $pins
            lassign [set_best_pair $inst $variants $slow_aim $fast_aim $pins] slow_error fast_error
        }
        if {$pass == 2} {
            puts [format "Region balance: %s %s %+.1f ps slow, %+.1f ps fast from the target, %d registers" $name \
                      [[$inst getMaster] getName] $slow_error $fast_error [dict get $::weights $name]]
        }
    }
}
puts "Region balance: $delays delay buffers"
report_means "after"
foreach inst [$block getInsts] {
    if {[regexp {^clock_(region|array|balance)_} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
