Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported faults that they could show.
A second reading of the plan and the requirements added three cases
(R2-1 to R2-3), found by reading alone. Each row names the failing case,
its severity, the fix, and the test or run that covers it. Bench runs are
named by their plusargs (see :doc:`verification`).

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A one-cycle freeze two edges before beat 0 lost beat 1 in a held
       port register while the keep rule kept the frame, and a freeze
       sampled only at beat 127 discarded a frame that no hold touched.
     - high
     - Port registers and frame tracker run freely. A frame is discarded
       only when a wanted beat's load or write edge is a hold edge, and
       the model applies the rule edge by edge.
     - bench run ``test=freeze_sweep``, freeze pulses from e0-3 to e0+130
   * - DR-02
     - A hold from e0+143 to e0+511 left the fetch reading SRAM A while
       a later frame was written into A.
     - high
     - A full flag per capture SRAM. Capture only into an empty SRAM, and
       a discarded frame frees its SRAM.
     - bench run ``test=freeze_phases``, a hold from e0+143 to e0+511
   * - DR-03
     - ``irq`` set from the synchronized done level could be cleared and
       set again for one run.
     - medium
     - ``irq`` is set on each change of a run-end toggle, which the core
       flips once a run and the bridge synchronizes. The bridge's copy of
       the core's reset status has no reset, so the change that a core
       reset makes is dropped also just after an APB reset.
     - bench run ``test=irq``, one rise per run with the clear at 15
       ``apb_clk`` cycles around the set, and the crossing bench's
       starts written back to back after each run and its APB reset
       released against a core reset
   * - DR-04
     - Sum and carry vectors of a 17-bit carry-save product, each
       sign-extended, add -131,072 to the accumulator.
     - medium
     - Both vectors are carried at 32 bits with the sign extension folded
       into the tree.
     - bench run ``test=operands``, -128 in every operand component
   * - DR-05
     - The throughput figure moved with the freeze seed, about 290 cycles
       instead of 256.
     - low
     - The workload measures ``frame_interval_cycles`` on a stretch with
       no freeze and prints the frames offered and kept.
     - bench run ``test=workload`` and the goal on
       ``bench_frame_interval_cycles``
   * - DR-06
     - A 1 ns core reset during a start write left the request high, and
       it was performed again after the reset.
     - high
     - The core acts only on a rising edge of the synchronized request,
       with the edge register reset to one. The bridge starts only with
       the acknowledge low and the core out of reset.
     - bench runs ``test=core_reset`` (a core reset during a start
       write) and ``test=apb_reset`` (an APB reset after a request),
       each followed by an access in the first cycle after the reset,
       and the crossing bench's accesses presented during an APB reset
       while the core leaves reset
   * - DR-07
     - A core reset inside a hold did not reach registers behind held
       clock gates, and ``tap_req`` stayed high.
     - medium
     - Reset clears the freeze stages and forces every clock-gate enable
       on while it lasts.
     - bench run ``test=core_reset``, a core reset inside a long hold
   * - DR-08
     - ``irq`` could not be cleared during a core reset.
     - medium
     - The ``IRQ`` register is decoded in the bridge, and ``irq`` clears
       when the bridge sees the core enter reset.
     - bench runs ``test=core_reset`` and ``test=irq``, the clear
       written during a core reset
   * - DR-09
     - Scan shift on ``apb_clk`` contradicted the requirement of 16 chains
       on ``core_clk``.
     - low
     - A static ``scan_mode`` and ``cde_clock_mux`` clock the ``apb_clk``
       domain from ``core_clk`` in test. The ``shift`` mode creates only
       ``core_clk``.
     - scan shift simulation through all 16 chains (``make check-scan``)
       and sign-off in the ``shift`` mode (``runs/full_fourth.rst``)
   * - DR-10
     - The columns of the floorplan did not fit the core, and the
       utilization was 55.3%.
     - high
     - A core recomputed from the first synthesis and the SRAM LEF, fixed
       at RTL freeze.
     - floorplan check in CI
   * - DR-11
     - 2,112 SRAM inputs need 50 ps of hold against about 42 ps of flop
       clock-to-output at FF.
     - medium
     - SRAM clock pins about 50 ps ahead of their flops on the register
       tree, and hold buffers budgeted.
     - hold slack at FF in sign-off, +9.9 ps, and 654 hold buffers at
       SRAM inputs (``runs/full_fourth.rst``)
   * - DR-12
     - With every offset a multiple of 8, every stream needs a new word
       in the same cycle, which the fetch estimate could not hold.
     - medium
     - Fetch estimated at 3,500 cells plus 700 per lane, with two-word
       buffers per stream.
     - bench run ``test=windows``, all offsets multiples of 8, and the
       cell count by unit at the first synthesis (fetch 5,762 cells
       with three lanes)
   * - DR-13
     - 800 ps of logic in a fit stage left no room for the clock, OCV and
       uncertainty.
     - medium
     - At most 700 ps of logic in every stage.
     - routed setup slack at SS, +38.7 ps (``runs/full_fourth.rst``)
   * - DR-14
     - Unbuffered ports break the sign-off electrical rule.
     - low
     - One buffer per port. The input path closes at 800 ps and
       ``tap_req`` at 209 ps of 350.
     - sign-off electrical and sdc checks, both passed
       (``runs/full_fourth.rst``)
   * - R2-1
     - After a hold, two kept frames can be fetched back to back, and the
       first read of the next window hit the bank that a write of the
       previous window needed in the same cycle.
     - high
     - The fetch stays busy for eight active edges after the full flag
       clears, which leaves more than three idle cycles between the
       windows.
     - bench run ``test=freeze_phases``, holds at edges 90 to 249 and
       340 to 399 with W = 127
   * - R2-2
     - A 2 ns core reset during an access was never sampled by the
       bridge, which waited for an acknowledge that could not come.
     - high
     - The core reset is released 16 ``core_clk`` cycles late, so the
       bridge always sees it and ends the access with ``apb_pslverr``.
     - bench run ``test=core_reset``, a 2 ns core reset while the bridge
       waits for the acknowledge
   * - R2-3
     - A one-cycle hold at the second-stage load of the first wanted beat
       lost that beat, while the keep rule kept the frame.
     - medium
     - A frame is discarded when the second-stage load or the SRAM write
       of any wanted beat falls on a hold edge.
     - bench runs ``test=freeze_sweep`` and ``test=freeze_phases``

