Fit unit timing at first synthesis
==================================

The first synthesis of the full block (50,655 cells, three lanes) missed
1.0 ns at SS with ideal clocks, and every failing endpoint was in the fit
unit::

    Endpoint u_fit/g_cordic[5].x_q[19]$_DFF_P_/D, slack -109.5992
    Startpoint u_fit/g_cordic[4].g_pass_y.y_q[21]$_DFF_P_/CLK
    Endpoint u_fit/tree_re_rows_q[105]$_DFF_P_/D, slack -93.2111

Cause
-----

- The CORDIC ran two iterations a stage. The sign of ``y`` after the first
  iteration reached 60 add and subtract controls through a buffer tree
  before the second iteration's adders, so two 22-bit carry chains and a
  fanout of 60 sat in one cycle.
- The determinant stage held the Booth rows and five carry-save layers.
- The normalization exponent drove 63 shifter loads from one register.

Fix
---

- One CORDIC iteration a stage (16 stages), each stage with three
  registered copies of the sign of ``y``. A two-iteration stage with the
  second iteration computed both ways and selected by the sign was also
  built, and met only about 600 ps stand-alone against about 360 ps for one
  iteration, for 1,800 more cells.
- Booth digits formed a stage earlier, and the last three carry-save layers
  moved into a new stage ahead of the 38-bit adders.
- Four copies of the exponent, and each shifter split in halves.
- The trace square and the ``k * u`` product split over two stages.

The fit latency grew from ``NUM_LANES * W + 17`` to ``NUM_LANES * W + 26``
cycles, which no port shows except the time to ``DONE``.

Result
------

====================================  ==========  ==========
figure                                before      after
====================================  ==========  ==========
fit, fastest clock by the estimate    about 680   about 600
fit cells (block run)                 17,947      18,936
fit registers                         2,279       3,734
block WNS at synthesis (ps)           -110        -119
block WNS after placement (ps)        +43.8       +30 to +44
block WNS at sign-off, SS (ps)        not run     +52.3
====================================  ==========  ==========

The synthesis report is taken with ideal clocks and wire estimates by
fanout before any repair, and it trades all spare time for area, so its
WNS moved little. Placement and repair met 1.0 ns with either fit
(``place_first.rst``), so the rework bought margin rather than closure,
and we kept it because a CORDIC stage now needs about 360 ps where it
needed the whole cycle. The fit's unit check against the
specification passed unchanged on 120 runs with 3.75 million
comparisons.
