PRIMULA-CDE integration
=======================

PRIMULA-CDE is delivered to the DSP top as one flat ASAP7 macro,
``primula_cde``, on a die of 284.58 x 142.29 um. It runs on ``core_clk`` at
1.0 GHz, or at 1.1 GHz in the faster speed grade, and on ``apb_clk`` at
250 MHz, which are asynchronous to each other. It contains eight
fakeram7_64x256 SRAMs. The dual-channel DSP places two instances, one for
each receive channel. The ports and their behaviour are given in
:doc:`interface`. From release 4.0 the same block also comes on a second
outline, the compact outline of 254.34 x 127.17 um at 1.0 GHz only, which
the top may place instead of the standard one. It is described in section
Compact outline, and the other sections describe the standard outline.
The 4,096-point derivative ``primula_cde_4k``, for the long-haul line
card, is a macro of its own with its own slot (section The 4,096-point
derivative).

On the standard outline ``make`` builds the layout of release 5.3. It is
one layout on the outline, pins, pin order, SRAM stacks, power grid,
decap fill and spare rule of release 2.0, built and repaired at 909 ps and
signed off at two speed grades, 1.0 GHz and 1.1 GHz (sections Speed grades
and Release 3.0). Its function is that of 2.0 with the mends of 5.2 and
5.3 at the APB (:doc:`interface`, sections Interrupt, Where requests meet
and Resets and first accesses).
Unless a table names another source, the figures of the standard outline
below come from the 3.0 layout, its sign-off runs at both grades
(configurations ``signoff/primula_cde.toml`` and
``signoff/primula_cde_1g1.toml``) and the project's checks that
``make signoff`` ran with them. Release 5.3's layouts have new cell
places, trees and wires on the same outlines, pins and grids; their
sign-off figures are in the README and in ``runs/release_5_3.rst``, and
their views passed ``make check-views``, whose figures are not copied
here. Releases 5.1, 2.0 and 1.2 rebuild from their commits ``833ccea``,
``ff8199c`` and ``0fccfb8``.

Views
-----

``make views`` writes all hand-off views into ``build/flow/views``, and
``make signoff`` builds them before it runs the sign-off command. The GDS
is merged by ``make gds`` and copied into the same folder. The constraints
view is one file a grade. All other views serve both grades.

==================  =========================  ==============================================
view                file                       contents
==================  =========================  ==============================================
GDS                 ``primula_cde.gds``        the routed layout with the cell layouts
LEF abstract        ``primula_cde.lef``        outline, signal pins, supply pins, obstructions
netlist             ``primula_cde.v``          routed netlist, tap, endcap and spare cells kept
Liberty, slow       ``primula_cde_SS.lib``     SS, 0.63 V, 100 C
Liberty, fast       ``primula_cde_FF.lib``     FF, 0.77 V, 0 C
SPEF                ``primula_cde.spef``       parasitics of the routed nets
SDC, 1.0 GHz        ``primula_cde.sdc``        functional constraints with the 1.0 GHz budgets
SDC, 1.1 GHz        ``primula_cde_1g1.sdc``    functional constraints with the 1.1 GHz budgets
==================  =========================  ==============================================

The netlist carries the 630 spare cells (45 groups named ``spare_g00`` to
``spare_g44``, :doc:`floorplan`, section Spare cells) with their tie cells,
so that a metal-only change can be written against it. Their outputs are
open and they appear in no timing arc. It leaves out the decap and FILLER
cells, which have no signal pins.

Each Liberty file is a timing model of the routed block at one corner,
written in a session that has loaded that corner's libraries alone. The
model is written from the functional constraints without the outside
driving cell, which would otherwise be counted into each arc of a port.
Its setup and hold arcs include the 5% derate of the paths inside the
block. The clock-to-output and clock-tree arcs do not, and the derate of
the top applies to them as to any cell delay. There is no typical view.

Both models are written from the constraints of the 1.1 GHz grade
(``core_clk`` at 909 ps) and serve both grades, because their arcs do not
depend on the period. To confirm this, we wrote both models again from the
3.0 routed database and parasitics in the same way, once with those
constraints and once with the 1.0 GHz ones (1,000 ps, the tap budget at
650 ps, the scan budget and the crossing bounds at that period). At
909 ps both came out byte for byte the same as the views. At 1,000 ps the
SS model was again the same, and the FF model differed in one value only,
the minimum period of ``core_clk``, by 0.0001 ps (586.72797 against
586.72784 ps). Every setup, hold, clock-to-output, clock-tree and pulse
width arc is the same at both periods. The models give ``core_clk`` a
minimum period of 879.3 ps at SS and 586.7 ps at FF, shorter than the
period of either grade. The top times the models with its own clock.

The views cover the functional mode only. ``scan_mode`` and ``scan_en``
are held at 0 there and have no arcs. Neither have the 14 inputs that the
block does not read: ``apb_paddr[1:0]``, ``apb_pstrb[3]``,
``apb_pprot[2:0]`` and ``apb_pwdata[31:24]`` (see :doc:`interface`,
sections Ports and Registers).

Each SDC holds the constraints that the block was signed off with in the
functional mode at its grade: both clocks, the port budgets, a
BUFx4_ASAP7_75t_R driving each input, 5 fF on each output, the crossing
exceptions, the bounds of the two scan links between the clocks and the
5% derate. The two files differ only in the period of ``core_clk``, in the
budgets that follow from it (the tap inputs and ``tap_req``, the scan
ports at 40% of the period) and in the bound of the crossings and scan
links, which is one ``core_clk`` period. Their driving cells name no
library, so that they read at either corner. The port delays refer to a
register clock pin inside the block (``-reference_pin``), which stands for
the mean clock arrival that the budgets count from. In 3.0 these are
``u_fit.scale_x_q[0]`` for ``core_clk`` and ``u_apb.prdata_q[0]`` for
``apb_clk``, in both files.

