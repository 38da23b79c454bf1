Power budget of release 1.2
===========================

Release 2.0 is to recover power on new base layers, first of all by a
clock gate of its own on each of the eight SRAM clock pins. Before any
RTL change we split the power of the release 1.2 sign-off run
(``primula_cde-eco``, verdict PASS, power_mw 55.596 mW) into groups, and
worked out from the same figures what each planned measure should save.
We read, and ran nothing of the flow or of sign-off again:

- the sign-off run's power by instance at TT
  (``build/signoff/primula_cde_eco/power/instances.tsv``, 158,531
  instances, 35.596 mW) and the activity that it was computed with
  (``activity/activity.tcl`` of the same run, 229,177 pins)
- the SRAM Liberty view that the power used (``power/macro0.lib``, 1.345
  pJ per rise and per fall of ``clk``) and the TT Liberty files of the
  kit
- the routed 1.2 netlist that the run signed off, ``build/eco/final.v``,
  whose 57,344 instances and their cells are those of the table but for
  its decap, filler and tap cells
- the run's ``report.json`` for its power figures and its wire
  capacitance at TT

The activity comes from the bench run ``+test=workload``: one run of 48
kept frames from 102 offered with W = 128, freeze toggled at random
(PRIMULA-CDE verification, section Runs), counted over 15,541 ns
(``workload_ns``). A toggle rate counts both edges, so ``core_clk`` pins
read 2e9 a second. ``scripts/power_budget.py`` wrote the tables below in 13 s, on the 1.2
sign-off run of release 1.2's commit (its report is kept as
``build/signoff/primula_cde_eco`` by that commit's ``make signoff``)::

    make power-budget POWER_SIGNOFF_DIR=build/signoff/primula_cde_eco \
        POWER_NETLIST=build/eco/final.v POWER_RUN="release 1.2 sign-off run"

It exits with 1 on a line of the table, the activity or the netlist that
it cannot parse, on an SRAM or register pin without activity, on an
instance that the table and the netlist do not share, and when the
groups miss the table's sum, or a power figure of the report, by more
than 0.1 uW. The tab-separated table holds every row below and one row
per clock gate and per bank of free-running registers.

How the groups are formed
-------------------------

- SRAMs are the eight ``fakeram7_64x256`` instances. Sign-off adds the
  specification's macro power, 2.5 mW for each SRAM, to the table's sum,
  so power_mw is 35.596 + 20.000 mW. The clock pin takes the toggle rate
  of ``clk`` times 1.345 pJ, and the rest of the SRAM's internal and
  switching power is that of its data, address and control pins and of
  its read data nets.
- The clock network is traced from ``core_clk`` and ``apb_clk`` through
  buffers, the test clock mux (``u_apb_clock_mux.u_clock_ao``) and the
  clock gates to every register and SRAM clock pin. No clock net reaches
  any other pin. The tree builder names its 598 buffers ``clkbuf_*``,
  and all of them were found this way.
- Registers are the DFF and SDF cells, by unit. A register is gated when
  its clock net lies behind an ICG.
- Hold buffers are those that the hold repair names ``holdN``, as the
  hold class script reads them. 152 input port buffers and 12 scan input
  buffers are HB2 delay cells, which only the hold repair may use, but
  they keep their names ``inputN`` and ``scan_in_buffer_N``, so they
  stay with the port and scan buffers.
- The other cells at the top level are named by the step that made them:
  ``rebufferN`` by timing repair, ``load_slewN`` by the slew repair,
  ``remapN`` by the gate restructuring of timing repair, ``inputN`` and
  ``outputN`` by the port buffering, and ``scan_*_buffer`` by the scan
  stitching. Cells that synthesis left at the top level (``_NNNN_``) and
  the spare gates count as logic.
- The power of a cell includes the switching power of the nets that it
  drives, as the sign-off table gives it.

