Release 2.0: SRAM clock gating on new base layers
=================================================

Release 1.2 signs off at 55.6 mW on the workload at TT, and its power
budget (``runs/power_budget_1_2.rst``) puts 21.5 mW of that on the eight
SRAM clock pins. The SRAM's Liberty view charges 1.345 pJ at every edge of
``clk``, whether ``ce_in`` is high or not, and each pin hung on a
free-running leaf of the tree, while the lane banks are enabled in 0.395
of the workload's cycles and the capture SRAMs in 0.15. Release 2.0 is the
next base-layer revision. It gates every SRAM clock by the SRAM's own
access enable, and builds the 1.2 flags and ID version 2 into the RTL.
The function at the ports and registers is release 1.2's, and the bench
and its cases are 1.2's as locked.

The figures below come from the layout of commit ``ff8199c`` and its
sign-off run; a clean checkout rebuilt that layout byte for byte and
signed it off (section Release bars), unless a row says otherwise. The 1.2 figures are those of its own sign-off run
(``runs/release_1_2.rst``).

The change
----------

============================  ==========================================================
part                          change
============================  ==========================================================
``rtl/cde_fit.sv``,           the ``SATURATED`` flags, their ``STATUS`` bits 10:8 and ID
``cde_ctrl.sv``, top          version 2, as the 1.2 patch wrote them; the model and
                              ``model/generate_cases.py`` as patched, so that the eleven
                              cases equal the locked ones byte for byte
``rtl/cde_sram.sv``           a ``cde_clock_gate`` ahead of the macro's clock pin,
                              enabled by ``ce_in`` or the core reset, test pin on
                              ``scan_en``; ``cde_lane`` and ``cde_capture`` pass the reset
                              and ``scan_en`` to it
``flow/clock_tree.tcl``       the eight SRAM gates are kept from the tree builder, then
                              each is placed in front of its SRAM's clock pin with a new
                              leaf buffer that drives the pin, and fed from a tap of the
                              tree, directly or through a branch buffer (BUFx12f), the tap
                              and the leaf size chosen together by timing for the 50 ps
                              lead at SS
``flow/repair_timing.tcl``    the tap port cells are fixed while timing repair runs
``model/``, ``tests/``        the SRAM model counts clock edges without ``ce_in``; the own
                              bench ``tests/sram_clock_tb.sv`` idles the block between two
                              core resets with at most 100 such edges allowed
checks                        the clock report counts the registers and SRAM clock pins
                              behind a gate and fails unless all eight SRAMs are; the
                              freeze check fails unless freeze reaches every SRAM's gate;
                              the floorplan check also runs on the finished layout
``signoff/primula_cde.toml``  the goal ``power_mw`` at most 46.0 mW; the own bench as an
                              ``[[extra_bench]]``
============================  ==========================================================

The gate's enable is the SRAM's ``ce_in``, which already carries the local
freeze copy, so a hold edge closes the gate within the same three-edge
bound, and ``rd_out``, which changes only on a clocked read, still holds
until the next read. The fetch, the freeze release and the bank
read-add-write spacing rest on the same enables as in 1.2. The core reset
forces the gate open, as it forces every other gate, and ``scan_en``
opens it in shift (specification, section Clocks and resets).

Passes
------

Three full passes were run, each measured for power at its sign-off:

======  ======================================================  =======  =======  ======  ========
pass    what changed                                            setup    hold     power   verdict
======  ======================================================  =======  =======  ======  ========
first   SRAM gates, taps chosen one after the other             +40.3    +10.1    41.19   FAIL
second  tap port cells fixed in timing repair                   n/a      n/a      n/a     not run
third   taps and leaf sizes chosen together                     +39.5    +7.5     41.23   FAIL
======  ======================================================  =======  =======  ======  ========

Slacks in ps (setup at SS, hold at FF), power in mW at TT. The first and
third passes failed only the ``record`` check, since the power differed
from the 1.2 record, and the release run with ``--record`` ends that. On
the first layout our floorplan check on the placed database failed: timing
repair had moved the ``tap_sof`` port register 9.5 um from its pin,
against 5 um, which the sign-off command does not judge. The tap port
cells are now fixed while repair runs. The second layout, routed with
that fix, left two SRAMs 20 and 25 ps behind their aim, because each gate
took its tap at the leaf's old size and its size at that tap. The tree
stage now times every tap with every leaf size, and all eight came within
15 ps of the aim at the tree stage. The sign-off mutant check of the first
pass found one survivor in the new RTL (section Function).

Power
-----

Power at TT over the workload run of the locked limits, by the groups of
``make power-budget`` on each sign-off run, in mW:

==========================  ======  ======  ==============================================
group                       1.2     2.0     cause
==========================  ======  ======  ==============================================
SRAMs, locked 2.5 mW each   20.000  20.000  the specification's macro power
SRAM clock pins             21.520  7.268   clocked only at an access
SRAM data and address pins  0.328   0.327
SRAM leakage                1.031   1.031
clock tree                  2.091   2.056   8 leaf and 6 branch buffers added, leaves
                                            behind the SRAM gates stop with them