Plain OpenSTA reads both SDC files with the netlist without a message, at
SS and at FF (``make check-views`` at each grade in the 3.0 sign-off
runs). We did not repeat the plain OpenSTA timing of the 3.0 views, so
there is no 3.0 figure to set against the sign-off slacks. On the 2.0
views, with the netlist, the SPEF, the SDC and the cell libraries, it had
reported a setup slack of +36.2 ps at SS and a hold slack of +7.8 ps at
FF, against +39.5 ps and +7.5 ps in the 2.0 sign-off run. Its worst setup
endpoint was the port register of ``tap_data[58]``, among the worst of
that run (``tap_data[57]`` to ``[62]``), and its worst hold endpoint was
the scan input of the ``freeze`` port register, as in that run. At SS it
timed no register of the APB domain on ``core_clk``. On the 1.1 views it
had not stopped ``core_clk`` at the APB clock mux (``u_apb_clock_mux``)
when ``scan_mode`` is 0, and had timed the 89 APB registers on both
clocks, with the extra paths meeting timing.

The SPEF is the extraction of the routed block by the layout flow. The
extraction rules have one corner, and the same file serves SS and FF.

Speed grades
------------

One layout is signed off at two grades (:doc:`specification`, section
Speed grades). The 1.0 GHz grade is that of the requirements. The
1.1 GHz grade serves a DSP that runs faster, and gives the tap interface
the same share of the period outside the block, 65%. The top picks a
grade by its ``core_clk`` period and reads that grade's SDC. Every other
view is the same.

Each delay below lies outside the block and counts from the mean register
arrival (section Clocks).

==============================================================  ========  ==================  ==================
ports                                                           clock     1.0 GHz, max / min  1.1 GHz, max / min
==============================================================  ========  ==================  ==================
``core_clk`` period in the functional mode                      core_clk  1,000 ps            909 ps
``tap_data``, ``tap_valid``, ``tap_sof``, ``freeze`` (input)    core_clk  650 / 0 ps          591 / 0 ps
``tap_req`` (output)                                            core_clk  650 / 0 ps          591 / 0 ps
inside the block on a tap path                                  core_clk  350 ps              318 ps
APB inputs (``apb_paddr`` to ``apb_pprot``)                     apb_clk   1,800 / 0 ps        1,800 / 0 ps
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                 apb_clk   1,800 / 0 ps        1,800 / 0 ps
``irq``                                                         apb_clk   2,000 / 0 ps        2,000 / 0 ps
``scan_in``, ``scan_en``, ``scan_mode``, 40% of the period      core_clk  400 / 0 ps          363.6 / 0 ps
``scan_out``, 40% of the period                                 core_clk  400 / 0 ps          363.6 / 0 ps
==============================================================  ========  ==================  ==================

The 1.1 GHz grade asks more of the top than of the block. The equalizer
drives its tap bus across half the DSP, and that wire does not get faster
with the clock. The DSP top must therefore retime or rebuffer the tap bus,
and the paths to ``tap_valid``, ``tap_sof``, ``freeze`` and from
``tap_req``, until they fit in 591 ps. A top that uses its full 650 ps
today will miss at 1.1 GHz, even though the block signs off at that
grade.

Both grades passed sign-off on the 3.0 layout. The figures that bear on
the tap interface:

=================================================  ==========  ==========
3.0 sign-off runs                                  1.0 GHz     1.1 GHz
=================================================  ==========  ==========
worst setup slack at SS (``tap_data[207]`` input)  +54.6 ps    +22.6 ps
setup slack of ``tap_req`` at SS                   +163.2 ps   +131.2 ps
``freeze`` port register at SS (check-freeze)      +66.8 ps    +34.8 ps
worst hold slack at FF                             +11.7 ps    +11.7 ps
power at TT over the workload                      41.3 mW     43.2 mW
=================================================  ==========  ==========

Power at TT is judged over the workload at each grade's own period, with
the activity of the simulation at that period. The 1.0 GHz run gives
41.3 mW and the 1.1 GHz run 43.2 mW, against a goal of 46.0 mW at both.
Shift, ``apb_clk``, the clock uncertainties and the IR-drop limit are the
same at both grades.

Release 3.0
-----------

Release 3.0 is built anew from synthesis, with the functional constraints
at 909 ps in every stage that repairs timing. The outline, pins and pin
order, SRAM stacks, power grid, decap fill and spare rule are those of
2.0, and so are the RTL and the function at the ports and registers. The
repair at 909 ps took faster cells. Of the 57,229 placed cells 11,872 are
LVT and 2,569 (4.5%) SLVT, where the 2.0 netlist had 8,401 and 2,117.

We compared the 3.0 views with those of 2.0, file by file. The DSP top
takes anew:

- the GDS: a new layout, with new base layers and wiring throughout, and
  the same top cell, outline and empty ``fakeram7_64x256`` cell at the
  eight SRAM places.
- the netlist: synthesized, placed and routed anew. It has 61,260
  instances (2.0: 61,141). The 10,490 functional registers and the 79
  clock gates, the eight SRAM gates among them, keep their names. The
  SRAM clocks have the leaf buffers ``sram_clock_leaf_0`` to
  ``sram_clock_leaf_7`` (BUFx2 to BUFx12f) and three branch buffers
  (``sram_clock_branch_0``, ``_4`` and ``_5``, BUFx12f) where 2.0 had six.
  The spare rule placed 45 groups with 630 cells on the new placement
  (2.0: 43 groups, 602 cells), none of them used. 4,366 of the instance
  names, mostly of repair buffers and synthesized logic in the fit and
  the lanes, do not occur in 2.0, and 4,247 names of 2.0 are gone.
- both Liberty files: the same 387 pins, 744 arcs and operating points,
  with new values. At 20 ps on the clock and data pins and 5 fF, the arcs
  of the tap bus moved by -45.4 to +56.8 ps at SS (the setup of
  ``tap_data[174]``, -80.5 to -23.8 ps) and by -14.5 to +20.4 ps at FF.
  The clock-to-output of ``tap_req`` grew by 31.4 ps at SS (late, 391.4 to
  422.9 ps). Among the other functional ports the largest change is the
  setup of ``apb_penable`` at SS, 212.2 to 173.9 ps. The largest change
  of any port arc is -82.9 ps, the late clock-to-output of ``scan_out[3]``
  at SS (510.0 to 427.1 ps). The longest clock-tree path of ``core_clk``
  at SS fell from 301.9 to 294.9 ps, and the shortest rose from 196.9 to
  199.9 ps. The minimum period of ``core_clk`` fell from 970.0 to
  879.3 ps at SS, and from 619.7 to 586.7 ps at FF. Pin capacitances
  changed by up to 2.65 fF at an output (``scan_out[6]``, 0.17 to 2.81 fF)
  and by up to 0.74 fF at an input (``apb_psel``, 1.58 to 0.84 fF at FF).
  Sections Clocks and Port budgets give the new figures.