The sign-off report's own groups map onto these exactly: its
``clock_power_mw`` is the clock tree with the clock gates, its
``sequential_power_mw`` the registers, its ``macro_power_mw`` the SRAMs
with the locked 2.5 mW each, and its ``combinational_power_mw`` the
rest.

The clock pin power of a register is that of the clock pin's own groups
in the TT Liberty at 30 ps input transition, weighted by the states of
its other pins from the activity. On the 650 registers whose other pins
never toggle, where the whole internal power is the clock pin's, it
gives the table's figure (a ratio of 0.999 at the median, 0.92 to 1.001
in all). Both rails' groups are counted, as the sign-off power does.
With both, the 71 ICGx1 gates come out within 3% of the table, and with
VDD alone at about half of it.

Budget
------

Power by group
~~~~~~~~~~~~~~

Power at TT over the workload in the release 1.2 sign-off run (power_mw
55.596 mW), in mW. Every instance of the table is in exactly one group.

==========================  =======  ========  =========  =======  ======
group                       cells    internal  switching  leakage  total
==========================  =======  ========  =========  =======  ======
SRAMs                       8        21.556    0.292      1.031    22.880
clock tree                  599      0.769     1.319      0.003    2.091
clock gates                 71       0.032     0.009      0.000    0.040
registers                   10,579   4.013     0.586      0.004    4.603
hold buffers                2,228    0.141     0.303      0.001    0.445
other buffers at top level  4,430    0.202     1.005      0.007    1.213
combinational logic         39,429   1.414     2.890      0.020    4.324
physical cells              101,187  0.000     0.000      0.000    0.000
instance table              158,531  28.127    6.404      1.066    35.596
locked SRAM power           8 SRAMs                                20.000
sign-off power                                                     55.596
==========================  =======  ========  =========  =======  ======

Sign-off figures
~~~~~~~~~~~~~~~~

The power figures of the report of the release 1.2 sign-off run (power_mw
55.596 mW), against the groups that make them up (mW, difference in uW).

==========================  ======================================  ======  ===========  ==========
figure                      groups                                  report  groups here  difference
==========================  ======================================  ======  ===========  ==========
``power_mw``                instance table and locked SRAM power    55.596  55.596       0.0000
``internal_power_mw``       internal column of the instance table   28.127  28.127       0.0000
``switching_power_mw``      switching column of the instance table  6.404   6.404        0.0000
``leakage_power_mw``        leakage column of the instance table    1.066   1.066        0.0000
``macro_power_mw``          SRAMs and locked SRAM power             42.880  42.880       0.0000
``clock_power_mw``          clock tree and clock gates              2.131   2.131        0.0000
``sequential_power_mw``     registers                               4.603   4.603        0.0000
``combinational_power_mw``  all other groups                        5.983   5.983        0.0000
==========================  ======================================  ======  ===========  ==========

SRAMs
~~~~~

Each SRAM in the release 1.2 sign-off run (power_mw 55.596 mW), in mW. The
clock pin takes 1.345 pJ per rise and 1.345 pJ per fall (the SRAM's Liberty
view) at its toggle rate. The data and address pins take the rest of its
internal and switching power, and the total includes the locked 2.5 mW. The
duties are the share of cycles with ``ce_in`` and ``we_in`` high. The last
column is the saving of a clock gate of its own (measure a). These figures
rest on the single typical Liberty view of the SRAM and are estimates.

