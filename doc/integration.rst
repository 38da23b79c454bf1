PRIMULA-CDE integration
=======================

PRIMULA-CDE is delivered to the DSP top as one flat ASAP7 macro,
``primula_cde``, on a die of 284.58 x 142.29 um. It runs on ``core_clk`` at
1.0 GHz and on ``apb_clk`` at 250 MHz, which are asynchronous to each
other, and it contains eight fakeram7_64x256 SRAMs. The dual-channel DSP
places two instances, one for each receive channel. The ports and their
behaviour are given in :doc:`interface`.

``make`` builds release 2.0, a new layout on the same outline, pins and
supply straps, in which each SRAM's clock runs only in the cycles that
access it. The 1.2 saturation flags and ID version 2 are part of its RTL
(section Release 2.0 below, and the run record Release 2.0: SRAM clock
gating on new base layers). Unless a table names another source, the
figures below come from the 2.0 layout, its sign-off run and the project's
checks on it. Release 1.2 rebuilds from its commit ``0fccfb8`` (section
Release 1.2).

Views
-----

``make views`` writes all hand-off views into ``build/flow/views``, and
``make signoff`` builds them before it runs the sign-off command. The GDS
is merged by ``make gds`` and copied into the same folder.

==================  ======================  ==============================================
view                file                    contents
==================  ======================  ==============================================
GDS                 ``primula_cde.gds``     the routed layout with the cell layouts
LEF abstract        ``primula_cde.lef``     outline, signal pins, supply pins, obstructions
netlist             ``primula_cde.v``       routed netlist, tap, endcap and spare cells kept
Liberty, slow       ``primula_cde_SS.lib``  SS, 0.63 V, 100 C
Liberty, fast       ``primula_cde_FF.lib``  FF, 0.77 V, 0 C
SPEF                ``primula_cde.spef``    parasitics of the routed nets
SDC                 ``primula_cde.sdc``     functional constraints with the port budgets
==================  ======================  ==============================================

The netlist carries the 602 spare cells (43 groups named ``spare_g00`` to
``spare_g42``, :doc:`floorplan`, section Spare cells) with their tie cells,
so that a metal-only change can be written against it; their outputs are
open and they appear in no timing arc. It leaves out the decap and FILLER
cells, which have no signal pins.

Each Liberty file is a timing model of the routed block at one corner,
written in a session that has loaded that corner's libraries alone. The
model is written from the functional constraints without the outside
driving cell, which would otherwise be counted into each arc of a port.
Its setup and hold arcs include the 5% derate of the paths inside the
block. The clock-to-output and clock-tree arcs do not, and the derate of
the top applies to them as to any cell delay. There is no typical view.

The views cover the functional mode only. ``scan_mode`` and ``scan_en``
are held at 0 there and have no arcs. Neither have the 14 inputs that the
block does not read: ``apb_paddr[1:0]``, ``apb_pstrb[3]``,
``apb_pprot[2:0]`` and ``apb_pwdata[31:24]`` (see :doc:`interface`,
sections Ports and Registers).

The SDC holds the constraints that the block was signed off with in the
functional mode: both clocks, the port budgets, a BUFx4_ASAP7_75t_R
driving each input, 5 fF on each output, the crossing exceptions and the
5% derate. Its driving cells name no library, so that it reads at either
corner. The port delays refer to a register clock pin inside the block
(``-reference_pin``), which stands for the mean clock arrival that the
budgets count from.

Plain OpenSTA reads the SDC without a message. Given the netlist, the
SPEF, the SDC and the cell libraries of the 2.0 views, it reports a setup
slack of +36.2 ps at SS and a hold slack of +7.8 ps at FF, against
+39.5 ps and +7.5 ps in the sign-off run. Its worst setup endpoint is the
port register of ``tap_data[58]``, among the worst of the sign-off run
(``tap_data[57]`` to ``[62]``), and its worst hold endpoint is the scan
input of the ``freeze`` port register, as in the sign-off run. At SS it
times no register of the APB domain on ``core_clk``. On the 1.1 views it
had not stopped ``core_clk`` at the APB clock mux (``u_apb_clock_mux``)
when ``scan_mode`` is 0, and had timed the 89 APB registers on both
clocks, with the extra paths meeting timing.

