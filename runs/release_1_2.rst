Release 1.2: saturation flags by a metal-only change
====================================================

Release 1.1's base layers go to masks as they are. Release 1.2 adds, on
those base layers, one flag a lane that shows when the fit's
shift-and-saturate step clipped a component (``STATUS`` bits 10:8,
``SATURATED``), and reads version 2 in ``ID`` (``doc/specification.rst``,
section Saturation flags; ``doc/interface.rst``, section Registers). Only metal
and via layers change, and the new logic is built from the spare cells
that 1.1 placed.

``rtl/``, ``design.json``, the flow and the 1.1 sign-off configuration
are those of 1.1, and ``make`` still builds the 1.1 database from them.
The 1.2 sources are ``eco/release_1_2.patch`` applied to a copy
(``make eco-tree``, in ``build/eco/tree``), and the change is a scripted
stage on the 1.1 database (``make eco``):

==============================  ==========================================================
step                            what it does
==============================  ==========================================================
``eco/find_nets.py``            finds the nets of the 1.1 netlist that the patch joins, by
                                function (a bit-parallel evaluation of the netlist on 4,096
                                samples), and writes ``eco/saturation_nets.tcl``, which is
                                committed; ``make eco-nets`` writes it again and compares
``eco/saturation.tcl``          joins spare gates and flops, found by query, to those nets
                                in place of their ties, and writes the patched DEF and the
                                list of touched nets
``eco/route_patch.tcl``         in a scratch session from the DEF, holds every other net,
                                the clock nets included, as special wiring, and routes the
                                touched nets on M2 to M5
``eco/splice_def.py``           splices the routes of the touched nets into the patched DEF
``eco/finish.tcl``              reads the spliced DEF, restores ``dont_touch`` and the spare
                                properties, and writes ``build/eco/13_final.odb`` and the
                                netlist
``eco/finish_timing.tcl``       extracts the parasitics and writes the constraints for the
                                views, in a session of its own as the flow's finish stage
==============================  ==========================================================

``make eco`` then merges ``build/eco/final.gds``, and ``make eco-views``
writes the views into ``build/eco/views``. ``signoff/primula_cde_eco.toml``
signs the change off with the same locked limits as 1.1, a ``[frozen]``
table on the 1.1 DEF and its own goals. The figures below come from the
layout of commit ``577f98b`` (the flow with 6 threads, the stage with
8; a clean checkout at 8 threads rebuilt both databases byte for byte,
section Release bars), and from its sign-off run with ``--record``
(``runs/signoff.csv``, rows ``primula_cde-eco``), unless a row says
otherwise.

The change, before the patch
----------------------------

The clip conditions are those of the saturate stage of the fit
(``u_fit``), one for each of the eight components. The 1.1 netlist has
them as nets of both polarities, driven by AND5, OA211, AND3 and
inverter cells, with the lane select of the fit (``wait_select_q`` bits
45 to 47), the advance enable of the saturate stage (the enable of its
clock gate ``u_fit.u_gate_sat``), and the read decodes of ``STATUS`` and
``ID`` in ``u_ctrl``. ``eco/find_nets.py`` found each by function,
against a target that it evaluates on the same samples
(``eco/saturation_nets.tcl`` lists them with their polarity and driver).

The flags are plain registers on the ungated ``core_clk``, reset by the
design's synchronous core reset, with no clock gate. A flag is set at an edge where the OR of the eight
clip conditions meets its lane's set enable (the advance enable with the
lane select), cleared at an edge where the register file's clear is on
(an accepted start or a core reset), and kept otherwise. That takes, for
the three lanes:

========================  ======  ==========================================================
kind                      count   use
========================  ======  ==========================================================
DFFHQNx1                  3       the flags, one a lane, holding ``not SATURATED`` on QN
NOR2x1 and NAND2x1        6       the OR of the eight clip conditions, in two halves
NAND2x1, NOR2x1           6       each lane's set enable, forced off in shift
OAI21x1, AOI21x1          6       each flag's set and hold, in two gates ahead of D
NAND2x1, INVx2            15      the scan multiplexer of each flag and its select
BUFx2                     6       each flag's read and chain outputs, apart
INVx2, NOR2x1             2       the clear of an accepted start, forced off in shift
NAND2x1, INVx2, OAI21x1   7       the ``STATUS`` read of bits 10:8
INVx2, NOR2x1             4       ``ID`` bits 5:4, from 1 to 2
========================  ======  ==========================================================

