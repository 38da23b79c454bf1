Release 5.2: the interrupt of every run and the reply words through a core reset
================================================================================

Release 5.2 mends two faults of the RTL that the base and the derivative
share, and one check of the flow that was looser than its locked limit.
The RTL change reaches every configuration, so both netlists were
synthesized again and the standard, compact and derivative layouts were
laid out again from the committed scripts, on 5.1's outlines, pins, stacks,
grid and spare rule. No ECO was needed. The figures commit is ``4c1ad66``;
the release run is a clean clone of it, and the release commit
``ed1d703`` records that run.

The interrupt of every run
--------------------------

The bridge set ``irq`` on a rise of the synchronized ``STATUS.DONE``
level. An accepted start clears ``DONE`` at the edge at which it is
performed, so when firmware wrote ``START`` back to back until one was
accepted, a start that reached the core one or two ``core_clk`` cycles
after the fit's end cleared ``DONE`` before the two-flop synchronizer on
``apb_clk`` had sampled it. That run raised no interrupt.

``cde_ctrl`` now flips ``done_toggle_q`` once at the end of every run, and
the bridge sets ``irq`` on each change that ``cde_toggle_sync`` reports
(two synchronizer flops and a copy of the last value seen, none of them
reset). A change seen together with the core's reset status is dropped, as
the rising edge was before; the core reset clears the toggle one
``core_clk`` edge after the reset status that crosses beside it rises, so
the bridge never sees the toggle's change first. During an APB reset the
seen copy follows the toggle, so a run that ended then sets no ``irq``
afterwards. ``constraints/crossings.sdc`` and the crossing list name the
toggle in place of the ``DONE`` level.

The reply words through a core reset
------------------------------------

A core reset cleared the read stage and the reply words (``ack_read_data``,
``error_q``) at the edge at which it cleared the acknowledge. The bridge
sees both through two-flop synchronizers, so for up to two ``apb_clk``
edges it could still finish the request on the old acknowledge and load
``apb_prdata`` and ``apb_pslverr`` from the words that the reset had just
cleared: a read ended without an error and with zero data, and a
configuration write while busy without its error. The reset also changed
those words asynchronously to ``apb_clk`` while the bridge might load
them, against the reason given for their exception.

The read stage and the reply words now have no reset, and neither have the
bridge's request words (address, write flag, strobes), which an APB reset
could otherwise change while the core loads them. Each held word now stays
as it is from its load until the next request, across a reset of the
domain that holds it. The reset-X check of the RTL and of every routed
netlist sees no unknown output after reset.

The crossing bench
------------------

``tests/crossing_tb.sv`` (``doc/verification.rst``, section Release 5.2)
drives the top's ports alone. ``make check-crossings`` runs it on the RTL
and on the layout's netlist. On the 5.1 RTL (a checkout of ``b853b3b``)
it failed in both builds::

    ERROR: tests/crossing_tb.sv:173: apb_clk 50 ps after core_clk: 20 runs ended, 17 interrupts served, 17 rising edges of irq
    ...
    IRQ 200 runs ended, 174 interrupts served, 174 rising edges of irq
    CORE RESET 5200 accesses, 2544 ended with apb_pslverr, 416 performed with the prior value, 2240 wrong
    check-crossings rtl FAIL

The derivative's 5.1 RTL lost 18 of 200 interrupts and gave the same 2,240
wrong accesses. On the 5.2 RTL and on each routed netlist::

    IRQ 200 runs ended, 200 interrupts served, 200 rising edges of irq
    CORE RESET 5200 accesses, 2992 ended with apb_pslverr, 2208 performed with the prior value, 0 wrong
    check-crossings rtl PASS
    check-crossings netlist PASS

The floorplan check and the die limit
-------------------------------------

``scripts/check_floorplan.tcl`` held the derivative's die to 59,700 um2
against the 59,600 um2 of its locked limits. It now reads the
``die_area_um2`` and ``die_aspect_ratio`` goals from the limits file of
each of the layout's grades (``CHECK_LIMITS``, set by the Makefile) and
holds the die to the tightest. With a copy of the derivative's limits
whose area goal is 59,500 um2 it failed::

    check_floorplan FAIL outline                die 345.060 x 172.530 um, 2.0000:1, 59533 um2 (1.99 to 2.01, at most 59500)

and with a file that has no die goal it stopped with an error, exit 2.

The layouts
-----------

Synthesis gave 50,230 cells for the base (5.1: 50,093, as the sign-off
command counts them 50,222 against 50,093) and 50,620 for the derivative
(50,612 against 50,384). The flow then ran through to GDS on each outline
in a few minutes:

