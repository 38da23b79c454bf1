Timing budget of the 1.1 GHz grade
==================================

Before any change to the RTL or the flow, we timed release 2.0's layout
with the 1.1 GHz ``func`` constraints: ``core_clk`` at 909 ps, the tap and
freeze inputs and ``tap_req`` at 591 ps outside, 30 ps setup uncertainty
and the 5% OCV derates, at SS. The routed database was timed on the
parasitics of 2.0's sign-off run, and the placed one (``7_placed``, before
the tree) on placement estimates with ideal clocks. ``make timing-budget``
runs ``scripts/timing_budget.tcl``, which classes every endpoint by the
worst path into it and gives, for each class, the endpoints under 91 ps
(10% of the period), the worst slack, the TNS and the terms of the worst
path. It fails when the grade's variables are unset or a database is
missing, as it did when run without ``CDE_TAP_DELAY`` and on a database
that was not there.

The locked testbench passes at ``+period_ns=0.909``: all ten runs of
``signoff run signoff/primula_cde_1g1.toml --only lock,design,bench``
passed, and the frame interval is 256 cycles. At that period an
``apb_clk`` rise falls on a ``core_clk`` fall every 182 ns, and the APB
handshake is unaffected.

The two scan links between the ``apb_clk`` segment of a chain and
``core_clk`` flops read -484.2 and -333.9 ps at first. At 909 and 4,000 ps
the two clocks have no common period in reach, so the timer took the
closest pair of edges, while at 1,000 ps the pair was a whole period
apart. Those links carry nothing in ``func`` (``scan_en`` holds every scan
input off), and the constraints now bound them like the other crossings,
at one ``core_clk`` period with no hold check. Their class below is timed
with that bound.

Routed, with the sign-off parasitics
------------------------------------

Slacks in ps. The terms are those of each class's worst path: cells in
the data path (its hold cells apart), wires, and the capture clock less
the launch clock.

===========================  =====  ======  =======  =====  ======  =====  =====  =====  ======  ==============
class                        count  worst   TNS      depth  fanout  hold   cells  wires  skew    cause
===========================  =====  ======  =======  =====  ======  =====  =====  =====  ======  ==============
fit                          682    -47.5   -1793.0  12     22      0      740.2  4.2    -43.2   fanout
lane product and accumulate  843    -23.7   -549.0   17     30      0      715.6  7.9    -34.0   fanout
tap port inputs              258    +1.8    0        4      1       169.0  227.1  0.4    -43.9   hold cells
SRAM read                    10     +9.0    0        16     3       0      598.5  6.0    +6.4    logic depth
freeze port                  1      +18.0   0        3      1       142.4  201.5  0.3    -51.2   hold cells
control                      12     +33.8   0        12     9       0      459.5  49.9   -142.9  clock arrival
fetch                        3      +44.2   0        12     38      0      493.7  25.4   -125.4  clock arrival
SRAM gate enable             0      +121.3  0        6      6       0      415.7  14.2   -160.7  clock arrival
``tap_req`` output           0      +132.4  0        2      2       0      71.1   1.4    -28.9   clock arrival
SRAM write                   0      +148.1  0        8      11      0      460.3  19.2   -97.9   clock arrival
freeze stage 3               0      +180.8  0        6      60      0      353.3  31.6   -127.9  clock arrival
lead broadcast               0      +250.5  0        4      4       0      309.3  16.5   -119.8  clock arrival
scan links                   0      +410.3  0        5      1       380.7  380.7  1.1    -144.9  hold cells
freeze stage 1               0      +499.5  0        4      4       0      180.5  25.2   -34.6   clock arrival
===========================  =====  ======  =======  =====  ======  =====  =====  =====  ======  ==============

1,809 of 22,289 endpoints are under 91 ps. Other inputs, other outputs and
the APB inputs have +208 ps or more. The freeze stages are classed here by
the worst path into each endpoint, so stage 2, whose endpoints all have a
worse path from elsewhere, has no row. ``make check-freeze`` at 909 ps on
the same database times each stage from its own registers: the port
register +18.0, the freeze copies (stages 1 and 2) +499.5, the enables and
data of stage 3 +200.5, the clock-gate enables +178.2 and the SRAM enables
+422.8, with no exception on these paths.

Placed, before the tree
-----------------------

=============================  =====  ======  =======
class                          count  worst   TNS
=============================  =====  ======  =======
lane product and accumulate    723    -57.9   -2702.4
fit                            594    -53.0   -2027.9
SRAM read                      163    -10.4   -43.5
control                        29     +49.3   0
fetch                          0      +114.0  0
=============================  =====  ======  =======

Every other class is above +127 ps. The tap ports read +211 ps here,
because their hold cells come only after the tree.

Causes and measures
-------------------

- Fit, 682 endpoints. The worst path runs from a saturated operand
  register through a rebuffered net of 22 loads into a row of the
  determinant's carry-save tree, seven full adders deep, all of them RVT.
  Its cells take 740 ps against about 620 at this grade. The placement
  repair of 2.0 stopped once 1.0 ns was met, so none of these cells was
  given a faster flavor. Measure: repair at 909 ps in every stage, which
  may take LVT and SLVT cells (3.7% SLVT now, 35% allowed). An SLVT full
  adder is about a third faster at SS, so the class should gain 60 to 100
  ps. If the fit's logic still exceeds about 620 ps after that, it is the
  first candidate for a register moved in the RTL.
- Lane product and accumulate, 843 endpoints. The worst path starts at a
  lead input register, whose net of 30 loads is rebuffered, and crosses
  the product's carry-save tree, seven full adders of RVT. Measure: the
  same repair at 909 ps. Expected gain 40 to 60 ps.
- Tap ports, 258 endpoints at +1.8 ps. The zero minimum input delay needs
  hold cells at FF, and they take 169 of the 227 ps of cells at SS, while
  the capture register is clocked 44 ps ahead of the input's reference.
  Their slack is the period less the input delay, the hold cells at SS,
  the buffer, the setup time and the uncertainty. Measures: hold repair
  with delay cells whose SS delay is low against their FF delay, the port
  buffers and registers sized and given faster flavors by the setup
  repair at 909 ps, and the port registers kept within their 30 ps window
  of the mean arrival. Expected gain 5 to 15 ps.
- Freeze port, +18.0 ps. The same cause and measures as the tap ports.
- SRAM reads, 10 endpoints at +9.0 ps. The 218 ps access (240 with the
  derate of the typical-only view) feeds the 16-level add into the
  accumulator register. Measure: the repair at 909 ps on the adder. The
  SRAM lead of 47 to 74 ps stays, since the writes have +148 ps and the
  gate enables +121 ps, and a larger lead would take from both. Expected
  gain 20 to 30 ps.
- Control, 12 endpoints from +33.8 ps, and fetch, 3 from +44.2 ps. The
  worst end at clock-gate enables (the capture write gate and the fetch
  stream gates), which sample the enable about 125 to 145 ps ahead of the
  register mean, and at the offset minimum of the start checks. Measure:
  none beyond the repair.
- SRAM gate enables at +121.3 ps, SRAM writes at +148.1 ps, the lead
  broadcast at +250.5 ps and the freeze stages at +178 ps or more need no
  measure. No stage needs an RTL change on this evidence.

Power at 909 ps should rise from 41.2 mW to about 43.2 mW: the 20 mW of
the SRAMs' fixed power and the leakage stay, and the rest scales with the
clock. Faster flavors add leakage, 35 uW at TT today.
