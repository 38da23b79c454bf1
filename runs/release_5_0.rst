Release 5.0: closure of the 4,096-point derivative and the release run
======================================================================

Release 5.0 adds ``primula_cde_4k``, the 4,096-point derivative
(``doc/specification.rst``, section The 4,096-point derivative), to the
three base configurations. Its RTL was frozen at ``a0d1ecc`` after its
first full pass (``runs/derivative_first_pass.rst``), and its die goal,
at most 59,600 um2 with the 2:1 aspect, now stands in its locked limits.
This record covers the closing runs of the derivative on its frozen
outline, the release run of all four configurations from a clean
checkout, and the work that closed the first pass's open items. The
figures commit is ``ade0bdc``: the release run is a clean clone of it,
and the derivative's ``--record`` run used a working tree of the same
commit. The layouts are those of the flow at that commit.

Release run
-----------

A clean clone of ``ade0bdc``, with ``build/`` a fresh folder, ran
``make signoff SIGNOFF_FLAGS="--release -j 10"``. It synthesized both
netlists, built the three layouts with their GDS and views, signed off
each configuration with the sign-off command's release bars, and ran the
project's checks on each layout. It took 71 min (4,275 s) and exited with 0.

=======================  ==========================  =============================================================
configuration            verdict (``--release``)     layout
=======================  ==========================  =============================================================
``primula_cde``          SIGNOFF PASS, 29 passed     standard outline, 1.0 GHz
``primula_cde_1g1``      SIGNOFF PASS, 29 passed     standard outline, 1.1 GHz (the same layout)
``primula_cde_compact``  SIGNOFF PASS, 29 passed     compact outline, 1.0 GHz
``primula_cde_4k``       SIGNOFF PASS, 29 passed     the derivative's outline, 1.0 GHz
=======================  ==========================  =============================================================

Each verdict counts the lock, the goals and the record among the checks
passed, and names frozen, antenna, rebuilt, levels and faults as not
applicable. The record check compared every main figure with
``runs/signoff.csv``, so each configuration's figures are those of its
last run with ``--record``, within 2%.

========================================  ============  ==================================
database (sha256, first 8)                release run   against
========================================  ============  ==================================
base netlist, ``build/synth``             ``d439f877``  3.0 and 4.0, the same
derivative netlist, ``build/synth_4k``    ``d35e6cff``  the RTL freeze, the same
standard ``13_final.odb``                 ``c609e77e``  3.0 and 4.0, the same
compact ``13_final.odb``                  ``3c34ac97``  4.0, the same
derivative ``13_final.odb``               ``a58789db``  the first pass's fourth, the same
========================================  ============  ==================================

No database moved, so no netlist needed an equivalence proof and no
configuration a new record. Every project check passed on each layout:
the floorplan rules on the finished layout, scan shift through 16
chains, unknown outputs after reset on the RTL and the routed netlist,
the SLVT share, the clock report (8 of 8 SRAM clock pins behind a gate),
the spare groups, scan capture at SS and FF, and at each grade freeze and
broadcast timing, the hand-off views (``make check-views``) and both long
workload runs.

The derivative's closing layout
-------------------------------

The layout that the release signs off is the one that the flow builds at
``ade0bdc`` with the die goal in place. It is the first pass's fourth
layout byte for byte: the commits since then changed no stage input of
the derivative's flow except the global-route script and the GDS merge
(section Global route report), whose changes leave every database as it
was. The sign-off
run ``primula_cde_4k`` with ``--record`` ended with ``SIGNOFF PASS``
(28 passed, the record not applicable because it wrote the figures), and
the goals check passed 5 of 5 items::

    PASS  goals        5 of 5 items passed, 0 s
       die_area_um2 : 59533 (at most 59600)
       die_aspect_ratio/min : 2 (at least 1.99)
       bench_frame_interval_cycles : 1024 (at most 1024)
       power_mw : 42.021 (at most 46)

Its figures did not move, so ``runs/signoff.csv`` kept its rows. The
release run's ``--release`` verdict is above.