The SPEF is the extraction of the routed block by the layout flow. The
extraction rules have one corner, and the same file serves SS and FF.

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
  0.64 fF at an input. Sections Clocks and Port budgets give the new
  figures.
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

Power at TT over the workload is 41.2 mW (1.2: 55.6 mW), of which the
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
the top, since their drops add. The sign-off run analysed the block
statically at TT (0.7 V), with 41.2 mW over the workload and all M9 straps
held at the ideal supply.

======  ==========================================  =============  ======================
rail    drop in the block                           limit          left for the top
======  ==========================================  =============  ======================
VDD     1.52% (10.6 mV, at a hold buffer)           3% (21.0 mV)   1.48% (10.4 mV)
VSS     1.33% (9.3 mV, at a tap port register)      3% (21.0 mV)   1.67% (11.7 mV)
======  ==========================================  =============  ======================

The grid of the top may therefore drop no more than 10.4 mV on VDD and
11.7 mV on VSS at the M9 straps of the block, at the power above. In 1.1
and 1.2 the block left 9.7 mV and 13.6 mV. The SRAM power rests on its
typical view, and the drop figures are estimates.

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
``core_clk``   SS      196.9 to 301.9            271.9
``core_clk``   FF      117.8 to 181.9            162.3
``apb_clk``    SS      122.8 to 139.5            134.1
``apb_clk``    FF      71.6 to 80.2              75.6
=============  ======  ========================  =======================

The view columns are the minimum and maximum clock-tree paths of the
Liberty files, at a 20 ps transition on the clock pin, without derate or
outside driver. The minimum is at the SRAM clock pins, which lead the
registers by design. The register means are those of the sign-off run,
midway between the early and late arrivals, with the 5% derate and the
BUFx4 in front of the pin. The registers at the ports stay within
15.5 ps of that mean (limit 30 ps). In 1.2 the ``core_clk`` means were
252.5 ps at SS and 150.6 ps at FF.

The latest register arrivals, late and derated, are 322.7 ps at SS and
191.6 ps at FF for ``core_clk`` (at a spare flop), and 151.5 ps and
84.5 ps for ``apb_clk``. They come from the clock report of the flow on
the routed database with the sign-off parasitics, one corner a session.
The ``core_clk`` tree has 10,495 sinks in the functional mode (the 86
spare flops and the eight SRAMs among them) and the ``apb_clk`` tree 89.
Behind the 79 clock gates are 9,748 of the 10,576 registers and all eight
SRAM clock pins.

Port budgets
------------

The top must keep its part of each path within the share given here.
The delays lie outside the block and count from the mean register
arrival above. The clock uncertainties are 30 ps for setup and 10 ps for
hold on ``core_clk``, and 120 ps and 10 ps on ``apb_clk``. Each input is
driven by a BUFx4_ASAP7_75t_R, and each output drives 5 fF.

==============================================================  ========  ============================
ports                                                           clock     outside the block, max / min
==============================================================  ========  ============================
``tap_data``, ``tap_valid``, ``tap_sof``, ``freeze``            core_clk  input 650 / 0 ps
``tap_req``                                                     core_clk  output 650 / 0 ps
APB inputs (``apb_paddr`` to ``apb_pprot``)                     apb_clk   input 1,800 / 0 ps
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                 apb_clk   output 1,800 / 0 ps
``irq``                                                         apb_clk   output 2,000 / 0 ps
``scan_in``, ``scan_en``, ``scan_mode``                         core_clk  input 40% of the period
``scan_out``                                                    core_clk  output 40% of the period
==============================================================  ========  ============================

The scan share is 400 ps at the functional period and 1,600 ps at the
shift period. ``core_rst_n`` and ``apb_rst_n`` are asynchronous. Each
must reach the clears of the first two flops of its synchronizer within
1,000 ps, and has no hold check.

The Liberty views give the block side of these paths, counted from the
clock pin of the block. The figures below are at 20 ps on the clock and
data pins and 5 fF, the worse of rise and fall.

