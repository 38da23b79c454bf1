Second full pass to sign-off
============================

The flow ran again from the power grid with the SRAM grid of
``full_first.rst`` (M5 straps across the SRAM supply stripes up to M8, and
a 0.114 um cut pitch on every via stack), on the same netlist, and the
whole sign-off ran on commit ``0594c4f`` with ``--record``.

================================  =============  =============
figure                            first pass     second pass
================================  =============  =============
static drop, VDD / VSS            16.2% / 16.4%  2.37% / 2.24%
DRC markers                       1,192 (V6)     73 (M6.W.2)
setup slack, func SS              +52.3 ps       +47.5 ps
hold slack, func FF               +7.9 ps        +8.7 ps
clock skew, core_clk              33 ps          45 ps
port register skew                13 ps          20 ps
hold buffers inserted             about 4,650    about 6,560
utilization                       56.0%          56.2%
power at TT                       55.8 mW        56.1 mW
================================  =============  =============

The drop now peaks at clock leaf buffers in the channels (16.6 mV), not
at the SRAMs, so the grid over the macros no longer limits it. The V6
markers are gone. Every check passed except the DRC rule M6.W.2::

    FAIL  drc  rule/M6.W.2: 73 of 'Max. vertical width of M6 : 640nm'
               at (130.63, 47.46), (117.67, 47.46), (121.99, 47.46) and 70 more

All 73 markers lie on one line, y = 47.46 um, which we took for the gap
between the two SRAMs of each stack. It is the lowest M8 strap over the
lower SRAMs instead, and ``full_third.rst`` gives the real cause. At the
time we blamed M6 pads merging where the grids of the two SRAMs meet. No
fix was run before this record was written, and the item stood in
``signoff/pending``.

The hold buffer count (about 6,560, within the 2,000 to 10,000 the review
budgeted) is the sum of the repair steps after the tree, at global route
and in the ECO stage of this run.