55 cells in all. Each gate takes the nearest free spare of its kind to
the mean of what it joins; the clip gates come first, next to the clip
drivers in the fit, the flops each take a group of their own as near the
clip gates as a free AOI21 and OAI21 allow, and the scan input inverters
stand beside the chain flops they follow. The groups within reach that
took them are those of the fit and the control column east of it
(``spare_g12`` to ``spare_g25``), and two beside the chains
(``spare_g30``, ``spare_g39``), as listed below.

The setup slack of the saturate stage on 1.1, and again on 1.2, each on
its own sign-off run's parasitics at SS, and the hold at FF, by the
project's timer (``make eco-joined-slack`` in the clean checkout of
section Release bars, on the parasitics of its two sign-off runs; the
project's timer is not the sign-off command's, and reads the flags' set
paths 14 ps worse, section New paths). It stops on a missing input or a
net that is not in the database: it printed ``joined_slack FAIL: net
u_fit._nonet_ of role clip_1 is not in the database`` on a copy of the
net list with one net renamed.



======================  ==========================  =========  =========  =========  =========
role                    net                         1.1 SS     1.2 SS     1.1 FF     1.2 FF
======================  ==========================  =========  =========  =========  =========
clip_0                  ``u_fit._18268_``           +181.0     +59.7      +138.3     +158.0
clip_1                  ``u_fit._09393_``           +194.2     +16.4      +133.4     +161.5
clip_2                  ``u_fit._18259_``           +156.0     +36.0      +111.6     +131.9
clip_3                  ``net2274``                 +150.5     +54.2      +119.8     +140.6
clip_4                  ``net2275``                 +151.8     +142.7     +76.8      +81.7
clip_5                  ``u_fit._16456_``           +190.4     +177.0     +105.2     +110.0
clip_6                  ``u_fit._03552_``           +147.6     +127.7     +105.4     +114.8
clip_7                  ``net2287``                 +160.3     +60.1      +97.8      +101.4
sat_enable              ``u_fit.u_gate_sat._01_``   +311.8     +225.2     +130.6     +120.8
lane_select_0           ``u_fit._03231_``           +164.8     +84.6      +85.8      +113.1
lane_select_1           ``u_fit._03232_``           +162.2     +60.1      +83.7      +116.6
lane_select_2           ``u_fit._03233_``           +188.9     +100.1     +76.0      +107.5
is_id                   ``u_ctrl._0938_``           +384.2     +308.9     +97.8      +91.6
is_status               ``u_ctrl._0923_``           +397.0     +321.7     +104.1     +110.0
is_id_out_of_reset      ``u_ctrl._0940_``           +394.7     +371.2     +103.3     +108.7
read_register_d_4       ``u_ctrl._1032_``           +232.6     +161.0     +55.1      +83.7
read_register_d_5       ``u_ctrl._0987_``           +324.1     +280.8     +64.0      +78.8
read_register_d_8       ``u_ctrl._1020_``           +335.6     +279.6     +60.6      +76.1
read_register_d_9       ``u_ctrl._1018_``           +258.2     +176.0     +50.4      +78.1
read_register_d_10      ``u_ctrl._1022_``           +320.7     +221.9     +54.8      +96.3
======================  ==========================  =========  =========  =========  =========

Slacks in ps, the worst of the paths through the net's driver pin: setup
at SS, hold at FF. On 1.1 the saturate stage had 148 to 194 ps of setup
at the clip nets. On 1.2 the paths through the clip nets include the flags' set paths, and the worst
of them, through ``clip_1``, is the block's worst path (+30.8 ps at
sign-off, +16.4 ps here). The read decodes had 233 ps or more.

Spare cells used
----------------

By group and kind, with what each does (``make check-spares`` on the 1.2
layout, ``build/checks/eco/spares.rpt``):

