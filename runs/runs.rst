Runs
====

One row for each run of the layout flow that decided something. Setup slack is at SS (0.63 V, 100 C), hold at FF,
both with 5% OCV and the specification's uncertainty. Cells count standard cells without taps and fill. Two dots
mean the stage was not reached or the figure was not read. The flow's hold figures of runs 3 to 11 include 5 ps of
extra margin that its constraints gave the stream inputs. Rows marked sign-off are the sign-off command's own
figures on a copy of that run's layout; the others are the flow's. Run 14e is run 14 after its ECO, and the
release row is the whole sign-off run with the release bars from a clean checkout. Runs B1 to B15 build the band
clock tree on the same placement; B3 is a whole sign-off run in the project's checkout, and B4 to B8 and B12 to
B15 are sign-off's timing run on each layout (B4, B6 to B8 and B12 to B14 with its IR check too). The release 1.1
and 1.1.1 rows are whole sign-off runs with the release bars on B7's flow, each rebuilt in a clean checkout. Run
P1 is the power recovery stage on B7's layout after the ECO, with sign-off's timing run on it. Run W1 has release
1.2's power grid on release 1.1.1's RTL, and G1 to G9 the gated RTL with the band tree's balance settings of each
run. W1 is sign-off's timing of its layout after the stream ECO, G1 and G8 that of the layout before the ECO, and
G9's first row is sign-off's record run on its final layout. The release 1.2 row is the whole sign-off run with
the release bars on G9's flow, rebuilt in a clean checkout. Runs C1 to C14 build release 1.3's tree with like
stages; C3 and C7 are sign-off's timing run on their layouts before the ECO, and C12's and C14's rows are
sign-off's record run on their final layouts. The release 1.3 row is the whole sign-off run with the release bars
on C14's flow (commit 9c6a682), rebuilt in a clean checkout. Run F1 builds release 1.4's RTL from synthesis with
release 1.3's flow; its first row is sign-off's record run on its final layout, and the release 1.4 row the whole
sign-off run with the release bars on F1's flow (commit c3bc678), rebuilt in a clean checkout.

===  ====================================  ==============  ========  ========  ========  ========  =====  ========  ===========
Run  Record                                Stage reached   WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cells     Core area
                                                                               (ps)                                 (um2)
