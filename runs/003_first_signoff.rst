Sign-off run on run 2's layout
==============================

The first whole ``signoff run`` of the block, on a copy of run 2's final layout (``-D
results=build/snapshots/run2``, 4 cores, 71 minutes). The layout's RTL was a copy taken at 11:31, before the
register block's staging-word fix, so the check of the netlist against the RTL was expected to fail.

Verdict: ``SIGNOFF FAIL aspp_head (not signed off): 22 passed; failed: rtl, crossings, power, ir, slack,
electrical, record``.

Lines from the report::

    FAIL  crossings    7 of 9 items passed
            fail reset/rst_n: rst_n reaches u_depthwise.u_clock_gate.u_cell.ENA, which is no flip-flop, ...
                  and 1218 more
    FAIL  power        3 of 4 items passed
            fail period/pclk: the workload test=workload runs pclk at 1 ns, and the mode func signs it off at 10 ns
    ERROR ir           0 of 1 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 95 ports meet logic with no buffer or pad between: m_axis_tready,
                  s_axis_tdata[101], ...
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.055428 ns, u_requant.total[0][20] to u_requant.product_low[0][34];
                  450 of 37751 endpoints miss
            fail hold/func/FF: -0.001085 ns, s_axis_tdata[158] to u_axis_in.entry_data[0][158]; 5 endpoints
            fail hold/shift/FF: the same 5 endpoints
    FAIL  rtl          4 of 6 items passed
            fail registers: 1113 of 16629 registers' next states differ from the RTL
    PASS  drc          3 of 3 items passed
            note: the deck ran on 200 of the die's 999 windows
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    ERROR record       runs/signoff.csv has no row for aspp_head

Figures: ``synth_cells=85129 die_area_um2=96354 core_area_um2=94999 cell_area_um2=14106 setup_slack_ns=-0.055
hold_slack_ns=-0.001``.

Causes and what followed:

- **crossings.** Synthesis had merged the test-mode bypass of the core reset into OA222 cells together with the
  clock-gate enables, so holding ``test_mode`` at 0 no longer blocked ``rst_n`` in the netlist. Keeping the
  synchronizer's borders in synthesis moved the failure to ``presetn`` (a consensus term of the bypass
  multiplexer). The bypass is now built from instantiated kit cells (an AND-OR cell per output) that synthesis
  keeps, and the SDC's broad false paths from the reset pins, which had covered the same fault, are gone.
- **power and ir.** The bench loads its weights with the APB clock at 1 ns to keep the runs short, and the power
  check refuses a clock faster than the SDC's. The bench now takes ``+load_period_ns``, and the power run loads at
  10 ns. IR drop was therefore not judged in this run.
- **electrical.** Repair had taken the buffers off 95 ports. The flow now gives every port a buffer and keeps it.
- **slack.** The requantizer's multiply and the input stream's hold, both changed before run 3.
- **rtl.** The layout was older than the RTL, as expected.
- **record.** The next whole run is made with ``--record``.

Not judged: IR drop, and the 799 of 999 DRC windows that the deck did not draw.
