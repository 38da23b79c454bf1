Release 1.1: decap fill, spare cells and edge straps
====================================================

Release 1.1 readies the base layers of release 1.0 for masks and for later
metal-only changes. The RTL, the constraints, the pins, the outline, the
SRAM stacks and the M9 grid of 1.0 stay as they were. Four changes went into
the flow:

- the finish stage fills with decap cells first, and with FILLER cells only
  where no decap fits (``doc/floorplan.rst``, section Decoupling and fill);
- a new step after global placement places 46 groups of spare cells
  (section Spare cells);
- M3 straps at the row ends beside the stacks (section Power grid);
- the routed ECO stage repairs hold up to the 5 ps margin, not to zero.

The flow ran from synthesis with 8 threads. The layout of the release
commit is the one of commit ``60f2ccb``; ``make signoff`` with ``--record``
on it ended::

    PASS  ir           2 of 2 items passed, 608 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 694 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS primula_cde: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

and every project check after it passed, ``check-spares`` among them::

    check_spares PASS: 46 groups (26 control), 644 cells, 80.5 um2; registers
      within 33.6 um (control), 34.5 um (datapath) and 21.5 um (top level) of
      a group, limit 40
    capture_timing PASS: setup WNS 995.1 ps, hold WNS 11.5 ps at FF
    freeze_paths PASS: 10 rows, worst setup slack 111.0 ps at SS, 3 freeze stages

``runs/signoff.csv`` is that run's record. The clean checkout's runs are
under Release bars below.

Three layouts before it
-----------------------

The first layout with spares and decaps (spare flops on ``core_clk`` as
sinks of the tree, no edge straps) failed sign-off on the static drop:
3.94% on VDD, at ``clkbuf_leaf_66_core_clk`` (106.9, 91.5 um). The drop
lay along the row at y = 91.53 um east of lane 1's stack. There the rows
start at the halo, 106.42 um, and the nearest VDD strap on M9 east of the
stack is at 125.6 um; the one at 104 um lies over the halo and crosses no
rail. The rail is 0.018 um of M1 and of M2, about 28 ohm a micron together,
so the 19 um to the strap are about 530 ohm, and the tree builder had put
a second-level buffer (``clkbuf_2_1__f_core_clk``, BUFx16f) and a leaf
buffer at that end. In 1.0 the same buffer stood at (111.5, 59.9 um). Every
row end beside a stack is fed from one side in this way, for one net or
the other. The M3 edge straps tie those row ends together; the next layout
read 1.61% on VDD and 1.37% on VSS.

That layout passed sign-off, with a register skew of 50.4 ps and a port
register skew of 25.2 ps (1.0: 37.1 and 17.1 ps). Its latest registers were
the control unit's configuration registers behind their clock gates, 55 ps
later than in 1.0 at the same places: the tree now reached those gates
through two more buffer levels. With the 92 spare flops taken off the tree
builder's sinks and hung on the nearest leaf once the tree stood, the
register skew came to 41.9 ps. The tree is still another tree than 1.0's,
since the placement that it is built on changed with the spare step: the
worst port register is now a tap port register, 24 ps early.

That third layout read hold +1.7 ps at FF at sign-off (``apb_pwdata[2]``
into the bridge, shift mode), where the flow's last stage had read
+4.4 ps, and our scan capture check failed at FF with -0.5 ps. The routed
ECO stage repaired only below zero. It now repairs up to the 5 ps margin,
with 127 hold buffers, and the release layout reads +11.4 ps.

1.0 against 1.1
---------------

Release 1.0 is commit ``6167039`` (``runs/full_fourth.rst``), release 1.1
commit ``60f2ccb``; each column is the sign-off run of its own layout.
Cell counts are from the databases (``build/flow/13_final.odb``).

==============================  ===============================  ===============================
figure                          1.0                              1.1
==============================  ===============================  ===============================
standard cells (no spares)      56,976, 8,844.2 um2              56,692, 8,844.5 um2
spare cells                     none                             644 in 46 groups, 80.5 um2
decap cells                     none                             65,431, 15,590.9 um2
FILLER cells                    568,865, 16,331.4 um2            31,733, 659.7 um2
placed cells (sign-off)         56,976                           57,336
utilization (sign-off)          55.4%                            55.6%
hold buffers                    2,456, 184.7 um2                 2,228, 171.0 um2
worst setup, func SS            +38.7 ps, ``tap_data[247]``      +44.1 ps, ``tap_data[207]``
                                into its port register           into its port register
worst hold, FF                  +9.9 ps, shift link in the fit   +11.4 ps, shift link in lane 2
                                unit (``g_cordic[9]``)           (``in_partner_q[29]`` to
                                                                 ``in_lead_q[1]``)
shift mode, setup SS            +992 ps                          +992.7 ps
scan capture (own check)        +992 ps setup, +9.9 ps hold FF   +995.1 ps setup, +11.5 ps hold FF
freeze and broadcast (own)      +81.3 ps, 3 stages               +111.0 ps, 3 stages
static drop VDD, VSS            2.15%, 2.08%                     1.61%, 1.06%
power, workload at TT           55.3 mW                          55.6 mW
SLVT share                      3.4%                             3.9%
port register skew              17.1 ps                          24.0 ps
register skew                   37.1 ps                          41.9 ps
DRC windows judged, no marker   3 clean draws; 141 of 435        333 of 435 in 31 clean draws
                                placed from the two kept
