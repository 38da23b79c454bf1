Fourth full pass, closure on the 2:1 outline
============================================

The locked limits now hold the outline: a die of at most 40,600 um2 with a
width over height of 1.99 to 2.01. The third pass had applied the 2:1 rule
to the core, so its die was 1.97:1. We froze a core of 280.26 x 137.97 um
in a die of 284.58 x 142.29 um, read the third layout with new scripts
(clock groups, hold classes, worst paths), fixed what they showed in the
flow, and ran the flow from synthesis on commit ``6167039`` with 8
threads. ``make signoff`` on that commit ended::

    PASS  electrical   13 of 13 items passed, 321 s
    PASS  slack        42 of 42 items passed, 323 s
    PASS  ir           2 of 2 items passed, 807 s
    PASS  drc          3 of 3 items passed, 778 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS primula_cde: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

and every project check after it passed: scan shift through 16 chains,
unknowns after reset, SLVT share, the clock report, freeze and broadcast
timing, capture timing, the view check and both long workload runs.

Two sign-off runs before it failed only ``electrical``. The first found
seven pins over the 0.32 ns slew limit at SS, all HB1xp67 delay cells of
the hold repair. With HB1 barred, the second found four level-one
``scan_en`` buffers at 0.329 ns behind a BUFx4 that drove the whole die.
Making the second level BUFx12f as well loaded that driver more (122 pins
over). The closing flow drives only the third level with BUFx12f and runs
``repair_design`` after every hold repair.

Routing congestion
------------------

The third pass ended global routing with 85 tracks over the adjusted
capacity, 91 of 95 of them on M6, at the west pin edge of the lane 1 stack
and at the east pin edge of the capture stack
(``runs/congestion_third.png``, black frames). 2,267 of lane 1's cells lay
east of its stack on the way to the fetch unit, and their wires to its pins
crossed the stack on M6, the only horizontal layer over an SRAM.

Lane 1 now faces east into the centre channel with the capture stack and
the fetch unit, lane 2 faces west, and the channels are as wide as the pin
edges that face them. That took the overflow from 95 to 19 tracks. The rest
lay on gcells 2 to 5 um inside a pin edge, at the rows where the SRAM
grid's M5-to-M8 stacks leave M6 pads. The M5 straps now keep 3.24 um from
both long edges, the stacks have three cut rows (M6 pads 0.3 um tall), and
the global router keeps back 15% of M6 and M7 instead of 25%: neither layer
carries pins, and the router counts the grid's blockages on them itself.
The closing run ends global routing with 23 tracks over the adjusted
capacity on 23 gcell edges, each with real tracks free, at the capture
pin edge and at the gap between lane 1's SRAMs
(``runs/congestion_fourth.png``). The detailed router routed it with no
violation. Three changes did not bring it to zero, so it is an open item,
not a closed one.

The first layout of the new plan had 76 router violations (cut shorts and
spacing on V8), all at x = 213.49 um. The end of the capture stack's SRAM
grid cut through an M9 strap, and the M8 to M9 via array under it was cut
off. The stacks are now moved by whole sites until both ends of their grid
clear the M9 straps.

Clock tree
----------

The 71.6 ps of the third pass's clock report was the spread over registers
and SRAMs together, so it counted the intended SRAM lead as skew. Over the
registers alone that layout had 41.2 ps at SS; the sign-off command gave
36.1 ps. The tree itself was the same in every stage after it was built.
What did vary was the SRAM leaves: three hung on taps 79 to 136 um away,
one on the net of four clock gates, so the lead was -4 to +27 ps at FF and
those gates' registers came 11 ps late. Taps are now nets between tree
buffers alone, within 80 um, with the leaf halfway, and the lead aimed at
is 50 ps at SS. ``make clock-groups`` on the closing layout, with the
sign-off parasitics (in ps)::

    corner  group                      sinks    min    mean    max  spread
    SS      registers                  10398  240.3   259.7  279.9    39.6
    SS      port registers               292  244.1   252.2  276.3    32.2
    SS      clock gates                   69  113.3   152.5  213.5
    SS      SRAM clock pins                8  199.4   222.8  231.5   lead 28.2 to 60.3
    FF      registers                  10398  143.4   153.8  165.7    22.4
    FF      SRAM clock pins                8  124.7   136.3  142.6   lead 11.2 to 29.1
    SS      apb_clk registers             89  139.9           151.9    12.0

The sign-off command gave a register skew of 37.1 ps and a port register
skew of 17.1 ps. The latest registers are in the fit unit under the lane 1
stack, seven cells deep; the earliest are the control registers under the
north pins, six deep. The two SRAM stacks at the die's ends find no tap
early enough within reach, so their lead is about 30 ps.

Hold repair
-----------

``make hold-classes`` counts the endpoints under the 5 ps margin at FF
before repair (on ``8_clock_tree.odb``) and the hold buffers in the final
database by the class of endpoint that each serves.

==============  ====================  ====================  ====================  ====================
class           under margin, third   under margin, fourth  buffers, third        buffers, fourth
==============  ====================  ====================  ====================  ====================
SRAM inputs     236 (worst -11.3)     75 (worst -0.4)       1,323 (103.9 um2)     654 (48.0 um2)
tap ports       259 (-36.3)           259 (-39.2)           866 (75.7 um2)        462 (38.7 um2)
APB ports       38 (-20.5)            39 (-37.1)            101 (8.3 um2)         76 (5.6 um2)
in one unit     11 (-7.2)             10 (-4.1)             210 (16.6 um2)        458 (33.4 um2)
across units    1 (+2.9)              4 (+3.6)              65 (5.0 um2)          72 (5.2 um2)
shift paths     874 (-56.0)           120 (-66.5)           3,353 (267.0 um2)     734 (53.8 um2)
total           1,419                 507                   5,918 (476.4 um2)     2,456 (184.7 um2)
==============  ====================  ====================  ====================  ====================

