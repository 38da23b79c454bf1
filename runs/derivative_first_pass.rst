The 4,096-point derivative: trial netlist, floorplan and first full pass
========================================================================

The derivative ``primula_cde_4k`` (:doc:`../doc/specification`, section
The 4,096-point derivative) is the base's top with ``FRAME_BINS`` = 4,096,
``WINDOW_MAX`` = 512 and eight fakeram7_256x256, built by
``make ... LAYOUT=4k`` from its own netlist at 1,000 ps on its own 2:1
outline. This record covers its trial netlist, the floorplan budget
(``doc/floorplan.rst``, section The 4,096-point derivative) against what
the runs gave, and four full passes to a routed layout that the sign-off
command passed. The figures of the closing layout come from the fourth
pass, the sign-off run ``primula_cde_4k`` with ``--record`` on the layout
that the flow builds at commit ``c8f6ea4``, and the project's checks on
it, unless a row says otherwise.

Trial netlist
-------------

Synthesis at 1,000 ps, with scan flops swapped in by the flow and the
RTL's clock gates, gives 50,392 cells (the sign-off command counts
50,384), 10,650 of them registers, against an estimate of about 51,000.
The base at 909 ps has 50,101.

================  =======  =========  =======================================
unit              cells    base       what grew
================  =======  =========  =======================================
each lane         7,068    6,992      window index and bank address (9 and 8
                  to       to         bits)
                  7,128    7,107
``u_fit``         18,884   19,072     unwrapped phase and slope products,
                                      within 1% of the base
``u_fetch``       5,908    5,755      counters and partner position
``u_capture``     1,648    1,606      beat counter, region counts, address
``u_ctrl``        1,640    1,504      start checks at the new bounds
``u_apb``,        1,030    997        byte lane 3 of WINDOW is written
resets, top                           (``apb_pstrb[3]``, ``pwdata[25:24]``)
================  =======  =========  =======================================

Synthesis estimated the clock met with 2 ps to spare, on a lane's product
path. The outline then follows by the rule (2:1, 54% with
2.16 um margins): a die of 345.06 x 172.53 um (59,533 um2) and a core of
340.74 x 168.21 um, which ``flow/outline_4k.tcl`` fixes. No RTL change was
needed for timing: the widest new paths, the start check's partner count
and the fit's 10 x 10 slope product, close at the placed stage.

Passes
------

==== ====================================================  ======  =====  ======  ======  ============  ======  ======  ===========
pass what changed                                          placed  GR     setup   hold    static drop   clock   power   verdict
                                                                   over   SS      FF      VDD / VSS     slew