clock gates                 0.040   0.048   8 SRAM gates added
registers                   4.603   4.653
hold buffers                0.445   0.193   SRAM-input buffers 592 to 151
other buffers at top level  1.213   1.125
combinational logic         4.324   4.526
total                       55.596  41.227  -14.37 mW, -25.8%
==========================  ======  ======  ==============================================

Each SRAM, with its duty (cycles with ``ce_in`` high over all cycles) and
clock-pin power:

=====================================  =====  =============  =============
SRAM                                   duty   clock pin 1.2  clock pin 2.0
=====================================  =====  =============  =============
``g_lane[0].u_lane.g_bank[0].u_bank``  0.395  2.690          1.072
``g_lane[0].u_lane.g_bank[1].u_bank``  0.395  2.690          1.072
``g_lane[1].u_lane.g_bank[0].u_bank``  0.395  2.690          1.072
``g_lane[1].u_lane.g_bank[1].u_bank``  0.395  2.690          1.072
``g_lane[2].u_lane.g_bank[0].u_bank``  0.395  2.690          1.072
``g_lane[2].u_lane.g_bank[1].u_bank``  0.395  2.690          1.072
``u_capture.g_sram[0].u_sram``         0.154  2.690          0.421
``u_capture.g_sram[1].u_sram``         0.151  2.690          0.415
=====================================  =====  =============  =============

A lane bank is enabled in exactly the 6,144 streaming cycles of the
15,541 (48 frames of 128 bins), and its clock pin now takes the duty's
share of 2.690 mW. These figures rest on the SRAM's single typical
Liberty view and are estimates: a compiled SRAM that stops its own clock
inside while ``ce_in`` is low would gain much less from the gate.

Planned against measured, each measure of the power budget:

=======================================  ================  ================  =============================
measure                                  planned           measured          note
=======================================  ================  ================  =============================
SRAM clock gating                        14.29 mW          14.25 mW          clock pins 21.52 to 7.27
clock gates for free-running registers   0.49 mW           not taken         enables that no port shows
operand isolation of the lanes           none              not needed        inputs already gated
hold buffers removed at their cause      at most 0.33 mW   0.27 mW           SRAM-input buffers 592 to 151
threshold voltage and cell size          at most 0.03 mW   not taken         35 uW of cell leakage
=======================================  ================  ================  =============================

The SRAM-input hold buffers fell because the SRAM clocks now reach their
pins through a branch buffer, the gate and the leaf, cells whose delays
shrink from SS to FF as the register tree's do, where 1.2's single leaf
on a long wire kept more of its SS delay at FF. The lead at FF is now 26
to 46 ps. The tap-port hold buffers rose from 322 to 402, since the
registers' mean arrival rose by 22 ps at SS (section 1.2 against 2.0),
and in one unit from 710 to 1,063, low-activity paths that cost 0.04 mW.
The SRAM data, address and leakage power, and the logic's, are not
touched by the change. The power goal of 46.0 mW is met with 4.8 mW to
spare, so the two measures of under 1% were not taken (specification,
section Power).

1.2 against 2.0
---------------

==============================  ===============================  ===============================
figure                          1.2                              2.0
==============================  ===============================  ===============================
setup, func SS (sign-off)       +30.8 ps, a flag's set path      +39.5 ps, tap port registers
hold, FF (sign-off)             +11.4 ps, a shift link in lane 2 +7.5 ps, a shift link in the
                                                                 tap port band
shift mode, setup SS            +992.6 ps                        +991.7 ps
scan capture at FF (own check)  +995.1 ps setup, +11.5 ps hold   +994.3 ps setup, +7.5 ps hold
freeze and broadcast (own)      +111.0 ps, 3 stages              +50.0 ps, 3 stages
static drop VDD, VSS            1.61%, 1.06%                     1.52%, 1.33%
power, workload at TT           55.6 mW                          41.2 mW
SLVT share                      3.9%                             3.7%
register skew (sign-off)        41.9 ps                          46.1 ps
port register skew              24.2 ps                          15.5 ps
register mean arrival, SS       252.5 ps                         271.9 ps
SRAM lead, SS (own report)      about 50 ps, lane 2 stack 14     47.0 to 74.4 ps
                                and 32 ps
SRAM lead, FF (own report)      not reported                     25.6 to 45.6 ps
hold buffers                    2,228, 171.0 um2                 2,299, 174.1 um2
synthesized cells (sign-off)    49,794                           49,660
placed cells (sign-off)         57,336                           57,110
standard-cell area              8,925.0 um2                      8,911.6 um2
utilization (sign-off)          55.6%                            55.5%
DRC windows judged, no marker   333 of 435 (1.1 and 1.2 draws)   247 of 435 (9 draws on 2.0)
==============================  ===============================  ===============================

Causes of the figures that moved:

- Setup. 1.2's worst path was a flag's set path built from spares, which
  2.0 synthesizes with the rest of the fit. 2.0's worst are the tap port
  inputs ``tap_data[57]`` to ``[62]``, which now carry three hold buffers
  each against the locked zero minimum input delay, since the registers'
  clock came later.