=============  ====  ==================================================================
group          used  cells, kind and function
=============  ====  ==================================================================
``spare_g12``  3     BUFx2 ``chain_buffer_1``; NAND2x1 ``hold_s_1``, ``hold_d_1``
``spare_g13``  9     DFFHQNx1 ``flag_1``; AOI21x1 ``next_1``; OAI21x1 ``set_1``;
                     BUFx2 ``read_buffer_1``; INVx2 ``shift_n_1``; NAND2x1 ``hold_m_1``,
                     ``hold_d_0``; NOR2x1 ``clip_low_a``, ``clip_low_b``
``spare_g15``  9     DFFHQNx1 ``flag_0``; AOI21x1 ``next_0``; OAI21x1 ``set_0``;
                     BUFx2 ``read_buffer_0``; INVx2 ``shift_n_0``; NAND2x1 ``clip_low``,
                     ``clip_high``; NOR2x1 ``clip_high_a``, ``clip_high_b``
``spare_g16``  4     INVx2 ``read_old_0``, ``read_old_1``; NOR2x1 ``id_low``; OAI21x1
                     ``read_0``
``spare_g17``  3     INVx2 ``clear_n``; NOR2x1 ``clear_test``; OAI21x1 ``read_2``
``spare_g19``  5     INVx2 ``id_low_n``, ``id_high``; NAND2x1 ``status_n``; NOR2x1
                     ``id_high_n``; OAI21x1 ``read_1``
``spare_g20``  9     DFFHQNx1 ``flag_2``; AOI21x1 ``next_2``; OAI21x1 ``set_2``;
                     BUFx2 ``chain_buffer_0``; INVx2 ``shift_n_2``; NAND2x1 ``hold_m_0``,
                     ``hold_s_0``; NOR2x1 ``select_0``, ``select_1``
``spare_g21``  3     BUFx2 ``chain_buffer_2``; NAND2x1 ``hold_d_2``, ``lane_0``
``spare_g22``  2     NAND2x1 ``hold_s_2``, ``lane_2``
``spare_g24``  1     INVx2 ``read_old_2``
``spare_g25``  5     BUFx2 ``read_buffer_2``; INVx2 ``scan_in_0``; NAND2x1 ``hold_m_2``,
                     ``lane_1``; NOR2x1 ``select_2``
``spare_g30``  1     INVx2 ``scan_in_1``
``spare_g39``  1     INVx2 ``scan_in_2``
=============  ====  ==================================================================

The functions: ``clip_*`` form the OR of the eight clip conditions;
``lane_l`` and ``select_l`` the set enable of lane ``l`` (advance enable
and lane select, forced off by ``scan_en``); ``set_l`` and ``next_l`` the
set and hold ahead of the flag's D; ``hold_d_l``, ``hold_s_l``,
``hold_m_l``, ``shift_n_l`` and ``scan_in_l`` the scan multiplexer, which
in shift gives D the chain bit; ``clear_n`` and ``clear_test`` the clear
of an accepted start or a core reset (the enable of the register file's
snapshot clock gate), forced off in shift; ``read_buffer_l``,
``read_old_l`` and ``read_l`` the ``STATUS`` read of bit ``8 + l`` with
``status_n``; ``chain_buffer_l`` the flag's scan output; ``id_*`` bits 4
and 5 of the ``ID`` read.

Left in each group: 14 in each of the 33 groups that the change did not
use, which stay whole; in the used groups, ``spare_g13``, ``spare_g15``
and ``spare_g20`` keep 5, ``spare_g16`` 10, ``spare_g19`` and
``spare_g25`` 9, ``spare_g12``, ``spare_g17`` and ``spare_g21`` 11,
``spare_g22`` 12, ``spare_g24``, ``spare_g30`` and ``spare_g39`` 13. Of
the 589 spares left, 89 are flops (2 a group but for the three that took
a flag), and every group still has its tie cell. By kind, the change took
3 of 46 AOI21x1, 6 of 46 BUFx2, 3 of 92 DFFHQNx1, 12 of 92 INVx2, 15 of 92
NAND2x1, 10 of 92 NOR2x1 and 6 of 46 OAI21x1, and no XOR2, XNOR2 or tie
cell.