===================  ================  ===============
input                setup at SS (ps)  hold at FF (ps)
===================  ================  ===============
``tap_data[0]``      -27.7             96.8
``tap_valid``        -53.7             103.1
``freeze``           -26.6             95.4
``apb_psel``         236.9             12.8
``apb_pwdata[0]``    104.8             9.5
===================  ================  ===============

===================  =============================  ==============================
output               clock-to-output, SS late (ps)  clock-to-output, FF early (ps)
===================  =============================  ==============================
``tap_req``          391.4                          215.7
``apb_prdata[0]``    313.0                          148.8
``apb_pready``       489.1                          143.9
``irq``              306.8                          147.6
===================  =============================  ==============================

The late clock-to-output of ``tap_req`` is 227.3 ps in the FF view,
against 391.4 ps in the SS view.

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
   ``core_rst_n`` rises. The bridge accepts an access from the first
   ``apb_clk`` edge after ``apb_rst_n`` rises, but an access that arrives
   before the bridge sees the core out of reset ends with
   ``apb_pslverr``.

``tap_req`` is low throughout a core reset, and the tap is ignored. The
edge counts, and what a reset of one domain alone does, are given in
:doc:`interface`, sections Resets and first accesses and Where requests
meet.

Scan
----

In test, ``scan_mode`` is held at 1 throughout. The clock mux then clocks
the APB domain from ``core_clk``, and the 16 chains shift on ``core_clk``
at 250 MHz (4.0 ns) while ``scan_en`` is 1. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The scan flops have an inverting output
only, and a chain of odd length returns the complement of what was
shifted in.

Release 2.0 stitches its 10,478 scan flops anew on its own placement:

=================  =====  ========================================
chains (2.0)       flops  ``scan_out[i]`` gives
=================  =====  ========================================
0 to 13            655    the complement of the bit shifted in
14, 15             654    the bit shifted in
=================  =====  ========================================

The flops stand in another order than in 1.2, so test patterns must be
generated from the 2.0 netlist. The 81 flops of the APB domain form one
segment of chain 8. ``scan_en`` reaches the 10,557 scan enables of flops
and clock gates, the eight SRAM gates among them, through a buffer tree
of four levels. In shift it opens every SRAM gate, so the SRAMs are
clocked at every shift edge and their contents are not defined after a
shift (:doc:`specification`, section Clocks and resets).

In release 1.2 the three flag flops joined chains 11, 12 and 14, which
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
run, a fifth of the die. Release 2.0 is a new layout, so the draws of 1.1
and 1.2 judge none of its windows. The windows that the 2.0 draws judged
are given in the run record Release 2.0, section 1.2 against 2.0. On the
1.1 layout the default draw and 30 seeded draws judged no marker, and
together they took 333 windows. The other 102, 76 of them over the SRAMs,
6 on the die's edge and 20 in thinly placed logic, were not judged
(``runs/release_1_1.rst``). On the 1.2 layout nine draws judged 253
windows with no marker, all 71 windows that the new wiring crosses among
them, and the change keeps its wiring out of the 102 windows that no draw
reached (``runs/release_1_2.rst``). The top's own DRC, with the SRAM
layout in place, has to cover the windows over the SRAMs.

Checks
------

``make check-views`` reads the views as the top will. It checks the size
of the abstract against the die of the routed DEF, its pins against the
ports of the netlist with their edges, layer and tap order, and its
supply straps. At each corner it checks the operating point of the
Liberty file against that of the cell library, the clocks and the arcs of
the ports, and that plain OpenSTA reads the SDC with the netlist. It then
checks that the fast clock-to-output of each output is under 0.8 of the
slow one, the port delays, drivers and loads of the SDC against the
sign-off budgets, the SPEF against the nets of the netlist, and the top
cell and empty cells of the GDS. It prints the pin positions and the
Liberty figures of these notes.

It passed on the 2.0 views, as it had on those of 1.1 and 1.2. It failed
3 items, and exited with 1, on a copy of the views in which
``tap_data[5]`` was moved to the north edge, the SDC named the slow
library in its driving cells, and the slow model stood under the name of
the fast one with the fast operating point.