- the SPEF, extracted from the new layout.
- the SDC, now two files. ``primula_cde.sdc`` holds the 2.0 constraints
  at 1.0 GHz with other reference registers (``u_fit.scale_x_q[0]`` for
  ``core_clk``, where 2.0 had ``u_fetch.g_stream[1].u_stream.head_q[97]``,
  and ``u_apb.prdata_q[0]`` for ``apb_clk``, where 2.0 had
  ``u_apb.prdata_q[20]``). It adds the bounds of the two scan links
  between the clocks (from ``u_apb.req_q`` to the scan input of
  ``u_ctrl.access_word_q[1]``, and from ``u_ctrl.ack_read_data[15]`` to
  the scan input of ``u_apb.req_write_data[11]``), each at one ``core_clk``
  period with no hold check, like the other crossings. Those links carry
  nothing in the functional mode. ``primula_cde_1g1.sdc`` is the same
  file with ``core_clk`` at 909 ps, the tap inputs and ``tap_req`` at
  591 ps, the scan ports at 363.6 ps and the crossing and scan link bounds
  at 909 ps. A comment line that lists the libraries of the session that
  wrote the file now names the SS libraries alone.

The LEF abstract is the same file as that of 2.0, byte for byte. The
outline, pin names, pin shapes and layers, supply straps, obstructions and
the order of the entries are unchanged. The die and the pin section of the
routed DEF are also the same as in 2.0.

Two figures change what the top must provide at 1.0 GHz, both in its
favour. The mean register arrival of ``core_clk`` at SS fell from 271.9 to
267.1 ps (section Clocks). The static drop of the block fell to 1.25% on
both rails, which leaves the top 12.25 mV on each, where 2.0 left 10.4 mV
on VDD and 11.7 mV on VSS (section Supply). At 1.1 GHz the block draws
more, and leaves the top 11.4 mV on each rail.

Firmware reads nothing differently from 2.0. The registers, ``ID``
version 2 and the ``SATURATED`` bits 10:8 of ``STATUS`` are the same.

Release 2.0
-----------

Release 2.0 is built anew from synthesis. Each SRAM's clock pin sits
behind a clock gate of its own in ``cde_sram``, enabled by the SRAM's
``ce_in`` or by the core reset and opened by ``scan_en``
(:doc:`specification`, section Clocks and resets). The tree stage places
the gate and a leaf buffer in front of the pin and feeds the gate from an
early tap of the tree (:doc:`floorplan`, section Clock plan). The function
at the ports and registers is that of release 1.2. ``make views`` writes
the 2.0 views into ``build/flow/views``, with the same files and names as
before.

We compared the 2.0 views with those of 1.2, file by file. The DSP top
takes every view anew:

- the GDS: new base layers and wiring throughout, with the same top cell,
  outline and empty ``fakeram7_64x256`` cell at the eight SRAM places.
- the netlist: synthesized and placed anew. It has 79 clock gates (71 in
  1.2), the eight SRAM gates among them, the leaf buffers
  ``sram_clock_leaf_0`` to ``sram_clock_leaf_7`` (BUFx2 to BUFx12f) and
  six branch buffers ``sram_clock_branch_N`` (BUFx12f). It carries 602
  spare cells in 43 groups, none of them used, where 1.1 and 1.2 had 644
  in 46 groups. 6,505 of its 61,141 instance names, mostly of repair
  buffers and synthesized logic, do not occur in 1.2.
- both Liberty files: the same 387 pins, 744 arcs and operating points,
  with new values. At 20 ps on the clock and data pins and 5 fF, the
  arcs of the functional ports moved by up to 71.4 ps (the setup of
  ``apb_paddr[3]`` at SS, 342.5 to 413.9 ps), and those of the tap bus by
  -68.5 to +62.8 ps at SS and -28.3 to +25.6 ps at FF. The largest change
  of any arc is +95.6 ps, the late clock-to-output of ``scan_out[3]`` at SS.
  The longest clock-tree path of ``core_clk`` grew by 28.8 ps at SS. Pin
  capacitances changed by at most 0.86 fF (``scan_out[6]``), and by at most
  0.64 fF at an input.
- the SPEF, extracted from the new layout.
- the SDC: the same constraints, line for line, with other reference
  registers for the port budgets of both clocks
  (``u_fetch.g_stream[1].u_stream.head_q[97]`` for ``core_clk``,
  ``u_apb.prdata_q[20]`` for ``apb_clk``).

The LEF abstract has the same outline, pin names, pin shapes and layers,
supply straps and obstructions as that of 1.2. Only the order of its
entries differs, since the supply pins now come last and the 1.2
abstract, read from its DEF, had them first. A top that compares the
abstract as text sees that change alone.

Two figures change what the top must provide. The mean register arrival
of ``core_clk`` at SS rose from 252.5 to 271.9 ps, because the branch
buffers and the gates load the first levels of the tree, so the top's
clock must reach the block that much earlier (section Clocks). The static
drop of the block on VSS rose from 1.06% to 1.33%, which leaves the top
11.7 mV on VSS where 1.2 left 13.6 mV (section Supply).

Power at TT over the workload was 41.2 mW (1.2: 55.6 mW), of which the
eight SRAM clock pins take 7.3 mW (1.2: 21.5 mW). It is an estimate that
rests on the SRAM's single typical view, which charges the clock pin at
every edge. A compiled SRAM that stops its own clock while ``ce_in`` is
low would gain much less from the gate. The leakage of the decap cells is
not included.

Firmware reads nothing differently from 1.2. The registers, ``ID``
version 2 and the ``SATURATED`` bits 10:8 of ``STATUS`` are the same.

Release 1.2
-----------