=============  ==============  ========  =========  ==========================  ================
layout         placed WNS      routed    hold, FF   global route over capacity  router markers
=============  ==============  ========  =========  ==========================  ================
standard       +38.6 ps (909)  +15.8 ps  +12.4 ps   8 tracks                    0
compact, 40%   +35.7 ps        +31.9 ps  +12.3 ps   27 tracks, 20 on M6         0
compact, 35%   +43.8 ps        +35.4 ps  +9.2 ps    17 tracks, 14 on M6         0
derivative     +52.0 ps        +14.2 ps  +12.1 ps   1 track                     0
=============  ==============  ========  =========  ==========================  ================

The routed and hold columns are the flow's own timing at its grade
(``logs/finish.log``); the sign-off figures are below. The derivative's
row is its third layout, after the two stitch changes below. The
compact's global route at 40% ended 2 tracks above the 25 that its
floorplan budget (``doc/floorplan.rst``, section The compact outline)
allows before detailed routing. The tracks over lay in two columns of
gcells on M6, along lane 1's and the capture stack's pin edges, where the
SRAM pin escapes turn onto M6; that is the room that
``pin_band_density`` keeps free. Its first layout ran through to a
passing sign-off before we read the global route, so it stands as the
row ``compact 1`` of ``runs/runs.rst``. At 35% the global route ended 17
over, with no edge short of real tracks, and the layout was signed off
again; the standard and derivative outlines do not read that setting.

The derivative's first sign-off on the new layout failed one check::

    FAIL  crossings    8 of 9 items passed, 124 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.prdata_q[31] (apb_clk) to scan_out[6] (core_clk).
    SIGNOFF FAIL primula_cde_4k (not signed off): 27 passed; failed: crossings

The scan stitch closes each chain with the item nearest to ``scan_out``,
and on the new placement that item was the APB domain's segment, so chain
6 ended on ``u_apb.prdata_q[31]``, an ``apb_clk`` flop driving a port that
func times on ``core_clk``. The stitch now closes a chain with the nearest
flop outside the segment. The derivative's second layout then passed the
sign-off command, but two project checks failed on it::

    check_views FAIL: 2 items failed in build/flow_4k/views
        FAIL  lib FF: ... 1 wrong ['scan_in[6]: setup_rising hold_rising']
    [WARNING STA-0363] pin 'scan_out[8]' not found.
    [ERROR STA-2204] get_property wants one object, not .

Chain 6 now began with the segment, so ``scan_in[6]`` had no timing arc
against ``core_clk`` in the timing views, and a freeze copy closed chain
8, so the freeze check met a port among its ends and stopped. The stitch
now also keeps the segment from opening a chain, and the freeze check
passes over a port when it looks up the registers of its ends. The floorplan
check fails on a chain that starts or ends on a ``u_apb`` or
``u_apb_reset`` flop; it was seen to fail on both earlier stitches (``chain
6 ends at u_apb.prdata_q[31]``, ``chain 6 starts at
u_apb.req_write_data[9]``). On the standard and compact layouts the
segment lies inside a chain, so both rebuilt byte for byte after each
change to the stitch.

Sign-off runs
-------------

Each configuration ran ``signoff run ... --record -j 8`` on its layout
through ``make signoff-layout``, which then ran the project's checks:

====================  ==================  ==================  ==================  ==================
figure                standard, 1.0 GHz   standard, 1.1 GHz   compact             derivative
====================  ==================  ==================  ==================  ==================
verdict               PASS, 28 passed     PASS, 28 passed     PASS, 28 passed     PASS, 28 passed
setup at SS (5.1)     +48.9 (+54.6) ps    +16.9 (+22.6) ps    +40.2 (+49.3) ps    +16.7 (+28.5) ps
hold at FF (5.1)      +12.2 (+11.7) ps    +12.2 (+11.7) ps    +9.0 (+9.3) ps      +11.9 (+12.6) ps
synthesized cells     50,222 (50,093)     the same            the same            50,612 (50,384)
cell area, um2        8,997 (8,969)       the same            9,000 (9,024)       9,051 (9,035)
wire length, um       526,227 (523,683)   the same            542,364 (560,438)   538,442 (541,131)
power at TT, mW       41.54 (41.28)       43.48 (43.21)       41.37 (41.39)       42.00 (42.02)
static drop, VDD      1.33%               1.46%               1.36%               0.49%
====================  ==================  ==================  ==================  ==================