Nets and layers
---------------

The patch touched 101 nets (``build/eco/touched_nets.txt``): 55 new nets
of the patch, 22 nets whose pins are those of 1.1 but which lost a spare
input to the patch and were routed again from nothing (tie nets of the
used groups), 21 nets of the design that lost or gained a pin (the clip,
select, enable, decode and chain link nets, and the five read register
inputs that moved to the patch), and 3 nets whose 1.1 wires reach M6 and
M7, which keep those wires and get a branch from their driver on M2 to
M5. The sign-off ``goals`` count 101 nets rerouted (at most 101).

The layers that the patch may use were chosen before it was routed:
M2 to M5 with V1 to V4, M1 only in the enclosures of V1 on cell pins. M5
was needed for one net, the 1.1 input of ``read_register_q[5]``, whose
wires run on it. The layers changed, in segments and vias that the 1.2
DEF has and the 1.1 DEF has not, and the other way round
(``eco/crossed_windows.py``):

=======  =======  =======
layer    new      removed
=======  =======  =======
M2       257      396
M3       518      314
M4       632      46
M5       374      9
V1       247      217
V2       427      323
V3       443      52
V4       672      15
=======  =======  =======

V5 and above, M6 to M9 and the power grid on M8 and M9 are unchanged, as
the sign-off ``frozen`` check found (15 of 15 items: base layers, pins,
pin order, outline, clock tree and each of V5 to Pad with no change).

The router, on a routed database, moves neighbours and clock trunks
whatever their wire type. ``eco/route_patch.tcl`` therefore reads the
patched DEF in a scratch session, makes each of the 65,038 other nets
special, with its 1,152,893 shapes as special wiring, and routes only
the touched nets, with branches from the driver for the three extended
nets. The scratch route ended with no violation of the touched nets; its
report counts 1,885 markers between held wires and the obstructions
below alone, which touch no routed net, are no change of the patch, and
are counted by the splice step. ``eco/splice_def.py`` puts the wiring of
the touched nets into the patched DEF and leaves every other line of it
as 1.1 has it.

Scan
----

Full scan is kept. Each flag joins one of the chains of 654 flops
through its scan multiplexer, so that chains 11, 12 and 14 now have 655
and the lengths stay within one: 0 to 12 and 14 have 655, 13 and 15
have 654, 10,478 flops in all. A flag joins the chain at the flop whose
two link wires, from the flop ahead and to the flop after, are shortest
together, on a flop whose scan input net lies on the patch's layers; a
flop on another clock leaf counts 15 um farther. The scan input inverter
of each flag stands beside the flop ahead, so that the 1.1 net there
gains a short wire and one input.

========  =====  ==========================================================================
flag      chain  after, and ahead of
========  =====  ==========================================================================
lane 0    11     ``u_fetch.g_stream[3].u_stream.tail_q[129]`` (28.0 um), ``tail_q[65]``
                 (27.7 um)
lane 1    12     ``u_fetch.g_stream[0].u_stream.tail_q[170]`` (79.8 um), ``tail_q[93]``
                 (83.1 um)
lane 2    14     ``g_lane[2].u_lane.in_lead_q[31]`` through its hold buffer (54.5 um),
                 ``in_lead_q[27]`` (53.0 um)
========  =====  ==========================================================================

``make check-scan`` shifted through every chain of the routed 1.2
netlist (``SCAN PASS 16 chains of 654 to 655 flops``), with the chain
order from the 1.2 database, whose chain script follows the spare
multiplexer to the flag (``scripts/scan_paths.tcl``). ``make
check-floorplan`` on the 1.2 database found 0 failures: every scan flop
in a chain, no chain end far from its ``scan_out``, and all 10,546 scan
enables of flops and clock gates under ``scan_en``, with the ten spare
inputs that the change took as its only other loads.