Layout findings at closure
--------------------------

A reading of the third layout, its scripts and its records found these
cases before the outline was closed. Each was worked through on that
layout and fixed in the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The die was 282.42 x 143.37 um (1.97:1), because the 2:1 rule was
       applied to the core, and its abstract was not the outline that the
       DSP top reserves.
     - high
     - The die is 2:1, 284.58 x 142.29 um, with the core frozen in the
       settings.
     - floorplan check (outline and frozen core) and the sign-off goals
       ``die_area_um2`` and ``die_aspect_ratio``
   * - L-2
     - 2,267 cells of lane 1 lay east of its stack, whose pins faced west,
       and their wires crossed the stack on M6: 95 tracks of global-route
       overflow.
     - medium
     - Lane 1 faces east and the capture stack west, so every lane's logic
       stands before its own pins; channels are sized by the pin edges
       that face them.
     - global-route overflow and congestion picture
       (``runs/full_fourth.rst``)
   * - L-3
     - Three SRAM leaves hung on taps 79 to 136 um away, one on the net of
       four clock gates, so the SRAM lead was lost at FF and the gates'
       registers came 11 ps late.
     - medium
     - Taps only on nets between tree buffers, within 80 um, with the leaf
       halfway; a lead of 50 ps at SS.
     - ``make clock-groups``, SRAM lead by corner
       (``runs/full_fourth.rst``)
   * - L-4
     - Most scan links joined flops on two clock leaves, and shift paths
       took 3,353 of the 5,918 hold buffers.
     - medium
     - Chains reordered by leaf after the tree, within runs of direct links.
     - ``make hold-classes`` and the scan shift through all 16 chains
       (``make check-scan``)
   * - L-5
     - Scan capture (``scan_mode`` 1, ``scan_en`` 0) was timed in no mode,
       and APB-to-core hold was timed nowhere on one clock.
     - medium
     - ``constraints/capture.sdc`` and ``make check-capture`` at SS and FF.
     - ``make check-capture`` in ``make signoff``
   * - L-6
     - Where the SRAM grid's end cut through an M9 strap, the M8 to M9 via
       array under it was cut off, and 76 of its cuts shorted.
     - medium
     - Stacks moved by whole sites until the grid's ends clear the straps.
     - detailed-route violations and sign-off DRC
       (``runs/full_fourth.rst``)