=====================================  =====  =====  ======  =====  =======  ======  ======
SRAM                                   ce_in  we_in  clock   pins   leakage  total   saves
=====================================  =====  =====  ======  =====  =======  ======  ======
``g_lane[0].u_lane.g_bank[0].u_bank``  0.395  0.210  2.690   0.062  0.129    5.381   1.622
``g_lane[0].u_lane.g_bank[1].u_bank``  0.395  0.214  2.690   0.036  0.129    5.355   1.622
``g_lane[1].u_lane.g_bank[0].u_bank``  0.395  0.210  2.690   0.064  0.129    5.383   1.622
``g_lane[1].u_lane.g_bank[1].u_bank``  0.395  0.214  2.690   0.034  0.129    5.353   1.622
``g_lane[2].u_lane.g_bank[0].u_bank``  0.395  0.210  2.690   0.055  0.129    5.374   1.622
``g_lane[2].u_lane.g_bank[1].u_bank``  0.395  0.214  2.690   0.041  0.129    5.360   1.622
``u_capture.g_sram[0].u_sram``         0.154  0.053  2.690   0.028  0.129    5.347   2.273
``u_capture.g_sram[1].u_sram``         0.151  0.051  2.690   0.007  0.129    5.326   2.279
all SRAMs                                            21.520  0.328  1.031    42.880  14.287
=====================================  =====  =====  ======  =====  =======  ======  ======

Clock network
~~~~~~~~~~~~~

Cells that drive clock nets from ``core_clk`` and ``apb_clk`` through
buffers, the test clock mux and the clock gates, in the release 1.2 sign-off
run (power_mw 55.596 mW), in mW. Switching power is that of the nets that
each cell drives.

============================  =====  =====  =======
part                          cells  total  leakage
============================  =====  =====  =======
core_clk, ungated             123    1.005  0.000
core_clk, SRAM leaf buffers   8      0.147  0.000
core_clk, behind clock gates  458    0.929  0.003
apb_clk tree                  9      0.008  0.000
test clock mux                1      0.001  0.000
clock gates (ICG)             71     0.040  0.000
clock network                        2.131
============================  =====  =====  =======

Clock gates
~~~~~~~~~~~

The clock gates by unit in the release 1.2 sign-off run (power_mw 55.596
mW). The enable duty is the share of time that ``ENA`` is high. Gate power
is in uW, the power of the registers and tree buffers behind the gates in
mW. The tab-separated table has one row per gate.

=========  =====  ======  ======  =======  ========  =========  ========  =======
unit       gates  enable  lowest  highest  gates uW  registers  their mW  tree mW
=========  =====  ======  ======  =======  ========  =========  ========  =======
g_lane[0]  4      0.400   0.398   0.407    5.4       1,118      0.868     0.230
g_lane[1]  4      0.400   0.398   0.407    5.2       1,118      0.899     0.251
g_lane[2]  4      0.400   0.398   0.407    5.2       1,118      0.872     0.248
u_apb      2      0.014   0.011   0.016    0.2       70         0.000     0.000
u_capture  1      0.107   0.107   0.107    0.6       263        0.118     0.017
u_ctrl     11     0.004   0.003   0.006    3.8       355        0.002     0.001
u_fetch    9      0.091   0.049   0.398    5.5       2,184      0.416     0.121
u_fit      36     0.022   0.011   0.028    14.4      3,522      0.217     0.061
=========  =====  ======  ======  =======  ========  =========  ========  =======

Registers
~~~~~~~~~

Registers (DFF and SDF cells) by unit in the release 1.2 sign-off run
(power_mw 55.596 mW), in mW: those whose clock comes through a clock gate
and those on free-running leaves. For the free-running ones, the clock pin
column is the power of the clock pin's own groups in the TT Liberty at 30
ps, weighted by the state of the other pins, and the last column is the mean
toggles of Q or QN per cycle at 1 GHz.

===================  =====  =====  ============  =====  =========  =======
unit                 gated  mW     free-running  mW     clock pin  toggles
===================  =====  =====  ============  =====  =========  =======
g_lane[0]            1,118  0.868  7             0.008  0.008      0.008
g_lane[1]            1,118  0.899  7             0.008  0.008      0.008
g_lane[2]            1,118  0.872  7             0.008  0.008      0.008
u_capture            263    0.118  353           0.643  0.394      0.314
u_fetch              2,184  0.416  102           0.135  0.116      0.078
u_fit                3,522  0.217  212           0.253  0.253      0.001
u_ctrl               355    0.002  24            0.029  0.029      0.003
u_apb                70     0.000  11            0.003  0.003      0.002
reset synchronizers  0      0.000  16            0.012  0.012      0.000
spares               0      0.000  92            0.108  0.100      0.000
all registers        9,748  3.394  831           1.209  0.932      0.143
===================  =====  =====  ============  =====  =========  =======

