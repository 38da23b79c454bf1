Floorplan
=========

PRIMULA-CDE is hardened flat, with its eight fakeram7_64x256 SRAMs in four
stacks of two against the north core edge and the logic in the channels
between them and in the band below. The scripts in ``flow/`` compute every
figure here from the synthesized netlist and the LEF, and
``flow/settings.tcl`` holds the margins. The figures below are those of
the frozen RTL's synthesis, 49,620 cells with three lanes.

From release 3.0 one layout serves both speed grades (:doc:`specification`,
section Speed grades). Synthesis and every flow stage time ``func`` at the
faster grade, 909 ps with a tap budget of 591 ps, so placement, the tree
and each repair work to 909 ps. Every stage log names the period that it
read (``func constraints: core_clk 909 ps, tap budget 591 ps``).

Outline
-------

The outline was frozen with the RTL. The die is the 2:1 rectangle that the
DSP top reserves for the block, 284.58 x 142.29 um (40,493 um2), and the
core inside it keeps 2.16 um from every die edge for the pins. The core,
280.26 x 137.97 um (5,190 sites by 511 rows), is sized for 54%
utilization, counting cells, taps and SRAMs over the core. We count the
flops at the size of their scan twins, because the swap follows the
floorplan at once.

=============================  ==============
item                           area (um2)
=============================  ==============
standard cells, synthesized    7,466.4
scan flops (10,475 swapped)    763.6
taps and endcaps (4,023)       about 200
SRAMs, 8 x 33.25 x 46.8        12,448.8
total                          about 20,880
=============================  ==============

Synthesis at 909 ps for release 3.0 gives 50,101 cells and 19,707.6 um2
with the SRAMs, 99.9 um2 more than at 1.0 ns, so the 3.0 floorplan starts
at 54.3% and the placed design reaches 55.7% (``check-floorplan-final``).

``core_width_fixed`` and ``core_height_fixed`` in ``flow/settings.tcl``
hold the core. Without them the flow sizes the core itself, so that the
die comes out at ``die_aspect`` (2:1) for the same utilization.

SRAM stacks
-----------

The SRAM has all signal pins on its west edge on M4 and blocks M1 to M4.
A stack is two SRAMs over each other, the even bank on top, with the
upper one flush with the north core edge. Every lane's logic stands in
front of its own pins, so lane 0 and lane 1 face east and the capture
stack and lane 2 face west (``stack_facing``). A stack facing east is
mirrored (``MY``). Three channels are left between the stacks, and each
channel is as wide as the pin edges that face it, in equal shares.

================  =====================  ======  ===============================
stack             x in the die (um)      pins    in front of its pins
================  =====================  ======  ===============================
lane 0            2.16 to 35.41          east    lane 0 datapath
west channel      35.41 to 72.09                 lane 0, part of the fit unit
lane 1            72.09 to 105.34        east    lane 1 datapath
centre channel    105.34 to 179.77               lane 1, fetch, control, APB
capture           179.77 to 213.02       west    capture write path, fetch
east channel      213.02 to 249.17               lane 2 datapath
lane 2            249.17 to 282.42       west    lane 2 datapath
================  =====================  ======  ===============================

Each stack is then moved by whole sites, a few at most, until both ends
of its SRAM grid (one halo beyond the macro) lie at least 0.5 um clear of
an M9 strap. Where such an end cut through an M9 strap, the M8 to M9 via
array under it was cut off and its last cuts shorted each other (76 V8
markers from the router, in ``runs/full_fourth.rst``).

In the plan before this one, lane 1 faced west into the channel of lane 0
and the capture stack faced east. The placer then put 2,267 of lane 1's
cells into the centre gap, east of its stack, on the way to the fetch
unit, and their wires to lane 1's pins crossed the stack on M6, the only
horizontal layer over an SRAM. That was the global router's overflow of
95 tracks (``runs/congestion_third.png``).

Vertically the upper SRAM ends at the core edge and the lower one 1.104 um
below it. Both are snapped down to the 0.048 um M4 track pitch, so that
the pins stay on track. The stacks reach 94.7 um down, which leaves the
south band of about 43 um for the tap port registers, the capture write
path and most of the fit unit.

Halos and pin bands
-------------------

Rows are cut 1.08 um (four rows, 20 sites) from every SRAM edge, so that
no cell abuts a macro and the rails end in endcaps. No two stacks stand
back to back, so no row is shorter than 14 um and every row gets taps.

Each SRAM has 264 inputs and 256 outputs on a 46.8 um edge. We keep a
band 8.64 um wide in front of each pin edge at most half full during
global placement, for the escape routes and the hold buffers of the
inputs. The band is dropped before legalization, because the legalizer
refuses partial blockages over taps.

Pins
----

All signal pins are on M5. The south edge carries the tap bus in the
equalizer's bit order, ``tap_data[0]`` at the west end and
``tap_data[255]`` at the east end, with ``tap_valid``, ``tap_sof``,
``freeze`` and ``tap_req`` between bits 127 and 128. These 260 pins are
spread evenly over the core width, 1.063 um apart. Each tap port's buffer
is placed in the bottom row under its pin and its register in one of the
three rows above, in turn by bit. The 12 bottom rows hold these cells
during global placement.