==============================  ===============================  ===============================

Where figures moved:

- The static drop fell by a quarter on VDD and by half on VSS: the edge
  straps share the current of the cells at the single-fed row ends, where
  both rails' worst points lay.
- Setup gained 5 ps; the worst paths are still the tap ports, set by their
  hold cells. Hold at FF gained 1.5 ps from the ECO's margin.
- Freeze and broadcast gained 30 ps on its worst row, the ``freeze`` port
  into its register. That register's clock moved from 8 ps before the mean
  register arrival, which the port budgets count from, to the mean (250.8
  against 258.9 ps in 1.0, 273.9 against 273.9 ps now, at SS); the rest is
  its input path, placed anew.
- Power rose 0.3 mW, 0.5%. The 92 spare flops take 0.108 mW of it by the
  sign-off power by instance; decap cells are not in the netlist that
  the power is computed on, so their leakage is not counted.
- SLVT rose by half a point: 2,234 SLVT cells against 1,941, from timing
  repair on the new placement.
- Port register skew rose by 7 ps and register skew by 5 ps: another tree,
  built on another placement (above). Both stay within their limits, 30 ps
  (our plan) and 50 ps (sign-off) for the ports.
- FILLER cells fell to a twentieth: decaps take 96% of the free area.
- The standard-cell area is the same to 0.3 um2; there are fewer hold
  buffers and more repair buffers.

DRC windows
-----------

The sign-off command's drc group cuts the die into 29 x 15 windows and
judges a draw of 87 of them in a run, by a default draw or by ``--seed N``.
Its report gives the number of windows but not which; each draw's folder
keeps one GDS clip a window. ``scripts/drc_windows.py`` places every clip
on the window grid by the area-weighted centre of its layers, and counts a
window as judged clean when a draw whose drc check passed with no
violation holds it. That placement is our reading of the clips, not a
statement of the sign-off command; 31 of the windows rest on clips whose
median layer centre falls in another window (marked in the table).

On the release layout we ran the default draw (the sign-off run above) and
30 seeded draws, each with ``--only drc --seed N`` and its own ``--out``,
three or four side by side at 4 jobs each, 630 to 810 s a draw. The seeds
were chosen from earlier draws' window lists, each to add windows not yet
judged: 8, 11, 14, 15, 17, 18, 19, 20, 21, 22, 23, 24, 28, 30, 31, 32, 33,
34, 37, 40, 41, 46, 50, 54, 56, 59, 62, 63, 65 and 69. Every draw passed,
with no marker and no rule broken that stock blocks do not break.
``runs/drc_windows_1_1.csv`` (written by ``scripts/drc_windows.py``) lists
every window with the draws that judged it.

333 of the 435 windows were judged, all with no marker. 102 were not,
because no draw took them:

=============================================  =======
window                                         count
=============================================  =======
wholly over an SRAM                            41
more than half over an SRAM                    35
on the die's edge, outside the SRAM columns    6
in the logic area                              20
=============================================  =======

The draw favours windows with more content. Over an SRAM, which has no
layout, a window holds only the SRAM grid's straps and vias; the edge
windows hold the pin band and the tap row. The 20 in the logic area lie
in thinly placed parts of the south band (columns 1 to 8 and 22 to 27 of
rows 1 to 4) and at the top of the east channel (columns 22 and 23 of
rows 11 and 12). In the window lists of 66 draws that we started and stopped
once their clips were written, most on earlier layouts of 1.1, 85 of the
102 never appear and the other 17 appear one to four times; a further
draw would add about one window. These windows are not judged, and the DRC of the
release layout is closed on 333 of 435 windows, not on the whole die.

Release 1.0 ran three draws (default, seeds 2 and 3), all clean. The
clips of seeds 2 and 3 are still at hand and place 141 windows; the
default draw's clips were emptied by later runs.

Release bars
------------

A clean clone of commit ``60f2ccb``, with an empty build folder, built the
layout from synthesis (``make gds views``, 153 s with 8 threads). Its
``13_final.odb`` equals the one signed off above byte for byte; its GDS
differs from that one only in the date fields of the library and cell
headers. In that clone, ``make signoff`` (the plain run, which also
compares the record) ended in 1,367 s with::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS primula_cde: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

and all the project's checks after it passed. Then ``signoff run
signoff/primula_cde.toml --release`` in the same clone ended in 1,061 s
with::

    PASS  drc          3 of 3 items passed, 1000 s
    PASS  mutants      2 of 2 items passed, 1055 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS primula_cde: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

Its report is marked as a release and names no check that was not run.
Every check has the same items and notes as in the plain run, so no
release bar failed where the plain run passed, and ``signoff/pending``
stays empty. The bars that a release adds do not bear on this block: it
has no extra bench, no fault entry, no pending row and no ``tool:`` row
(as the command's help lists what a release adds).
