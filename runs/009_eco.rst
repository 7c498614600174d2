Run 14 ECO: hold on the stream inputs, on sign-off's own timing
===============================================================

Run 14 is the flow's final layout from here on, rebuilt bit for bit by the committed files (the same DEF as the
run itself). Sign-off on a copy of it read::

    fail hold/func/FF: -0.007209 ns (at least 0), s_axis_tdata[166] to u_axis_in.capture_data[166]$_DFF_P_/D;
          145 of 42568 endpoints miss, by 0.504 ns in all

Every miss is an input stream bit into its capture register. Of the 243 capture registers under 5 ps of hold, 238
kept enough setup at SS to pay for the delay they need. The flow's repair had put buffers there and taken them
back, and the flow's own estimate reads these paths a few ps off sign-off's each way, so the repair moved to the
ECO stage (``make eco``). It now works from sign-off's own timing of the final layout: ``make eco`` runs
``signoff run --only slack`` on a copy of the final layout, and the ECO reads the per-endpoint slacks
(setup in func at SS, hold in func at FF) and the SPEF of that run.

First round: delay buffers alone
--------------------------------

The first version put BUFx2 delay buffers in front of each D pin that sign-off showed under 7 ps of hold, the
slowest that its setup paid for. Sign-off on the result measured the cost of each cell:

==================  ====================  ===================  =================
Cell                Registers that got    Setup at SS (ps)     Hold at FF (ps)
                    it alone
==================  ====================  ===================  =================
BUFx2 SLVT          159                   -17.2                +8.8
BUFx2 LVT           58                    -21.0                +9.8
BUFx2 RVT           21                    -25.6                +11.9
==================  ====================  ===================  =================

Medians over the registers that got one buffer. A buffer costs about two ps of setup for each ps of hold, and
the smallest step is about 9 ps of hold, which the tightest registers (13 to 20 ps between their setup and hold
slack) could not afford. The round left two registers at -3.9 and -3.1 ps of setup and ``capture_valid``, which
the stream valid reaches through the handshake AND gate and the first version did not take, at -2.0 ps of hold.

Second round: the port buffer's threshold voltage too
-----------------------------------------------------

The port buffer of each stream pin is a BUFx2, and swapping it between SLVT, LVT and RVT moves setup at SS far more
than hold at FF, because its delay at SS is much the larger. The ECO now takes its targets from sign-off's hold
report (every endpoint whose worst hold path starts at a stream pin and has under 5 ps), measures each change on
one register on placement estimates, and picks for each register the port buffer's flavour and up to two delay
buffers that give the most of the lesser of its two slacks::

    ECO: BUFx2_ASAP7_75t_SL changes setup at SS by -14.7 ps and hold at FF by +11.1 ps (from BUFx2_ASAP7_75t_L)
    ECO: port_SL changes setup at SS by +8.9 ps and hold at FF by -2.3 ps (from BUFx2_ASAP7_75t_L)
    ECO: port_R changes setup at SS by -14.4 ps and hold at FF by +3.7 ps (from BUFx2_ASAP7_75t_L)
    ECO: 472 delay buffers and 224 port buffers of another threshold voltage on 239 registers

The placement estimates read the delay buffers about 2 ps better each way than sign-off did in the first round.
