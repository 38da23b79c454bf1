Release 5.3: the bridge's view of the core reset after an APB reset
===================================================================

Release 5.3 mends one fault of the RTL that the base and the derivative
share. Both netlists were synthesized again and the standard, compact and
derivative layouts were laid out again from the committed scripts, on
5.2's outlines, pins, stacks, grid and spare rule. No ECO was needed. The
figures commit is ``1cd4efd``; the release run is a clean clone of it, and
the release commit ``b29eca7`` records that run.

The fault
---------

The bridge's two-flop synchronizer of the core's reset status
(``u_apb.u_core_reset_sync``) was reset to zero by the APB reset. For the
two ``apb_clk`` edges after the bridge left reset (``B`` and ``B + 1`` in
the interface's terms) it reported the core out of reset whatever the
core's state. Release 5.2 drops a change of the run-end toggle that is
seen together with the core's reset status, because a core reset clears
the toggle one ``core_clk`` edge after that status rises. The toggle
synchronizer has no reset, so when a core reset began about 1 to 10 ns
before ``B``, after an odd number of run ends, the toggle's change passed
as a run end while the status still read zero: ``irq`` rose for one or two
``apb_clk`` cycles with no run, until the bridge saw the core in reset.

The same cleared stages let an access presented during the APB reset be
performed when ``A1`` (the first ``apb_clk`` edge after the core's 19th
edge) was ``B`` or ``B + 1``. By the interface (section Resets and first
accesses) that access is handled at ``B + 1``, which is then ``A2`` or
earlier, so it must end with ``apb_pslverr``.

The mend
--------

``cde_sync`` gained a parameter ``HAS_RESET``, and the bridge builds its
reset-status synchronizer without a reset. Its stages sample the core's
status through the APB reset, whose 19 edges fill them, so the bridge acts
on the core's real state from the edge at which it leaves reset. The
other synchronizers keep their resets: the acknowledge synchronizer resets
to one, which only delays the first access, and the core's request
synchronizer resets to one so that a request still high after a core
reset is never performed. The crossing list lost its ``gated_by`` entry
for this crossing, and its reason, ``constraints/crossings.sdc``, the
interface (Interrupt, Where requests meet, Resets and first accesses) and
the specification (Clocks and resets) state the rule.

The crossing bench
------------------

``tests/crossing_tb.sv`` gained a third test (``doc/verification.rst``,
section Release 5.3), written from the interface by another author than
the RTL's. On the 5.2 RTL (a checkout of ``a0086ca``) it failed in both
builds, with tests 1 and 2 passing::

    ERROR: tests/crossing_tb.sv:173: APB reset with a core reset after odd run ends, irq high after B+1 for 2 apb_clk cycles, IRQ reads 00000000: 64 trials, core_rst_n falling 9.75 to 5.25 ns before B
    ERROR: tests/crossing_tb.sv:173: APB reset with a core reset after odd run ends, irq high after B+2 for 1 apb_clk cycle, IRQ reads 00000000: 64 trials, core_rst_n falling 5.75 to 1.25 ns before B
    ERROR: tests/crossing_tb.sv:173: write of SHIFT during an APB reset with A1 at B, expected apb_pslverr: 16 of 16 wrong, first ends with apb_pslverr 0, and SHIFT then reads 0000000b with apb_pslverr 0
    ...
    APB RESET 328 core resets after an APB reset (260 after odd run ends), 128 with irq set, 192 accesses during an APB reset, 64 ended with apb_pslverr, 64 performed, 64 wrong
    BENCH FAIL

The derivative's 5.2 RTL gave the same counts. On the 5.3 RTL and on
each routed netlist::

    IRQ 200 runs ended, 200 interrupts served, 200 rising edges of irq
    CORE RESET 5200 accesses, 2992 ended with apb_pslverr, 2208 performed with the prior value, 0 wrong
    APB RESET 328 core resets after an APB reset (260 after odd run ends), 0 with irq set, 192 accesses during an APB reset, 128 ended with apb_pslverr, 64 performed, 0 wrong
    check-crossings rtl PASS
    check-crossings netlist PASS

The layouts
-----------

Synthesis gave 50,370 cells for the base and 50,359 for the derivative
(the sign-off command counts 50,362 and 50,351, against 5.2's
50,222 and 50,612). The flow then ran through to GDS on each outline in a
few minutes:

=============  ==============  ==============  =========  ==========================  ================
layout         placed WNS      routed          hold, FF   global route over capacity  router markers
=============  ==============  ==============  =========  ==========================  ================
standard       +37.8 ps (909)  +38.6 ps (909)  +10.7 ps   8 tracks                    0
compact        +42.7 ps        +25.4 ps        +10.4 ps   25 tracks, all on M6        0
derivative     +42.6 ps        +20.4 ps        +12.7 ps   0                           0
=============  ==============  ==============  =========  ==========================  ================

The routed and hold columns are the flow's own timing at its grade
(``logs/finish.log``); the sign-off figures are below. The compact's
global route ended with 25 gcell edges one track over the router's
adjusted capacity, each with real tracks free, on M6 along the pin edges
as in 5.2. That is the most that its floorplan budget (``doc/floorplan.rst``,
section The compact outline) allows before detailed routing, which then
ended clean.

The scan-chain trace
--------------------

The standard layout's first full sign-off ended with ``SIGNOFF PASS`` at
both grades and every project check passing but one::

    check_floorplan FAIL chains                 16 chains traced, 1 faults {chain 14 forks or stops after 419 flops (0 loads)}
    check_floorplan FAIL chain_members          10479 scan flops, 236 in no chain ...

Timing repair had put a clock inverter (``rebuffer536``, CKINVDCx20)
between the QN of ``g_lane[2].u_lane.acc_q[63]`` and the next SI of chain
14, on a net that also feeds the functional logic. The trace in
``scripts/scan_paths.tcl`` followed only BUF, HB and INV cells; the scan
shift simulation of the routed netlist had passed all 655 flops of that
chain. The trace and the scan-enable polarity now take CKINVDC cells as
inverters. The check then passed on that layout, and it still failed on a
copy whose inverter output was cut from the SI pin (``chain 14 forks or
stops after 419 flops``). The layouts did not change.

Sign-off runs
-------------

Each configuration ran ``signoff run ... --record -j 8`` on its layout
through ``make signoff-layout``, which then ran the project's checks:

====================  ==================  ==================  ==================  ==================
figure                standard, 1.0 GHz   standard, 1.1 GHz   compact             derivative
====================  ==================  ==================  ==================  ==================
verdict               PASS, 28 passed     PASS, 28 passed     PASS, 28 passed     PASS, 28 passed
setup at SS (5.2)     +73.0 (+48.9) ps    +41.0 (+16.9) ps    +28.0 (+40.2) ps    +25.0 (+16.7) ps
hold at FF (5.2)      +11.0 (+12.2) ps    +11.0 (+12.2) ps    +9.9 (+9.0) ps      +12.2 (+11.9) ps
synthesized cells     50,362 (50,222)     the same            the same            50,351 (50,612)
cell area, um2        8,999 (8,997)       the same            9,002 (9,000)       9,051 (9,051)
wire length, um       530,070 (526,227)   the same            551,990 (542,364)   541,860 (538,442)
power at TT, mW       41.47 (41.54)       43.40 (43.48)       41.45 (41.37)       42.06 (42.00)
static drop, VDD      1.33%               1.46%               1.36%               0.43%
====================  ==================  ==================  ==================  ==================

Every worst setup path still starts at a tap input (``tap_data[78]`` to
its port register on the standard layout, ``tap_data[152]`` on the
compact one, ``tap_data[228]`` on the derivative), with its hold cells, as in 5.2.
The standard layout gained 24 ps at both grades, the derivative 8 ps, and
the compact lost 12 ps on the new placements; all stay above the limit. The SLVT share is
11.6% on the standard layout (5.2: 11.0%), 3.8% on the compact one and
3.7% on the derivative. The rtl check leaves 40 compare points of the
base and 52 of the derivative to random cycles, all in the fit's
cross-product reduction, as in 5.2; equiv proves the synthesized and
routed netlists equal in full. Coverage is 100% of lines and 97.8% of
branches on the base (100% and 98.7% on the derivative), and the mutant check
catches 30 of 30 and 19 of 20 in control on the base, with the known
survivor (``words_left_q``), and 30 of 30 and 20 of 20 on the derivative.

Every project check passed on each layout: the floorplan rules on the
finished layout, scan shift through 16 chains, unknown outputs after reset
on the RTL and the routed netlist, the SLVT share, the clock report, the
spares, scan capture at SS and FF, the crossing bench on the RTL and the
routed netlist, the base-size unwrap run on both base layouts, and at
each grade freeze and broadcast timing, the hand-off views and both long
workload runs. The standard's floorplan check passed in a run of its own
after the trace was mended; the compact's and the derivative's passed
inside their ``make signoff-layout``.

Release run
~~~~~~~~~~~

A clean clone of ``1cd4efd``, with ``build/`` a fresh folder, ran ``make
signoff SIGNOFF_FLAGS="--release -j 12"``. It synthesized both netlists,
built the three layouts with their GDS and views, signed off each
configuration with the sign-off command's release bars, and ran the
project's checks on each layout. It took 73 min (10:45:12 to 11:58:40)
and exited with 0::

    SIGNOFF PASS primula_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS primula_cde_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS primula_cde_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS primula_cde_4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It rebuilt every database of the ``--record`` runs byte for byte: netlists
``780aae2e`` (base) and ``c7479a36`` (derivative), ``13_final.odb``
``5af8cd67`` (standard), ``e9322aaa`` (compact) and ``bc747138``
(derivative), GDS ``053039d7``, ``0af3566c`` and ``e1a710be``.

An earlier start of the same run, from a clone in a folder with no copy
of the locked limits beside it, passed the standard's 1.0 GHz
configuration with the lock check not applicable (28 passed). It was
stopped, and the run above was started from a clone beside that copy.

CI
~~

``.ci/run`` ran on a clean clone of ``1cd4efd`` with an empty ``HOME``
and passed 15 of 15 parts in 1,213 s, the crossing bench on the base's and
the derivative's placed netlists among them. The commits after it change
documents, records and the ECO stage's window maps,
which CI does not read.

DRC windows and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeded draws (``signoff run CONFIG --only drc --seed N -j 2``) ran beside
the sign-off runs on each layout's GDS, and ``scripts/drc_windows.py``
placed every clip, with the default draws of the runs with ``--record``
and of the release run:

==========  ======  =====  ==========================  ====================================
layout      die     draws  windows judged, no marker   map
==========  ======  =====  ==========================  ====================================
standard    435     8      218                         ``runs/drc_windows_5_3_standard.csv``
compact     338     5      157                         ``runs/drc_windows_5_3_compact.csv``
derivative  630     7      271                         ``runs/drc_windows_5_3_4k.csv``
==========  ======  =====  ==========================  ====================================

Every draw passed with no marker. Draws of the 5.2 layouts judge nothing
of the new ones, so the maps start afresh. The standard's eight draws
count both grades' default draws in the ``--record`` and the release run.
The ECO stage reads these maps, and ``make eco-dry`` passed on all three
layouts with them (0 nets rerouted, the spliced DEF equal to the routed
one, 44, 34 and 52 spare groups whole). The scripts of release 1.2's
metal-only change stay at its own commit ``0fccfb8``; ``eco/`` keeps the
ECO stage, which no layout of 5.3 needed.

What was not run
~~~~~~~~~~~~~~~~

- A DRC run over the whole die, or draws aimed at the windows that no
  draw judged.
- The crossing bench with freeze, or with other run settings.
- A trace of the paths that took the standard layout's SLVT cells.
- The figures of the integration note's view and clock tables were not
  taken again from the 5.3 views, which passed ``make check-views``.