Combinational logic
~~~~~~~~~~~~~~~~~~~

Logic cells by unit in the release 1.2 sign-off run (power_mw 55.596 mW), in
mW, without the clock network, registers and the buffers below. Cells named
at the top level by synthesis are in the top level row, and the spare gates
and ties in the spares row.

===================  ======  =====  =======
unit                 cells   total  leakage
===================  ======  =====  =======
g_lane[0]            6,028   1.172  0.003
g_lane[1]            6,206   1.085  0.003
g_lane[2]            6,232   1.085  0.004
u_capture            966     0.258  0.001
u_fetch              3,439   0.219  0.000
u_fit                14,475  0.405  0.009
u_ctrl               1,079   0.001  0.000
u_apb                86      0.000  0.000
u_apb_clock_mux      1       0.000  0.000
reset synchronizers  40      0.000  0.000
top level            325     0.098  0.000
spares               552     0.001  0.000
===================  ======  =====  =======

Buffers at top level
~~~~~~~~~~~~~~~~~~~~

Cells that the flow adds at the top level, by the names that it gives them,
in the release 1.2 sign-off run (power_mw 55.596 mW), in mW.

==============================  =====  =====  =======
cells                           count  total  leakage
==============================  =====  =====  =======
hold buffers (holdN)            2,228  0.445  0.001
port buffers (inputN, outputN)  337    0.088  0.000
repair buffers (rebufferN)      2,426  0.989  0.005
restructured gates (remapN)     1,050  0.050  0.001
scan buffers                    563    0.000  0.000
slew buffers (load_slewN)       54     0.085  0.000
==============================  =====  =====  =======

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

Hold buffers in the release 1.2 sign-off run (power_mw 55.596 mW) by the
classes of the hold check script, in mW. The class is taken from the
netlist, not from timing: the cells reached through buffers before and after
each hold buffer give its start and end, and a buffer that serves several
ends takes their most common class.

============  =======  =====  =============================
class         buffers  total  fixed at the cause by
============  =======  =====  =============================
SRAM inputs   592      0.320  the 50 ps SRAM clock lead
tap ports     322      0.063  none, the limit stands
APB ports     41       0.000  none, the limit stands
in one unit   710      0.041  none
across units  58       0.006  none
shift paths   504      0.015  reordering the chains by leaf
output ports  1        0.000  none
all           2,228    0.445
============  =======  =====  =============================

Lanes
~~~~~

The product trees and the broadcast into each lane in the release 1.2
sign-off run (power_mw 55.596 mW), in mW. No cell of the trees has ``g_row``
in its name, since synthesis flattened the lane. The trees are the cells on
paths from the lane's ``in_lead_q`` and ``in_partner_q`` to its
``product_sum_q`` and ``product_carry_q``, and the broadcast the cells on
paths from ``u_fetch.lead_bin_q`` and ``partner_bins_q`` to those input
registers, with the switching power of the nets that the fetch registers
drive. The toggles are those of the input registers' outputs per cycle (of
the fetch registers' outputs in the last row), the valid duty that of
``in_valid_q`` (``bin_valid_q``), and the enabled edges per cycle those of
the input clock gate (``u_output_gate``).