An earlier layout of the stage linked each flag by the distance to the
flop after it alone. Flag 2 then took ``partner_bins_q[65]`` of the
fetch as the flop ahead, whose scan output drove 114 um of wire to the
flag's inverter, and the sign-off ``electrical`` check failed on a slew
of 0.322 ns at that inverter (limit 0.32). The next layout counted both
link wires, and its sign-off passed; there the link from the flop ahead
of flag 2 loaded a 1.1 net with 55 um of wire, and a lane 2 accumulator
path (``in_lead_q[31]`` to ``product_sum_q[233]``) lost 8 ps, to +35.6 ps.
The inverters were then placed beside the flops ahead, which is the
layout of this release.

Sign-off
--------

``signoff run signoff/primula_cde_eco.toml --record`` on the layout of
commit ``577f98b`` ended::

    PASS  frozen       15 of 15 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  drc          3 of 3 items passed, 740 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  rtl          7 of 7 items passed, 765 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS primula_cde-eco: 29 passed; not applicable: antenna,
          rebuilt, levels, faults, record

``files.synth`` is the 1.2 RTL synthesized (``make eco-synth``, 49,794
cells by the sign-off count). Equivalence proved all 36 outputs, 10,490
registers' next states, clocks and resets and 2,120 macro inputs equal to
that netlist, with no point undecided. The ``rtl`` check, against the RTL,
proved 11,455 of 11,495 registers' next states and all outputs, clocks,
resets and macro inputs; 40 of its 34,635 compare points rest on 20,000
random cycles with no difference (the fit's cross product registers),
against 42 of 34,626 in the 1.1 sign-off. It is not a full proof there. Gate simulation passed
all ten bench runs on the synthesized and on the routed netlist, each
from three random states and all ones. No ``except`` entry is needed: the
goals hold cells added, removed, resized and moved at 0.

The project's checks on the 1.2 layout all passed, through ``make
signoff-eco``'s settings (``build/checks/eco``): scan shift through all 16
chains, unknown outputs after reset on the patched RTL and the routed
netlist (``RESET X PASS``, 3,060 samples each), SLVT 2,234 of 57,336
cells (3.9%), the clock report, freeze timing at SS (10 rows, worst
+111.0 ps, 3 stages, no exception on the paths), scan capture timing at
SS and FF, the spare groups, the views, and both long workload runs,
bit exact with the flags: the sustained run with ``SATURATED`` 000
(2,338 frames offered, 1,024 kept, 256 cycles a frame) and the largest
run with ``SATURATED`` 111 (65,954 offered, 32,768 kept), whose shift of
13 clips every lane.

New paths
---------

From the sign-off run's timing tables (``timing/*/sta.tsv``), the paths
that start or end at a flag:

=================================  ===============================  ===================================
endpoints the patch drives         worst setup, SS                  worst hold, FF
=================================  ===============================  ===================================
flag D, func                       +30.8 ps (lane 1), +32.4         +72.7 ps (lane 2), +100.3 (lane 1),
                                   (lane 0), +35.8 (lane 2), from   +115.0 (lane 0), each from its own
                                   the clip conditions              output through its hold
flag D, shift                      +3,514 ps (lane 2), from the     +50.4 ps (lane 0), +108.2 (lane 1),
                                   chain                            +120.0 (lane 2), from the chain
scan input after each flag         +582.5 ps (func, lane 1)         +58.4 ps (lane 0), +72.8 (lane 2),
                                                                    +99.8 (lane 1), from the flag
``read_register_q`` bits 4, 5,     +173.4 ps (bit 4) to +280.9      +76.1 ps (bit 8) to +91.6 (bit 4);
8 to 10                            (bit 5), from the decodes        bit 10 +81.0 ps from flag 2
=================================  ===============================  ===================================

The set path from the clip conditions is the block's worst setup path at
SS: ``g_lane[2].u_lane.acc_q[56]`` through the saturate stage's clip
logic and four patch gates into ``flag_1``. It loads the clip nets of
the fit with wires to the clip gates in ``spare_g13`` and ``spare_g15``,
up to 60 um from their drivers, since no group lies closer. The sign-off
command has the flag's clock at 257.9 ps and the launching register's at
252.9 ps. The project's timer, on the same parasitics, reads that path at
+16.4 ps, and the flow's own extraction at -5.0 ps, where the launching
register's clock, behind the lane's accumulator clock gate, arrives
274.3 ps and the flag's 238.7 ps. The sign-off command's figure is the one
signed off; the project's reading is listed as a weakness below. No hold
repair was needed, and none was made.

1.1 against 1.2
---------------

Release 1.1 is commit ``60f2ccb`` (``runs/release_1_1.rst``), release 1.2
the layout of commit ``577f98b``; each column is the sign-off run and the
project's checks on its own layout.

===============================  ===============================  ===============================
figure                           1.1                              1.2
===============================  ===============================  ===============================
worst setup, func SS             +44.1 ps, ``tap_data[207]``      +30.8 ps, clip condition into
                                 into its port register           ``flag_1``; ``tap_data[207]``
                                                                  +43.8 ps
worst hold, FF                   +11.4 ps, shift link in lane 2   +11.4 ps, the same path
shift mode, setup SS             +992.7 ps                        +992.6 ps
scan capture (own check)         +995.1 ps setup, +11.5 ps hold   +995.1 ps setup, +11.5 ps hold
                                 at FF                            at FF
freeze and broadcast (own)       +111.0 ps, 3 stages              +111.0 ps, 3 stages
static drop VDD, VSS             1.61%, 1.06%                     1.61%, 1.06%
power, workload at TT            55.6 mW                          55.6 mW (55.596)
SLVT share                       3.9%                             3.9% (2,234 of 57,336)
port register skew, SS           24.0 ps                          24.2 ps
register skew, SS                41.9 ps                          41.9 ps
spare cells used                 none                             55 of 644, in 13 groups
scan flops                       10,475 in 16 chains              10,478 in 16 chains
nets rerouted                    none                             101
DRC windows judged, no marker    333 of 435 in 31 draws           253 of 435 in 9 draws on 1.2,
                                                                  all 71 crossed windows; 333
                                                                  with the 1.1 draws
===============================  ===============================  ===============================

Only the worst setup moved by more than a few picoseconds or percent. Its
cause is the new set path above; every path of 1.1 kept its slack within
0.3 ps at the block's worst endpoints (``tap_data[207]`` +43.8 against
+44.1 ps). Power rose by less than 0.01 mW: the three flags and their
gates switch only when a clip occurs or a run starts, and the spare
flops already took their clock power in 1.1.