The SRAM inputs fell with the 50 ps lead, and the shift paths with the
reorder of the chains by clock leaf after the tree (cross-leaf links in
the runs of direct links fell from 6,542 to 1,576). The delay cells HB2 to
HB4 give more delay for their area, which took the hold area down further.
The tap and APB ports are set by the zero minimum input delay of the
locked port budgets, and we left them as they are. Hold in one unit rose
with the new placement; it is set by skew between leaves. Power at TT
over the workload went from 56.0 to 55.3 mW, and the standard-cell area
from 9,133 to 8,844 um2.

Worst paths
-----------

``make worst-paths``, func mode, sign-off parasitics. Setup at SS (the
sign-off command gives +38.7 ps)::

    slack  class     depth  hold cells  startpoint -> endpoint
     37.2  tap port      3       2      tap_data[247] -> u_capture.tap_data_q[247]
     37.3  tap port      3       2      tap_data[248] -> u_capture.tap_data_q[248]
     37.4  tap port      3       2      tap_data[254] -> u_capture.tap_data_q[254]
     37.6  tap port      3       2      tap_data[252] -> u_capture.tap_data_q[252]
     37.7  tap port      3       2      tap_data[243] -> u_capture.tap_data_q[243]

All five spend 650 ps outside the block, and their registers are clocked
32 ps ahead of the mean that the budget counts from. What limits them is
the two hold cells each that the zero minimum input delay needs. Next we
would clock the tap port registers at the mean, within the 30 ps port
skew, which gives the same time to setup and to hold. The worst SRAM read
(+79.9 ps) and SRAM write (+263.6 ps) are far from limiting.

Hold at FF (the sign-off command gives +9.9 ps)::

    slack  class       skew  startpoint -> endpoint
      9.9  shift path   4.3  u_fit.g_cordic[9].g_pass_y.y_q[1] -> ..y_q[13]/SI
     10.8  shift path   8.3  g_lane[2].u_lane.product_carry_q[113] -> ..[114]/SI
     11.3  shift path   3.6  g_lane[2].u_lane.product_index_q[0] -> acc_q[253]/SI
     11.3  shift path  11.7  u_fetch.g_stream[0]..tail_q[180] -> g_stream[2]..head_q[189]/SI
     11.7  shift path   9.3  u_fit.reduce_tag_q[2] -> u_fit.det_tag_q[4]/SI

These are direct QN-to-SI links, met by the repair's margin. Next we would
keep the reorder's links within one leaf where placement repair put cells
into a chain, and give the last hold repair on extracted wires a margin
of its own. The worst SRAM input has +17.1 ps.

Freeze, broadcast and capture
-----------------------------

``make check-freeze`` at SS in func, with no exception on these paths::

    freeze_paths port      port register                   0         1     114.4
    freeze_paths stages    register enable/data            3       911     257.9
    freeze_paths stages    clock-gate enable               3        58     358.6
    freeze_paths stages    SRAM CE/WE                      3         8     518.7
    freeze_paths broadcast lane 0 first register           3        64     498.8
    freeze_paths PASS: 10 rows, worst setup slack 81.3 ps at SS, 3 freeze stages,
                 0 exceptions on these paths

``make check-capture`` times scan capture at 4.0 ns: setup +991.9 ps at SS
and +994.5 ps at FF, hold +27.0 ps at SS and +9.9 ps at FF, no endpoint
unconstrained. APB-to-core and core-to-APB hold are timed there on one
clock.

Repeatability
-------------

The whole flow ran twice from the same netlist and scripts, at 8 and at 4
threads, and every stage database from ``1_floorplan.odb`` to
``13_final.odb`` was byte-identical. Synthesis run twice into two folders
gave the same netlist. The placements of +43.8 and +28.0 ps in
``runs/place_first.rst`` came from an earlier flow whose inputs were not
kept, so their cause was not found; nothing in the present flow varies.

Figures
-------

================================  =============  =============
figure                            third pass     fourth pass
================================  =============  =============
die (um)                          282.42x143.37  284.58x142.29
die aspect, area                  1.97, 40,491   2.000, 40,493
setup slack, func SS              +53.4 ps       +38.7 ps
hold slack, func FF               +6.8 ps        +9.9 ps
setup slack, shift SS             +1,635 ps      +992 ps
register skew, SS (sign-off)      36.1 ps        37.1 ps
port register skew, SS            18 ps          17 ps
static drop, VDD / VSS            2.69% / 2.10%  2.15% / 2.08%
global route overflow, final      85 tracks      23 tracks
detailed route violations         0              0
hold buffers                      5,918          2,456
hold buffer area (um2)            476.4          184.7
cell area (um2)                   9,133          8,844
utilization                       56.1%          55.4%
power at TT                       56.0 mW        55.3 mW
SLVT share                        5.9%           3.4%
================================  =============  =============

The worst setup path of the shift mode is now ``core_rst_n`` to
``u_core_reset.stage2_n`` under the reset ports' 1,000 ps bound (+991.9
ps); the third record did not name its worst shift path. The DRC group judged 87 of the 435 windows in this
run. Two more draws on the same GDS (``signoff run --only drc --seed N``
for N = 2 and 3) also passed with no judged marker. The draws may overlap,
and windows that none of the three drew were not checked.