Release 1.2 keeps every base layer of 1.1: the cells, their places, the
pins, the outline, the clock tree and the layers from V5 up are those of
1.1. Of the 644 spare cells, 55 carry the saturation flags and the ID
version, and 101 nets were routed again on M2 to M5 with vias V1 to V4
(``runs/release_1_2.rst``). At release 1.2's commit ``0fccfb8``, ``make
eco eco-views`` builds the 1.2 layout in ``build/eco`` and its views in
``build/eco/views``, with the same files and names as the 1.1 views. On
main, the ECO stage takes a change script and holds no change of its own.

Against 1.1, the DSP top took anew:

- the GDS: the same base layers, new wiring on M2 to M5 and V1 to V4;
- the netlist: the 55 spares are joined to the design, the other 589 stay
  tied, and the three flag flops stand in scan chains 11, 12 and 14;
- both Liberty files: the arcs at the ports are those of 1.1 to within
  0.1 ps (``make check-views`` prints them for both releases), since no
  path from or to a port changed;
- the SPEF, with the 55 new nets and the rerouted ones;
- the SDC: the same constraints; it names another ``core_clk`` register
  as the reference of the port budgets, the one nearest the mean arrival
  on the 1.2 tree, which the three flag flops moved by less than 0.1 ps.

The LEF abstract has the same outline, pins, pin shapes, supply straps
and obstructions as that of 1.1; only the order of its entries differs
(the supply pins come first), since the 1.2 database is read from its
DEF. A top that compares the abstract as text sees that change alone.

Against 1.1, firmware reads two things differently:

- ``ID`` bits 7:4, the version field, read 2 (1.1: 1).
- ``STATUS`` bits 10:8 are ``SATURATED``, one bit a lane, set when the
  fit's shift-and-saturate step clipped a component of that lane in the
  run, cleared by an accepted start and kept by a refused one
  (:doc:`specification`, section Saturation flags; :doc:`interface`,
  section Registers). In 1.1 these bits read zero. A firmware that
  repeats a run with a larger ``SHIFT`` for a lane whose bit is set does
  not need to derive the clip from the sums.

Outline, layers and pins
------------------------

The abstract is ``CLASS BLOCK`` with the die as its size. The core of
280.26 x 137.97 um lies 2.16 um inside the die edges (:doc:`floorplan`,
section Outline).

=========  ============================================  ==========================
layer      use in the block                              top over the block
=========  ============================================  ==========================
M1, M2     cell pins and rails, signals on M2            nothing
M3 to M7   signals and clock tree; on M3 also VDD and    nothing
           VSS straps at the row ends beside the stacks
M8         straps over the SRAMs, 1.6 um every 6.4 um    nothing
M9         VDD and VSS straps, the supply pins           connections to the straps
Pad        not used                                      supply straps
=========  ============================================  ==========================

The abstract obstructs all layers from M1 to M9, and the Vt implant
layers, over the whole outline. The top therefore routes no signal over
the block, and its M9 straps stop at the block edge. Inside the block no
signal is routed above M7.

All signal pins are on M5, 0.024 um wide and reaching 0.4 um in from the
die edge. The positions below are pin centres, measured from the west
die edge.

========================================================  ======  ==============================
pins                                                      edge    x (um)
========================================================  ======  ==============================
``tap_data[0]`` to ``tap_data[127]``                      south   2.70 to 139.60, in bit order
``tap_valid``, ``tap_sof``, ``freeze``, ``tap_req``       south   140.65, 141.76, 142.81, 143.92
``tap_data[128]`` to ``tap_data[255]``                    south   144.97 to 281.87, in bit order
APB, clocks, resets, ``irq``, ``scan_en``, ``scan_mode``  north   131.34 to 149.39
``core_clk``                                              north   142.28
``scan_in[i]``, ``scan_out[i]``                           north   6.16 to 278.32, in pairs
========================================================  ======  ==============================

The tap bus follows the bit order of the equalizer, with ``tap_data[0]``
at the west end, and is spread evenly over the core width about 1.08 um
apart. The north group sits at the middle of the edge at 0.192 um. The scan
pins pair up on either side of it, eight pairs to the west and eight to
the east (:doc:`floorplan`, section Pins).

Supply
------

VDD and VSS enter on M9 straps, which are the supply pins of the
abstract. The straps run north to south over the core height, from
y = 2.1 um to 140.1 um.

==========  =====  ===========  =========  ============================
net         count  width (um)   pitch      first strap centred at (um)
==========  =====  ===========  =========  ============================
``VSS``     13     1.6          21.6 um    7.56
``VDD``     13     1.6          21.6 um    18.36
==========  =====  ===========  =========  ============================

A VDD strap lies 10.8 um east of each VSS strap. The cell rails climb to
the straps that cross them, and the SRAM supply pins reach M9 through the
M8 straps above the SRAMs (:doc:`floorplan`, section Power grid).

The top connects its grid to the straps from above, with Pad straps
across the block and V9 cuts where a Pad strap crosses an M9 strap of the
same net. In OpenROAD's grid generator this is a macro grid over the
instance with a connection between M9 and Pad.

The static drop limit is 3% per rail. It is shared between the block and
the top, since their drops add. Each 3.0 sign-off run analysed the block
statically at TT (0.7 V), with the power of the workload at its grade and
all M9 straps held at the ideal supply. The 1.0 GHz run drew 41.3 mW and
the 1.1 GHz run 43.2 mW.

=======  ====  ===============================================  =============  ======================
grade    rail  drop in the block                                limit          left for the top
=======  ====  ===============================================  =============  ======================
1.0 GHz  VDD   1.25% (8.75 mV, at a ``core_clk`` tree buffer)   3% (21.0 mV)   1.75% (12.25 mV)
1.0 GHz  VSS   1.25% (8.75 mV, at a buffer of the capture)      3% (21.0 mV)   1.75% (12.25 mV)
1.1 GHz  VDD   1.37% (9.59 mV, at the same tree buffer)         3% (21.0 mV)   1.63% (11.4 mV)
1.1 GHz  VSS   1.37% (9.59 mV, at the same capture buffer)      3% (21.0 mV)   1.63% (11.4 mV)
=======  ====  ===============================================  =============  ======================