The north edge carries the rest. The APB group, both clocks and resets,
``scan_en`` and ``scan_mode`` and ``irq`` sit at the middle of the edge at
0.192 um (four M5 tracks), 18.2 um in all, with ``core_clk`` at the core's
centre line, over the centre channel, where the clock trunk starts. The
scan ports pair up on either side of that group, eight pairs to the west
and eight to the east, each ``scan_in[i]`` a quarter and its
``scan_out[i]`` three quarters along its strip.

Power grid
----------

The cell rails are on M1 and M2 (0.018 um). The straps are M9, 1.6 um
wide, with one VDD and one VSS strap every 21.6 um, and they are the
block's supply pins. Each rail climbs to every M9 strap that crosses it in
a stack two cuts wide, about 0.2 um, so the stacks take little from the
signal layers. Horizontal M8 straps over the rows would cut the rails of
the other net off from every stack, so M8 is used over the SRAMs alone,
1.6 um straps every 6.4 um joined to M9. The SRAMs' M4 supply pins reach
M9 through stacks of the same kind. Over each SRAM, vertical M5 straps
(0.12 um every 4.32 um) cross all of its M4 supply stripes and climb to
the M8 straps.

The M5 straps keep 3.24 um from both long edges of the SRAM, 13 straps a
macro, and their stacks to M8 have three cut rows. Each stack leaves an
M6 pad, 0.3 um tall with three rows, where a horizontal M6 track cannot
pass. With the first strap 1.08 um from the pin edge, those pads stood
just where the pin escapes turn onto M6, and the global router's last
overflow lay on them. Five rows kept the pads under the 640 nm width
limit of M6, and three rows take fewer tracks.

Beside a stack the rows end at the halo, and the M9 strap of one net or
the other passes over the SRAM, so up to 20 um of rail is fed from one end
only. In the first layout with spare cells the tree builder put a
second-level clock buffer (BUFx16f) at such a row end beside lane 1's
stack, and the static drop on VDD rose from 2.15% to 3.94%. Two vertical
M3 straps, one of each net, 0.162 um wide and 0.5 and 0.9 um inside every
row end beside a stack (six row ends; the two at the core's east and west
edges have none), now tie the ends of all the rows there together, so
that many rails share such a cell's current. They join the M2 rails only
and take six M3 tracks at each row end. With them the drop is 1.61% on
VDD and 1.06% on VSS (``runs/release_1_1.rst``). On the 3.0 layout the
sign-off runs give 1.25% on both rails at 1.0 GHz and 1.37% at 1.1 GHz,
with the worst VDD node at a second-level clock buffer
(``clkbuf_2_1__f_core_clk``) and the worst VSS node at a slew buffer in
the south-east corner.

Scan
----

The scan flops (10,475 at the freeze, 10,478 on the 3.0 layout) are
stitched into 16 chains of 654 or 655 by location after the first global
placement. Chain i takes the i-th strip of flops from west to east and
runs away from ``scan_in[i]`` through one half of the strip and back to
``scan_out[i]`` through the other, ending on its flop nearest to
``scan_out[i]``. The 81 flops of ``apb_clk`` go whole
into one chain as one segment. The synchronizer stages and the reset
synchronizers' first two flops are left out. ``scan_en`` reaches every scan
enable of the flops and clock gates (10,546 at the freeze, 10,557 on 3.0)
through a tree of BUFx4 built by location, at most 24 loads a buffer.

Once the clock tree stands, each run of flops joined directly, QN to SI,
is reordered so that it passes through one leaf's flops before the next,
keeping its first and last flop. Links inside one leaf see almost no
skew, so the shift paths need far fewer hold buffers. Placement repair
has put cells into some links, and those links stay as they are. The scan
check takes the chain order from the database after this step.

Clock plan
----------

``core_clk`` enters at the middle of the north edge. The tree builder
places its root buffer (BUFx24, LVT) below the pin in the centre channel
and builds a balanced tree of LVT buffers (BUFx4 to BUFx24) over
the die, five to seven levels deep to 479 leaf buffers in release 1.0; in
release 1.1, 504 buffers drive register or SRAM clock pins (counted by
``scripts/decap_regions.tcl``). In release 3.0 the tree builder reports
491 leaf buffers, seven to eight levels deep, and the finished layout has
677 clock nets, against 693 in 2.0 (``make clock-groups``). Clock nets are
routed on M4 to M7, and the upper levels get a double-spacing rule.

The design's 71 register clock gates (ICGx1) are placed with their
registers, and a subtree behind each gate reaches them. About nine
registers in ten are behind a gate, and the tree builder balances the
gated branches against the free ones.