Layout findings of release 1.1
------------------------------

The layouts built on the way to release 1.1 (``runs/release_1_1.rst``)
showed these cases. Each was fixed in the flow and judged on the release
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-7
     - Beside every stack the rows end at the halo and one net's M9 strap
       passes over the SRAM, so up to 20 um of rail was fed from one end.
       A second-level clock buffer at such an end took the static drop on
       VDD to 3.94%.
     - high
     - M3 straps of each net at the six row ends beside the stacks tie the
       rail ends together: 1.61% on VDD and 1.06% on VSS.
     - sign-off ``ir``; the floorplan check admits the straps only there
   * - L-8
     - The spare flops, as sinks of the tree builder, came with a tree whose
       register spread was 50.4 ps (1.0: 37.1 ps).
     - low
     - The spare flops are taken off the sinks and hung on the nearest
       ungated leaf once the tree stands: 41.9 ps.
     - sign-off ``clocks`` (register and port register skew) and
       ``make check-spares``
   * - L-9
     - The routed ECO repaired hold only below zero; sign-off's extraction
       then read +1.7 ps at FF, and scan capture hold at FF was -0.5 ps.
     - medium
     - The ECO repairs hold up to the 5 ps margin: +11.4 ps at sign-off,
       +11.5 ps in scan capture.
     - sign-off ``slack`` and ``make check-capture``

Release 1.2: saturation flags by a metal-only change
----------------------------------------------------