Two figures of the 1.1 record are completed here:

- The power at TT leaves out the decap cells, which the netlist that the
  power is computed on does not hold. Their leakage cannot be given from
  the Liberty at TT: no Liberty file of the ASAP7 kit, at TT or any other
  corner, has a ``DECAPx*`` or ``FILLER*`` cell (all NLDM files of the
  platform were searched). So there is no Liberty figure for the 65,431
  decap cells, and the power with them is not stated. This stays an open
  item.
- The README gave 49,620 synthesized cells, the synthesis tool's own
  count. The sign-off run that the README names counts 49,612 for 1.1
  (``runs/signoff.csv``, ``synth_cells``) and 49,794 for 1.2; the
  synthesis tool's count for 1.2 is 49,802. The README now gives the
  sign-off counts.

DRC windows
-----------

The sign-off command's drc group judges a draw of 87 of the 29 x 15
windows of the die in a run (``runs/release_1_1.rst``, section DRC
windows). The new wiring was kept to windows that a draw can reach:
``eco/route_patch.tcl`` closes M2 to M5 to the patch, by obstructions,
over each of the 102 windows that no 1.1 draw reached
(``runs/drc_windows_1_1.csv``), unless a touched pin lies in it, and none
did.

``eco/crossed_windows.py`` lists the windows that the wiring of a
rerouted net crosses, new or removed (``runs/crossed_windows_1_2.csv``,
71 windows, with the nets that cross each). The 1.1 map gives the draws
that reach each window, and the seeds were chosen from it to take every
crossed window: the default draw of the sign-off run and the seeds 33,
65, 28, 11, 54, 24, 41 and 30, each run as ``signoff run
signoff/primula_cde_eco.toml --only drc --seed N`` with its own ``--out``
on the 1.2 layout, four side by side at two or three jobs each, 989 to
1,752 s a draw. Every draw passed with no marker. Each drew the same 87
windows on 1.2 as on 1.1, since the draw follows the content of the
windows and the change adds little. ``scripts/drc_windows.py`` placed
every clip (``runs/drc_windows_1_2.csv``): the nine draws judged 253
windows clean, and all 71 crossed windows among them, each placed with
certainty. No crossed window is left unjudged, so none is recorded as
not checked.