From release 2.0 each SRAM's clock pin sits behind a clock gate of its own
(``cde_sram``), which the tree builder does not see. After the tree, the
tree stage places the gate in front of the SRAM's clock pin with a leaf
buffer between gate and pin, since the ICGx1 alone gives about 360 ps of
edge at SS on the pin's 25 fF, against the 227 ps that the SRAM's view
allows. The gate is then fed from a net of the tree that drives tree
buffers alone: directly within 80 um, or through a branch buffer (BUFx12f)
halfway to a tap within 230 um. The tap, the branch and the leaf's size
are chosen by timing, so that the SRAM sees the clock ``sram_clock_lead``
(50 ps) ahead of the mean register arrival at SS. Gate, leaf and wires take
about 65 ps, so the tap must run about 115 ps ahead of the mean, and only
the first two levels of the tree are that early. On the 2.0 layout six
SRAMs took branch buffers, and the lane 1 stack hung directly on a
second-level buffer beside it (``runs/release_2_0.rst``). On the 3.0
layout three SRAMs take branch buffers, all fed from a first-level buffer:
the upper lane 0 SRAM and both lane 2 SRAMs. The lower lane 0 SRAM, the
lower lane 1 SRAM and both capture SRAMs hang directly on second-level
buffers, and the upper lane 1 SRAM on a third-level buffer 12 um from its
gate (the tree stage's log). In release 1.1 the lane 2 stack found no
such tap within reach and got only 14 and 32 ps. The gate samples its
enable at its own edge, about 115 ps ahead of the register mean, which the
paths into ``ce_in`` can spare.

The lead gives the SRAM's read data time and pays for part of the SRAM's
50 ps hold at its inputs. It costs the paths into the SRAMs the same 50
ps. Before release 2.0 gated the SRAM clocks, those paths had about 267
ps of setup slack at SS at 1.0 GHz. At 909 ps on the 3.0 layout the SRAM
writes keep +188.5 ps and the gate enables +149.8 ps (``make
timing-budget``).

On the 3.0 layout the SRAM lead is 44.8 to 65.7 ps at SS and 30.5 to 42.3
ps at FF, against 47.0 to 74.4 and 25.6 to 45.6 ps on 2.0 (``make
clock-groups`` on the sign-off parasitics). Two SRAMs are short of the
aim at SS, the lower lane 2 SRAM (44.8 ps) and the upper lane 1 SRAM
(49.8 ps).

``apb_clk`` reaches its 89 registers through the test clock mux
(``cde_clock_mux``) by a small tree of its own beside the bridge. In
``scan_mode`` the mux passes ``core_clk``, and the APB registers then hang
on the same mux output, behind the core tree's root.

=====================  ================================  ========================
sink group             aim at SS                         what is held to it
=====================  ================================  ========================
registers              one insertion delay               skew 25 ps at the tree
clock gates            ahead of their registers          set by the tree builder
SRAM clock gates       about 115 ps before the mean      set by the SRAM lead
SRAM clock pins        50 ps before the register mean    lead within about 25 ps
tap port registers     the register mean                 within 30 ps (port skew)
APB registers          their own tree                    skew under 15 ps
=====================  ================================  ========================

``scripts/clock_groups.tcl`` (``make clock-groups``) reports the arrival
of each group at SS and FF, and the SRAM lead apart from the skew. The
figures of the 1.0 layout are in ``runs/full_fourth.rst`` and those of 1.1
in ``runs/release_1_1.rst``. On the 3.0 layout the ``core_clk`` registers
lie within 270.3 to 317.2 ps at SS (46.8 ps) and 156.8 to 189.9 ps at FF
(33.1 ps), and the spare flops set both ends at SS. The clock
report of the earlier records gave one skew over registers and SRAMs
together, so it counted the SRAM lead as skew; that figure (71.6 ps at SS
on the third pass) was not a wider register spread. The sign-off
command's own skew figure is over registers.

Hold repair
-----------

Hold is repaired at SS and FF after the tree, again on the global routes
and once more on the extracted routes, each time up to 5 ps. The repair
may use the HB2 to HB4 delay cells, which the platform bars with its other
weak cells. They give about 1.6 times the delay of a buffer of the same
area. HB1 drives too weakly for the wires to the SRAM pins and left slews
over the limit, so it stays barred. ``scripts/hold_classes.tcl`` (``make
hold-classes``) counts the endpoints under the margin before repair and
the hold buffers by the class of endpoint that they serve.

===============  ================================================  =================================
class            what sets its hold                                fixed at the cause by
===============  ================================================  =================================
SRAM inputs      the SRAM's 50 ps hold of its typical-only view    the 50 ps SRAM clock lead
tap ports        the locked zero minimum input delay               none; the limit stands
APB ports        the zero minimum input delay, mostly in shift     none; the limit stands
shift paths      skew between chain neighbours on two leaves       reordering the chains by leaf
in one unit      skew between leaves                               none
===============  ================================================  =================================

On the 3.0 layout, repaired at 909 ps, the repair left 632 fewer hold
buffers than on 2.0, and the fall is almost all within the units and at
the SRAM inputs (``make hold-classes`` at FF on the sign-off
parasitics). No endpoint is
under the 5 ps margin on either layout.

===============  ===========  ===========
class            2.0          3.0
===============  ===========  ===========
tap ports        402          442
shift paths      562          565
in one unit      1,062        534
APB ports        87           77
SRAM inputs      151          34
across units     35           15
total            2,299        1,667
area             174.1 um2    126.8 um2
===============  ===========  ===========

Routing
-------

Signals use M2 to M7 and clocks M4 to M7. The global router keeps back a
quarter of M2 to M5 for pin access and vias, and 15% of M6 and M7, which
carry no pins and whose grid blockages it counts itself. It works on until
no gcell edge is over the adjusted capacity or every such edge still has
real tracks free (``route_congestion_iterations``). On the 3.0 layout it
ends with 3 tracks over on 3 gcell edges, one each on M2, M6 and M7, and
no edge short of tracks, and the detailed router ends with no violation.

The flow repeats exactly. Two runs from the same netlist and scripts, at 4
and at 8 threads, gave byte-identical databases at every stage, so every
figure of a run is that run's and no other draw is needed to judge it.

Decoupling and fill
-------------------

The finish stage fills every gap in the rows with decap cells first,
largest first (DECAPx10, x6, x4, x2, x1, 22 to 4 sites), and with FILLER
cells only where no decap fits: gaps of one to three sites, and the last
sites of a gap that the decaps leave. Both come in every flavor, since a
gap takes the implant of its neighbours. Fill goes in after routing and
the routed ECO. A decap's own M1 lies inside it, away from its edges, and
signal wires start on M2, so the router's wires are not touched; the
sign-off routing check, which runs the router's checker over all wires
and cell shapes, and its DRC windows found no marker at a decap cell, so
no decap had to give way to FILLER cells.

``scripts/decap_regions.tcl`` (``make decap-regions``) counts the fill of
the closing layout by region. A spacer cell counts for the clock leaf
buffers when it lies within 2 um of one of the 504 buffers that drive
register or SRAM clock pins, else for the SRAM pin channels when it lies
in the band of 8.64 um in front of a pin edge, else for the unit of the
nearest logic cell in its row. The share is the decap area over all the
free area of the region, which the fill takes whole. The table is that of
the 1.1 layout (``runs/release_1_1.rst``). The count by region was not
made on 3.0, whose finish stage placed 95,101 decap and FILLER cells
together (the stage's log), against 97,164 on 1.1.

=====================  ======  ==========  =======  ===========  =======
region                 decaps  decap um2   FILLER   FILLER um2   share
=====================  ======  ==========  =======  ===========  =======
clock leaf buffers     16,963  3,236.4     13,342   277.0        92.1%
SRAM pin channels      7,708   1,913.2     2,928    60.6         96.9%
lane 0                 3,243   708.0       2,022    42.1         94.4%
lane 1                 2,382   472.8       1,911    39.6         92.3%
lane 2                 3,575   798.5       2,092    43.2         94.9%
fit                    10,960  2,747.4     4,610    95.4         96.6%
capture                6,244   1,875.8     674      14.8         99.2%
fetch                  4,144   1,091.4     1,326    27.6         97.5%
ctrl                   802     223.5       146      3.0          98.7%
APB bridge             79      22.1        20       0.4          98.2%
top level and buffers  9,331   2,502.0     2,662    56.1         97.8%
total                  65,431  15,590.9    31,733   659.7        95.9%
=====================  ======  ==========  =======  ===========  =======

By size: 38,276 DECAPx10, 6,914 DECAPx6, 5,327 DECAPx4, 8,770 DECAPx2 and
6,144 DECAPx1. The share is lowest around the clock leaf buffers and in
lane 1, where more of the free area lies in gaps, or ends of gaps, under
four sites.
The static drop does not change with decap cells, which draw only
leakage; they serve the dynamic drop, which the sign-off command does not
analyse.

Spare cells
-----------

Spare gates and flops stand ready for metal-only changes. A new flow step
after global placement (``flow/spares.tcl``, checkpoint ``4_spares``)
drops them in groups among the placed logic, so that legalization makes
room for them and every later step works round them. Each group holds
two INVx2, two NAND2x1, two NOR2x1, one XOR2x1, one XNOR2x1, one AOI21x1,
one OAI21x1, one BUFx2, two DFFHQNx1 and one TIELOx1, all RVT, the flavor
of most of the logic: 14 cells, 1.75 um2. The tie cell drives every input
of the group but the flops' clocks, and every output stays open.

The groups are placed by bins of 15 um. A bin whose logic belongs mostly
to the control units (``u_ctrl``, ``u_fetch``, ``u_apb`` and ``u_capture``,
whose write side is its logic) gets a group of its own, at the centroid of
that logic; datapath bins (lanes and fit) share one group among three by
three bins. Then, while a register lies more than 35 um (Manhattan) from
every group, the farthest one gets a group of its own. The 3.0 layout,
placed anew by the same rule, has 45 groups, 11 of them added
for reach, and 630 cells, 1.1% of its 57,229 placed cells, with 78.7 um2
(``make check-spares``). The 2.0 layout had 43 groups (22 for control, 21
for the datapath) and 602 cells, 1.1% of its 57,110 placed cells, with
75.2 um2, and every register within 34.1 um of a group.

=============================================  ===============  ===============
figure                                         1.1              3.0
=============================================  ===============  ===============
groups for the control units                   26               22
groups for the datapath                        20               23
groups added for reach                         6, all capture   11
farthest control register                      33.6 um          28.1 um
farthest datapath register                     34.5 um          34.1 um
farthest top-level register                    21.5 um          21.1 um
cells                                          644, 80.5 um2    630, 78.7 um2
share of the placed cells                      1.1% of 57,209   1.1% of 57,229
=============================================  ===============  ===============

The top level (reset synchronizers and clock mux) gets no group of its
own. In 1.1 the reach rule added its six groups for capture's tap port
registers, and the control units held 3,362 of the 10,487 registers with
26 of the 46 groups, 7.7 a thousand registers against 2.8 in the
datapath. In 3.0 they hold 3,365 of the 10,490 registers (synthesis at
909 ps) with 22 of the 45 groups, 6.5 a thousand against 3.2.
``build/flow/reports/spares.rpt`` lists every group with its place, and
``make check-spares`` the final places (``spare_g00`` to ``spare_g44`` on
3.0). By kind on 3.0: 90 INVx2, 90 NAND2x1, 90 NOR2x1, 45 XOR2x1, 45
XNOR2x1, 45 AOI21x1, 45 OAI21x1, 45 BUFx2, 90 DFFHQNx1 and 45 TIELOx1.

The gates and the tie nets are ``dont_touch``, which keeps them from
every repair step. The flops stay free, since the tree builder stops on a
``dont_touch`` flop; no repair reaches them anyway, as their input is
constant and they drive nothing. They are plain flops, which the scan
swap (done before) and the stitching (of SDFH cells alone) do not take, so
they stay out of the scan chains.

The spare flops hang on the clock tree. A tied clock pin would save their
clock power, but a later fix that needs a register would then have to route a leaf of the
tree to it in metal, change that leaf's load and skew, and be timed
again. On the tree, such a fix rewires only D and Q. The 92 spare flops
of 1.1 took 0.108 mW in the sign-off run's power by instance, 0.2% of the
block. The 90 of 3.0 take 0.106 mW at 1.0 GHz and 0.116 mW at 1.1 GHz,
0.3% of the block at either grade. The flops are taken
off the tree builder's sinks and each joins the nearest ungated leaf net
that clocks registers once the tree stands: as sinks of their own,
scattered in groups, they came with a tree whose register spread was
50.4 ps at sign-off, against 41.9 ps on the leaves.

``scripts/check_spares.tcl`` (``make check-spares``, part of ``make
signoff``) holds each group whole and untouched on the finished layout:
the mix of cells, every gate input and flop D on the group's tie net and
nothing else on it, every flop clock reaching ``core_clk`` through the
tree's buffers, no output driving anything, the ``dont_touch`` marks, no
scan flop among them, and every register within 40 um of a group. On a
copy of the closing layout in which one spare inverter drove a net of the
design and one spare flop's clock was tied to its group's tie net, it
printed ``check_spares FAIL: spare_g10_invx2_0/Y drives u_ctrl._0493_``
and ``spare_g20_dffhqnx1_1/CLK does not reach core_clk through the tree's
buffers``, and exited with 1. ``decap_regions`` failed on the 1.0 layout,
which has no decap cell.

Release 1.2 took 55 spares for the saturation flags (``runs/release_1_2.rst``).
A spare that a change takes carries the property ``eco_function``, the
name of what it does, and the check holds it to its new role instead: it
must no longer be ``dont_touch``, and none of its inputs may stay on the
tie net. The report lists the spares used and left in each group, and
each spare used with its group, kind and function; every group that the
change did not use is still held whole by the rules above. On the 1.2
layout, 55 spares in 13 groups are used and 33 groups are whole. On a copy
of the 1.2 layout in which a used NOR2 was marked ``dont_touch`` again
and an input of an unused group's NAND2 was moved from its tie to that
NOR2's output, it printed ``check_spares FAIL: spare_g15_nor2x1_0 serves
clip_high_a but is still dont_touch`` and ``spare_g30_nand2x1_0/A is not
on the tie net``, and exited with 1.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed design and the flow's
settings to these rules: the die's outline (2:1 within 1.99 to 2.01, at
most 40,600 um2) and the frozen core, both utilizations, the halos and pin
bands, the stacks, their order and their facing, the pin edges, the tap
order and the tap registers, the supply layers, and the 16 chains with
their balance, ends and scan enables. It failed 7 items, and exited with
1, on a copy of the placed design in which the lower lane 0 SRAM was
turned to ``R0``, one flop was taken off its chain and ``tap_data[5]`` was
moved to the north edge. On the placed design of the third pass, with the
old outline and facing, it failed 6 items: the outline (1.9699:1), the
frozen core and the four turned SRAMs. It also fails on a database that it
cannot read. Straps off M1, M2, M8 and M9 pass only over an SRAM and its
halo (the SRAM grid's M5 straps), and one M5 strap added to VDD away from
the SRAMs of a placed design failed the supply-layer item.

The compact outline
-------------------

From release 4.0 the same synthesized netlist is laid out a second time,
on the slot of at most 32,400 um2 that the dual-channel DSP reserves for
each of its two estimators (:doc:`specification`, section Outlines). The
compact outline serves the 1.0 GHz grade alone: its placement, tree,
repairs and ECO stage time ``func`` at 1000 ps with the 650 ps tap budget,
and every stage log names the outline and the period (``func
constraints: layout compact, core_clk 1000 ps, tap budget 650 ps``).
``make ... LAYOUT=compact`` builds it in ``build/flow_compact`` with the
settings of ``flow/settings.tcl`` and then those of
``flow/outline_compact.tcl``, which holds only what differs: the core, the
least pin-edge width, the placer's density, the placed limit and the unit
regions. Stack order and facing, halos, pin bands, pins, grid, tree,
spares and fill are the standard outline's.

Budget
~~~~~~

The figures below are derived from the 3.0 netlist (50,101 cells and
19,707.6 um2 with the SRAMs, synthesized at 909 ps) and the LEF. The
right-hand column gives what the closing compact layout measured (run
record Release 4.0: the compact outline, section Passes, third pass);
where the two differ, that column stands.

=======================================  ===============================  ==============================
item                                     derived                          closing compact layout
=======================================  ===============================  ==============================
die                                      254.34 x 127.17 um, 32,344 um2,  the same (an input of the flow)
                                         2.000:1
core, 2.16 um margins                    250.02 x 122.85 um, 4,630 sites  the same
                                         by 455 rows, 30,715 um2
to place at the floorplan                7,568.3 um2 of cells, 763.8 of   the same; 3,552 taps and
                                         scan twins, 12,448.8 of SRAMs,   endcaps
                                         about 100 of taps
floorplan check's start                  about 68.2% (plan 68.3%)         68.2%
rows left after stacks and halos         17,355 um2 (core less 13,360     the same
                                         under the stacks and halos)
routed cells over those rows             51.7% (3.0's 8,969 um2)          52.0% (9,023.8 um2)
channels (lane 0, centre, lane 2)        29.3, 57.6 and 30.2 um           29.28, 56.98 and 30.75 um
                                                                          after the strap moves
share of channel a pin edge              28.8 um least (centre channel)   28.49 um
least pin-edge width (CR-01)             25.1 um                          25.08 um (the floorplan log)
south band, tap port band to the halo    23.8 um tall, 5,952 um2          5,952.5 um2
under the stacks
placed limit of the floorplan check      72% (the start and 1.4 to 1.5    69.3% placed, 70.2% finished
                                         points of growth, as in 2.0 and
                                         3.0)
=======================================  ===============================  ==============================

The least pin-edge width follows from the largest lane, 1,080.7 um2 as
scan twins, grown by 1.20 for its tree leaves, repairs and spares (3.0's
lanes grew to about 1,300 um2 with their share of hold and clock cells).
At the placer's density of 0.72, beside a pin band of 8.64 um at 50% and
with a halo on each side, its rows need 25.1 um of channel
(``edge_width_min lane``, ``lane_growth`` in the settings); at the
standard outline's 0.62 they would need 28.3 um. The check runs once on
the even shares and again on each channel as placed, after the stacks
have moved by whole sites clear of the M9 straps. The standard outline
keeps one SRAM width (33.25 um) as its least share.

Moving a stack clear of the straps now also keeps the nearest M9 strap on
the rows' side of each end 1.88 um away, past the two M3 edge straps. On
the first compact floorplan the capture stack's east row end lay 1.31 um
from a VDD strap, which then stood over the VSS edge strap; the grid
generator found no way down to the rails there and dropped the whole
strap (x 191.16 um) without a message. The capture stack now stands
0.594 um further west, and the grid stage fails when a strap of the pitch
is missing (``M9 straps of VDD: 11 of 11`` in its log). The standard
outline's stacks were already clear, and its layout did not change.

The compact's pin bands are held at 35% instead of 50% in global
placement (``pin_band_density``). With the centre channel 0.6 um narrower
after that move, the global route ended 26 tracks over, all but a few on
M6 at lane 1's pin edge, where the escapes turn onto M6; at 40% it ended
19 over. The 5.2 netlist at 40% ended 27 over, 20 on M6 in columns along
lane 1's and the capture stack's pin edges, and at 35% 17 over, 14 on M6.
The 5.3 netlist at 35% ended 25 over, all on M6 along the pin edges.

Each region was planned at the target density; the fill is the placed
cells' area over the region's box, pin bands and halos included, after
global placement of release 4.0's closing layout, with its pin bands at
40%.

===================  =========  =================================  ===========  ============  ============
region               box (um2)  planned for                        cells (um2)  planned fill  placed fill
===================  =========  =================================  ===========  ============  ============
lane 0 channel       2,805      lane 0                             1,081        about 39%     41.2%
centre channel       5,459      lane 1, fetch, control, APB        2,549        about 47%     45.4%
lane 2 channel       2,946      lane 2                             1,080        about 37%     40.2%
fit region           5,000      the fit                            3,261        65%           65.2%
capture region       667        the capture write path             201          30%           30.1%
south band, whole    5,952      fit, capture, tap port band's top  3,462        about 58%     59.6%
===================  =========  =================================  ===========  ============  ============

The placer's target density is 0.72 (``place_density``), from the plan's
0.70 to 0.75: the channels' planned fill leaves room for the hold and
clock cells that come after placement, and the fit's region, at 65%, is
the densest part of the die. The regions (``unit_regions``) are explicit
from the first compact run (CR-05). The capture write path, the write stage and
the capture logic of ``u_capture`` (1,345 cells; the tap port registers
stay in the tap port band), takes the band from 24 um west of the capture
stack's pin edge to 4 um under the stack, in front of the SRAMs' write
data pins. The fit takes the rest of the band but for 6 um at the core's
ends, in two boxes on either side of the capture region. Both regions
steer global placement only; they go before legalization, so that
legalization, the tree and every repair may use every row.

Horizontal tracks. Over a stack, 94.68 um tall, M6 is the only horizontal
signal layer: 1,479 tracks at the 64 nm pitch, about 1,260 after the
global router keeps back 15%, as in 3.0. The wires that must cross a
stack are few: the lead broadcast (``lead_bin``, 32 bits from fetch in
the centre channel to lanes 0 and 2, across lane 1's and the capture
stack), the freeze stages to lanes 0 and 2, and the clock. The fit's reads
(256 bits from each lane's SRAMs) run down each lane's channel into the
band and do not cross a stack. Through the south band, 23.8 um tall, M2,
M4 and M6 give 661, 496 and 372 tracks, about 1,180 after the router's
share (a quarter of M2 and M4, 15% of M6). Across a cut at the capture
region's west edge run about 136 bits of the capture write path (the tap
pins west of it, at 0.96 um a pin), up to 256 of the fit's reads of
lane 0 and the fit's own wires. The congestion map of the closing
layout's global route shows both within supply: 17 of its 19 tracks over
lie on M6 at the pin edges of lane 1 and of the capture stack, and one in
the band (run record Release 4.0, section Congestion).

Global-route criterion. Detailed routing starts only when the placement
stage's congestion estimate and the global route of the routing stage
both end with no gcell edge short of real tracks (``0 edges short of
tracks``), and the global route's overflow over the adjusted capacity is
at most 25 tracks. That is the rule the earlier releases routed clean
under (23 tracks in 1.0, 16 in 1.1, 3 in 3.0); a run over it goes back
to placement.

The 4,096-point derivative
--------------------------

The derivative ``primula_cde_4k`` (:doc:`specification`, section The
4,096-point derivative) has its own netlist, synthesized at 1,000 ps, and
its own outline in the slot that the long-haul line card reserves for it.
``make ... LAYOUT=4k`` builds it in ``build/flow_4k`` with the settings of
``flow/settings.tcl`` and then ``flow/outline_4k.tcl``, which names the top
and the SRAM master and holds the core, the SRAM row and its channels.
Every stage times ``func`` at 1,000 ps with the 650 ps tap budget, and
its logs name the layout (``func constraints: layout 4k, core_clk 1000
ps, tap budget 650 ps``). Pins, halos, pin bands, grid pitches, tree,
spares and fill are the base's.

Outline
~~~~~~~

The trial synthesis gives 50,392 cells (10,650 registers), against an
estimate of about 51,000. The outline follows from it by the rule: 2:1,
54% of the core counting cells, taps and SRAMs, and 2.16 um margins. The
floorplan script counts:

=============================  ==============
item                           um2
=============================  ==============
standard cells                 7,580.1
scan flops as their twins      775.5 more
eight fakeram7_256x256         22,344.0
taps and endcaps               about 300
core 340.74 x 168.21 um        57,315.9
=============================  ==============

That is a die of 345.06 x 172.53 um (59,533 um2, 2.000:1) and a core of
6,310 sites by 623 rows, which starts at 54.1%. The core is fixed in
``flow/outline_4k.tcl`` from this count. The frozen netlist is the trial
netlist, so the outline stood at the RTL freeze, and the derivative's
locked limits hold its die goal (at most 59,600 um2, with the 2:1
aspect). The release layout starts at 54.1% and ends at 55.0% after the
tree and the repairs.

SRAM row
~~~~~~~~

A stack of two 84 um SRAMs would stand 169 um tall, more than the core,
so the eight SRAMs stand in one row against the north core edge
(``stack_depth`` 1), in the base's order west to east: lane 0, lane 1,
capture, lane 2. Each pair is mirrored, bank 0 flipped (``MY``), so that
both pin edges face the pair's own channel, and the pairs meet back to
back across a gap of two halos (2.16 um), where no row is left. The
clock entry and the APB group take the gap nearest the middle, between
lane 1 and the capture pair.

=============  ==============  ========================  ========================
channel        budget (um)     first pass (um)           standing layout (um)
=============  ==============  ========================  ========================
lane 0         17.06           18.32                     15.08
lane 1         17.06           17.73                     15.67
capture        17.06           17.73                     15.67
lane 2         17.06           14.45                     15.63
=============  ==============  ========================  ========================

The channels would be 17.06 um each, but every SRAM's grid ends are kept
clear of the M9 straps (section Power grid), which moves each SRAM by a
few sites. In the first pass each SRAM started from where the previous
one had been moved, so the moves added up in lane 2's channel. Each SRAM
of the row now starts from its own share of the width, and the moves
open the back-to-back gaps to 4.23 um instead, where the floorplan
removes the rows (and their taps) that the halos leave, because no M9
strap of either net crosses them. The least pin edge is set at 7.0 um,
the pin band (at most 50% full) with its halo, because the lanes'
datapaths stand in the band below and the channel holds only the escape
wires and the hold buffers of the SRAM inputs.

The grid's M9 straps come every 10.8 um for each net on this layout,
half the base's pitch, so that every channel's rows have a strap of each
net with its stacks. At the base's pitch lane 2's channel had no VSS
strap in the first pass and dropped 16.9% (``runs/derivative_first_pass.rst``).

Most registers of the band and all of those in the channels are behind
clock gates, so spare groups can be far from an ungated leaf of the
tree. On this layout the spare flops take the nearest leaf with room for
them, at most four a leaf (``spare_leaf_max``), and a group still more
than 60 um from its leaf (``spare_clock_reach``) gets a buffer of its own
beside it.

Band and units
~~~~~~~~~~~~~~

Below the row and its halo lies a band of 83.1 um over the whole core
width, about 28,300 um2 of rows, for about 9,100 um2 of routed cells, so
the band is about a third full. Each lane's datapath stands below its
own pair, the fetch below the capture pair, the fit and the control unit
in the band between them and below, and the capture write path above the
three rows of tap port registers. The placer's target density stays at
the base's 0.62, which keeps each unit together near its pins. No unit
region is set at first; the trial placement put every unit where the
list above says.

Pin escape
~~~~~~~~~~

Each pair has 1,046 SRAM signal nets (256 write data, 256 read data, 8
address, enable, write enable and the clock, for each SRAM). The SRAMs
block M1 to M4 only, so these nets leave their pins on M4 into the
channel and run down to the band on M5 and M7 over the channel and both
SRAMs, and on M3 in the channel.

=============================  ============  =============  ============
layer over a pair (84.2 um)    pitch (um)    tracks         after the
                                                            router's share
=============================  ============  =============  ============
M5, vertical                   0.048         1,754          1,316
M7, vertical                   0.064         1,316          1,118
=============================  ============  =============  ============

About 2,430 vertical tracks, less some 40 a SRAM under the grid's M5
straps, serve 1,046 nets, about 2.3 times the demand (2.2 over lane 2's
narrower pair). The band's horizontal supply is about 1,300 M4 and 1,100
M6 tracks through any vertical cut. The wires that run along the band
are the lead broadcast and the partner bins from the fetch to the lanes
(about 130 wires, the farthest about 170 um to lane 0), the fit's reads
of the three lanes' read data (768), the freeze stages and the capture
write path (256 wires up through the capture pair's channel). The worst
cut, between lane 1 and the capture pair, carries well under a third of
the horizontal supply.

Freeze, tap and north pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Freeze enters at the middle of the south edge and reaches the farthest
SRAM enable, lane 0's bank 0, about 280 um away in the base's three
stages. The 260 tap pins stand about 1.31 um apart along the south edge
(1.06 um on the standard outline), in bit order with the controls
between bits 127 and 128. The APB group, the clocks, the resets and the
scan ports are on the north edge, centred on the core_clk entry above
the gap between lane 1 and the capture pair.

Global-route criterion
~~~~~~~~~~~~~~~~~~~~~~

As for the base: detailed routing starts only when the placement's
congestion estimate and the global route both end with no gcell edge
short of real tracks, and the global route's overflow over the adjusted
capacity is at most 25 tracks. If the global route shows a channel short
of tracks, the plan's second arrangement (pairs back to back with each
pin edge facing its own channel, or the capture pair moved into the
band) is tried next. The outline is the rule's and is not enlarged to
make a floorplan fit.

Open items
----------

- The global router ends with a few gcell edges over the adjusted
  capacity (3 tracks in the 3.0 run, one of them on M6; 19 on the compact
  outline, 17 of them on M6; 16 on M6 in the 1.1 run, 23 in 1.0). In the earlier runs they lay at the capture
  stack's pin edge and at the mouth of the gap between lane 1's two SRAMs.
  Every such edge has real tracks free, and the detailed router routes
  them clean.
- The SRAM timing rests on its single typical Liberty view, so slack
  figures through it are estimates, and its 50 ps hold does not shrink at
  FF.
- Not every SRAM leaf finds a tap early enough within reach, so two
  SRAMs of 3.0 get less than the 50 ps lead at SS (section Clock plan).
- The compact outline's stack move rule and the grid check keep every M9
  strap. The rule does not look at the first and the last stack, which
  stand against the core's edges and do not move; their inner ends are
  clear on both outlines, and the grid check would stop a layout where
  they are not.
- The compact layout's register clock spread (58.4 ps at SS, against
  46.8 ps on 3.0) costs 522 more hold buffers than 3.0.
- On the derivative the SRAM clocks lead the registers by 60.5 to
  71.1 ps at SS, above the 50 ps aim. The SRAM read and write classes keep
  more than 130 ps of setup slack, so the extra lead costs nothing that a
  report shows, and the leaf sizes were left as they are.
- Five spare groups in the derivative's pair channels are more than
  60 um from any ungated leaf and have a clock buffer of their own. A
  spare rule that keeps groups out of the channels, or a leaf of their
  own there, would be plainer, but the clock report and the spare check
  pass as it is.
- The derivative's tap ports limit its setup (+28.5 ps at SS) through the
  hold cells that the zero minimum input delay needs at FF, as on the
  base's outlines.