Release 1.2 adds ``STATUS.SATURATED`` and ID version 2 to the 1.1 layout
with spare cells and new wiring only (``runs/release_1_2.rst``). These are
the cases that the change had to meet, each with the test or run that
covers it on the patched sources or the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - A ``SHIFT`` too small for the accumulated matrices clips their
       components in the fit's shift-and-saturate step, and flattens the
       determinant and trace from which firmware derives dispersion and
       DGD, with no sign at the ports.
     - high
     - ``STATUS`` bit ``8 + l`` is set when a component of lane ``l`` is
       clipped in a run (specification, section Saturation flags); the ID
       version reads 2.
     - bench run ``test=saturation``; every case record carries the final
       flags, which the bench compares in every run, the two long workload
       runs included
   * - E-2
     - A flag off by one count at a bound: set at ``A >>> sh`` equal to
       131,071 or -131,072, or clear at 131,072 or -131,073.
     - high
     - The flag takes the clip conditions of the saturate stage itself,
       found by function in the 1.1 netlist, not a new comparison.
     - ``test=saturation``: one component of one window index of one lane
       at each of the four values, at ``SHIFT`` 1 to 3, in every lane, and
       a session with no component clipped
   * - E-3
     - A flag set at a hold edge, when freeze stops the fit with a clipped
       word in the saturate register, would set it twice or from a stale
       word.
     - medium
     - The flag's set path is gated by the fit's own advance enable, which
       is low at a hold edge.
     - ``test=saturation``: freeze toggled through the fit phase, final
       flags equal to those of the same run without freeze
   * - E-4
     - A core reset during the fit, or a start while a flag is set, or a
       refused start, leaving a flag of another run.
     - medium
     - The flags take the design's synchronous core reset; the accepted
       start's clear of the register file clears them, and a refused start
       does not reach that clear.
     - ``test=saturation``: reset in the fit, flags set and kept by a
       refused start and cleared by the next accepted one, start while busy
   * - E-5
     - The router, on a routed database, moves neighbours and clock trunks
       whatever their wire type, which would change nets that 1.1 drew.
     - high
     - The patch is routed in a scratch session from the DEF in which every
       other net, the clock nets included, is special wiring, and only the
       touched nets' wiring is spliced into the patched DEF.
     - sign-off ``frozen`` and ``goals`` (cells added, removed, resized and
       moved 0; nets rerouted within the touched-net count)
   * - E-6
     - New wiring on a layer that the patch was not planned to use, or a
       change of the base layers, pins, outline or clock tree.
     - high
     - The router keeps to M2 to M5 (M1 only in the enclosures of V1 on
       cell pins); V5 and above and the M8 and M9 grid are left out.
     - sign-off ``frozen`` with ``layers`` holding V5 to Pad against the 1.1
       DEF
   * - E-7
     - A new flop outside the scan chains, or a chain whose length or
       polarity a test program no longer matches.
     - high
     - Each flag flop joins a chain of 654 flops through a scan multiplexer
       of spare gates folded into its set path; those chains become 655.
       The chain scripts and the floorplan check follow that multiplexer.
     - ``make check-scan`` (every chain shifted through the routed
       netlist), ``make check-floorplan`` on the ECO database, sign-off
       ``structure``
   * - E-8
     - New wiring in a window that no DRC draw reaches stays unjudged.
     - medium
     - The patch is kept by obstructions out of the windows that no 1.1
       draw reached, unless a touched pin lies there; seeded draws are
       chosen to take every window that new or removed wiring crosses.
     - the seeded DRC draws of ``runs/release_1_2.rst``, section DRC
       windows, and sign-off ``drc`` and ``lvs``
   * - E-9
     - New hold paths at FF: a flag into its own hold multiplexer and into
       the next flop of its chain, and into the read register.
     - medium
     - The read and chain outputs of each flag go through a buffer of their
       own, and no hold repair was needed.
     - sign-off ``slack`` at FF in func and shift; the new paths' figures
       in ``runs/release_1_2.rst``
   * - E-10
     - The project's checks of the ECO layout, run with the 1.2 design
       description, remade the 1.1 synthesis from the 1.2 RTL and the 1.1
       layout from that netlist, so that the base was no longer 1.1.
     - high
     - The checks of the ECO layout take the synthesized netlist, the 1.2
       sources and the ECO database as built, and the 1.1 synthesis runs
       again on the content of its inputs, not their dates.
     - the clean-checkout ``make signoff`` of ``runs/release_1_2.rst``,
       after which the 1.1 database was the one that the base sign-off had
       judged

Release 2.0: SRAM clock gating on new base layers
-------------------------------------------------

