Release 4.0: the compact outline
================================

Release 4.0 lays the 3.0 netlist out a second time, on the slot that the
dual-channel DSP reserves for each of its two estimators: a 2:1 die of at
most 32,400 um2, 20% less than 3.0's 40,493 um2, at 1.0 GHz. Function,
ports, pin order, RTL, SRAMs, stack order and facing, grid pitch and the
synthesized netlist (``d439f877``, sha256) are 3.0's. The standard
outline keeps 3.0's layout and both grades.

The compact figures below come from the compact layout that the flow
builds at commit ``9c82d74`` (``13_final.odb`` ``3c34ac97``, sha256) and
from its sign-off run with ``--record`` (sign-off run
``primula_cde_compact``), unless a row says otherwise. The 3.0 figures at 1.0 GHz are those of
``runs/release_3_0.rst``, on the same standard layout, which the flow
rebuilt after the change with release 3.0's hash (``c609e77e``).

The change
----------

======================================  ==========================================================
part                                    change
======================================  ==========================================================
``Makefile``, ``eco/eco.mk``            ``OUTLINE`` (``standard`` or ``compact``) selects the
                                        settings, the build, checks, long-run and ECO folders, the
                                        grades and their configurations, and the grade that
                                        placement, tree, repairs and the ECO stage time;
                                        ``make signoff`` signs off every outline; CI adds the
                                        compact's flow to legal placement and its early sign-off
``tools/tools.mk``                      synthesis takes its own grade (``SYNTH_GRADE``, 909 ps)
``flow/outline_compact.tcl``            the compact's core, least pin-edge width, pin band
                                        density, placer density, placed limit and unit regions,
                                        read after ``flow/settings.tcl``
``flow/floorplan.tcl``                  the least pin-edge width from the largest lane
                                        (``edge_width_min lane``), checked again on each channel
                                        as placed; stacks keep the M9 straps clear of the M3
                                        edge straps on the rows' side of their ends
``flow/pdn.tcl``                        the grid stage fails when an M9 strap of the pitch is
                                        missing
``flow/global_place.tcl``,              explicit unit regions in the south band that steer global
``flow/detail_place.tcl``               placement and go before legalization; the placed fill of
                                        each channel and of the band in the log
``scripts/check_floorplan.tcl``         each outline held to its own die, starting utilization
                                        and placed limit
``signoff/``                            ``primula_cde_compact.toml`` with the locked compact limits;
                                        the shared part in ``primula_cde_block.toml``, each
                                        outline's netlist, DEF and GDS in its own file table
======================================  ==========================================================

Stage logs now read ``func constraints: outline compact, core_clk 1000 ps,
tap budget 650 ps`` (the standard outline: ``outline standard, core_clk
909 ps, tap budget 591 ps``).

Budget against the runs
-----------------------

The budget is in the floorplan document (section The compact outline),
with what the closing layout measured beside each figure. In short:

======================================  ======================  ======================
figure                                  budget                  closing layout
======================================  ======================  ======================
starting utilization                    about 68.2% (68.3%)     68.2%
finish                                  69.6 to 69.7%           70.2%
least pin-edge width                    25.1 um                 25.08 um; shares of
                                                                28.49 to 30.75 um
fill after global placement, lane 0,    39%, 47%, 37%           41.2%, 45.4%, 40.2%
centre and lane 2 channels
fill, fit region and capture region     65%, 30%                65.2%, 30.1%
fill of the south band                  about 58%               59.6%
M6 over a stack, crossing wires         about 1,260 tracks,     17 tracks over on M6,
                                        the lead broadcast and  none short of real
                                        freeze stages           tracks
global-route criterion                  at most 25 tracks over  19 tracks
setup at placement, within about 5% of  -50 ps or better        +73.0 ps
the period
======================================  ======================  ======================