The worst VDD point is a BUFx24 of the second level of the ``core_clk``
tree (``clkbuf_2_1__f_core_clk``), and the worst VSS point a slew buffer
of the capture unit (``load_slew4520``) in the south-east corner of the
core, by the east end of the tap bus. The grid of the top may therefore
drop no more than 12.25 mV on each rail at the M9 straps of the block at
1.0 GHz, and no more than 11.4 mV at 1.1 GHz, at the power above. In 2.0
the block left 10.4 mV on VDD and 11.7 mV on VSS, and in 1.1 and 1.2
9.7 mV and 13.6 mV. The SRAM power rests on its typical view, and the
drop figures are estimates.

Clocks
------

The port budgets count from the mean arrival of the clock at the block
registers. To keep the budgets as specified, the clock of the top must
reach each clock pin of the block earlier than the top registers by that
arrival. The block registers are then clocked together with the top
registers that talk to them.

=============  ======  ========================  =======================
clock          corner  view, pin to sinks (ps)   registers, mean (ps)
=============  ======  ========================  =======================
``core_clk``   SS      199.9 to 294.9            267.1
``core_clk``   FF      118.5 to 177.0            160.5
``apb_clk``    SS      120.7 to 137.8            133.1
``apb_clk``    FF      70.9 to 79.0              75.0
=============  ======  ========================  =======================

The view columns are the minimum and maximum clock-tree paths of the
Liberty files, at a 20 ps transition on the clock pin, without derate or
outside driver, as ``make check-views`` prints them for the 3.0 views. The
minimum is at the SRAM clock pins, which lead the registers by design. The
register means are those of the 3.0 sign-off runs, midway between the
early and late arrivals, with the 5% derate and the BUFx4 in front of the
pin. The runs of both grades give the same means, since the tree does not
depend on the period. The registers at the ports stay within 14.5 ps of
that mean in both runs (limit 30 ps). In 2.0 the ``core_clk`` means were
271.9 ps at SS and 162.3 ps at FF, and in 1.2 252.5 ps and 150.6 ps.

The latest register arrivals, late and derated, are 314.8 ps at SS (at a
spare flop) and 186.3 ps at FF (at a write address register of the
capture) for ``core_clk``, and 149.7 ps and 83.2 ps for ``apb_clk``. They
come from the clock report of the project's checks in the 3.0 run, on the
routed database with the parasitics of the SPEF view, one corner a
session. The ``core_clk`` tree has 10,499 sinks in the functional mode
(the 90 spare flops and the eight SRAMs among them) and the ``apb_clk``
tree 89. Behind the 79 clock gates are 9,748 of the 10,580 registers and
all eight SRAM clock pins.

Port budgets
------------

The top must keep its part of each path within the share of its grade,
given for both grades in the table of section Speed grades. The delays lie
outside the block and count from the mean register arrival above. The
clock uncertainties are 30 ps for setup and 10 ps for hold on
``core_clk``, and 120 ps and 10 ps on ``apb_clk``, at both grades. Each
input is driven by a BUFx4_ASAP7_75t_R, and each output drives 5 fF.

The scan share is 40% of the period, so it is 1,600 ps at the shift
period of both grades. ``core_rst_n`` and ``apb_rst_n`` are asynchronous.
Each must reach the clears of the first two flops of its synchronizer
within 1,000 ps at either grade, and has no hold check.

The Liberty views give the block side of these paths, counted from the
clock pin of the block, and serve both grades. The figures below are those
that ``make check-views`` printed for the 3.0 views, at 20 ps on the clock
and data pins and 5 fF, the worse of rise and fall.

===================  ================  ===============
input                setup at SS (ps)  hold at FF (ps)
===================  ================  ===============
``tap_data[0]``      -29.0             97.8
``tap_valid``        -39.6             103.9
``freeze``           -28.3             99.7
``apb_psel``         259.1             14.9
``apb_pwdata[0]``    82.6              21.1
===================  ================  ===============

===================  =============================  ==============================
output               clock-to-output, SS late (ps)  clock-to-output, FF early (ps)
===================  =============================  ==============================
``tap_req``          422.9                          229.9
``apb_prdata[0]``    290.7                          139.8
``apb_pready``       507.4                          151.0
``irq``              313.3                          150.5
===================  =============================  ==============================

The late clock-to-output of ``tap_req`` is 240.1 ps in the FF view,
against 422.9 ps in the SS view.

Reset and start-up
------------------

Both resets are active low and asynchronous at the port. Each is
synchronized in its clock domain, and both clocks must run while a reset
acts. The sequence at power-up is:

1. Hold ``scan_mode`` and ``scan_en`` at 0, and start ``core_clk`` and
   ``apb_clk``.
2. Assert ``core_rst_n`` and ``apb_rst_n``, in either order. The core
   enters reset within three ``core_clk`` edges. From the third
   ``apb_clk`` edge, ``apb_pready`` and ``irq`` are low and no transfer is
   accepted.
3. Release both resets, in either order and at any time relative to the
   clocks.
4. The core leaves reset at the 19th ``core_clk`` edge after
   ``core_rst_n`` rises, and the bridge at the 19th ``apb_clk`` edge after
   ``apb_rst_n`` rises. An access presented earlier waits for the bridge,
   and one that the bridge takes before it sees the core out of reset ends
   with ``apb_pslverr``.

``tap_req`` is low throughout a core reset, and the tap is ignored. The
edge counts, and what a reset of one domain alone does, are given in
:doc:`interface`, sections Resets and first accesses and Where requests
meet.

Scan
----

In test, ``scan_mode`` is held at 1 throughout. The clock mux then clocks
the APB domain from ``core_clk``, and the 16 chains shift on ``core_clk``
at 250 MHz (4.0 ns) while ``scan_en`` is 1, at either grade. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The scan flops have an inverting output
only, and a chain of odd length returns the complement of what was
shifted in.

Release 3.0 stitches its 10,478 scan flops anew on its own placement. The
scan shift check of the 3.0 run shifted through all chains of the routed
netlist:

=================  =====  ========================================
chains (3.0)       flops  ``scan_out[i]`` gives
=================  =====  ========================================
0 to 13            655    the complement of the bit shifted in
14, 15             654    the bit shifted in
=================  =====  ========================================