Every worst setup path still starts at a tap input (``tap_data[124]`` to
its port register on the standard layout, ``tap_data[206]`` on the
derivative), with its hold cells, as in 5.1. The derivative's setup fell
by 11.8 ps and the 1.1 GHz grade's by 5.7 ps on the new placements; both
stay above the limit. The
standard layout's SLVT share rose from 4.5% to 11.0% of its cells, under
the 35% limit; we have not traced which repairs took them. The rtl check
leaves 40 compare points of the base (42 on the compact layout) and 51 of
the derivative to random cycles, all in the fit's cross-product reduction,
as in 5.1; equiv proves the synthesized and routed netlists equal in full.
Coverage is 100% of lines and 97.8% of branches on the base (100% and
98.7% on the derivative), and the mutant check catches 30 of 30 and 19 of
20 in control on the base, with 5.1's survivor (``words_left_q``), and 30
of 30 and 20 of 20 on the derivative.

Every project check passed on each layout: the floorplan rules on the
finished layout (with the die goals read from the limits and no chain
opening or closing on the APB segment), scan shift through 16 chains,
unknown outputs after reset on the RTL and the routed netlist, the SLVT
share, the clock report, the spares, scan capture at SS and FF, the
crossing bench on the RTL and the routed netlist, the base-size unwrap run
on both base layouts, and at each grade freeze and broadcast timing, the
hand-off views and both long workload runs.

Release run
~~~~~~~~~~~

A clean clone of ``4c1ad66``, with ``build/`` a fresh folder, ran ``make
signoff SIGNOFF_FLAGS="--release -j 12"``. It synthesized both netlists,
built the three layouts with their GDS and views, signed off each
configuration with the sign-off command's release bars, and ran the
project's checks on each layout. It took 58 min (06:15:02 to 07:13:56) and
exited with 0::

    SIGNOFF PASS primula_cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS primula_cde_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS primula_cde_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS primula_cde_4k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It rebuilt every database of the ``--record`` runs byte for byte: netlists
``284ee26d`` (base) and ``c9682f7e`` (derivative), ``13_final.odb``
``a64bd930`` (standard), ``9ef1e20c`` (compact) and ``7580b67c``
(derivative), GDS ``87d2031d``, ``4502bc76`` and ``cccd6c43``.

Two earlier release runs were stopped or failed. The first, on a clean
clone of ``ee2711a``, was stopped when the derivative's timing views
failed (section The layouts). The second, on ``82657dd``, ended the two
standard configurations with ``SIGNOFF PASS`` but failed the compact's
record check, because the figures of the ``--record`` runs were not yet
committed::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 5.4236e+05, recorded as 5.6044e+05 (within 1.12e+04)

It was stopped, the figures were committed in ``4c1ad66``, and the run
above started again from a clean clone. A process of the stopped run
wrote four lines about a missing folder at the head of the last run's
log before it ended; the last run's own lines and its exit status are the
ones given here.

CI
~~

``.ci/run`` ran on a clean clone of ``82657dd`` with an empty ``HOME``,
beside the second release run, and passed 15 of 15 parts in 1,175 s, the
crossing bench on the base's and the derivative's placed netlists among
them. The commits after it change documents, records, pictures,
``runs/signoff.csv`` and the ECO stage's map paths, which CI does not read.

DRC windows and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new layouts need new window maps. Seeded draws (``signoff run CONFIG
--only drc --seed N -j 2``) ran beside the sign-off runs on each layout's
GDS, and ``scripts/drc_windows.py`` placed every clip:

==========  ======  =====  ==========================  ====================================
layout      die     draws  windows judged, no marker   map
==========  ======  =====  ==========================  ====================================
standard    435     8      231                         ``runs/drc_windows_5_2_standard.csv``
compact     338     5      176                         ``runs/drc_windows_5_2_compact.csv``
derivative  630     4      251                         ``runs/drc_windows_5_2_4k.csv``
==========  ======  =====  ==========================  ====================================

Every draw passed with no marker. The standard's eight draws count both
grades' default draws; the compact's draws began only on its second
layout and the derivative's on its third, since draws of a replaced
layout judge nothing of the new one. The ECO stage reads these maps, and
``make eco-dry`` passed on all three layouts with them (0 nets rerouted,
the spliced DEF equal to the routed one, 43, 34 and 50 spare groups
whole). The scripts of release 1.2's metal-only change stay at its own
commit ``0fccfb8``; ``eco/`` keeps the ECO stage, which no layout of 5.2
needed.

What was not run
~~~~~~~~~~~~~~~~

- A DRC run over the whole die, or draws aimed at the 204, 162 and 379
  windows that no draw judged.
- The crossing bench with an APB reset or freeze, or with other run
  settings.
- A trace of the paths that took the standard layout's extra SLVT cells.
- The figures of the integration note's view and clock tables were not
  taken again from the 5.2 views, which passed ``make check-views``.