Release 2.0 gates each SRAM's clock by the SRAM's own access enable and
builds the 1.2 flags into the RTL (``runs/release_2_0.rst``). The plan of
the change was read against the requirements, the 1.2 design and the
SRAM's Liberty view by a reviewer who had no part in it, who found two
faults (PR-01 and PR-02). The other rows are the hazards of the change,
each with the test or run that covers it on the 2.0 RTL or layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-01
     - An ICGx1 on an SRAM clock pin gives about 360 ps of edge at SS on
       the pin's 25 fF, against the 227 ps that the SRAM's view allows, on
       all eight pins; a gate shared by two banks exceeds its load, and the
       50 ps lead through the slow gate would need a tap at the root.
     - high
     - Each SRAM has a gate of its own, placed in front of the pin with a
       leaf buffer, sized by timing, that drives the pin. The gate hangs
       on a tap about 115 ps ahead of the register mean, through a branch
       buffer from the root's net for every lane bank, the end stacks of
       lane 0 and lane 2 among them.
     - sign-off ``electrical`` and ``clocks``; ``make check-clocks`` (8 of
       8 SRAM clock pins behind a gate) and ``make clock-groups`` (SRAM
       lead at SS and FF)
   * - PR-02
     - The fallback for a missed power goal contradicted the release bars:
       a goal row in the list of open items makes sign-off end SIGNOFF
       OPEN and fails ``--release``, so the release could not both go on
       and pass.
     - medium
     - After three well-founded attempts that miss the goal, 2.0 is
       released from the best routed database without ``--release``, and
       the README says that it is not signed off at its power goal.
     - the README's Status section and ``runs/release_2_0.rst``, section
       Release bars
   * - G-1
     - A read whose data the fetch or a bank consumes after a hold would
       lose its data if a gated SRAM changed ``rd_out`` in a cycle without
       a read.
     - high
     - The gate's enable is ``ce_in`` itself (or the core reset), and
       ``rd_out`` changes only on a clocked read with ``ce_in`` high, so it
       holds until the next read as before.
     - every bench run on RTL, on the synthesized and on the routed
       netlist (sign-off ``bench`` and ``gatesim``), ``test=freeze_phases``
       and ``test=freeze_sweep`` among them; both long workload runs
   * - G-2
     - Freeze must stop every SRAM access within three edges of the port;
       a gate enable outside the freeze stages would clock an SRAM at a
       hold edge.
     - high
     - ``ce_in`` already carries the local freeze copy, so the gate closes
       at the same edge, with no multicycle or false path.
     - ``make check-freeze`` (freeze reaches the chip enable and the clock
       gate of 8 of 8 SRAMs, three stages, no exception); sign-off
       ``slack`` in func at SS
   * - G-3
     - A core reset inside a hold must still reach every gated register
       and SRAM, and the bank read-add-write spacing must stay odd.
     - medium
     - The SRAM gate is forced open by the core reset like every other
       gate, and its enable is the bank's own ``ce_in``, whose timing is
       that of 1.2.
     - ``test=core_reset`` and ``test=windows``; ``make check-x`` on RTL and
       the routed netlist
   * - G-4
     - The gate samples its enable at its own edge, about 115 ps ahead of
       the register mean, so the paths into ``ce_in`` lose that time at
       the gate.
     - medium
     - The bank and capture enables leave the registers of 1.2 unchanged;
       sign-off times the gates' enables at their own clock arrival.
     - sign-off ``slack`` at SS, func and shift
   * - G-5
     - In shift, a gate that stays closed would stop the registers behind
       it from shifting; in capture, a gate held open would leave its
       enable logic untested.
     - medium
     - ``scan_en`` drives every gate's test pin, the SRAM gates' too: open
       in shift, functional in capture (specification, section Clocks and
       resets). The SRAMs are not in the chains.
     - ``make check-scan`` through all 16 chains of the routed netlist;
       sign-off ``slack`` in shift; ``make check-capture``
   * - G-6
     - A fault of the SRAM gate's forced reset enable (the core reset
       inverted at one gate) shows at no port: the SRAM then runs its clock
       in every idle cycle, which only the power shows.
     - low
     - The project's SRAM model counts clock edges without ``ce_in``, and
       the own bench ``tests/sram_clock_tb.sv`` idles the block between two
       core resets with at most 100 such edges allowed.
     - sign-off ``mutants`` with the own bench (``[[extra_bench]]``); the
       hand mutant ``enable | ~rst`` fails that bench
   * - G-7
     - Branches from the root's net add load to it, so every register
       arrives later, and the tap port registers could leave their 30 ps
       window.
     - low
     - The aim is taken again from the register mean on each sweep of the
       tree stage, and port skew is held as before.
     - sign-off ``slack`` (port skew) and ``make check-clocks``
   * - G-8
     - Timing repair moved the ``tap_sof`` port register 9.5 um from its
       pin on the first 2.0 layout, against the floorplan's 5 um.
     - medium
     - The tap port cells are held in place during timing repair after
       placement.
     - ``make check-floorplan`` on the placed and the final database

Release 3.0: the 1.1 GHz speed grade
------------------------------------