The finish came out half a point over the budget's 69.6 to 69.7%: the
compact grew by 2.0 points from its start, against 1.4 in 3.0, mostly by
its hold repair (2,189 hold buffers against 1,667) and a tree of 737
clock nets against 677. It stays under the compact's placed limit of 72%.
The channel fills planned for the units alone; the placed figures also
hold the port and repair buffers and the spares.

Passes
------

=====  ======================================  ==================================================
pass   what changed                            result
=====  ======================================  ==================================================
1      the compact's first floorplan, with     placed +47.2 ps (TNS 0), global route 11 tracks
       the budget's settings                   over on M6, 0 router violations; sign-off passed
                                               every check but ``record`` (no compact rows yet),
                                               and every project check passed; then a reading of
                                               the abstract found 10 VDD straps where the pitch
                                               gives 11: the one at x 191.16 um, beside the
                                               capture stack's east row end, was missing
2      the SRAM stack's role found by one      both layouts byte for byte those of pass 1 and of
       shared procedure (``flow/units.tcl``)   release 3.0
3      stacks keep the M9 straps clear of the  11 of 11 VDD straps; the capture stack 0.594 um
       M3 edge straps; the grid stage checks   west; placed +36.3 ps, global route 26 tracks
       every strap                             over, 21 on M6 at lane 1's pin edge, over the
                                               criterion: back to placement
4      the compact's pin bands at 40%          placed +73.0 ps, global route 19 tracks over,
                                               0 router violations, the flow's final +43.2 ps
                                               at SS and +10.3 ps hold at FF
5      ``--record`` on pass 4                  ``SIGNOFF PASS primula_cde_compact``, 28 passed,
                                               and every project check of ``make signoff``
=====  ======================================  ==================================================

The strap. pdngen drops an M9 strap that it cannot tie down to the rails
and says nothing. In pass 1 the VDD strap at 191.16 um lay over the VSS
M3 edge strap just inside the capture stack's east row end; without the
edge straps, a trial of the grid stage on the same floorplan kept it, and
moving the VSS edge strap past the M9 strap alone did not. The floorplan
rule (``clear_of_straps``) had held only the stacks' grid ends clear of
the straps. It now also keeps the nearest strap on the rows' side of each
end 1.88 um away, which moved the capture stack by 11 sites; the standard
outline's stacks were already clear (2.9 um and more), and its layout
stayed ``c609e77e``. The grid stage's new check failed on the floorplan of
pass 1 (``the grid lacks M9 straps: VDD at x 191.16 um``).

The congestion. The 0.6 um that the centre channel lost put lane 1's pin
edge back over the criterion, on M6, where the escapes of the SRAM's west
pins turn between the SRAM grid's M6 pads. The pin bands in front of each
SRAM, held half empty in 3.0, steer cells away from those escapes; at 40%
the global route ended 19 tracks over. The bands go before legalization,
so the change costs only placement freedom near the pins.

The first floorplan met every target once the strap was put right, so no
other floorplan was tried, and ``tb/pending`` stays empty.

The placed units and the congestion map of the closing layout's global
route, drawn by ``flow/picture_units.py`` from ``build/flow_compact``
(the frames are the 19 gcell edges over their adjusted capacity):

.. image:: ../doc/units_compact.png

.. image:: congestion_compact.png

Congestion
~~~~~~~~~~

17 of the 19 edges are on M6, one on M4 and one on M5. Eight lie at the
capture stack's pin edge (x 154.5 to 155.0 um), seven at lane 1's pin
edge (x 95.8 to 96.9 um), two over the capture stack's south-east corner,
one at x 159.6 um in the centre channel and one in the fit region near
lane 0's channel. Each had real tracks free, and the detailed router
routed them with no violation.

3.0 against the compact, 1.0 GHz
--------------------------------