==== ====================================================  ======  =====  ======  ======  ============  ======  ======  ===========
1    the budget's floorplan: a row of eight SRAMs, M9      +41.9   0      +24.2   +12.7   16.9% VSS     68.3    42.01   FAIL: ir,
     every 21.6 um (the base's)                                                                                          clocks
2    M9 every 10.8 um, channels even, far spare flops      +38.1   4      +25.8   +12.8   2.50%         66.0    42.11   FAIL:
     buffered, gap blockage                                                                                              clocks
3    at most four spare flops on one clock leaf            +38.1   3      +24.7   +12.4   2.53%         met     42.23   FAIL:
                                                                                                                         record only
4    no rows in the back-to-back gaps                      +33.4   0      +28.5   +12.6   0.60 / 0.50%  36.3    42.02   PASS
==== ====================================================  ======  =====  ======  ======  ============  ======  ======  ===========

Slacks in ps: placed at SS with ideal clocks from the flow's placement
stage, setup at SS and hold at FF from the sign-off runs (worst of func
and shift). GR over is the global route's tracks over the adjusted
capacity at the end, none short of real tracks in any pass. Clock slew is
the worst register clock pin at TT (limit 60 ps). Power in mW at TT over
the workload. The first pass ran every group but function; the others
ran whole. The third pass failed only the record, because the derivative
had no rows in ``runs/signoff.csv`` yet; the fourth was run with
``--record`` and added them.

Pass 1: static drop in lane 2's channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run's VSS map had 6,745 cell pins over 3%, all in lane 2's
channel (x 295 to 310 um), worst 118 mV at the channel's top end::

    fail drop/VSS: 16.901 % (at most 3), 118 mV at clkbuf_leaf_8_g_lane_2__u_lane__01393_ (301.374, 167.94)

The base's M9 straps come every 21.6 um for each net. The stacks that
move each SRAM clear of the straps added up in the last pair, so lane 2's
channel was 14.45 um wide, with 12.3 um of rows, and the VSS straps at
288.4 and 310.0 um both missed them. Those rows took their VSS through
the M3 edge straps at the row ends, 84 um from the band. The fix has two
parts: the 4k layout halves the M9 pitch to 10.8 um, so any 11 um of rows
has a strap of each net with its stacks, and each SRAM of the row starts
from its own share of the width, so the moves no longer add up (channels
15.08 to 15.67 um in passes 2 to 4). The grid check counts 31 VDD and 32
VSS straps, all present.

The clock check failed on 7 spare flops at 68.3 ps of slew. The
registers of the channels and most of the band are behind clock gates,
so the nearest ungated leaf of a spare group in lane 2's channel was
93 um away.

Pass 2: spare flops on one leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups more than 60 um from their leaf got a buffer of their own, but 13
pins still had 66.0 ps. Twenty spare flops had all taken the same
ungated leaf near the middle of the band (``clknet_leaf_129_core_clk``),
whose own fetch registers then saw 59 ps. A timing run of the routed
database at TT with propagated clocks showed the whole leaf slow, not
only the far spares. Spare flops now take the nearest leaf with room,
at most four a leaf, and five groups still over 60 um get their buffer.
The worst clock pin in the fourth pass is 36.3 ps.

The static drop passed at 2.50%, but both nets peaked in the narrow gaps
between the pairs.

Pass 3: the gaps
~~~~~~~~~~~~~~~~

The stacks' moves leave 4.23 um between back-to-back SRAMs, 2.07 um of
rows after the halos. The blockage meant to keep them empty went before
legalization with the pin bands (the legalizer refuses partial
blockages), and 28 to 38 cells a gap stood there, in rows that no M9
strap of either net crosses::

    drop/VDD 2.5053 % (at most 3), 17.5 mV at load_slew6405 (259.416, 168.75)
    drop/VSS 2.5299 % (at most 3), 17.7 mV at rebuffer2783 (258.012, 170.1)

The floorplan now removes the gap rows and their taps after the taps are
placed (316 row pieces a gap). In the fourth pass the worst node of both
nets is a second-level clock buffer in the band, 0.60% and 0.50%, against
1.25% on the standard outline.

Budget against the runs
-----------------------

=======================================  ===============================  =======================================
item                                     budget                           fourth pass
=======================================  ===============================  =======================================
cells                                    about 51,000                     50,392 synthesized, 57,514 placed with
                                                                          taps, spares, hold and tree cells
die                                      about 344.5 x 172.3 um           345.06 x 172.53 um, 59,533 um2, 2.000:1
utilization                              54%                              54.1% at the floorplan, 55.0% routed
channels                                 17.06 um, at least 14            15.08 to 15.67 um (pass 1: 14.45 to
                                                                          18.32)
band below the row                       83.1 um, a third full            9,035 um2 of cells in all, about 28,300
                                                                          um2 of band rows
pin escape over a pair                   about 2.3 times the 1,046 nets   no gcell edge over capacity at the end
global-route criterion                   0 edges short, at most 25 over   0 short; 1, 4, 3 and 0 over in passes
                                                                          1 to 4
placed timing at SS                      within about 50 ps               +33.4 ps, TNS 0
freeze                                   about 280 um in three stages     +101.0 ps at the port register, three
                                                                          stages, no exception
tap pins                                 about 1.31 um apart              1.296 to 1.344 um
static drop                              near 3.0's (1.25%)               0.60% VDD, 0.50% VSS
SRAM clock lead at SS                    50 ps                            60.5 to 71.1 ps (tree stage)
power at TT                              the base's and a longer tree     42.02 mW, 46.0 mW the goal
=======================================  ===============================  =======================================

The budget counted 130 wires for the lead broadcast and the partner bins
and 768 for the fit's reads along the band. The global route of the
fourth pass ended with no edge over capacity on any layer (M4 22.1%, M6
15.8% of the adjusted capacity used), so the band and the pairs route as
the budget said. In passes 2 and 3 the few edges over lay on M2 and M6 in
the fit, not at the pairs.

The units picture of the fourth pass (``doc/units_4k.png``) shows each
lane below its pair and up its channel, the fetch below the capture pair,
the fit in the middle of the band under lanes 0 and 1, and the control
unit and the capture write path between the fit and the fetch, as the
budget placed them without unit regions:

.. image:: ../doc/units_4k.png

The placed units with the placement's congestion estimate
(``runs/units_4k_placed.png``) show no gcell edge over capacity:

.. image:: units_4k_placed.png

Worst paths by class
--------------------

``make timing-budget LAYOUT=4k`` on the routed database at SS with the
sign-off parasitics, func at 1,000 ps:

=============================  =========  ==========  ==========================================================
class                          worst      endpoints   what limits it
                                          under 100
=============================  =========  ==========  ==========================================================
tap port inputs                +31.7 ps   227         hold cells (168 ps) that the zero minimum input delay
                                                      needs at FF, as in the base
lane product and accumulate    +51.2 ps   108         the lead register's fanout into the product trees
fit                            +53.1 ps   153         logic depth, trace tree to the cross product
freeze port                    +101.0 ps  0           hold cells
control                        +116.7 ps  0           clock arrival; the start check's partner count is next
SRAM read                      +137.6 ps  0           the SRAM's access time (estimate, typical view)
``tap_req`` output             +134.1 ps  0           clock arrival
fetch                          +183.9 ps  0           clock arrival at the stream gates
SRAM write                     +235.3 ps  0           the fit's bin address to lane 2's bank, 74.5 ps of wire
lead broadcast                 +446.8 ps  0           one stage, up to lane 0
=============================  =========  ==========  ==========================================================

The sign-off run's worst setup path is the same kind, ``tap_data[45]`` to
its port register, +28.5 ps. The worst hold path is a scan link in lane
0 at FF, +12.6 ps. ``make worst-paths LAYOUT=4k`` gave +31.7 ps setup at
SS and +12.6 ps hold at FF on the same parasitics.

Project checks
--------------

On the fourth pass's layout, into ``build/checks/4k/1g0`` and
``build/long/4k/1g0``:

========================  ====================================================================
check                     result
========================  ====================================================================
floorplan, finished       0 failures: die 345.060 x 172.530 um, 2.0000:1, 54.1% at the
                          floorplan (54% +- 1), 55.0% placed (at most 70%), SRAMs flush with
                          the north edge, pins in order, 16 chains
scan shift                SCAN PASS, 16 chains of 664 to 665 flops, on the routed netlist
reset unknowns            RESET X PASS on the RTL and on the routed netlist, 3,060 samples
SLVT share                57,514 cells, 2,507 SLVT (4.4%, at most 35%)
clock report              ``core_clk`` 10,674 sinks, 218.5 to 339.8 ps at SS; 9,878 of 10,758
                          registers and 8 of 8 SRAM clock pins behind a gate
port register skew        20.1 ps at SS in the sign-off run (the plan's budget 30 ps)
spares                    54 groups, 756 cells (1.3%), every register within 34.9 um
freeze and broadcast      PASS: three stages, 8 of 8 SRAM gates held, worst +101.0 ps at SS,
                          no exception on these paths
scan capture              PASS at SS (+910.2 ps setup, +38.0 ps hold) and FF (+12.6 ps hold)
views                     PASS: GDS, abstract, netlist, SS and FF models, parasitics, SDC
``workload_sustained``    PASS, 1,024 kept of 2,236 offered, figure 1,024
``workload_largest``      PASS, 32,768 kept at W = 512, ``SATURATED`` 111, exact
========================  ====================================================================

The long runs were made on the frozen RTL before the layout passes; they
depend on the RTL and the model alone.

Power
-----

``make power-budget LAYOUT=4k`` on the fourth pass's sign-off run, against
the standard layout of 3.0 at 1.0 GHz (sign-off run ``primula_cde`` of the
clean checkout that re-signed the base off, section Base), in mW at TT:

==========================  =======  =======  ======  =====================================================
group                       3.0      4k       change  cause
==========================  =======  =======  ======  =====================================================
SRAMs, from Liberty         8.622    8.354    -0.268  the same clock energy; lower switching on the data
                                                      pins
locked SRAM power           20.000   20.000   0       2.5 mW a SRAM in both
clock tree                  2.043    2.331    +0.288  25 more tree buffers and longer wires over the
                                                      larger die
clock gates                 0.048    0.048    0
registers                   4.637    4.883    +0.246  178 more registers (wider counters and indexes)
hold buffers                0.146    0.143    -0.003  1,369 against 1,667
other buffers at top level  1.204    1.495    +0.291  longer wires between units
combinational logic         4.585    4.766    +0.181  wider counters, compares and the fit's wider
                                                      products
sign-off power              41.285   42.021   +0.736  against the 46.0 mW goal
==========================  =======  =======  ======  =====================================================

The derivative's lanes work 512 of 1,024 cycles, as the base's work 128
of 256, so the SRAM and register groups stay close to the base's.

Base
----

The derivative's differences touched files that every base stage reads:
the synthesis script, the SRAM derate, the settings, the floorplan,
global placement, the clock tree and the floorplan check. After each
change the base was rebuilt, and every time its netlist and both layouts
came back byte for byte:

============================  ============  =======================
item                          hash          rebuilt
============================  ============  =======================
base netlist                  ``d439f877``  after each change, and
standard layout, 13_final     ``c609e77e``  in the clean checkout
compact layout, 13_final      ``3c34ac97``  below
============================  ============  =======================

A clean clone of ``4528526``, the derivative's recorded pass on the frozen
RTL, rebuilt all three byte for byte, and its ``make signoff`` ended with
``SIGNOFF PASS`` for ``primula_cde``, ``primula_cde_1g1`` and
``primula_cde_compact`` (29 passed each, the record included), with every
project check passing on both base layouts, exit 0 in 95 min. The base's
function figures did not move with the RTL's new parameters: 100% of
lines and 97.8% of branches, mutants 100% and 95% with the same survivor.
The base therefore needed no equivalence proof and no new record.

What we would try next
----------------------

- The die goal is set from this outline, 345.06 x 172.53 um
  (59,533 um2).
- The tap ports limit setup at +28.5 ps through their hold cells, as on
  the base's outlines. A minimum input delay above zero, if the
  equalizer's port registers allow one, would free those cells.
- The SRAM clocks lead the registers by 60 to 71 ps against an aim of
  50, which costs the SRAM-read class nothing yet but could be trimmed by
  the leaf sizes.
- Spare groups in the channels hang on far leaves or on buffers of their
  own; a spare rule that keeps groups out of the channels, or a leaf of
  their own there, would be plainer.
- The DRC deck judged 126 of the die's 630 windows in the default draw,
  and three seeded draws (``--only drc --seed 1`` to ``3``) brought it to
  250, all with no marker (``runs/drc_windows_4k_first_pass.csv``, written
  by ``scripts/drc_windows.py``). Draws of the other 380 are for the
  closure.

Weaknesses found
----------------

- The flow keeps an old congestion report when the global route ends
  clean: ``10_global_route.congestion.rpt`` of the fourth pass's folder
  was the third pass's. The figures above come from the route log, and
  the stage should remove the old report before it routes.
- No bench case drives the unwrapped phase near its 26-bit width
  (``doc/verification.rst``, section Release 5.0).