Release 3.0 signs one layout off at 1.0 GHz and at 1.1 GHz
(:doc:`specification`, section Speed grades; ``runs/release_3_0.rst``).
The plan of the grade was read against the requirements, both grades'
limits, the 2.0 records, constraints, testbench, lane and SRAM RTL and the
flow's scripts by a reviewer who had no part in it, who found four faults
(SR-01 to SR-04). The rows after them are hazards found while the grade
was closed. The RTL is unchanged, so no row concerns an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-01
     - With the 1.1 GHz constraints in a second file, the stages that load
       each mode's constraints by name, the routed repair and the freeze
       check would still time ``func`` at 1.0 GHz, so routing losses at
       909 ps would stay in the layout. The port constraints also held
       1,000 ps and 650 ps as numbers.
     - high
     - One ``func`` file takes the period and the tap budget from
       ``CDE_CORE_PERIOD`` and ``CDE_TAP_DELAY``, with no default. Each
       sign-off configuration sets them, make sets the faster grade for
       synthesis, every flow stage and the ECO stage, and ``GRADE`` for
       the checks.
     - every stage log names the period (``func constraints: core_clk 909
       ps, tap budget 591 ps``); ``make check-freeze`` at both grades; the
       1.1 GHz sign-off run
   * - SR-02
     - A register stage after ``rd_out`` in every bank would add about
       560 um2 against about 380 um2 of headroom on the fixed outline.
     - medium
     - No stage was added: Vt and size repair at 909 ps closed every
       class. Synthesis at 909 ps grew by 99.9 um2 (19,607.7 to 19,707.6).
     - ``make check-floorplan`` in CI and on the final layout; the
       utilization row of the release record
   * - SR-03
     - The plan's SRAM read and write slacks came from release 1.0, and
       the enables into the SRAM clock gates had no row.
     - low
     - The budget times SRAM reads, writes and gate enables on the 2.0
       layout at 909 ps on their own (+9.0, +148.1 and +121.3 ps) before
       any change. The lead stays as it is.
     - ``make timing-budget``; run record Timing budget of the 1.1 GHz
       grade
   * - SR-04
     - The tap bus crosses half the DSP in wire, which does not get faster
       with the clock, so a top that uses its full 650 ps would miss
       591 ps at 1.1 GHz while the block signs off.
     - low
     - The integration note states that the 1.1 GHz grade needs the top
       to retime or rebuffer its tap bus to 591 ps.
     - :doc:`integration`, section Speed grades
   * - SG-1
     - At 909 and 4,000 ps ``core_clk`` and ``apb_clk`` have no common
       period in reach, so the timer takes the closest pair of edges. The
       two scan links between the APB segment of a chain and ``core_clk``
       flops then missed by up to 484 ps in ``func``, where at 1,000 ps
       the pair was a whole period apart.
     - medium
     - The links are found by query on the stitched netlist and bounded
       like the other crossings, at one ``core_clk`` period with no hold
       check, with a written reason. Shift times them on one clock.
     - sign-off ``constrained`` and ``exceptions`` at both grades
   * - SG-2
     - A checker bound into ``cde_sram`` from the testbench's file list
       would have covered the SRAM gate mutant at the release bars, but
       the sign-off command's design check refuses a testbench that
       reaches inside the design, and the mutants are simulated on a
       flattened netlist in which no ``cde_sram`` remains.
     - low
     - The ``registers`` run of the design testbench also counts the SRAM
       model's clock edges without an access, at most 100 an SRAM, so a
       gate that runs while idle fails it.
     - sign-off ``mutants`` at the release bars, whose mutant
       ``enable | ~rst`` the ``registers`` run catches

Release 4.0: the compact outline
--------------------------------