- Hold. The worst path is a scan link between two port-band registers on
  one leaf (``tap_req_q`` to ``freeze_port_q``), left at +7.5 ps, above the
  repair's 5 ps margin, so no buffer was added. 1.2's worst was such a
  link as well, at +11.4 ps.
- Freeze. The worst row is the freeze port's own register, whose input
  now has two hold buffers (HB4 and BUF) for the same reason as the tap
  ports. The stages behind it are as in 1.2: +291.5 ps to the register
  enables, +269.2 ps to the clock-gate enables, the SRAM gates among them,
  +513.8 ps to the SRAM enables.
- Register mean arrival. The six branch buffers and the eight gates hang on
  the first and second levels of the tree, and their wires load those
  nets, so every register is 19 ps later at SS (22 ps by our clock
  report). The port budgets follow the tree, and the port register skew
  is within its limit.
- Static drop. The worst node of each rail is where it was in 1.2: VDD's
  at the south-west corner of the core, VSS's at the south-east corner
  beside ``tap_data_q[255]``, both in the tap port band. We did not split
  the current there by cell; the port band holds 80 more hold buffers
  than in 1.2.
- SRAM lead. Every SRAM now has a lead of at least 47 ps at SS, the lane 2
  stack included, which in 1.1 and 1.2 found no tap early enough. The
  widest is 74.4 ps, at an SRAM whose leaf is the weakest of the sizes at
  its tap.

Function
--------

The sign-off run passes all ten bench runs on the RTL, the synthesized
and the routed netlist. Coverage is 100% of lines and 97.8% of branches,
as in 1.2. On the first pass the mutant check drew one mutant in the new
RTL that the bench did not catch: the core reset inverted in the enable of
one SRAM gate (``enable | ~rst``). The SRAM then runs its clock in every
idle cycle outside reset and not during it, which changes no port. The
SRAM model now counts the clock edges at which ``ce_in`` is low, and the
own bench ``tests/sram_clock_tb.sv`` idles the block for 2,040 cycles
between two core resets, allowing 100 such edges (a core reset forces
every gate open for about 38 cycles). The mutant fails it, as does a hand
copy of ``cde_sram`` with the same change, and the sign-off run catches 30
of 30 mutants and 19 of 20 in control logic, the survivor being 1.1's
(``u_fetch.g_stream[0].u_stream.words_left_q``, verification, section
Results). The extra bench does not count at a release, where the
sign-off command's bars alone apply.

Both long workload runs pass on the 2.0 RTL, bit exact with the flags:
1,024 kept frames with ``SATURATED`` 000, and 32,768 with 111.

Release bars
------------

The sign-off run of the working build's layout with ``--record`` ended
with ``SIGNOFF PASS`` (28 passed, ``runs/signoff.csv``). Then, from a clean
clone of commit ``ff8199c`` with ``build`` a link to an empty folder:

==========================================================  ==========  ================================
step                                                        time        result
==========================================================  ==========  ================================
``make signoff SIGNOFF_FLAGS="-j 9"``, from synthesis       1,069 s     ``SIGNOFF PASS``, 29 passed (lock
to GDS, views, the sign-off command and the project checks              and record included); every
                                                                        project check passed
``signoff run signoff/primula_cde.toml --release -j 10``    681 s       ``SIGNOFF PASS``, 29 passed
``.ci/run`` with an empty ``HOME`` (clone of ``ff8199c``)   256 s       5 of 5 parts passed
==========================================================  ==========  ================================

The clean checkout's ``13_final.odb`` and ``final.def`` equal the working
build's byte for byte (SHA-256 ``02e77371...`` and ``e0db9885...``), at the
Makefile's 6 layout threads. The power goal passed among the goals, and no check of the sign-off
command was open. The release bars count the design's bench alone, not
the own bench, so there the SRAM gate mutant of section Function
survives: 29 of 30 mutants are caught over all modules (1.2: 30 of 30)
and 19 of 20 in control logic. That misses the target of mutants at or
above 1.2's, and ``tb/pending`` holds it as the project's own row
``mutants_release``, which the verdict does not read.

Not checked
-----------

- The SRAM figures, the power and the IR drop rest on the SRAM's single
  typical view, and the decap cells' leakage is not given, since no
  Liberty file of the kit has a decap or FILLER cell.
- DRC judges only the windows that the draws reach. The sign-off run's
  default draw and the seeds 33, 65, 28, 11, 54, 24, 41 and 30 (``signoff
  run signoff/primula_cde.toml --only drc --seed N`` with its own
  ``--out``) each drew 87 windows of the 2.0 layout and passed with no
  marker; ``scripts/drc_windows.py`` placed them
  (``runs/drc_windows_2_0.csv``): 247 of the 435 windows are judged, and
  188 were drawn by none. Since every layer is new in 2.0, the 1.1 and
  1.2 draws judge nothing of it. The map is the one that the ECO stage
  reads for the next metal-only change.
- The SRAM contents after a shift are not defined, and no check looks at
  them.