The lengths are those of 2.0, but the flops stand in another order, so
test patterns must be generated from the 3.0 netlist. The 81 flops of the
APB domain form one segment of chain 7 (positions 566 to 646), where they
stood in chain 8 in 2.0. ``scan_en`` reaches the 10,557 scan enables of
flops and clock gates, the eight SRAM gates among them, through a buffer
tree of four levels. In shift it opens every SRAM gate, so the SRAMs are
clocked at every shift edge and their contents are not defined after a
shift (:doc:`specification`, section Clocks and resets).

Release 2.0 had the same chain lengths and inversions. In release 1.2
the three flag flops joined chains 11, 12 and 14, which
then had 655 flops like chains 0 to 10, while chains 13 and 15 had 654. A
flag flop was a plain flop whose scan multiplexer was built of spare
gates, and ``scan_en`` reached 10,546 scan enables and ten spare gate
inputs of the patch. In release 1.1, chains 0 to 10 had 655 flops and
chains 11 to 15 had 654. The chain lengths and inversions are those of
the scan shift check of the project, which shifted through all chains of
the routed netlist of each release.

The sign-off command times the functional mode and the shift mode, in
which ``scan_en`` is held at 1, at SS and FF. The capture cycle
(``scan_mode`` 1, ``scan_en`` 0, the APB domain on ``core_clk`` at 4.0 ns)
is timed only by the capture timing check of the project, which
``make signoff`` runs after the sign-off command. No mode times the
``scan_en`` tree itself, since each mode holds ``scan_en`` constant. Its
delay from the pin to the last scan enable is not covered by any figure
here.

SRAMs
-----

The eight SRAMs are instances of fakeram7_64x256: two banks in each of
the three lanes (``g_lane[l].u_lane.g_bank[b].u_bank.u_macro``) and the
two capture SRAMs (``u_capture.g_sram[s].u_sram.u_macro``). The kit ships
no layout for this memory, and the GDS holds an empty cell named
``fakeram7_64x256`` at these eight places. The top must fill that cell
with the memory layout, matching the pins of its LEF, before the DRC and
LVS of the top. The sign-off DRC read the SRAMs as black boxes made of
their LEF pins.

Each SRAM's clock pin is driven by a leaf buffer (``sram_clock_leaf_N``)
behind the SRAM's own clock gate. The pin therefore toggles only in the
cycles that access the SRAM, while a core reset lasts, and in shift.

The SRAM Liberty is a single typical view (0.7 V, 25 C), which the block
timing uses at SS and at FF with a 10% derate early and late. The paths
through an SRAM, the clock arrival at its clock pin, and the SRAM share of
the power and of the static drop are therefore estimates.

What sign-off judged
--------------------

The DRC deck runs on 87 of the 435 windows of the die in each sign-off
run, a fifth of the die. Release 3.0 is a new layout, so the draws of
earlier releases judge none of its windows. On the 3.0 layout the default
draw and eight seeded draws judged 251 windows with no marker
(``runs/drc_windows_3_0.csv``). The other 184, among them those over the
SRAMs, were drawn by none (``runs/release_3_0.rst``). On the 2.0 layout
nine draws had judged 247 windows, and on the 1.1 layout 31 draws 333.
The top's own DRC, with the SRAM
layout in place, has to cover the windows over the SRAMs.

Checks
------

``make check-views`` reads the views as the top will. It checks the size
of the abstract against the die of the routed DEF, its pins against the
ports of the netlist with their edges, layer and tap order, and its
supply straps. At each corner it checks the operating point of the
Liberty file against that of the cell library, the clocks and the arcs of
the ports, and that plain OpenSTA reads the SDC of the chosen grade
(``GRADE=1g0`` or ``GRADE=1g1``) with the netlist. It then
checks that the fast clock-to-output of each output is under 0.8 of the
slow one, the port delays, drivers and loads of the SDC against the
budgets of that grade's sign-off configuration, the SPEF against the nets of the netlist, and the top
cell and empty cells of the GDS. It prints the pin positions and the
Liberty figures of these notes.

It passed on the 3.0 views at both grades, in the checks of the 3.0
sign-off run, as it had on the views of 1.1, 1.2 and 2.0. It failed
3 items, and exited with 1, on a copy of the views in which
``tap_data[5]`` was moved to the north edge, the SDC named the slow
library in its driving cells, and the slow model stood under the name of
the fast one with the fast operating point.

Compact outline
---------------

From release 4.0 the block is also delivered as a second macro, on the
compact outline, for a top that reserves the smaller slot of the
dual-channel DSP for each estimator (:doc:`specification`, section
Outlines). It is the same synthesized netlist laid out again, with the
same function, ports, pin order, SRAMs, stack order and grid pitch. The
top places either outline. Both abstracts define the macro
``primula_cde``, so a top reads the views of one outline only.

The compact outline offers the 1.0 GHz grade only. Its placement, tree
and repairs timed ``core_clk`` at 1,000 ps with the 650 ps tap budget,
and the sign-off run ``primula_cde_compact`` of release 4.0 passed with
+49.3 ps of setup slack at SS and +9.3 ps of hold slack at FF, the worst
over the functional and shift modes (+10.1 ps in the functional mode).
Release 5.3's compact layout, with its pin bands at 35%, passed with
+28.0 ps and +9.9 ps. Its one
constraints view is the 1.0 GHz file, so a top that runs ``core_clk`` at
909 ps must place the standard outline. The port budgets are those of
the 1.0 GHz column in section Speed grades.

``make views LAYOUT=compact`` writes the views into
``build/flow_compact/views``. We measured them and the routed DEF of that
folder, whose DEF and GDS are the inputs of that sign-off run by sha256,
against the standard outline's in ``build/flow``.

=====  ==============================================  ==============================================
item   compact outline                                 standard outline
=====  ==============================================  ==============================================
die    254.34 x 127.17 um, 32,344 um2                  284.58 x 142.29 um, 40,493 um2
core   250.02 x 122.85 um, 4,630 sites by 455 rows     280.26 x 137.97 um, 5,190 sites by 511 rows
=====  ==============================================  ==============================================

The core lies 2.16 um inside every die edge on both outlines. All 387
signal pins are on M5, 0.024 um wide and reaching 0.4 um in from the die
edge, on the same edges and in the same order as on the standard outline.
The positions are pin centres from the west die edge.

