Release 1.0: the whole sign-off from a clean checkout
=====================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` ran in a fresh clone of commit 8dae93e with ``build/``
linked to an empty folder and an empty ``HOME``. It took 81.5 minutes: synthesis, the flow to GDS, sign-off's
slack check on a copy of the final layout for the ECO, the ECO, the whole sign-off run with the release bars, and
the project's own scripts. The final and ECO DEFs came out byte for byte the same as those built in the project's
own checkout, and the ECO made the same changes (322 delay buffers and 234 port buffers of another threshold
voltage on 239 registers).

.. image:: 010_final.png
   :width: 480

Verdict::

    SIGNOFF PASS aspp_head: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock is not applicable there because the clone has no specification lock beside it. In the project's own
checkout ``signoff lock`` passes.

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 38 points of power.sources; VSS at the 40 points
    PASS  drc          3 of 3 items passed
            note: the deck ran on 200 of the die's 999 windows; --seed draws others
            note: 148571 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1848 of 61783 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: survivor 2 (all): rtl/aspp_dot_array.sv:56: u_dot_array.sum_valid stuck at 1
            note: survivor 22 (all): rtl/aspp_clock_gate.sv:9: u_dot_array.u_clock_gate.enable stuck at 1
    PASS  power        4 of 4 items passed
            note: the power of fakeram_256x128, fakeram7_64x256, fakeram7_256x256 is only what Liberty and
                  power.macro_mw state, if anything, so power and IR drop are estimates

=====================================  ==================  ==================
Figure                                 Run 4 (whole run)   Release run
=====================================  ==================  ==================
setup slack, func, SS                  -4.6 ps             +0.4 ps
hold slack, func, FF                   +5.7 ps             +4.8 ps
setup slack, shift, SS                 ..                  +4.46 ns
clock latency, clk, SS                 ..                  351 ps
clock skew, clk                        ..                  31.8 ps
placed standard cells                  97,479              98,520
synthesized cells                      85,765              85,584
power at the workload                  135.0 mW            134.7 mW
IR drop, worst rail                    2.22%               2.18% (VSS)
mutants caught (all, control)          ..                  28 of 30, 18 of 20
coverage (lines, branches)             ..                  99.8%, 99.7%
=====================================  ==================  ==================

The two surviving mutants change nothing that the specification makes visible. Mutant 2 keeps the array's clock
gate open and ``acc_valid`` high in idle cycles, and every accumulation starts by overwriting the accumulator, so
only power changes. Mutant 22 holds the same gate's enable at 1, with the same effect. Neither was given a test.

The project's own scripts on the same build:

=======================  =================================================================================
Script                   Result
=======================  =================================================================================
four-state reset         passes
floorplan and scan       passes at the floorplan, failed on the placed layout: "scan chain 0 does not
                         reach scan_out[0]"; a fault of the check's search depth, fixed in commit
                         c752899, then passes on the same placed layout
Vt mix                   passes: SLVT 18.6% of 98,520 cells
grid track share         5.5% of the M2 to M7 track length
clock report             passes at SS and FF: SRAMs 34.3 to 46.2 ps ahead at SS
scan shift               passes: 17 chains, every flop on a chain
equivalence              passes: the ECO's netlist is equivalent to the RTL with scan held off
views                    built and read back (LEF, GDS, SDC of both modes); the port-arc comparison fails on
                         8 arcs, all pessimistic, listed in ``signoff/pending``
IR maps                  drawn (``ir_vdd.png``, ``ir_vss.png``)
=======================  =================================================================================

DRC on further draws
--------------------

Sign-off's deck draws 200 of the die's 999 windows on each run. On the release layout (the same DEF and GDS, in
the project's checkout) the drc group ran again with four further seeds, each with its own ``--out``:

=========  ===========  ========================================================
Seed       Windows      Result
=========  ===========  ========================================================
release    200          PASS, no violation outside the 13 rules that stock blocks break
11         200          PASS
12         200          PASS
13         200          PASS
14         200          PASS
=========  ===========  ========================================================

How far the five draws overlap was not worked out, so they cover between 200 and 999 windows of the die. The
release run read 148,571 markers in the 13 rules that stock blocks break too, which sign-off does not judge.

Not checked here: flat timing across a hierarchy (the block is one level), the windows that no draw took, and IR
drop at the slow corner's supply.
