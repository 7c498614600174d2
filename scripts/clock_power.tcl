set failures 0
proc fail {message} {
    global failures
    puts "CLOCK-POWER FAIL: $message"
    incr failures
}

# INPUTS
foreach name {DATABASE POWER_TABLE REPORT} {
    if {![info exists ::env($name)]} {
        puts "CLOCK-POWER FAIL: $name is not given"
        exit 1
    }
    if {![file isfile $::env($name)]} {
        puts "CLOCK-POWER FAIL: $name $::env($name) does not exist"
        exit 1
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Sign-off's figures, in mW
set figure_reader {
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
for key in ("clock_power_mw", "power_mw"):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        sys.exit(f"no figures.{key} in {sys.argv[1]}")
    print(value)
}
if {[catch {exec python3 -c $figure_reader $::env(REPORT)} figures]} {
    puts "CLOCK-POWER FAIL: [lindex [split $figures \n] end]"
    exit 1
}
lassign $figures signoff_clock_mw signoff_total_mw

# CLOCK NETWORK
# Walked down from the clock ports through buffers, inverters and gates. Every cell that it passes
# is a tree cell, and a tree cell with a register or SRAM among its loads is a leaf driver.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set tree_masters {^(BUF|INV|CKINV|ICG)}
set tree_class [dict create]
foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on the port $clock"
        continue
    }
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp $tree_masters $master]} continue
                set name [plain_name $inst]
                dict set tree_class $name [expr {[string match ICG* $master] ? "gates" : "upper tree"}]
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    lappend next [$output getNet]
                    if {[string match ICG* $master]} continue
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![regexp $tree_masters [[[$load getInst] getMaster] getName]]} {
                            dict set tree_class $name "leaf level"
                        }
                    }
                }
            }
        }
        set nets $next
    }
}
if {![dict size $tree_class]} {
    fail "no clock network found below the clk and pclk ports"
}

# POWER TABLE
# Sign-off's power run on the workload, one instance a line, in W
set table [open $::env(POWER_TABLE)]
set lines [split [read $table] \n]
close $table
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "CLOCK-POWER FAIL: $::env(POWER_TABLE) does not begin with the header instance cell internal_w switching_w leakage_w total_w"
    exit 1
}
set power [dict create]
set unparsed {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    set numbers [lrange $fields 2 end]
    if {[llength $fields] != 6 || [lsearch -exact -not [lmap value $numbers { string is double -strict $value }] 1] >= 0} {
        lappend unparsed "$number: $line"
        continue
    }
    dict set power [lindex $fields 0] $numbers
}
if {[llength $unparsed]} {
    fail "[llength $unparsed] lines of $::env(POWER_TABLE) are not instance, cell and four powers, such as line [lindex $unparsed 0]"
}

# CLOCK POWER BY CLASS
set classes {"upper tree" "gates" "leaf level"}
foreach class $classes {
    set cells($class) 0
    set sums($class) {0.0 0.0 0.0 0.0}
}
set missing {}
dict for {name class} $tree_class {
    if {![dict exists $power $name]} {
        lappend missing $name
        continue
    }
    incr cells($class)
    set sums($class) [lmap sum $sums($class) value [dict get $power $name] { expr {$sum + $value} }]
}
if {[llength $missing]} {
    fail "[llength $missing] cells of the clock network are not in the power table, such as [lindex $missing 0]"
}

puts "\nCLOCK POWER ON THE WORKLOAD (mW)"
puts [format "%-22s %7s %10s %10s %10s %10s" class cells internal switching leakage total]
set all_cells 0
set all_sums {0.0 0.0 0.0 0.0}
foreach class $classes {
    puts [format "%-22s %7d %10.3f %10.3f %10.3f %10.3f" $class $cells($class) {*}[lmap value $sums($class) { expr {$value * 1e3} }]]
    incr all_cells $cells($class)
    set all_sums [lmap sum $all_sums value $sums($class) { expr {$sum + $value} }]
}
set clock_mw [expr {[lindex $all_sums 3] * 1e3}]
puts [format "%-22s %7d %10.3f %10.3f %10.3f %10.3f" "clock network" $all_cells {*}[lmap value $all_sums { expr {$value * 1e3} }]]
puts [format "%-22s %7s %10s %10s %10s %10.3f" "sign-off clock power" "" "" "" "" $signoff_clock_mw]
puts [format "%-22s %7s %10s %10s %10s %10.3f" "sign-off total power" "" "" "" "" $signoff_total_mw]
puts [format "The clock network takes %.1f%% of the total power." [expr {100.0 * $clock_mw / $signoff_total_mw}]]
puts "A driver's switching power includes its wire and the pin capacitance of its loads, the registers'\
      clock pins among them. The registers' own internal power at their clock pins lies inside their\
      sequential power and is not split out here."

# Sign-off's clock group is every cell whose output carries a clock, so the sums must agree
set difference [expr {100.0 * ($clock_mw - $signoff_clock_mw) / $signoff_clock_mw}]
if {abs($difference) > 2.0} {
    fail [format "the clock network sums to %.3f mW and sign-off's clock power is %.3f mW, %+.1f%% apart" \
              $clock_mw $signoff_clock_mw $difference]
}

if {$failures} {
    puts "CLOCK-POWER FAIL: $failures failures"
    exit 1
}
puts [format "CLOCK-POWER PASS: %.3f mW against sign-off's %.3f mW (%+.1f%%)" $clock_mw $signoff_clock_mw $difference]
exit 0
