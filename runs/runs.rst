Runs
====

One row for each run of the layout flow that decided something. Setup slack is at SS (0.63 V, 100 C), hold at
FF, both with 5% OCV and the specification's uncertainty. Cells count standard cells without taps and fill.
A dash means the stage was not reached or the figure was not read.

===  ==========================  ==============  ========  ========  ========  ========  =====  ========  ===========
Run  Record                      Stage reached   WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cells     Core area
                                                                     (ps)                                 (um2)
===  ==========================  ==============  ========  ========  ========  ========  =====  ========  ===========
1    `001_first_pass.rst`        GDS             -15.5     -0.024    -7.7      0         0      99,786    95,001
2    `002_sram_clocks.rst`       GDS             -62.0     -10.4     -5.6      0         0      96,815    95,001
===  ==========================  ==============  ========  ========  ========  ========  =====  ========  ===========