The other windows of the die keep the judgement of the 1.1 draws, since
nothing in them changed: together with the 1.1 map, 333 of the 435
windows are judged clean, and the 102 that no draw reached in 1.1 hold no
new wiring. LVS passed on the 1.2 GDS (``lvs``, 7 of 7 items; the kit has
no LVS deck, so the sign-off command traced metal and vias to the cell
pins and extracted no device).

Release bars
------------

A clean clone of commit ``fd28564`` in ``/work``, beside the locked
files, with its build folder linked to an empty folder under
``/var/cache``, built both layouts from synthesis (``make gds views
eco-views eco-synth PNR_THREADS=8``, 286 s). Its ``build/flow/13_final.odb``
and ``build/eco/13_final.odb`` equal those of the run above byte for byte
(the flow there ran with 6 threads), as do both synthesized netlists and
both DEFs. In that clone, ``make signoff PNR_THREADS=8 SIGNOFF_FLAGS="-j 9"``
ended in 2,160 s with exit 0::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS primula_cde: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults
    ...
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS primula_cde-eco: 30 passed; not applicable: antenna,
          rebuilt, levels, faults

and every project check after each sign-off passed, for 1.1 and for 1.2
(``check_floorplan: 0 failures`` on the 1.2 database, ``SCAN PASS 16
chains of 654 to 655 flops``, ``RESET X PASS`` on the RTL and the routed
netlist, ``check_spares PASS: 46 groups (26 control, 33 whole), 644 cells
(55 used)``, ``workload-sustained PASS``, ``workload-largest PASS``, and the
others as in section Sign-off). The SHA-256 of both databases was the
same before and after that run, so the checks of the ECO layout remade
nothing of 1.1. Then ``signoff run signoff/primula_cde_eco.toml --release``
in the same clone ended in 821 s with::

    PASS  rtl          7 of 7 items passed, 714 s
    PASS  drc          3 of 3 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS primula_cde-eco: 30 passed; not applicable: antenna,
          rebuilt, levels, faults

Its report is marked as a release and names no check that was not run;
its items equal those of the plain run but for the folder names in three
of them. ``signoff/pending`` stays empty. The commits after ``fd28564``
change documents and records, the picture target ``eco-picture`` and
none of the design, the flow, the stage or the configurations.

Weaknesses and misses
---------------------

- Two mutants of the change survive the tests of the patch: a flag set
  that is not gated by the hold (freeze) gives the same final value in
  every case, since the fit does not advance and the clip inputs hold
  still at a hold edge; and a lane select taken from copy 0 in place of
  copy 15 of the fit's select register is equivalent.
- The saturation case tests only two bounds at ``SHIFT`` 0; the four
  bounds are tested at ``SHIFT`` 1 to 3. Few of the other cases set a flag,
  so the flags are mostly seen clear there. The checks in the middle of
  the fit depend on the bench's polling time, and the freeze pulses
  through the fit are random.
- The project's timer reads the flags' set paths 14 ps worse than the
  sign-off command on the same parasitics, and 36 ps worse on the flow's
  own extraction, from other clock arrivals at the flag flops and at the
  launching registers behind a clock gate (above). The cause of that
  difference was not found.
- The LEF abstract lists its pins in another order than 1.1's, and the
  views' SDC names another ``core_clk`` reference register
  (``doc/integration.rst``, section Release 1.2).
- The decap leakage at TT is not given (above).
- The sign-off ``rtl`` check compares 40 points of the fit (its cross
  product registers) against the RTL by 20,000 random cycles, not by
  proof, as it did 42 in 1.1; ``equiv`` against the synthesized netlist
  decided every point.