==============  ==========  =====  ===============  =========  =======  =====  =======  =======
lane            tree cells  trees  broadcast cells  broadcast  toggles  valid  enabled  outside
==============  ==========  =====  ===============  =========  =======  =====  =======  =======
g_lane[0]       2,762       0.539  32               0.031      0.198    0.424  0.398    0.000
g_lane[1]       2,756       0.538  32               0.014      0.198    0.424  0.398    0.000
g_lane[2]       2,749       0.534  66               0.009      0.198    0.424  0.398    0.000
lead (u_fetch)                     96               0.059      0.197    0.424  0.398    0.000
==============  ==========  =====  ===============  =========  =======  =====  =======  =======

Leakage
~~~~~~~

Leakage at TT by Vt flavor of the standard cells, and of the SRAMs, in the
release 1.2 sign-off run (power_mw 55.596 mW), in uW. The leakage of each
group is in the first table.

=====  ======  ==========
cells  count   leakage uW
=====  ======  ==========
RVT    47,230  6.6
LVT    7,872   9.0
SLVT   2,234   18.9
SRAMs  8       1031.2
all            1065.6
=====  ======  ==========

Free-running registers
~~~~~~~~~~~~~~~~~~~~~~

Measure b by unit in the release 1.2 sign-off run (power_mw 55.596 mW), in
mW: the clock pin power of the free-running registers, the saving with the
estimated enable duty, and the bound that the busiest bit of each bank
gives. Synchronizers are left out, since they must sample every edge. The
units that would save more than 0.1 mW are u_capture (0.1049), u_fit
(0.2493) and spares (0.1002).

===================  =========  =========  ======  =====
unit                 registers  clock pin  saving  bound
===================  =========  =========  ======  =====
g_lane[0]            7          0.008      0.008   0.008
g_lane[1]            7          0.008      0.008   0.008
g_lane[2]            7          0.008      0.008   0.008
u_capture            353        0.394      0.105   0.246
u_fetch              102        0.116      0.087   0.100
u_fit                212        0.253      0.249   0.252
u_ctrl               24         0.029      0.026   0.026
u_apb                11         0.003      0.001   0.001
reset synchronizers  16         0.012      0.000   0.000
spares               92         0.100      0.100   0.100
all                  831        0.932      0.593   0.750
===================  =========  =========  ======  =====

The banks that would save most, with their estimated enable duty:

=========================  =========  =========  ======  ======
bank                       registers  clock pin  enable  saving
=========================  =========  =========  ======  ======
``spare flops``            92         0.100      0.000   0.100
``u_fit.shift_q``          80         0.096      0.001   0.096
``u_fit.wait_select_q``    48         0.057      0.006   0.057
``u_capture.offered_q``    32         0.038      0.013   0.038
``u_fit.valid_q``          26         0.031      0.003   0.031
``u_fit.wait_tag_q``       20         0.024      0.095   0.022
``u_capture.room_q``       16         0.019      0.007   0.019
``u_capture.kept_q``       16         0.019      0.006   0.019
``u_fit.overflow_mask_q``  14         0.016      0.001   0.016
=========================  =========  =========  ======  ======

Planned savings
---------------

Savings at TT over the workload from the figures of the release 1.2 sign-off
run (power_mw 55.596 mW), in mW, each computed as follows.

- Measure a, SRAM clock gating. For each SRAM, ``P_clk * (1 - d_ce) -
  (P_gate + P_leaf)``, where P_clk is its clock pin power and d_ce the duty
  of ``ce_in``. P_gate is one ICGx4_ASAP7_75t_R and P_leaf one
  BUFx4_ASAP7_75t_L, each clocked at every edge of 1 GHz, from the TT
  Liberty at 30 ps: 2.05 uW for the gate into 7.1 fF (the buffer's input and
  40 um of wire) and 2.00 uW for the buffer into 31.5 fF (the SRAM's clock
  pin and 40 um of wire), with the run's mean wire capacitance of 0.163
  fF/um. The sign-off's locked 2.5 mW per SRAM does not change.