=============================  ===============  =====================  ==========================
figure                         first pass, 4th  closing, ``--record``  release run, ``--release``
=============================  ===============  =====================  ==========================
setup at SS (tap port)         +28.5 ps         +28.5 ps               +28.5 ps
hold at FF                     +12.6 ps         +12.6 ps               +12.6 ps
shift mode at SS, worst check  +910.2 ps        +910.2 ps              the same
static drop, VDD / VSS         0.60% / 0.50%    0.60% / 0.50%          the same
power at TT, workload          42.02 mW         42.02 mW               42.02 mW
port register skew at SS       20.1 ps          20.1 ps                the same
clock slew, worst pin at TT    36.3 ps          36.3 ps                the same
cells (sign-off count)         50,384           50,384                 the same
die                            59,533 um2, 2:1  59,533 um2, 2:1        the same
coverage, lines and branches   100%, 98.7%      100%, 98.7%            the same
mutants, all and control       100%, 95%        100%, 95%              the same
bench runs                     10               11                     11
=============================  ===============  =====================  ==========================

The bench check passed 15 of 15 items with the new ``unwrap`` run among
the runs; coverage and mutants did not move with it. The shift figure is
the sign-off command's worst check in shift at SS, the recovery of the
APB reset synchronizer.

The first pass listed three things to try. None was taken, because no
report shows a gain from them on this layout:

- The SRAM clocks lead the registers by 60.5 to 71.1 ps at SS against the
  50 ps aim. The SRAM read class keeps +137.6 ps and the write class
  +235.3 ps of setup at SS (first pass, worst paths by class), and the
  worst hold paths at FF are scan paths between a lane's input
  registers, so trimming the lead would change no figure of the
  sign-off.
- Five spare groups in the pair channels hang on buffers of their own.
  The clock report passed with the worst pin at 36.3 ps (limit 60), the
  spares check with every register within 34.9 um of a group (limit 40),
  and the dry run of the ECO stage reaches every group.
- The tap ports' hold cells limit setup at +28.5 ps. The zero minimum
  input delay is the specification's port budget, so the cells stay until
  the equalizer's port registers give a hold margin.

The unwrapped phase at its width
--------------------------------

The first pass found that no bench case drove the 26-bit unwrapped phase
near its width. The derivative's bench now runs ``unwrap``
(``tests/cases/4k/unwrap.hex``, written by ``generate_cases.py
--derivative``). Each bin of a frame carries the same Y field, 64 or -64
by a random word drawn once a frame, so lead and partner share it, and the
accumulated matrix of window index ``k`` has the determinant
``4096 * 127 * (N^2 - S^2) * x_k``, with ``x_k`` the lead's X field and
``S`` the sum of the frames' signs. The generator picks each ``x_k`` from
every lead with parts up to 127 by the phase that the model's own fit
gives, so that each step is as near half a turn as the arithmetic
allows:

=======  ===========================  =========  ========================  ==============  ====================  ======================
window   s, offsets                   ``p_0``    ``delta``                 ``u_511``       ``SUM_PHASE``         ``SUM_SLOPE``
=======  ===========================  =========  ========================  ==============  ====================  ======================
falling  2,048; 520, 1,000, 1,536     -32,768    -32,768 every bin         -16,777,216     -4,303,355,904        -1,466,009,911,296
rising   0; 512, 600, 700             32,686     32,758 to 32,766          16,775,774      4,302,978,954         1,465,883,265,556
=======  ===========================  =========  ========================  ==============  ====================  ======================

Both windows are 512 bins over four kept frames at a shift of 0, with no
component clipped. The falling window reaches ``-2^24`` and the tighter
bounds of both sums exactly. Every CORDIC phase is even, so a rising
step ends at 32,766 and the positive side at ``2^24 - 1,024``; the rising
window comes within 418 of that and within 0.006% of the sums' positive
bounds. The specification states the bound and its derivation beside
the 26 bits.