========================================================  ======  ===============================  ===============================
pins                                                      edge    compact, x (um)                  standard, x (um)
========================================================  ======  ===============================  ===============================
``tap_data[0]`` to ``tap_data[127]``                      south   2.65 to 124.76, in bit order     2.70 to 139.60, in bit order
``tap_valid``, ``tap_sof``, ``freeze``, ``tap_req``       south   125.72, 126.68, 127.64, 128.60   140.65, 141.76, 142.81, 143.92
``tap_data[128]`` to ``tap_data[255]``                    south   129.56 to 251.68, in bit order   144.97 to 281.87, in bit order
APB, clocks, resets, ``irq``, ``scan_en``, ``scan_mode``  north   116.22 to 134.27                 131.34 to 149.39
``core_clk``                                              north   127.16                           142.28
``scan_in[i]``, ``scan_out[i]``                           north   5.68 to 248.56, in pairs         6.16 to 278.32, in pairs
========================================================  ======  ===============================  ===============================

The 260 south pins are about 0.96 um apart (0.960 to 1.008 um between
neighbours), where the standard outline has about 1.08 um (1.056 to
1.104 um). The tap bus of the top therefore spans 249.02 um from
``tap_data[0]`` to ``tap_data[255]`` instead of 279.17 um. The 95 pins of
the north group keep their 0.192 um pitch and order, and each lies
15.12 um further west, half the difference in die width, so ``core_clk``
stays on the centre line of the core. The scan pins pair up eight to the
west and eight to the east of the group, as on the standard outline, with
their pairs 14.1 to 14.6 um apart instead of 16.0 to 16.5 um.

The M9 straps follow the standard grid. They are 1.6 um wide, one VDD and
one VSS strap every 21.6 um, with the first VSS strap 5.4 um from the
west core edge and each VDD strap 10.8 um east of a VSS strap. They run
from y = 2.1 to 125.0 um and are the supply pins of the abstract.

=======  =====  =============================================  =====  ========================
net      count  compact, strap centres (um)                    count  standard, centres (um)
=======  =====  =============================================  =====  ========================
``VSS``  12     7.56 to 245.16, every 21.6 um                  13     7.56 to 266.76
``VDD``  11     18.36 to 234.36, every 21.6 um                 13     18.36 to 277.56
=======  =====  =============================================  =====  ========================

The narrower core drops one VSS and two VDD straps at the east end.
Every other strap of the pitch is in place, in the routed DEF, the GDS
and the abstract alike, and the grid stage of the flow fails when one is
missing. The sign-off run found both nets fed and connected, and analysed
the static drop at TT (0.7 V) with 41.4 mW over the workload and the
11 VDD and 12 VSS shapes held at the ideal supply.

====  =====================================================  ============  =================
rail  drop in the block                                      limit         left for the top
====  =====================================================  ============  =================
VDD   1.30% (9.07 mV, at the port register of                3% (21.0 mV)  1.70% (11.93 mV)
      ``tap_data[255]`` in the south-east corner)
VSS   1.45% (10.17 mV, at the root buffer of ``core_clk``)   3% (21.0 mV)  1.55% (10.83 mV)
====  =====================================================  ============  =================

The standard outline leaves the top 12.25 mV on each rail at 1.0 GHz
(section Supply). The drop figures rest on the SRAM's typical view and
are estimates.

The views have the same files and names as the standard outline's, less
the 1.1 GHz constraints. Each of them differs from the standard view:

- the GDS: a new layout with the one top cell ``primula_cde``, whose box is
  the die, and the empty ``fakeram7_64x256`` cell at the eight SRAM places.
- the LEF abstract: the same 389 pins, names, directions, uses, layers,
  obstructions (M1 to M9 and the Vt layers over the whole outline) and
  order of entries. Only the size, the shape coordinates and the count of
  supply shapes differ.
- the netlist: the same module ports and declarations, 61,246 instances
  (standard 61,260) and 490 spare cells in 35 groups (standard 630 in 45),
  with the same eight SRAM instance names.
- both Liberty files: the same 387 pins, 744 arcs and timing types and
  the same operating points, with new values. The ``core_clk`` tree runs
  183.9 to 283.1 ps at SS and 105.1 to 175.1 ps at FF, against 199.9 to
  294.9 ps and 118.5 to 177.0 ps.
- the SPEF, extracted from the compact layout (65,133 nets, standard
  64,553).
- the SDC: the standard 1.0 GHz file with another reference register for
  ``core_clk`` (``g_lane[0].u_lane.product_carry_q[0]``, where ``apb_clk``
  keeps ``u_apb.prdata_q[0]``), and other registers at the ends of the two
  scan links between the clocks, since the chains are stitched on the
  compact placement. Periods, budgets, drivers, loads and the derate are
  the same.

In the sign-off run ``primula_cde_compact`` the mean register arrival is
261.6 ps at SS and 154.1 ps at FF on ``core_clk``, and 188.7 ps and
106.6 ps on ``apb_clk`` (standard outline 267.1, 160.5, 133.1 and 75.0 ps,
section Clocks). The clock of the top must lead by these figures. The
port registers stay within 20.1 ps of the mean (limit 30 ps).

We read the pins and supply shapes of both abstracts with a short Python
script, and found each of them at the same place in the PINS and
SPECIALNETS sections of the routed DEF of its outline. KLayout found the
same 23 M9 straps in the compact GDS. Under ``diff`` the abstracts differ
in 855 lines, and with every number masked only in the three supply shapes
that the compact lacks. The netlists, Liberty files and SDC files were
compared with short Python reads and ``diff``, the SDC with its reference
pins masked. ``make check-views LAYOUT=compact`` passed on these views
and prints the same pin and strap figures.

The 4,096-point derivative
--------------------------