- Measure b, clock gates for free-running registers. For each bank of
  free-running registers, ``P_clk * (1 - d_en)``, where P_clk is the clock
  pin power of its registers and ``d_en = 1 - prod(1 - t)`` over its bits, t
  being the toggles of Q or QN per clock cycle. The busiest bit alone gives
  d_en at least ``max(t)`` and the saving at most 0.750.
- Measure c, operand isolation of the lanes. ``(P_trees + P_broadcast) *
  s``, with ``s = max(0, e - v) / e``, where e is the enabled edges per
  cycle of the clock gate ahead of the input registers (half the toggles of
  its GCLK) and v the valid duty. The input registers, and so the trees, can
  change only at an enabled edge, and s is the share of enabled edges that
  the cycles with the valid high cannot hold. A positive s shows toggles
  outside streaming. A zero s shows none from the activity, and it is exact
  where the gate's enable is the condition that loads the valid. The trees
  take 1.610 and the broadcast 0.113.
- Measure d, hold buffers removed at their cause. The power of the hold
  buffers, by class: SRAM inputs 0.320, tap ports 0.063, APB ports 0.000, in
  one unit 0.041, across units 0.006, shift paths 0.015, output ports 0.000.
  Removing a buffer leaves its net to be driven, so this is a bound.
- Measure e, cell size and Vt where slack allows. The leakage of the LVT and
  SLVT cells, 9.0 and 18.9 uW, bounds what a swap to RVT can save at TT.

=======================================  =============
measure                                  saving
=======================================  =============
SRAM clock gating (a)                    14.287
gates for free-running registers (b)     0.593
operand isolation of the lanes (c)       0.000
hold buffers removed at their cause (d)  at most 0.445
Vt swap, leakage at TT (e)               at most 0.028
=======================================  =============

Cause of each saving
~~~~~~~~~~~~~~~~~~~~

SRAM clock gating (a), 14.287 mW. The SRAM's typical view charges 1.345
pJ at every edge of ``clk``, whatever ``ce_in`` does, and every SRAM
clock pin hangs alone on an ungated leaf (Floorplan, section Clock
plan). The eight pins take 21.520 mW, 60% of the instance power. A lane
bank is enabled in exactly the 6,144 cycles in which its lane streams
(48 frames of 128 bins, 0.395 of the 15,541 cycles), and a capture SRAM
in 0.15 of them, so a gate enabled by the SRAM's own ``ce_in``, which
already carries the freeze hold, removes the clock in the other cycles.
One ICGx4 and one BUFx4 cost 4.05 uW an SRAM. The saving is an estimate
on the SRAM's single typical Liberty view. A compiled SRAM that gates
its own clock inside when it is not enabled would save much less, and
the locked 2.5 mW of each SRAM stays in the sign-off figure. The gate
also moves the SRAM's clock arrival, so the 50 ps SRAM clock lead has to
be set again. The gate samples its enable at its own clock edge, one
leaf delay ahead of the SRAM's, on paths that had about 267 ps of setup
slack at SS into the SRAM (Floorplan, section Clock plan).

Clock gates for free-running registers (b), 0.593 mW. 831 registers
(7.9%) sit on ungated leaves and take 1.209 mW, 0.932 mW of it at their
clock pins. Most of them hold: the fit's copies of the run settings
(``shift_q``, ``wait_select_q``, ``valid_q``, ``overflow_mask_q``), the
capture counters (``offered_q``, ``kept_q``, ``room_q``) and the spare
flops. The units over 0.1 mW are ``u_fit`` (0.249 mW), ``u_capture``
(0.105 mW) and the spares (0.100 mW). The floorplan keeps the spare
flops on the tree so that a metal-only fix rewires only D and Q
(Floorplan, section Spare cells), so we plan 0.493 mW without them. The
256 tap port registers take 0.281 mW at their clock pins but change at
almost every beat (their busiest bit 0.50 a cycle), so a gate on their
own changes saves nothing. A gate on ``tap_valid`` (duty 0.840) would
save about 0.045 mW, but would put a clock gate enable behind the tap
inputs, whose paths into the port registers are among the block's worst
at SS (+43.8 ps for ``tap_data[207]``, Release 1.2: saturation flags by
a metal-only change, section 1.1 against 1.2), so we do not plan it. No
bank on its own saves more than 0.1 mW but the spare flops.