Release 4.0 lays the 3.0 netlist out a second time, on a 2:1 die of at
most 32,400 um2 at 1.0 GHz (:doc:`floorplan`, section The compact
outline). A reading of the compact outline's plan against the
requirements, the 3.0 records, the floorplan, settings, spare and grid
scripts, the floorplan check, the sign-off files and the Makefile found
the die, the channel and band figures, the M6 supply over the stacks, the
tap pin pitch, the timing margin, the power and the static drop sound,
and five faults (CR-01 to CR-05). Neither the RTL nor the netlist changes,
so no row concerns either.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-01
     - The floorplan stage refused a pin edge whose share of channel is
       under one SRAM width (33.25 um), and the compact gives 29.3 um. The
       lane budget behind that figure was gross: at the placer's 0.62 a
       share held about 1,490 um2 against a lane's 1,300 um2.
     - high
     - ``edge_width_min lane`` derives the least share from the largest
       lane (1,080.7 um2 as scan twins, grown by 1.20) at the placer's
       density, beside a half-full pin band and between two halos:
       25.08 um at 0.72. The floorplan checks it on the even shares and
       again on each channel after the stacks move clear of the M9
       straps. The standard outline keeps one SRAM width.
     - the compact's floorplan log (``Least pin edge 25.08 um``; channels
       of 29.28, 28.79 and 30.16 um a pin edge); the standard outline's
       layout rebuilt byte for byte; ``make check-floorplan``
   * - CR-02
     - The floorplan check held every layout to 70% once placed, and the
       compact, from about 68.3% and the 1.4 to 1.5 points of growth of
       2.0 and 3.0, would finish at about 70.1%.
     - medium
     - The check holds each outline to its own specification: the die's
       area (40,600 or 32,400 um2), the starting utilization within one
       point (54% or 68.3%) and the placed limit (70% or 72%), and the
       settings must agree with it.
     - ``make check-floorplan-final OUTLINE=compact`` in ``make signoff``:
       68.2% at the floorplan, 70.1% finished. Run with the compact
       outline's specification on the standard layout, it failed the
       outline, the frozen core and the starting utilization and exited
       with 1.
   * - CR-03
     - Growing the outline where a target was missed would hand off a
       macro larger than the slot, with every tap pin moved.
     - medium
     - The die is an input of the flow and stays the slot's size. Where
       three well-founded floorplans at that die leave a target unmet,
       the figure goes in ``tb/pending`` under the compact's name with its
       best value, and the area that the block needs is reported, not
       released.
     - the compact's sign-off verdict (``SIGNOFF PASS`` on the first
       floorplan, so no row was needed) and the README's status
   * - CR-04
     - One setting set the period of synthesis and of the layout, so a
       compact built at 1000 ps would have resynthesized at 1.0 ns and
       rerun 3.0's flow; the flow, views and checks folders and the
       sign-off file table named one layout.
     - medium
     - ``OUTLINE`` selects each outline's settings, build folder, checks
       folder, grades and file table; synthesis keeps 909 ps through
       ``SYNTH_GRADE``. The shared part of the sign-off files moved to
       ``signoff/primula_cde_block.toml``, and each outline has its own
       file table.
     - the standard layout rebuilt after the change with the hash of
       release 3.0 (``c609e77e``), the netlist unchanged (``d439f877``),
       and ``make signoff`` of all three configurations
   * - CR-05
     - At 0.62 the rows held about 10,250 um2 for 8,969 um2 of routed
       cells, and the centre channel had about 450 um2 left after lane 1,
       fetch, control and the bridge, so no region had room for a
       congestion remedy, and the fit could not go to the centre.
     - medium
     - The fit and the capture write path have explicit regions in the
       south band from the first run (``unit_regions``), which steer global
       placement and go before legalization; the placer's target density
       is 0.72, each region has a planned fill, and the global route has a
       written criterion.
     - the budget in :doc:`floorplan`, section The compact outline; the
       placed fill of each region in the global placement log; the
       congestion map of the global route in the release 4.0 run record

Release 5.0: the 4,096-point derivative
---------------------------------------