===  ====================================  ==============  ========  ========  ========  ========  =====  ========  ===========
1    `001_first_pass.rst`                  GDS             -15.5     -0.024    -7.7      29        0      99,786    95,001
2    `002_sram_clocks.rst`                 GDS             -62.0     -10.4     -5.6      21        0      96,815    95,001
2    `003_first_signoff.rst`               sign-off        -55.4     -6.9      -1.1      ..        0      ..        94,999
3    `004_port_buffers.rst`                GDS             +2.3      0         -5.4      24        0      100,977   95,001
4    `006_signoff.rst`                     GDS             -8.8      -0.009    ..        ..        0      97,479    95,001
4    `006_signoff.rst`                     sign-off        -4.6      -0.005    met       ..        0      ..        94,999
5    `005_core_resize.rst`                 GDS             -105.9    -0.95     ..        ..        ..     ..        96,042
6    `005_core_resize.rst`                 GDS             -42.8     -4.3      ..        ..        ..     ..        96,042
7    `005_core_resize.rst`                 GDS             -94.0     -11.8     ..        ..        ..     ..        95,001
8    `007_port_registers.rst`              GDS             +2.8      0         -13.5     ..        ..     98,976    95,001
8    `007_port_registers.rst`              sign-off        -1.1      -0.001    -2.6      ..        ..     ..        94,999
9    `007_port_registers.rst`              GDS             +7.1      0         +2.8      ..        ..     97,868    95,001
9    `007_port_registers.rst`              sign-off        +5.9      0         +8.8      ..        ..     ..        94,999
9s   `007_port_registers.rst`              sign-off        +15.7     0         -9.0      ..        ..     98,148    94,999
10   `008_sram_offsets_and_capture.rst`    GDS             +5.8      0         +2.7      ..        ..     97,760    95,001
11   `008_sram_offsets_and_capture.rst`    sign-off        +11.1     0         -0.7      ..        ..     97,701    94,999
12   `008_sram_offsets_and_capture.rst`    sign-off        +13.9     0         -18.7     ..        ..     ..        94,999
13   `008_sram_offsets_and_capture.rst`    GDS             +12.2     0         -12.1     ..        ..     ..        95,001
14   `008_sram_offsets_and_capture.rst`    GDS             +11.9     0         -5.0      21        0      98,198    95,001
14   `008_sram_offsets_and_capture.rst`    sign-off        +14.6     0         -7.2      ..        ..     ..        94,999
15   `008_sram_offsets_and_capture.rst`    sign-off        +16.7     0         -7.7      ..        ..     ..        94,999
16s  `008_sram_offsets_and_capture.rst`    GDS             +3.5      0         -5.2      ..        ..     ..        95,001
14e  `009_eco.rst`                         sign-off        +0.4      0         +4.8      ..        0      98,520    94,999
14e  `010_release.rst`                     release         +0.4      0         +4.8      ..        0      98,520    94,999
B1   `011_band_tree.rst`                   sign-off        +11.4     0         -0.4      ..        ..     ..        94,999
B2   `011_band_tree.rst`                   sign-off        +9.5      0         +7.5      ..        0      ..        94,999
B3   `011_band_tree.rst`                   sign-off        +9.1      0         +12.1     ..        0      97,365    94,999
B4   `012_release_1_1.rst`                 sign-off        +7.2      0         +7.5      ..        ..     ..        94,999
B5   `012_release_1_1.rst`                 sign-off        ..        ..        ..        ..        ..     ..        94,999
B6   `012_release_1_1.rst`                 sign-off        +17.5     0         +6.8      ..        ..     ..        94,999
B7   `012_release_1_1.rst`                 sign-off        +11.7     0         +6.7      ..        ..     ..        94,999
B8   `012_release_1_1.rst`                 sign-off        +13.0     0         +8.0      ..        ..     ..        94,999
B7   `012_release_1_1.rst`                 release 1.1     +11.7     0         +6.7      ..        0      97,366    94,999
B9   `012_release_1_1.rst`                 GDS             ..        ..        ..        ..        ..     ..        95,001
B10  `012_release_1_1.rst`                 GDS             ..        ..        ..        ..        ..     ..        95,001
B11  `012_release_1_1.rst`                 GDS             ..        ..        ..        ..        ..     ..        95,001
B12  `012_release_1_1.rst`                 sign-off        +10.5     0         +6.4      ..        ..     ..        94,999
B13  `012_release_1_1.rst`                 sign-off        +11.2     0         +6.8      ..        ..     ..        94,999
B14  `012_release_1_1.rst`                 sign-off        +30.4     0         +0.9      ..        ..     ..        94,999
B15  `012_release_1_1.rst`                 sign-off        +19.0     0         +2.3      ..        ..     ..        94,999
B7   `013_release_1_1_1.rst`               release 1.1.1   +11.7     0         +6.7      ..        0      97,366    94,999
P1   `015_power_recovery.rst`              sign-off        +12.7     0         +6.8      ..        0      97,366    94,999
W1   `017_release_1_2.rst`                 sign-off        +26.2     0         +2.8      ..        ..     ..        94,999
G1   `017_release_1_2.rst`                 sign-off        ..        ..        -1.3      ..        ..     ..        94,999
G8   `017_release_1_2.rst`                 sign-off        +22.5     0         +3.5      ..        ..     ..        94,999
G9   `017_release_1_2.rst`                 sign-off        +10.2     0         +10.4     ..        0      98,029    94,999
G9   `017_release_1_2.rst`                 release 1.2     +10.2     0         +10.4     ..        0      98,029    94,999
C3   `018_release_1_3.rst`                 sign-off        +12.6     0         -3.9      ..        ..     ..        94,999
C7   `018_release_1_3.rst`                 sign-off        +16.0     0         -0.3      ..        ..     ..        94,999
C12  `018_release_1_3.rst`                 sign-off        +11.3     0         +5.3      ..        ..     ..        94,999
C14  `018_release_1_3.rst`                 sign-off        +14.6     0         +6.3      ..        ..     ..        94,999
C14  `018_release_1_3.rst`                 release 1.3     +14.6     0         +6.3      ..        0      99,208    94,999
F1   `019_release_1_4.rst`                 sign-off        +12.5     0         +10.1     ..        ..     ..        94,999
F1   `019_release_1_4.rst`                 release 1.4     +12.5     0         +10.1     ..        0      98,869    94,999
===  ====================================  ==============  ========  ========  ========  ========  =====  ========  ===========