Operand isolation of the lanes (c), none. The product trees take 1.610
mW and the broadcast 0.113 mW, and neither toggles while no window
streams. Each lane's input registers are clocked through ``u_in_gate``,
whose enable (``bin_valid`` while no hold) is the condition that loads
``in_valid_q`` with one, and the fetch outputs through
``u_output_gate``, whose enable loads ``bin_valid_q``. The activity
agrees: the gates pass 0.398 of the edges and the valid is high in 0.424
of the cycles, the difference being freeze holds, in which the valid
stays high and the gate is off. The input registers toggle 0.198 a
cycle, half their bits at every enabled edge, as random data gives. The
tree power is spent on products that are kept.

Hold buffers at their cause (d), at most 0.445 mW. The 592 buffers on
SRAM inputs take 0.320 mW, since they sit on the write data, which
changes with every accumulated word. Their cause is the SRAM's 50 ps
hold of its typical-only view, which does not shrink at FF and which the
SRAM clock lead pays for only in part (Floorplan, sections Hold repair
and Open items). They go only with an SRAM view at FF, or with a longer
lead that the SRAM inputs' setup slack would pay for. The 504 buffers on
shift paths (0.015 mW) are what the reorder by leaf left. The 363 on tap
and APB ports (0.063 mW) stand with the locked zero minimum input delay,
and the 768 in one unit or across units (0.047 mW) have no fix at their
cause. At most 0.334 mW can therefore be taken at a cause.

Cell size and Vt (e), at most 0.028 mW. The standard cells leak 34.5 uW
at TT, and the LVT and SLVT cells 27.9 uW of it, which bounds a swap to
RVT. The SRAMs leak 1.031 mW, 97% of all leakage, and no cell change
reaches that. Downsizing where slack allows would cut internal and
switching power, which this run cannot split by cell size.

The power of the block after each measure in turn, from the figures of
the release 1.2 sign-off run (power_mw 55.596 mW), in mW:

=================================  ==============  ========================
after                              power_mw        basis
=================================  ==============  ========================
release 1.2 sign-off run           55.596          sign-off figure
SRAM clock gating (a)              41.310          estimate, typical SRAM
free-running registers (b)         40.816          without the spare flops
operand isolation (c)              40.816          no saving
hold buffers at their cause (d)    40.482          bound, SRAM inputs and
                                                   shift paths
Vt swap (e)                        40.454          bound
=================================  ==============  ========================

Not measured
------------

- The activity counts a net's value only once simulated time moves on,
  so it holds no glitch. The product trees and the accumulator adders
  switch more than the table says, by an amount that this run cannot
  give.
- The SRAM figures rest on the single typical Liberty view, so every
  SRAM figure above, and measure a, is an estimate.
- The decap cells have no Liberty view in the kit, so their leakage is
  not in the table (Release 1.2: saturation flags by a metal-only
  change, section 1.1 against 1.2).
- The hold classes are taken from the netlist, by the cells that each
  buffer reaches through buffers, not from timing as the hold class
  script takes them. That script was not run on the 1.2 database.
- The cost of measure a counts the internal power of the gate and the
  leaf at every edge. It leaves out the new net between them, about 7
  fF, and any change of the tree around the SRAM. A gate ahead of the
  existing leaf would also stop that leaf (the eight take 0.147 mW) in
  idle cycles, which is not counted.
- Measure b takes the bits of a bank as independent and counts no enable
  logic. Each gate costs about 1 uW as an ICGx1 in the table.
- Every figure is at TT over the workload alone. Leakage at the slow and
  fast corners, and the sustained workload's activity, were not looked
  at.