==============================  ==================  ==================
figure                          3.0 at 1.0 GHz      compact
==============================  ==================  ==================
die                             284.58 x 142.29 um  254.34 x 127.17 um
setup, func SS (sign-off)       +54.6 ps            +49.3 ps
hold, FF (sign-off)             +11.7 ps            +9.3 ps
shift mode, setup SS            +992.1 ps           +996.7 ps
scan capture at SS (own)        +992.1 / +36.2 ps   +996.7 / +21.1 ps
scan capture at FF (own)        +994.9 / +11.7 ps   +996.7 / +10.1 ps
freeze and broadcast (own)      +66.8 ps, 3 stages  +97.7 ps, 3 stages
port register skew              14.5 ps             20.1 ps
static drop VDD, VSS            1.25%, 1.25%        1.30%, 1.45%
power, workload at TT           41.3 mW             41.4 mW
SLVT share                      4.5%                3.4%
SRAM lead, SS (own report)      44.8 to 65.7 ps     48.7 to 61.8 ps
SRAM lead, FF (own report)      30.5 to 42.3 ps     31.1 to 44.6 ps
hold buffers                    1,667, 126.8 um2    2,189, 164.6 um2
register clock spread, SS       46.8 ps             58.4 ps
placed cells (sign-off)         57,229              57,686
standard-cell area              8,968.9 um2         9,023.8 um2
decap area                      15,570.2 um2        7,530.2 um2
utilization, floorplan / final  54.3% / 55.7%       68.2% / 70.2%
wire length (sign-off)          523,683 um          560,438 um
global-route overflow           3 tracks            19 tracks
spare cells                     630 in 45 groups    490 in 35 groups
DRC windows judged, no marker   251 of 435          213 of 338
==============================  ==================  ==================

The 3.0 decap area is ``make decap-regions`` on the 3.0 layout, run for
this record, and the compact's the same on its own; the clock spread is
``make clock-groups`` on each layout's sign-off parasitics. The hold
figure is the sign-off command's worst over func and shift; the compact's
worst is a shift path (+9.3 ps), its func hold at FF +10.1 ps.

Causes of the figures that moved:

- Setup. 3.0's worst path is a tap port input (``tap_data[207]``), set by
  the hold cells that the zero minimum input delay needs at FF. On the
  compact the sign-off's worst is again a tap port path, and the project's
  path report puts a lane 0 product tree first (+51.4 ps) with the tap
  ports 2.5 ps behind it. The repair at 1,000 ps had less reason to speed
  the product trees than 3.0's at 909 ps, and took fewer SLVT cells
  (1,948 against 2,569).
- Hold and hold buffers. The compact's register clock spread is 58.4 ps
  at SS against 46.8 ps: its tree reaches the long, thin fit region along
  the band and denser channels. Hold repair added 522 more buffers, 283 of
  them inside the units, 138 on shift paths, 120 across units and 48 at the
  SRAM inputs; the APB ports need 54 fewer (``make hold-classes``). The
  worst hold is a shift path inside lane 0 (+10.1 ps at FF, the project's
  report).