A copy of the RTL with the unwrap two bits narrower (24 bits, which also
narrows the slope product built from it) failed the case and passed the
other ten runs, in ``signoff run signoff/primula_cde_4k.toml --only
design,bench`` on that copy::

    ERROR at 6185.4 ns: read of 0x104 (lane 0 SUM_PHASE, high word) of session 0: 0x00000000, model 0x00000001
    ERROR at 6213.4 ns: read of 0x108 (lane 0 SUM_SLOPE, low word) of session 0: 0xcd738a14, model 0x4d738a14
    ERROR at 6241.4 ns: read of 0x10c (lane 0 SUM_SLOPE, high word) of session 0: 0xffffffd5, model 0x00000155
    ERROR at 14105.4 ns: read of 0x104 (lane 0 SUM_PHASE, high word) of session 1: 0xffffffff, model 0xfffffffe
    ERROR at 14133.4 ns: read of 0x108 (lane 0 SUM_SLOPE, low word) of session 1: 0x2b000000, model 0xab000000
    ERROR at 14161.4 ns: read of 0x10c (lane 0 SUM_SLOPE, high word) of session 1: 0x0000002a, model 0xfffffeaa
    18 errors in run unwrap
    BENCH FAIL

With 25 bits, the need, all eleven runs passed. The copy was not
committed. The generator's own check was seen to fail once, on a lead
turned by a quarter turn (``rising by nearly half a turn a bin: 2 deltas
farther than 16 from half a turn``). The base's cases and the
derivative's other cases regenerate byte for byte; the signal tables file
gains the sixth table.

Global route report
-------------------

The global route writes its congestion report only when it ends with
overflow, so a clean run left an earlier run's report in place, and the
first pass's record read it. The stage now removes
``10_global_route.congestion.rpt`` before it routes. On the derivative,
whose global route ends clean, the folder then holds no such report; the
base's layouts, whose routes end with a few tracks over the adjusted
capacity, write theirs afresh. All three databases are unchanged. The GDS
merge now writes no time stamps, so the same database gives the same GDS
file.

DRC windows
-----------

The sign-off command's DRC group cuts the derivative's die into 630
windows of about 10 um and runs the deck on a draw of 126 of them in each
run. Seeded draws (``signoff run signoff/primula_cde_4k.toml --only drc
--seed N``, each with its own ``--out``) ran on the release GDS, which the
flow now writes byte for byte (sha256 ``9f97747d``, the same in the
release run), one after another at four cores beside the release run.
``scripts/drc_windows.py`` places every clip and writes the window map:

==========  ======  =====  ============================  ================================
layout      die     draws  windows judged, no marker     map
==========  ======  =====  ============================  ================================
derivative  630     17     377 (250 at the first pass)   ``runs/drc_windows_5_0_4k.csv``
standard    435     16     281 (251 at 3.0)              ``runs/drc_windows_5_0_standard.csv``
compact     338     18     232 (213 at 4.0)              ``runs/drc_windows_5_0_compact.csv``
==========  ======  =====  ============================  ================================

Every draw passed with no marker. Each new draw judged fewer new windows
than the one before (39, 21, 15, 13, 15, 12, 11, 6, 9, 6, 7, 6, 7, 7 and 13 new windows for seeds 2 to 16 on the derivative), so the draws favour some windows and
repeat them; a window that no draw judged is not known to be clean. Of
the derivative's 253 windows left, 159 lie over the SRAM row. The base's
layouts, unchanged since 3.0 and 4.0, had seven (standard, seeds 101 to
107) and nine (compact, seeds 101 to 109) new draws; their maps keep the
earlier draws through the new ``--previous`` option of
``scripts/drc_windows.py``, which was seen to fail on a map of another
die and on an unreadable line. 154 and 106 windows stay undrawn. The ECO
stage now reads these maps, and ``make eco-dry`` passed on all three
layouts with them.

ECO dry run
-----------

