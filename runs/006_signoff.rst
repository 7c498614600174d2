Run 4: the signed-off layout
============================

Run 4 is the first run of the frozen RTL: the reset synchronizers' test-mode bypass built from kept kit cells,
the port buffers kept, and every arithmetic stage pipelined. The flow took about two minutes from synthesis to GDS
on 8 threads, and is rebuilt bit for bit from the committed files. The whole ``signoff run`` took about 50 minutes
on 6 cores (``--record``, ``-D results=build/snapshots/run4``).

.. image:: 006_final.png

Verdict: ``SIGNOFF FAIL aspp_head (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. With the one miss listed in ``signoff/pending`` the same run reads as open.

Lines from the report::

    FAIL  slack        35 of 36 items passed
            fail output_setup/func/SS: -0.004629 ns (at least 0), u_core_reset_sync/stage_second$_DFF_P_/QN
                  to s_axis_tready; 1 of 168 endpoints miss
    PASS  crossings    8 of 8 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1853 of 61777 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 200 of the die's 999 windows; --seed draws others
            note: 149420 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed

Figures: ``synth_cells=85765 die_area_um2=96354 core_area_um2=94999 cell_area_um2=14930 wire_length_um=1.104e+06
power_mw=134.95 setup_slack_ns=-0.004629 hold_slack_ns=0.00571``, kept in ``runs/signoff.csv``.

Static IR drop at the bench workload's power, fed at the 38 VDD and 40 VSS bump points: 2.22% on VDD and 2.20% on
VSS (15.5 and 15.4 mV), against the specification's 2.4%. The SRAMs' power is what their Liberty and the
specification's figures give, so the drop is an estimate.

The project's own scripts on the same layout:

=======================  =================================================================================
Script                   Result
=======================  =================================================================================
floorplan and scan       passes: core 364.608 x 260.55 um, aspect 1.399, 62.7% at the floorplan, 17 chains
                         holding all 19,017 scan flops
Vt mix                   passes: SLVT 18.1% of 97,479 cells (LVT 19.4%, RVT 62.4%)
grid track share         5.5% of the M2 to M7 track length (M2 7.0, M5 6.3, M6 13.2, M7 11.6%)
clock report             fails at SS: insertion 369 to 392 ps, port registers within 5 ps of the mean, but
                         line-buffer SRAMs 0 to 8 only 3 to 23 ps ahead of their registers and weight bank 0
                         55 ps, against the plan's 30 to 50 ps; at FF 12 to 35 ps ahead, passes
scan shift               passes: 17 chains, every flop on a chain, patterns out as shifted in
four-state reset         passes
=======================  =================================================================================

The one timing miss: ``s_axis_tready`` leaves the core reset synchronizer's second register through its
bypass cell and the port gate, and reaches the pin 4.6 ps late at SS after the 5% derate on about 380 ps of tree.
``make eco`` on this layout (repair with the sign-off's parasitics, incremental routing, no router violations)
left the path at -5.1 ps, so the ECO layout is not used.

Not checked here: flat timing across a hierarchy (the block is one level), and the DRC windows that the deck
did not draw.