- Freeze. The freeze port's path has one HB4 hold cell behind a BUFx4
  port buffer (149 ps from pin to register, as read on pass 1's layout)
  against three HB cells in 3.0 (197 ps). The repair at 1,000 ps found the
  hold margin at FF with fewer cells.
- Port register skew. The tree is built anew on the new placement, with
  the tap port registers spread over 250 um instead of 280 um; 20.1 ps is
  within the 30 ps limit.
- Static drop. The compact die has 11 VDD and 12 VSS straps on M9 against
  13 of each, at the same pitch. The worst VDD node is the last tap port
  register in the south-east corner, the worst VSS node the root clock
  buffer in the centre channel.
- SLVT share. The repair at 1,000 ps took 1,948 SLVT cells against 2,569
  at 909 ps; they were not counted by unit.
- Decap area. The free rows after the cells are about 8,200 um2 against
  16,200 um2, and the fill takes 91.7% of them with decap cells, against
  96.1%.
- Wire length. 7.0% longer, though the die is 20% smaller: the fit is
  drawn out along the south band (about 240 by 24 um) instead of a compact
  mass, its reads of the lanes come down each lane's channel, and hold
  repair added 522 cells.
- Global-route overflow. 19 tracks against 3, on M6 at the pin edges of
  lane 1 and the capture stack, where the channels give 28.5 um a pin
  edge instead of about 37 um.

Worst paths of the compact
--------------------------

``make worst-paths OUTLINE=compact`` at SS and FF with the sign-off
parasitics:

====  =======  =============  ==========================================  ==============
rank  slack    class          startpoint, endpoint                        limited by
====  =======  =============  ==========================================  ==============
1     +51.4    lane           lane 0 ``in_partner_q[27]``,                cell delay
                              ``product_sum_q[200]``
2     +53.9    tap port       ``tap_data[228]``, its port register        hold buffers
3     +56.3    tap port       ``tap_data[241]``, its port register        hold buffers
SRAM  +161.3   SRAM read      lane 0 bank 1 ``rd_out[193]``, ``acc_q``    SRAM access
SRAM  +212.3   SRAM write     ``u_fit.fit_bin_q[6]``, lane 2 bank 1       SRAM setup
hold  +10.1    shift path     lane 0 ``in_partner_q[29]``, a scan link    short path
====  =======  =============  ==========================================  ==============

The script's worst setup slack (+51.4 ps) is 2.1 ps over the sign-off's
(+49.3 ps). What we would try next on the compact: the lane product trees
have SLVT headroom (3.4% against 35%); on the tap inputs, hold cells with
a lower SS to FF delay ratio and port registers clocked earlier within
their 30 ps window; for the congestion, one M6 track row more between the
SRAM grid's pads at the pin edges of lane 1 and the capture stack.

Function and release bars
-------------------------

The compact's sign-off runs the ten testbench runs on the RTL and on the
synthesized and routed netlists at 1.0 ns, all passing. Coverage is 100%
of lines and 97.8% of branches, mutants 100% over all modules and 95% in
control logic by the design testbench alone, as in 3.0; the control
survivor is the fetch's lead-stream word count. Both long workload runs
pass on the compact's checks folder, bit exact. The project's checks on
the compact layout all passed: floorplan (68.2% at the start, 70.2%
finished), scan shift through 16 chains of 654 or 655, reset-X on the
RTL and the routed netlist, SLVT 3.4%, the clock report (8 of 8 SRAM
clock pins behind their gates), spares (35 groups whole, registers within
32.5 um), capture at SS and FF, freeze (3 stages, 8 of 8 SRAM gates held,
no exception on these paths) and the views.

DRC and the ECO stage
---------------------

The default draw of the compact's sign-off run and eight seeded draws
(``signoff run signoff/primula_cde_compact.toml --only drc --seed N`` for
33, 65, 28, 11, 54, 24, 41 and 30, each with its own ``--out``) each drew
68 of the compact die's 338 windows and passed with no marker.
``scripts/drc_windows.py`` placed them (``runs/drc_windows_4_0.csv``):
213 of the 338 windows are judged, 200 with certainty, and 125 were drawn
by none. The map is the one that the ECO stage reads for the compact
outline. ``make eco-dry`` passed on both layouts: on the compact, 0 nets
rerouted, the spliced DEF equal to the flow's and 35 of 35 spare groups
whole; on the standard layout the same with 45 of 45.

Not checked
-----------

- 125 DRC windows of the compact layout, among them those over the SRAMs,
  were drawn by no draw.
- The SRAM figures, the power and the static drop rest on the SRAM's
  single typical view; the decap cells' leakage is not in the power.
- The SLVT cells of the compact's repair were not counted by unit.
- The cause of the missing strap was narrowed to the M3 edge straps by
  trials of the grid stage, not traced inside the grid generator.