``primula_cde_4k`` serves the long-haul line card, whose 4,096-point FFT
equalizer sends frames of 512 beats (:doc:`specification`, section The
4,096-point derivative). It has the base's ports, pin order on each edge,
clocks, port budgets and scan, and eight fakeram7_256x256 SRAMs. Its die
is 47% larger than the standard outline's, and its tap pins stand 1.31 um
apart instead of 1.08 um, so it cannot take the base's slot: the line card
reserves a slot of its own for it. It offers the 1.0 GHz grade only. The
outline below is that of the derivative's RTL freeze, from which the die
goal of its locked limits is set (at most 59,600 um2). The figures come
from release 5.0 (``runs/release_5_0.rst``): the sign-off run
``primula_cde_4k`` with ``--record`` at ``ade0bdc``, the release run of a
clean checkout of that commit, and ``make views LAYOUT=4k`` and ``make
check-views LAYOUT=4k`` in that run, which write and read the views in
``build/flow_4k/views``. That layout was the one of the derivative's
first full pass, byte for byte. Release 5.3 lays the derivative out anew
on the same outline, pins and grid; its sign-off figures are in the README
and in ``runs/release_5_3.rst``.

=====  ==================================================
item   4,096-point derivative
=====  ==================================================
die    345.06 x 172.53 um, 59,533 um2, 2.000:1
core   340.74 x 168.21 um, 6,310 sites by 623 rows
SRAMs  one row of eight at the north core edge
=====  ==================================================

The core lies 2.16 um inside every die edge. All 387 signal pins are on
M5, 0.024 um wide and reaching 0.4 um in from the die edge, on the same
edges and in the same order as the base's. Positions are pin centres
from the west die edge.

========================================================  ======  ========================================
pins                                                      edge    x (um)
========================================================  ======  ========================================
``tap_data[0]`` to ``tap_data[127]``                      south   2.80 to 169.26, in bit order
``tap_valid``, ``tap_sof``, ``freeze``, ``tap_req``       south   170.56, 171.85, 173.20, 174.49
``tap_data[128]`` to ``tap_data[255]``                    south   175.79 to 342.25, in bit order
APB, clocks, resets, ``irq``, ``scan_en``, ``scan_mode``  north   160.28 to 178.33
``core_clk``                                              north   171.23
``scan_in[i]``, ``scan_out[i]``                           north   7.07 to 337.79, in pairs
========================================================  ======  ========================================

The 260 south pins are 1.296 to 1.344 um apart, so the top's tap bus
spans 339.46 um. The north group keeps the base's 0.192 um pitch and
order, centred on the ``core_clk`` entry above the gap between lane 1's
SRAMs and the capture SRAMs, 1.30 um west of the die's centre line.

The M9 straps are 1.6 um wide with one strap of each net every 10.8 um,
twice the base's density, so that every channel between the SRAMs has a
strap of each net. They run from y = 2.1 to 170.4 um and are the supply
pins of the abstract.

=======  =====  ==========================================
net      count  strap centres (um)
=======  =====  ==========================================
``VSS``  32     7.56 to 342.36, every 10.8 um
``VDD``  31     12.96 to 336.96, every 10.8 um
=======  =====  ==========================================

The sign-off run analysed the static drop at TT (0.7 V) with 42.0 mW over
the workload and the straps held at the ideal supply: 0.60% (4.21 mV) on
VDD and 0.50% (3.48 mV) on VSS, both at a second-level buffer of the
``core_clk`` tree in the band, against the 3% limit. These figures rest
on the SRAM's typical view and are estimates.

On ``core_clk`` the mean register arrival is 276.3 ps at SS and 165.4 ps
at FF, and on ``apb_clk`` 211.3 ps and 128.2 ps. The clock of the top must
lead by these figures. The port registers stay within 20.1 ps of the mean.
The sign-off run gave +28.5 ps of setup slack at SS (a tap port) and
+12.6 ps of hold slack at FF with the port budgets of the 1.0 GHz column
in section Speed grades.

The views have the base's kinds and the derivative's names:
``primula_cde_4k.gds`` (SRAM cells left empty), ``.lef``, ``.v``,
``_SS.lib``, ``_FF.lib``, ``.spef`` and ``.sdc`` (1.0 GHz).
``make check-views LAYOUT=4k`` passed on them in the release run and
printed the figures below, at 20 ps on the clock and data pins and 5 fF,
the worse of rise and fall.

=============  ======  ========================
clock          corner  view, pin to sinks (ps)
=============  ======  ========================
``core_clk``   SS      173.9 to 297.9
``core_clk``   FF      109.5 to 188.2
``apb_clk``    SS      178.0 to 200.4
``apb_clk``    FF      112.0 to 124.2
=============  ======  ========================

===================  ================  ===============
input                setup at SS (ps)  hold at FF (ps)
===================  ================  ===============
``tap_data[0]``      14.2              94.5
``tap_valid``        -17.1             90.8
``freeze``           -49.1             102.4
``apb_psel``         372.1             -28.6
``apb_pwdata[0]``    73.3              52.5
===================  ================  ===============

===================  =============================  ==============================
output               clock-to-output, SS late (ps)  clock-to-output, FF early (ps)
===================  =============================  ==============================
``tap_req``          406.1                          226.1
``apb_prdata[0]``    366.8                          189.4
``apb_pready``       537.2                          188.3
``irq``              466.1                          240.1
===================  =============================  ==============================

The SRAM is fakeram7_256x256, eight instances at the base's instance
paths. The kit ships no layout for it, so the GDS holds an empty cell of
that name at each place, which the top fills from the memory's layout
before its own DRC and LVS. Its Liberty is a single typical view (0.7 V,
25 C), which the block timing uses at SS and FF with a 10% derate early
and late, so the paths through an SRAM, its clock arrival, its power and
its share of the static drop are estimates, as for the base.

The DSP top must provide, for the derivative:

- a slot of 345.06 x 172.53 um with the pins above on the south and north
  edges, and the 63 M9 straps as its supply connection;
- ``core_clk`` at 1.0 GHz, leading the top's tap registers by the mean
  register arrival above, and ``apb_clk`` at 250 MHz, asynchronous to it;
- the tap bus and ``freeze`` within the 650 ps of the 1.0 GHz column of
  section Speed grades, counted from that arrival, with a zero hold
  requirement at the port, and ``tap_req`` taken within its budget;
- the resets, the scan pins and the start-up sequence of the base
  (sections Reset and start-up and Scan);
- the SRAM layout in the eight empty cells, and its own DRC over the
  windows over the SRAMs, which the block's draws cannot judge.

Firmware tells the derivative by its ``ID``, ``0x43444B23``, and programs
the wider ``WINDOW`` and ``OFFSETn`` fields (:doc:`interface`).