``make eco-dry LAYOUT=4k`` ran the ECO stage in ``build/eco_4k/dry`` on
the derivative's routed database with a change that touches nothing::

    compare_def PASS: VIAS, COMPONENTS, PINS, SPECIALNETS equal; 65211 of 65211 nets equal in connections and wiring, 0 touched nets left out
    eco-dry PASS: 0 nets rerouted, the spliced DEF equals build/flow_4k/final.def, 54 of 54 spare groups whole

The patch router closes the windows that no DRC draw has reached, as on
the base's layouts. The spare groups, by class and place:

==========  ======  =====  =============  ======================  ===========================
class       groups  cells  in the band    in the pair channels    farthest register (limit 40)
==========  ======  =====  =============  ======================  ===========================
control     28      392    27             1                       28.6 um
datapath    25      350    14             11                      34.9 um
top level   1       14     0              1                       19.8 um
all         54      756    41             13                      34.9 um
==========  ======  =====  =============  ======================  ===========================

Each group holds 14 cells (two DFFHQNx1, two each of INVx2, NAND2x1 and
NOR2x1, and one each of AOI21x1, OAI21x1, XOR2x1, XNOR2x1, BUFx2 and
TIELOx1), 94.5 um2 in all, 1.3% of the cells.

Power by group
--------------

From ``make power-budget LAYOUT=4k`` on the ``--record`` run (mW at TT over
the workload, 42.021 mW in all):

==========================  =======  ========  =========  =======  ======
group                       cells    internal  switching  leakage  total
==========================  =======  ========  =========  =======  ======
SRAMs                       8        7.219     0.104      1.031    8.354
clock tree                  621      0.897     1.431      0.003    2.331
clock gates                 79       0.038     0.010      0.000    0.048
registers                   10,758   4.224     0.655      0.004    4.883
hold buffers                1,369    0.085     0.058      0.000    0.143
other buffers at top level  3,756    0.241     1.247      0.008    1.495
combinational logic         40,931   1.527     3.213      0.025    4.766
locked SRAM power           8 SRAMs                                20.000
==========================  =======  ========  =========  =======  ======

Against the standard layout at 1.0 GHz (41.29 mW) the derivative spends
0.7 mW more. Each lane bank is enabled in 0.392 of the workload's cycles
and clocks 1.057 mW through its pin; the figures rest on the SRAM's single
typical view and are estimates.

Continuous integration
----------------------

``.ci/run`` passed 12 of 12 parts from a clean clone of ``ade0bdc`` with an
empty ``HOME`` in 815 s, against 977 and 1,019 s for the first part's
clean clones: the ``unwrap`` run adds under a second of simulation, and
the rest varies with the machine's load. The commits after ``ade0bdc``
change documents, records and the window maps that the ECO stage reads.

Not checked, or open
--------------------

- The DRC windows that no draw judged (section DRC windows), among them
  those over the SRAMs, which have no layout and which the top's own DRC
  has to cover.
- The sign-off command's comparison of the RTL with the routed netlist
  left 51 of the derivative's 35,139 compare points (40 of 34,643 on the
  base), all in the fit's cross-product reduction, on 20,000 random
  cycles rather than a proof, as its notes say.
- The SRAM's timing, power and share of the static drop rest on its
  single typical view; the decap cells' leakage is not in the power.
- The derivative's bench is largely a copy of the locked base bench, so a
  fix to one must be made in the other by hand. In its ``unwrap`` run the
  three lanes see the same bins, so the run covers the shared unwrap and
  nothing that belongs to one lane. The base's cases do not drive the
  base's 24-bit unwrap near its width, and the locked base bench cannot
  draw one random word a frame.
- The one control mutant that survives in both benches (``words_left_q``
  of a fetch stream) stays listed as a miss.

What we would try next
----------------------

- A minimum input delay above zero on the tap ports, if the equalizer's
  port registers allow one, would free the hold cells that limit setup on
  all three outlines.
- A spare rule that keeps groups out of the derivative's pair channels.
- A DRC run over the whole die, or draws that can be aimed at the windows
  that no draw has judged yet.