Release 5.0 adds ``primula_cde_4k``, which serves a 4,096-point FFT
equalizer with windows of up to 512 bins (:doc:`specification`, section
The 4,096-point derivative). A reviewer who had no part in its plan read
it against the requirements, the base's limits, specification, register
map, floorplan, settings, floorplan script and check, the 3.0 and 4.0
records, the Makefile and the kit's views of both SRAMs. The plan then put
windows of up to 512 bins on the base's 1,024-point frame. The die at 54%,
the single row of eight SRAMs, the channels, the SRAM views, the supply of
tracks for the pin nets, the lead broadcast, the freeze reach, the
addressing and the 48-bit sums at ``W`` = 512 were found sound, and five
faults were found (FR-01 to FR-05). In the derivative's first full pass
(``runs/derivative_first_pass.rst``) the runs named for FR-02 to FR-05
passed, and the base's three hashes held. At release 5.0
(``runs/release_5_0.rst``) the die goal of FR-01 stands in the locked
limits, set from the outline declared at the RTL freeze, and the release
run from a clean checkout passed every run named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-01
     - The plan let the DSP top place either macro in the base's slot, but
       the outline rule gives the derivative a die of about 59,350 um2,
       47% more than the standard outline's. In the standard core one row
       of eight 256x256 SRAMs leaves 14.3 um for four channels at about
       80% starting utilization, and the tap pins move from about 1.06 to
       1.31 um apart.
     - high
     - The long-haul line card reserves a slot of its own. The derivative
       has its own outline (2:1 at 54%), pin positions and integration
       note, and its die goal joins its locked limits at its RTL freeze.
     - the goal ``die_area_um2`` (at most 59,600 um2) in
       ``signoff/primula_cde_4k.limits.toml``, which the release run's
       sign-off of ``primula_cde_4k`` passed at 59,533 um2 with the 2:1
       aspect; the derivative's section of :doc:`integration`
   * - FR-02
     - On a 1,024-point frame a 480-bin window takes 505 cycles of fetch
       a frame, so kept frames come about 505 cycles apart against the
       requirements' 256, and a goal of 512 cycles would have relaxed the
       requirement.
     - high
     - The derivative serves a 4,096-point equalizer, whose frame is 512
       beats. A 512-bin window then takes 512 of the 1,024 cycles of two
       frames, so every second frame is averaged, and the locked goal is
       1,024 cycles a kept frame.
     - derivative bench run ``test=workload`` (``tb/primula_cde_4k_tb.sv``)
       and the goal on ``bench_frame_interval_cycles``, at most 1,024,
       which the release run passed at 1,024; the long run
       ``workload_sustained`` (1,024 kept frames)
   * - FR-03
     - On a 1,024-point frame the lead and partner beats must be disjoint
       within 128 beats, so a 512-bin window passes the start check only
       with every offset exactly 512, and the three lanes compute the same
       sums. At the base's tested offsets (312 to 318 bins) the window
       stops near 304 bins.
     - medium
     - Frames of 4,096 bins, with the start check modulo 512 beats. The
       specification gives the largest window for given offsets: at a
       start on a beat boundary, offsets from 512 to 3,584 bins whose
       spread is at most 1,016 bins less ``pmin & 7`` leave room for 512
       bins.
     - derivative bench runs ``test=windows`` and ``test=registers``
       (``tb/primula_cde_4k_tb.sv``, cases
       ``tests/cases/4k/windows.hex`` and ``registers.hex``): windows at
       and near 512 bins and at each refusal bound, passed in the release
       run's bench check (15 of 15)
   * - FR-04
     - The derivative needs edits to files that every base stage hashes
       (the SRAM's derate and master in the settings, the floorplan
       script's two SRAMs a stack, the synthesis scripts), so every base
       stage would rerun, and a matching netlist hash would not show that
       a base layout had stayed the same.
     - medium
     - The derivative's differences go in files and settings that the base
       builds do not read, or whose base values leave the base's stage
       inputs unchanged. The netlist and both base layouts are checked by
       hash, and a base layout that changes is signed off again and named
       in the release table.
     - the base's netlist (``d439f877``), standard layout (``c609e77e``)
       and compact layout (``3c34ac97``), checked in the derivative's
       first pass record (``runs/derivative_first_pass.rst``) and rebuilt
       byte for byte by the release run from a clean checkout
       (``runs/release_5_0.rst``)
   * - FR-05
     - With a derivative setting beside ``OUTLINE``, the Makefile, which
       keyed grades, folders and configurations by outline, would time the
       derivative at 909 ps in the standard outline's core and folders.
       The 64x256 was named in the Liberty and GDS lists, the gate models,
       the shared sign-off file and the reset check, and a wrapper around
       the base's top would add a level to every instance path, so the
       crossing constraints and the lane-area query would match nothing.
     - medium
     - One layout selector, ``LAYOUT`` (``standard``, ``compact`` or
       ``4k``) in place of ``OUTLINE``, keys synthesis grade, netlist
       folder, design description, top, SRAM views and model, flow grade,
       outline, folders and configuration, and refuses other values. The
       derivative is the base's top with its parameters set, named
       ``primula_cde_4k`` at synthesis, with the base's instance paths.
     - the derivative's build logs, which name the layout and the period;
       its flow to legal placement in CI; ``make signoff``, which signs off
       all four configurations, each with its own layout, folders and
       configuration, in the release run
