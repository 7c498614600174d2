# SRAM CLOCK PINS
# The tree builder would give SRAMs on a clock net a tree of their own, clocked well ahead of the
# registers, which costs many hold buffers at their inputs. Such clock pins leave the tree while it
# is built and join the register tree's nearest leaf afterwards. An SRAM behind a clock gate of its
# own already hangs on the register tree through that gate, and stays.
set block [ord::get_db_block]
set ::sram_clock_nets {}
set behind_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } else {
            incr loads
        }
    }
    if {$driver ne "" && [string match ICG* [$driver getName]] && $loads == 1} {
        incr behind_gates
        continue
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "SRAM clock pins: [dict size $::sram_clock_nets] off the tree until it is built, $behind_gates behind their own clock gates."
