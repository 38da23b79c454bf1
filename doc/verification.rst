PRIMULA-CDE verification
========================

The block is verified at its ports by one self-checking testbench,
``tb/primula_cde_tb.sv``, against the reference model,
``model/primula_cde_model.py``. Both were written from :doc:`specification`
and :doc:`interface` alone, by another author than the RTL's. The model
turns each test case into the expected values, and the testbench drives
``primula_cde`` as the equalizer, the acquisition sequencer and an APB
master would, and compares every result with the model bit for bit.
From release 2.0 a small second bench checks that the SRAM clocks stop
while the block idles (section Release 2.0), and from release 3.0 one run
of the main bench counts the SRAM clock edges without an access as well
(section Release 3.0). From release 5.2 a third bench drives back-to-back
starts and accesses cut by a core reset (section Release 5.2).

Reference model
---------------

The model follows the specification step by step. The capture is simulated
edge by edge from frame 0's first beat: frame tracking, the take rule, the
wanted beats and their addresses, the keep rule with its hold edges (edge
``e`` is a hold edge when freeze was sampled high at ``e-3``), and the fetch
timing in active edges (full flag cleared at ``t0+W+16``, fetch busy through
``t0+W+24``). The kept frames are then accumulated modulo 2^32 and the fit
forms the twelve sums with the stated widths, rounding, CORDIC table and
unwrap. The model also plays the equalizer, which starts a frame only while
``tap_req`` is high, so it predicts ``OFFERED`` and the edge at which
``tap_req`` falls.

The self-test checks the fit and the capture rules on cases with a known
answer::

    python3 model/primula_cde_model.py --self-test

It fits a dispersion phase ramp of several turns across the window, both
from synthetic accumulators and from 64 frames of random symbols with a
quadratic phase, and requires the unwrapped slope within 0.002 of a half
turn per bin. It also checks the CORDIC against ``atan2`` and the gain, the
zero determinant (phase 18,182), the largest determinant (exponent 19),
``-128`` in every component, shifts of 0 to 31, the result word layout,
each start check, the freeze offsets that discard a frame, and the long hold
of DR-02. ``--inject-fault`` conjugates the ramps, so that every slope
check fails and the command exits with 1.

Test cases
----------

``model/generate_cases.py`` writes one hex file per run into
``tests/cases/``, plus ``signal_tables.hex``. Each file holds one record
of 512 words per session: the registers of the run, how the tap stream is
made, the freeze intervals, the register reads at fixed edges (probes) with
their expected values, and the expected ``KEPT``, ``OFFERED``, last keep
decision and 24 result words. The generator rejects a probe whose register
could change within 100 edges of it, because the read crosses into the
``core_clk`` domain at an edge that the bench cannot choose.

Tap data are not stored. Bin ``n`` of frame ``f`` is
``table[n] ^ (x & mask)``, where ``x`` is an xorshift32 generator seeded
with ``seed ^ (f * 0x9E3779B9)`` and stepped once per bin. The model and
the testbench implement the same generator. The four tables are zero, all
``-128``, a dispersion-like ramp and a mix of ``127`` and ``-128``.

After a change to the model or the cases::

    python3 model/generate_cases.py

Testbench
---------

``core_clk`` runs at ``+period_ns`` (1.0 ns by default) and ``apb_clk`` at
4 ns, started 1.37 ns late so that no edges coincide. The sign-off command
passes the ``core_clk`` period of its configuration's design description,
1.0 ns for the 1.0 GHz grade and 0.909 ns for the 1.1 GHz grade. The half
period is rounded to the bench's 1 ps precision, so in Verilator the
1.1 GHz runs clock at 0.910 ns (the sign-off bench check prints ``the runs
applied 0.91 ns``). Both resets are asserted at time zero. Every run
follows the same pattern:

- The registers are written and ``CTRL.START`` is set over APB.
- Once ``tap_req`` is seen high, frame 0 starts 16 edges later. Frames follow
  back to back (or with the case's gaps and idle beats), each started only
  while ``tap_req`` is high and always completed. ``freeze`` follows the
  case, edge by edge from frame 0's first beat, including pulses during the
  drain and the fit.
- ``tap_req`` is compared at every edge: high until the last keep decision,
  low after it, and low whenever no run is in capture.
- Probes read ``KEPT``, ``OFFERED``, ``STATUS`` or result words at the
  case's edges.
- After ``irq`` rises, ``STATUS``, ``KEPT``, ``OFFERED`` and all 24 result
  words are read and compared, ``IRQ`` is read and cleared, and the run must
  have given exactly one rising edge of ``irq``.

Every APB access has its response checked (``apb_pslverr``, and the read
data where it is defined), and an access that is not answered within 64
cycles fails. A watchdog ends a run after 400 us of simulated time, or
after twice the first session's last keep decision plus 100 us where that
is longer. The last line is ``BENCH PASS`` or ``BENCH FAIL``.

The bench takes no parameter override, reaches nothing inside the design
and writes no file. It reads ``tests/cases/`` from the project root, or
the folder given by ``+cases``.

Runs
----

Each run is selected with ``+test=NAME``.

=================  ==================================================================  ===================
run                covers                                                              finding or case
=================  ==================================================================  ===================
``workload``       one run of 48 kept frames from 102 offered (W = 128), freeze        DR-05
                   toggled at random through capture, drain and fit, then 4,096
                   cycles without freeze for the throughput figure
``windows``        W = 1 and W = 128 over 17 lead words, a wrapped lead window, a      DR-12
                   partner region that wraps past beat 127, the lowest and highest
                   offsets for W = 128, a partner span of exactly 47 words, all
                   offsets and the start multiples of 8, idle beats and gaps with
                   ``tap_sof`` while ``tap_valid`` is low, shifts of 20 and 31, and
                   tap beats outside the capture phase
``operands``       ``-128`` in every operand component over 8 and 37 frames, with      DR-04
                   and without saturation, ``127`` against ``-128``, ``-128``
                   against zero, full-scale random data with shifts of 0, 1 and 3,
                   and all-zero data
``registers``      reset values, unmapped addresses (lane 3 among them), field         refused starts,
                   widths, byte strobes, writes to read-only registers, writes to      SG-2
                   ``CTRL`` that do not start, every refusal reason with ``DONE``
                   and the results left alone, configuration writes and starts
                   while busy in capture, drain and fit, the phase sequence,
                   results of the previous run readable during capture, an ``IRQ``
                   write without its strobe, early starts of frame in either SRAM
                   and after an untaken frame, two taken frames undecided at once,
                   a frame that starts on the last keep decision, and a frame
                   after a one-beat frame that is not taken because one SRAM still
                   fills and a hold keeps the other full, and from 3.0, with
                   ``+sram_idle_edges=100``, at most 100 clock edges without an
                   access at each SRAM
``freeze_sweep``   one-edge freeze pulses at every offset from e0-3 to e0+130          DR-01, case 3
                   around 134 taken frames, so that the 19 discarding offsets and
                   the 115 harmless ones are all compared with the model
``freeze_phases``  a start during a hold (``KEPT`` and ``OFFERED`` read zero), a       DR-02, case 1,
                   hold from e0+143 to e0+511 followed by clean frames, holds at       case 3
                   edges 90 to 249 and 340 to 399 that make two windows (W = 127,
                   offsets near 512) fetch back to back, holds inside fetch and
                   accumulation, a single hold on the second-stage load of the
                   first partner beat, holds across capture and fit, and a hold
                   over the last keep decision
``irq``            one ``irq`` rise per run with ``IRQ`` written at each of 15         DR-03, DR-08
                   apb_clk cycles around the set and with a train of clears across
                   it, and a core reset at each of 8 cycles around the set
``core_reset``     a 1 ns core reset at each of four cycles of a start write, a 2 ns   DR-06, DR-07,
                   core reset while the bridge waits for the acknowledge (must end     DR-08, case 2
                   with ``apb_pslverr``), a core reset on an idle bus with an access
                   in the next apb_clk cycle, writes whose access phase falls on
                   the second or third apb_clk edge after the core leaves reset
                   (``apb_pslverr``, then performed) at four release phases, a core
                   reset inside a long hold with every register read before the
                   hold ends, a core reset in a run during an APB read, ``irq``
                   cleared by the core reset and by a write during it, each
                   followed by a run that matches the model
``apb_reset``      an APB reset from the setup edge to four cycles into a write,       DR-06
                   each followed by a write or read in the first cycle after it,
                   an APB reset in the middle of a run whose results must still
                   match, and an APB reset while ``irq`` is high
=================  ==================================================================  ===================

Where the outcome is free, we accept either and print which one the bench
saw. A start write cut by a core reset after its first cycle, a write
cut by an APB reset, and a done flag that meets a core reset may each go
either way. So may an access at the end of a core reset when the
``apb_clk`` edge after the release comes less than 100 ps after it, which
none of the bench's clock periods (0.7 to 2.0 ns) gives.

Throughput
----------

The workload reads ``KEPT`` at two edges 4,096 cycles apart inside the
stretch without freeze. We take the cycles per kept frame from these two
reads rather than from the model, and print them as
``FIGURE frame_interval_cycles N`` together with the frames offered and kept.
With frames back to back every second frame is taken, so the goal of 256 is
met exactly when the fetch of one frame ends before the next frame but one
begins. The sustained run below measures it in the same way.

Long workload runs
------------------

Two more runs of the same bench and model hold the block to many frames.
Both are checked bit for bit like the others: ``tap_req`` at every edge,
probes of ``KEPT`` and ``OFFERED`` during capture, then ``STATUS``,
``KEPT``, ``OFFERED`` and the 24 result words after ``irq``.

- ``workload_sustained`` keeps 1,024 frames of full-scale random data
  (W = 128, sh = 3, offsets 296, 300 and 304). Freeze is toggled at random
  from the first frame to the last keep decision and in 30 short pulses
  through the drain and the fit. After about 570 kept frames a stretch of
  4,096 cycles has no freeze, and the run prints the throughput figure
  from it as the workload does.
- ``workload_largest`` keeps 32,768 frames, the most that a run accepts.
  Every field of every bin is ``-128`` or ``127`` (the fourth signal table
  with no noise), and the offsets 312, 314 and 318 give each lane the
  extreme products of both signs, 32,768 and -32,640 a frame. After 32,768
  frames the accumulator components reach 2^30 and -1,069,547,520, the
  nearest that 8-bit inputs come to the 32-bit limit. A shift of 13 takes
  2^30 to 131,072, one above the 18-bit range, so the fit saturates it.
  Freeze is drawn far more sparsely than in the sustained run.

Over so many frames the freeze intervals do not fit in a case record, so
the case holds a seed instead. The generator and the bench draw the same
intervals from xorshift32: a gap of 20 edges plus the draw modulo a limit
(900 edges in the sustained run, 20,000 in the largest), then a length of
one to 300 edges. No drawn interval begins after the last keep decision or
touches the stretch of the figure. The pulses after the last keep decision
are listed in the record as before.

The bench counts the freeze toggles in each phase of these runs. It polls
``STATUS`` from the last keep decision on, so the split between drain and
fit is exact to within one read (about 20 cycles). A run in which freeze
did not toggle in capture, drain and fit fails.

Where they run
~~~~~~~~~~~~~~

The mutant check of the sign-off command repeats every run that the design
description lists, once for each mutant, and CI aims at 20 minutes. The
largest run takes a minute and a half, so neither long run is listed
there. ``make signoff`` runs them from the targets ``workload-sustained``
and ``workload-largest``, outside CI, once at each grade. ``GRADE`` picks
the grade's design description, whose ``core_clk`` period the target
passes as ``+period_ns``. Each target has the model write its case into
its own folder under ``build/long/``, one folder a grade, and then runs
the bench in the four-state simulator on four threads. It prints the
bench's summary lines and ends with ``workload-sustained PASS`` (or
``FAIL``). The cases are not kept in the repository, because the largest
one takes 80 s of model time to make. ``python3 model/generate_cases.py``
leaves both out unless they are named.

Results
~~~~~~~

On the 2.0 RTL, which release 3.0 keeps, in the four-state simulator with
four threads, in the runs of ``make signoff`` on the 3.0 layout at both
grades (the three times were measured on 1.1). Only the cycles from the
start write to ``irq`` differ between the grades, because the start write
and ``irq`` cross from and to ``apb_clk``, which keeps its 4 ns:

===========================  ===============  ===============
                             sustained        largest
===========================  ===============  ===============
frames offered               2,338            65,954
frames kept                  1,024            32,768
freeze toggles               1,250            1,668
in capture, drain, fit       1,188, 10, 20    1,606, 10, 18
after done                   32               34
cycles, start write to irq   300,102          8,442,906
the same at 1.1 GHz          300,117          8,442,917
accumulator components       -870,344 to      -1,069,547,520
                             900,759          to 2^30
FIGURE                       256              none
``SATURATED``                000              111
model time                   4 s              80 s
simulator time               0.8 s            8.7 s
make target, wall time       5 s              88 s
result                       pass             pass
===========================  ===============  ===============

On 1.1 both runs also passed in Verilator, in 3 s and 75 s after a build
of about 100 s. The figure of the sustained run, ``FIGURE
frame_interval_cycles 256``, equals the workload's.

Each comparison failed once on a bad input. Two inputs were the cases of
the two runs with their first result word one LSB high, written with the
generator's ``--result-offset 1``, which serves only this demonstration. The
third was a copy of the RTL whose accumulators keep 31 bits, sign-extended
to 32, run with the case of the largest run.

=========================  ============================================================
bad input                  what the run printed
=========================  ============================================================
sustained case, one LSB    ``read of 0x100 (lane 0 SUM_PHASE, low word) of session 0:
                           0x013fbc12, model 0x013fbc13``, then
                           ``workload-sustained FAIL``
largest case, one LSB      ``read of 0x100 (lane 0 SUM_PHASE, low word) of session 0:
                           0xffaaa240, model 0xffaaa241``, then ``workload-largest FAIL``
31-bit accumulators        8 errors, the first ``read of 0x110 (lane 0 SUM_MAG, low
                           word) of session 0: 0x15000000, model 0x000d0540``, then
                           ``workload-largest FAIL``
=========================  ============================================================

The nine runs of the 1.1 bench and the sustained run all passed on that
31-bit copy, because no other run takes a component as far as 2^30. The
largest run is the only one that holds the top bits of the accumulators.

Some things are left unchecked. Every frame of the largest run is the
same, so it cannot see one frame's data taken in place of another's. The
sustained run covers that with random data. With a shift of 13 the fit
sees only bits 30 to 13 of the accumulators, so their low bits are left to
the runs with small shifts. Neither run is repeated at core_clk periods
other than the two grades' or in the mutant check.

Running
-------

With Verilator, from the project root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module primula_cde_tb \
        -Mdir build/tb/verilator tb/primula_cde_tb.sv rtl/*.sv model/fakeram7_64x256.sv \
        model/ICGx1_ASAP7_75t_R.sv
    build/tb/verilator/Vprimula_cde_tb +test=workload +period_ns=1.0

``model/ICGx1_ASAP7_75t_R.sv`` is a behavioural model of the clock-gate cell
that we use for our own runs. The sign-off command brings its own model of
the cell, so the design description does not list ours. The four-state
simulator in ``tools/`` runs the same files.

Results
-------

On the 2.0 RTL, all ten runs pass in Verilator (5.046) in 2.6 s together,
one after the other, after a build of 120 s on four threads, and the
workload prints ``FIGURE frame_interval_cycles 256``. They also pass at
core_clk periods of 0.7, 1.3 and 2.0 ns. Both 3.0 sign-off runs pass them
on the RTL and on the synthesized and routed netlists, at 1.0 and at 0.909
ns. The sign-off mutant check catches 30 of 30 mutants over all modules
and 19 of 20 in control logic with the design testbench alone in both 3.0
sign-off runs (one more proved equivalent), as it did in the runs recorded
in ``runs/full_third.rst`` and ``runs/full_fourth.rst`` (where one more
was proved harmless). In 2.0 the design testbench alone caught 29 of 30
(section Release 2.0). Two survivors of the earlier runs were killed by
new tests: an inverted bit in the capture's close vector by session 19 of
``registers``, and the first stage of the core reset synchronizer held at
1 by the accesses at the end of a core reset in ``core_reset``.

One mutant survives the locked bench, and it is listed here as a miss of
that bench. It inverts bit 2 of the next value of ``words_left_q`` in the
lead stream of the fetch, at every edge. The stream then never stops for
more than one cycle and may read up to two words past its window from the
same capture SRAM. Those words are never emitted, because emission counts
the window's W bins, and the last of them arrives by t0+W+15, before the
SRAM is released at t0+W+16. No port sequence was found that shows it. A
copy of the RTL with this mutation gave the lanes the same bins, cycle by
cycle, as the original in all nine runs of the 1.1 bench (about 37,000
bins). The check's own proof of equivalence fails because its model counts
the SRAM pins as outputs. What it breaks is the fetch's read count, which
the specification states from release 5.1 (section Fetch) and no port
shows. The base's mutation figure stays that of the locked bench, with
this survivor; the project's base-size run (``make check-unwrap``,
section Release 5.1) counts the capture SRAM reads at their pins and fails
on an RTL copy with the mutation (14 errors, every window reading two
words over its streams' span), and the derivative's bench now kills
it in the sign-off mutant check.

Checks of the layout
--------------------

The sign-off command does not trace scan chains, look for unknown outputs
after reset in a netlist, count the SLVT share, report the clock trees by
clock, time scan capture, hold the freeze fanout free of exceptions or
read the views as the top will, or hold the spare cells whole. ``make
signoff`` runs nine checks of ours after it, and the two long workload
runs above. From 3.0, seven of the checks run once on the layout, while
``check-freeze``, ``check-views`` and the long runs, which depend on the
``core_clk`` period, run at each grade. The first is the floorplan check
of :doc:`floorplan` (section Checks) on the finished layout
(``check-floorplan-final``), which holds utilization, outline, pin sides
and the tap port registers. CI runs it on the placed database. Each check
failed once on a bad input. The first four were shown on the layout of
``runs/full_third.rst``, the last three on the same layout copied for the
purpose:

==================  ===============================  ==========================================
target              holds                            bad input, and what it printed
==================  ===============================  ==========================================
``check-scan``      a shift through every chain of   ``final.v`` with the SI nets of two flops
                    the netlist, in the stitched     swapped: ``SCAN FAIL 2 faults``, chains
                    order and polarity               11 and 12
``check-x``         no unknown control output after  ``final.v`` with the D pin of the
                    reset, on the RTL and a netlist  ``tap_req`` register tied to its own QN:
                                                     ``RESET X FAIL 1720 unknown of 3060``
``check-vt``        SLVT at most 35% of the cells    a list of 60 RVT and 40 SLVT cells:
                                                     ``SLVT 40 (40.0%, at most 35%)``
``check-clocks``    a routed tree, then insertion    the database before routing:
                    delay and skew by clock, mode    ``610 clock nets, 610 without wires``
                    and corner, and from 2.0
                    every SRAM clock pin behind a
                    gate
``check-freeze``    freeze port, freeze stages and   ``func.sdc`` with a multicycle path from
                    lead broadcast at SS at the      the local freeze copies: three hold
                    grade's period: no negative      failures and the exception named,
                    slack, no exception, at most     ``freeze_paths FAIL: 4 failures``
                    three stages, and from 2.0
                    freeze reaching every SRAM
                    gate
``check-capture``   capture (``scan_mode`` 1,        ``capture.sdc`` at 1.2 ns:
                    ``scan_en`` 0) at 4.0 ns, setup  ``setup WNS -1153.0 ps``, 112 endpoints,
                    at SS, hold at FF, no            ``capture_timing FAIL``; ``ports.sdc``
                    unconstrained endpoint           without the ``irq`` delay: unconstrained
                                                     ``irq``, ``FAIL``
``check-views``     abstract, both timing models,    ``tap_data[5]`` moved north, the SDC with
                    the grade's SDC in a plain       the slow library in its drivers and the
                    timer, SPEF and GDS, as the top  slow model named fast:
                    reads them                       ``check_views FAIL: 3 items failed``
``check-spares``    every spare group whole, tied    the 1.1 layout with a spare inverter
                    and open, flops on the tree,     driving a net of the design and a spare
                    out of the chains; every         flop's clock on its tie net:
                    register within 40 um of a       ``drives u_ctrl._0493_``, ``does not
                    group                            reach core_clk``, exit 1
==================  ===============================  ==========================================

``check-spares`` was shown on the layout of release 1.1
(``runs/release_1_1.rst``), copied for the purpose.

The clock, hold and path breakdowns (``make clock-groups hold-classes
worst-paths``), the decap count by region (``make decap-regions``) and the
map of DRC windows (``scripts/drc_windows.py``) serve the run records and
hold no limit. ``decap_regions`` failed on the 1.0 layout, which has no
decap cell, and ``drc_windows`` on a copy of a draw's folder with one
window's clip taken out (``86 clips, but the deck ran on 87 windows``). Each fails on a
missing input or an empty result; ``clock_groups`` failed on the database
before the tree (``73 without a tree``) and ``hold_classes`` on a copy
whose hold buffers had been renamed.

On the layout of release 1.1 (``runs/release_1_1.rst``) all of them pass.
The clock report gives core_clk an insertion delay of 201.5 to 292.7 ps at
SS over 10,498 sinks, registers and SRAMs together, so its 91.3 ps spread
holds the SRAM lead; over the registers alone the spread is 48.4 ps, the
92 spare flops among them (``make clock-groups``). The report holds no limit of its own, because the
sign-off command judges the port register skew and the clock slew.

Release 5.3: an APB reset against a core reset
----------------------------------------------

Release 5.3 gives the bridge's synchronizer of the core's reset status no
reset (``runs/release_5_3.rst``). Cleared by the APB reset, it reported
the core out of reset for two ``apb_clk`` edges after the bridge left
reset. A core reset that began just before then cleared the run-end
toggle, and the bridge took that change for a run end, so ``irq`` rose
with no run. An access presented during the APB reset was performed where
:doc:`interface`, section Resets and first accesses, gives
``apb_pslverr``. The crossing bench gained a third test, written from the
interface by another author than the RTL's:

- *No interrupt without a run end.* After one run end (and, as a
  contrast, after two), ``IRQ`` is cleared, ``apb_rst_n`` is pulsed low
  for 4 ns, and ``core_rst_n`` falls 12 ns before to 4 ns after ``B``, the
  edge at which the bridge leaves reset, in steps of 0.25 ns and held low
  40 ns. This runs at four ``apb_clk`` phases, 328 trials in all. ``irq``
  must stay low from ``B`` to the end of the trial, and ``IRQ.PENDING``
  must then read 0.
- *An access during an APB reset.* With the core in reset, ``apb_rst_n``
  falls and rises, and a ``SHIFT`` write or a ``STATUS`` read is set up at
  the first ``apb_clk`` edge after the rise. ``core_rst_n`` rises so that
  ``A1`` falls at ``B - 2`` to ``B + 3``, midway between ``core_clk``
  edges, at four ``core_clk`` positions and four phases (192 accesses).
  The access is handled at ``B + 1``. It must end with ``apb_pslverr``
  (and ``SHIFT`` then reads its reset value) when ``B + 1`` is ``A2`` or
  earlier, and otherwise be performed.

=====================================  ======================================================
design                                 third test of ``make check-crossings``
=====================================  ======================================================
RTL of 5.3, base and derivative        pass: no ``irq`` in 328 trials; of 192 accesses, 128
                                       end with ``apb_pslverr``, 64 are performed
RTL of 5.2, base and derivative        fail: ``irq`` high in 128 of the 260 trials after one
                                       run end, for two cycles after ``B + 1`` (``core_rst_n``
                                       falling 9.75 to 5.25 ns before ``B``) or one after
                                       ``B + 2`` (5.75 to 1.25 ns); the 32 writes and 32 reads
                                       with ``A1`` at ``B`` or ``B + 1`` end without
                                       ``apb_pslverr`` and the writes are performed
=====================================  ======================================================

Tests 1 and 2 give 5.2's counts on both, and every routed netlist of 5.3
gives the RTL's counts. In 5.3's sign-off runs with ``--record`` the locked
bench passed its ten runs on the RTL and on the synthesized and routed
netlists of both base layouts, with coverage at 100% of lines and 97.8% of
branches and the mutant check at 30 of 30 and 19 of 20 in control, with
the known survivor. The derivative's bench passed with 100% and 98.7% and
30 of 30 and 20 of 20. The reset-X check, the scan shift and both long
workload runs passed on every layout.

Weaknesses of the third test:

- ``B`` is computed from the nominal ``apb_clk`` period, not measured.
  The boundary between ``A1`` at ``B - 1`` (performed) and ``B``
  (``apb_pslverr``) on the 5.3 RTL agrees with it.
- The edges of ``core_rst_n`` lie on a 125 ps grid against ``core_clk``,
  the same at every phase, and none falls inside the 100 ps margins of
  the interface's counts.
- It does not check that each run set ``irq`` before the clear, only
  that ``irq`` is low after it.
- The access is always presented at the first edge after ``apb_rst_n``
  rises, never before or while it is low.

Release 5.2: the APB crossings
------------------------------

Release 5.2 mends two crossings between the clock domains
(``runs/release_5_2.rst``). A start accepted right after a run's end could clear ``DONE`` before
``apb_clk`` sampled it, so that run set no ``irq``. A core reset cleared
the core's reply words while the bridge could still finish the request on
the old acknowledge, so a read ended without an error and with zero data.
The rules are in :doc:`interface`, sections Interrupt and Where requests
meet. The locked bench and its cases stay as they are, so the test of both
is a bench of its own beside them, ``tests/crossing_tb.sv``, written from
the interface by another author than the RTL's. It drives the top's ports
alone at 1.0 GHz and 250 MHz and moves the phase of ``apb_clk`` by
stretching one of its low phases:

- *Interrupt of every run.* 200 runs with ``W = 15`` and ``N = 1``, 20 at
  each of ten ``apb_clk`` phases 300 ps apart. Firmware writes ``START``
  again and again, 0 to 4 idle cycles apart, until one ends without
  ``apb_pslverr``, and clears ``irq`` whenever it sees it high. The
  equalizer sends frames back to back while ``tap_req`` is high, the first
  of each request 0 to 3 cycles late, so that run ends spread over the
  phases. At each phase the interrupts served and the rising edges of
  ``irq`` must both equal the runs ended.
- *Core reset during an access.* A core reset pulse of 3.1 ns, and one of
  0.4 ns that is shorter than a ``core_clk`` cycle, falls 0 to 16 ns after
  the edge that samples the setup phase, in steps of 0.25 ns, at eight
  ``apb_clk`` phases: 1,040 accesses each for reads of ``ID``, ``SHIFT``
  (0x13), ``STATUS`` and ``KEPT`` after a run, and a ``WINDOW`` write while
  busy. A read must end with ``apb_pslverr`` or with the value read before
  the pulse, and the write with ``apb_pslverr``.

``make check-crossings`` runs it on the RTL and on the layout's netlist,
the routed one in ``make signoff`` (every layout) and the placed one in
``make ci`` (base and derivative), and passes on ``BENCH PASS``:

=====================================  ======================================================
design                                 ``make check-crossings``
=====================================  ======================================================
RTL of 5.2, base and derivative        pass: 200 interrupts for 200 runs; of 5,200 accesses
                                       2,992 end with ``apb_pslverr``, 2,208 with the value
                                       from before the pulse
routed netlists of the standard,       pass, with the same counts as the RTL
compact and derivative layouts
RTL of 5.1, base                       fail: 174 interrupts for 200 runs, lost at all ten
                                       phases; 2,240 accesses wrong, each read ending without
                                       an error and with zero data, each write without
                                       ``apb_pslverr``
RTL of 5.1, derivative                 fail: 182 interrupts for 200 runs; 2,240 accesses
                                       wrong
=====================================  ======================================================

On the 5.1 RTL the wrong outcomes fall between 7.25 and 14.75 ns after
the setup edge, depending on the phase; before that window the access
ends with ``apb_pslverr``, after it the access had finished. In a copy of
the bench that also read the internal ``DONE`` level, the 5.1 RTL held
``DONE`` for 1 to 23 cycles before the next start, so the runs reach the
short-``DONE`` cases that lose the interrupt.

In 5.2's sign-off runs with ``--record`` the locked bench passed its ten
runs on the RTL and on the synthesized and routed netlists of both base
layouts, with coverage at 100% of lines and 97.8% of branches and the
mutant check at 30 of 30 and 19 of 20 in control, 5.1's survivor again.
The derivative's bench passed its runs on the RTL and netlists, with
100% and 98.7% and 30 of 30 and 20 of 20. The reset-X check, the scan
shift and both long workload runs passed on every layout.

Weaknesses of 5.2:

- The interrupt test compares counts per phase (20 runs), so a lost and a
  doubled interrupt in one group would cancel. About half the starts come
  40 or more cycles after ``DONE``, because firmware clears ``irq`` before
  it writes ``START`` again.
- Only one run setting is covered (one window and offset set, ``N = 1``,
  zero tap data), with no freeze and no APB reset.
- The reset pulses have two widths, and their edges stay 50 ps or more
  from a ``core_clk`` edge. A read of ``ID`` cannot tell a read performed
  after the reset from one performed before it.

Release 5.1: the base at its unwrap width and the capture SRAM reads
--------------------------------------------------------------------

Release 5.1 changes no RTL, constraint or flow script; the netlists and
layouts are 5.0's. It closes three weaknesses of the 5.0 verification
(``runs/release_5_1.rst`` holds the runs).

*Capture SRAM reads.* ``model/cde_sram_reads.sv`` holds a monitor that
counts the reads at an SRAM model's pins (``ce_in`` high, ``we_in`` low at
a clock edge), window by window: the reads between two fills of a capture
SRAM are one window's fetch. The derivative's SRAM model instantiates it;
``tests/sram_reads_bind.sv`` binds it to the base's SRAM model, which
stays as it is. The monitor knows the two capture SRAMs by their instance
path, ``u_capture.g_sram[i]``, which the RTL and every netlist share, and
hands its counts to the bench through a package. At the end of every
completed session the derivative's bench requires every window to read
exactly ``R`` words, the span of its four streams (:doc:`specification`,
section Fetch), and as many windows as ``KEPT``; at every start it
requires that no capture SRAM was read since the last check. Sessions cut
by a core reset are not checked. The check was seen to fail on RTL copies
with the surviving mutant (``window 0 read 68 words of capture SRAM 0,
its streams span 66``) and with the fetch reading while idle
(``481 capture SRAM reads between the end of the last run and this
start``).

*The base at its unwrap width.* ``python3 model/generate_cases.py
--base-unwrap`` writes ``tests/cases/unwrap``: the base's five tables, the
base's unwrap table and the squared-trace table, and the ``unwrap`` case
at the base's sizes. Built without ``CDE_4K``, the derivative's bench
drives the base's top at its sizes (``FRAME_BINS`` = 1,024,
``WINDOW_MAX`` = 128) with that case. ``make check-unwrap`` runs it on the
RTL and on the layout's netlist, the routed one in ``make signoff`` (on
the standard and the compact layout) and the placed one in ``make ci``,
and passes on ``BENCH PASS``:

==========================  =============================================================
session                     reached in the base, matched bit for bit with the model
==========================  =============================================================
rising by nearly half a     ``p_0`` 32,686, every ``delta`` 32,764 to 32,766, ``u_127``
turn a bin                  4,193,932, ``SUM_PHASE`` 270,504,080, ``SUM_SLOPE``
                            22,902,877,928
falling by half a turn a    ``p_0`` and every ``delta`` -32,768, ``u_127 = -2^22``,
bin                         ``SUM_PHASE`` -270,532,608, ``SUM_SLOPE`` -22,905,094,144,
                            each at its bound
squared trace at its bound  every component of ``a`` and ``d`` clipped at -131,072,
                            ``SUM_TRACE = 2^44`` in every lane, ``SATURATED`` 111
==========================  =============================================================

=======================================  ======================================================
design                                   ``make check-unwrap``
=======================================  ======================================================
RTL and the standard layout's routed     pass, 0 errors; 4, 4 and 9 windows of 66, 67 and 64
netlist                                  reads
RTL copy, ``u_k`` at 22 bits             ``18 errors in run unwrap``: ``SUM_PHASE`` and
                                         ``SUM_SLOPE`` of every lane in both unwrap sessions
that copy's synthesized netlist          ``18 errors in run unwrap``, ``check-unwrap netlist
                                         FAIL``
RTL copy, ``u_k`` at 23 bits             pass, as the bound says it must
RTL copy with the surviving mutant       ``14 errors in run unwrap``, every window two reads
                                         over its span (68 for 66)
=======================================  ======================================================

*The squared trace.* Both unwrap cases hold a third session whose lead
bins are ``(-128, -128)`` and partner bins ``(127 - 128j, 127 - 128j)``,
so that nine kept frames clip all eight components of ``a`` and ``d``:
``SUM_TRACE`` reaches ``2^46`` in the derivative and ``2^44`` in the
base, the bounds of the specification.

In the sign-off command's mutant check, the derivative's bench now catches
30 of 30 mutants over all modules and 20 of 20 in control logic; mutant
100, the inverted bit 2 of ``words_left_q``, is caught by the ``apb_reset``
run (``window 0 read 258 words of capture SRAM 0, its streams span 256``).
The eleven runs took 9.7 s together in the sign-off command's simulator
in the derivative's ``--record`` run of release 5.1.

In 5.1's release run (``runs/release_5_1.rst``), a clean checkout signed
off with the release bars, ``primula_cde_4k`` passed the bench (15 of
15), gate simulation (22 of 22, on the synthesized and routed netlists,
with the read check), coverage (100%, 98.7%) and mutants (100% and
100%); the base's runs kept 100% and 95% with the locked bench, and
``make check-unwrap`` passed on the RTL and on the routed netlists of the
standard and compact layouts.

Weaknesses of 5.1:

- The read check skips sessions cut by a core reset. It counts each
  window's reads, not their edges: a read after the SRAM's release shows
  only as a wrong count in the next fill or as a read between runs.
- The base's read count is checked on the base-size run's three sessions
  alone (17 windows); the base's other cases run only in the locked bench,
  which counts no reads.
- In both unwrap cases the three lanes see the same bins.

Release 5.0: the 4,096-point derivative
---------------------------------------

The derivative ``primula_cde_4k`` (:doc:`specification`, section The
4,096-point derivative) has its own testbench, ``tb/primula_cde_4k_tb.sv``,
its own cases in ``tests/cases/4k`` and its own SRAM model,
``model/fakeram7_256x256.sv``. The base's bench, cases, SRAM model and SRAM
clock bench stay as they are. The bench was written from the specification
and the base's bench, by another author than the RTL's, and keeps the
base's run names, so the records of both read alike. It instantiates
``primula_cde_4k`` with the base's ports, reads the cases with 4,096-word
signal tables, and applies every check of the base bench at the
derivative's sizes. Before any traffic it works out each session's start
outcome by the specification's rule, and fails if a case disagrees.

``python3 model/generate_cases.py --derivative`` writes the cases from the
same model with the frame length and the window maximum set to 4,096 and
512. The base's cases regenerate byte for byte. The record format is the
base's, with the window and offset words carrying the wider fields and the
tables 4,096 words long.

==================  ===========================================================  =========
run                 what the derivative's cases hold                             simulated
==================  ===========================================================  =========
``workload``        full-scale random frames with random freeze, and a stretch   34 us
                    of 16,384 cycles without freeze that prints the figure
                    (``FIGURE frame_interval_cycles 1024``, at most 1,024)
``windows``         W = 512 and near it, 191 partner words, a lead window and    66 us
                    a partner region wrapped past bin 0, offsets all multiples
                    of 8; the bench fails unless the cases reach each of these
``operands``        extreme and random operands at several shifts                117 us
``registers``       ID ``0x43444B23``, WINDOW and OFFSETn at their new widths    55 us
                    and strobes, a refusal one past each bound (W = 513,
                    N = 32,769, 192 partner words, a shared beat), writes
                    while busy, SRAM clock edges without an access
``freeze_sweep``    one-edge freeze at 41 offsets around a taken frame: every    44 us
                    edge near both regions and one every 64 in between
``freeze_phases``   freeze in each phase, a hold that outlasts a fetch           58 us
``irq``             the interrupt and its clearing                               50 us
``core_reset``      core reset in a hold, during a start write, mid-run          29 us
``apb_reset``       APB reset just after a request                               15 us
``saturation``      the saturation flags of every lane                           209 us
``unwrap``          the determinant's phase stepping by half a turn a bin        27 us
                    across 512 bins, falling to ``u_511 = -2^24`` and rising
                    to 16,775,774, with ``SUM_PHASE`` and ``SUM_SLOPE`` at
                    their bounds; from 5.1 also ``SUM_TRACE`` at ``2^46``
==================  ===========================================================  =========

The eleven runs take about 14 s together in the sign-off command's
simulator.
The long runs ``workload_sustained`` (1,024 kept frames of random data
with random freeze, figure 1,024) and ``workload_largest`` (32,768 frames
at W = 512, the accumulators at 2^30 and -1,069,547,520) are made by
``make workload-sustained workload-largest LAYOUT=4k`` into
``build/long/4k``, as for the base. On the derivative's RTL both passed in
the four-state simulator (22 s and 84 s with the model's case writing).

The bench was seen to fail on bad inputs: cases with every expected result
off by one (13 errors in ``windows``), a stuck ``rd_out`` bit and a stuck
address bit in copies of the SRAM model, a session moved to 192 partner
words but still marked accepted (stopped by the start-rule check before any
traffic), and ``+sram_idle_edges=0``.

Results
~~~~~~~

In the release run of release 5.0 (``runs/release_5_0.rst``), a clean
checkout signed off with the release bars, the sign-off run
``primula_cde_4k`` passed the bench (15 of 15, the ``unwrap`` run among
them), gate simulation (22 of 22), coverage (100% of lines, 98.7% of
branches) and mutants (100% and 95%), and ``make signoff`` ran both long
runs, ``make check-x`` and ``make check-scan`` on the derivative, all
passing. A copy of the RTL with a 24-bit unwrap failed the ``unwrap``
run with 18 errors and passed the other ten; with 25 bits it passed all
eleven.

In the derivative's first full pass (``runs/derivative_first_pass.rst``)
the sign-off run ``primula_cde_4k`` passed the bench (14 of 14), gate
simulation (20 of 20, on the synthesized and routed netlists), coverage
(100% of lines, 98.7% of branches) and mutants (100% over all modules,
95% in control logic). The one control mutant that survives is the base's
(``words_left_q`` of a fetch stream, bit 2 inverted), listed as a miss of
the base bench above: the extra reads that it causes are never emitted,
and no port sequence shows it.
``make check-x`` and ``make check-scan`` passed on the derivative's RTL and
routed netlist.

Weaknesses
~~~~~~~~~~

- The base's cases do not drive the base's 24-bit unwrap near its width,
  as the derivative's did not before its ``unwrap`` run. The locked base
  bench cannot draw one random word a frame, which that run needs. Closed
  in 5.1 by the project's base-size run.
- In the ``unwrap`` run the three lanes see the same bins and give the same
  sums, so it covers the shared unwrap and nothing that belongs to one lane.
- The trace sum reaches 2^45 in the cases, not the 2^46 of the
  specification's bound. Closed in 5.1: the ``unwrap`` case's third
  session reaches it.
- The freeze sweep covers 41 of the 518 offsets around a taken frame.
- The bench is for the most part a copy of the locked base bench, so a
  fix to one must be made in the other by hand.

Release 4.0
-----------

Release 4.0 lays the same netlist out on the compact outline as well
(:doc:`specification`, section Outlines). The RTL, the model, the case
files and both testbenches are unchanged, and the compact's configuration
(``signoff/primula_cde_compact.toml``) uses ``design.json`` at 1.0 ns.
Its sign-off run gave the function figures of the 3.0 run at 1.0 GHz: the
ten bench runs on the RTL and on the synthesized and routed netlists, the
bench check 14 of 14, gate simulation 20 of 20, 100% of lines and 97.8%
of branches, mutants 100% over all modules and 95% in control logic by
the design testbench alone, with the same survivor. ``tb/pending`` stays
empty.

``make signoff`` runs every check of section Checks of the layout on the
compact layout too, after the three sign-off runs, into
``build/checks/compact/1g0`` and ``build/long/compact/1g0``:

========================  ====================================================================
target                    result on the compact layout
========================  ====================================================================
check-floorplan-final     0 failures; 68.2% at the floorplan (68.3% +- 1), 70.2% finished
                          (at most 72%), die 254.340 x 127.170 um, 32,344 um2
check-scan                ``SCAN PASS 16 chains of 654 to 655 flops``
check-x                   no unknown control output after reset, on the RTL and on the routed
                          netlist (3,060 samples each)
check-vt                  SLVT 3.4% (1,948 of 57,686 cells)
check-clocks              ``gating registers 9748 of 10560 behind a clock gate, SRAM clock
                          pins 8 of 8``, and ``core_clk`` insertion at SS 219.8 to 316.6 ps,
                          mean 282.4 ps
check-spares              35 groups, 490 cells, 0 used, registers within 32.5 um
check-freeze              worst +97.7 ps at SS, 3 stages, ``SRAM clock gates held: 8 of 8``,
                          no exception on these paths
check-capture             setup +996.7 ps and hold +21.1 ps at SS, setup +996.7 ps and hold
                          +10.1 ps at FF
check-views               pass
workload-sustained        1,024 kept, ``SATURATED`` 000, bit exact
workload-largest          32,768 kept, ``SATURATED`` 111, bit exact
========================  ====================================================================

The floorplan check now takes each outline's die, starting utilization
and placed limit from its own table. Run on the standard layout with the
compact outline's settings and table (``CDE_OUTLINE=compact``), it
printed::

    check_floorplan FAIL outline                die 284.580 x 142.290 um, 2.0000:1, 40493 um2 (1.99 to 2.01, at most 32400)
    check_floorplan FAIL frozen                 core 280.260 x 137.970 um (settings 250.02 x 122.85)
    check_floorplan FAIL utilization            54.3% at the floorplan (68.3% +- 1)
    check_floorplan: 3 failures

and exited with 1. On the standard layout with its own outline it passed
with 0 failures, as before.

The grid stage now counts the M9 straps of each net against the pitch
and stops when one is missing, since the grid generator drops a strap
that it cannot tie down without a message. On the first compact
floorplan, where that had happened, it stopped with ``the grid lacks M9
straps: VDD at x 191.16 um``; on both layouts now it prints ``M9 straps
of VDD: 11 of 11`` (13 of 13 on the standard outline) and passes.

Release 3.0
-----------

Release 3.0 signs one layout off at 1.0 GHz and at 1.1 GHz
(:doc:`specification`, section Speed grades). The RTL, the model, the
case files and the testbench are 2.0's. Two things change for
verification:

- The bench runs at each grade's period. ``design.json`` gives
  ``core_clk`` at 1.0 ns and ``design_1g1.json``, the design description
  of the 1.1 GHz configuration, at 0.909 ns. The sign-off command passes
  the period as ``+period_ns`` to every run on the RTL and the netlists,
  to the coverage and to the mutants, and ``make signoff`` does the same
  for both long workload runs.
- The ``registers`` run is listed with ``+sram_idle_edges=100`` in both
  design descriptions. The SRAM model then stops with an error at the
  101st clock edge without ``ce_in`` at any SRAM, so a gate that clocks
  its SRAM while idle fails a run of the design testbench. The release
  bars count that testbench alone, and now catch the SRAM gate mutant that
  only the SRAM clock bench caught in 2.0. We first tried a checker bound
  into ``cde_sram``, but the sign-off design check refuses a testbench that
  reaches inside the design, and the mutants are simulated on a flattened
  netlist in which no ``cde_sram`` is left (:doc:`design_review`, row
  SG-2).

The SRAM clock bench, ``tests/sram_clock_tb.sv``, stays as an
``[[extra_bench]]`` of both configurations with the same limit, and it
passed in the coverage and mutant checks of both runs. ``tb/pending`` is
empty.

The sign-off runs of the 3.0 layout (``make signoff`` with ``--record``,
run record Release 3.0: the 1.1 GHz speed grade) give these function
figures:

======================================  ==================  ==================  ==================
figure                                  2.0 at 1.0 GHz      3.0 at 1.0 GHz      3.0 at 1.1 GHz
======================================  ==================  ==================  ==================
``core_clk`` period in the bench        1.0 ns              1.0 ns              0.909 ns
bench runs on the RTL                   10 of 10            10 of 10            10 of 10
bench runs on each netlist              10 of 10            10 of 10            10 of 10
line coverage                           100%                100% (659 of 659)   100% (659 of 659)
branch coverage                         97.8%               97.8% (225 of 230)  97.8% (225 of 230)
mutants caught, all, design testbench   29 of 30            30 of 30            30 of 30
mutants caught, control logic           19 of 20            19 of 20            19 of 20
``FIGURE frame_interval_cycles``        256                 256                 256
======================================  ==================  ==================  ==================

The bench check passed 14 of 14 items at each grade: the ten runs, the
single instance of the design, the two clock periods and the core reset.
Gate simulation passed 20 of 20, the ten runs on the synthesized and on
the routed netlist, each from four initial states. In both 3.0 runs one
more mutant was proved equivalent, and the mutant ``enable | ~rst`` of a
capture SRAM's gate fails the ``registers`` run. The mutant check printed
the same notes at both grades, with the survivor of every earlier release
(section Results)::

    note: all: 100.0% by the design's own bench alone, which is what binds at a release
    note: control: 95.0% by the design's own bench alone, which is what binds at a release
    note: survivor 100 (control): rtl/cde_fetch_stream.sv:45: bit 2 of the value after 'if (rst) begin' inverted, in the logic of u_fetch.g_stream[0].u_stream.words_left_q (Yosys's $mux, pin Y, bit 2 of 5)

It stays the one listed miss of the bench.

We counted the idle edges of the ``registers`` run in Verilator (5.046)
with a copy of the SRAM model that prints its count at the end. Every SRAM
sees 48 edges without an access at 1.0 ns and 51 at 0.909 ns, against the
100 allowed. The three more at 0.909 ns come from the first core reset,
which the bench holds for 30 ns at every period.

Checks of the 3.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~

All the checks of section Checks of the layout pass on the 3.0 layout, in
the same ``make signoff`` run (``build/checks/1g0`` and
``build/checks/1g1``):

========================  ====================================================================
target                    result on 3.0
========================  ====================================================================
check-floorplan-final     0 failures
check-scan                ``SCAN PASS 16 chains of 654 to 655 flops``
check-x                   no unknown control output after reset, on the RTL and on the routed
                          netlist (3,060 samples each)
check-vt                  SLVT 4.5% (2,569 of 57,229 cells)
check-clocks              ``gating registers 9748 of 10580 behind a clock gate, SRAM clock
                          pins 8 of 8``, and ``core_clk`` insertion at SS 221.9 to 314.8 ps,
                          mean 289.2 ps
check-spares              45 groups, 630 cells, 0 used
check-freeze, 1.0 GHz     worst +66.8 ps at SS, 3 stages, ``SRAM clock gates held: 8 of 8``,
                          no exception on these paths
check-freeze, 1.1 GHz     worst +34.8 ps at SS, 3 stages, ``SRAM clock gates held: 8 of 8``,
                          no exception on these paths
check-capture             setup +992.1 ps and hold +36.2 ps at SS, setup +994.9 ps and hold
                          +11.7 ps at FF
check-views               pass at each grade
workload-sustained        at each grade: 1,024 kept, ``SATURATED`` 000, 256 cycles a frame,
                          bit exact
workload-largest          at each grade: 32,768 kept, ``SATURATED`` 111, bit exact
========================  ====================================================================

Weaknesses
~~~~~~~~~~

- Only the ``registers`` run counts idle edges. The other nine runs and
  the long runs do not give ``+sram_idle_edges``, so an SRAM clocked while
  idle in the middle of a long run is not seen.
- The limit is a bound, not an exact count. With 48 and 51 edges in the
  ``registers`` run, a fault that adds up to 49 idle edges at an SRAM,
  such as a gate held open a few cycles longer after a reset, passes it.
- The bench clocks the 1.1 GHz runs at 0.910 ns, 1 ps longer than the
  grade's period (section Testbench). The simulations carry no delays of
  the layout, so only the phase between the two clocks differs, and the
  timing at 909 ps is left to the sign-off timing checks. The sign-off
  power of the 1.1 GHz grade comes from the workload run at 0.910 ns as
  well, which the sign-off command notes; its switching part would be
  about 0.1% higher at 0.909 ns.
- The SRAM contents after a shift are still not defined, and no check
  looks at them.

Release 2.0
-----------

Release 2.0 builds the 1.2 flags and ID version 2 into the RTL and gates
each SRAM's clock by the SRAM's access enable. The testbench and the case
files in ``tests/cases/`` are those of release 1.2, locked and unchanged,
and the model and the case generator write the same cases byte for byte.
The design description lists the ten runs of 1.2, ``saturation`` among
them (section Release 1.2). The list of open items, ``tb/pending``, holds
one row of the project's own, ``mutants_release``: at the sign-off
command's release bars, which count the design's bench alone, the SRAM
gate mutant survives and 29 of 30 are caught.

The sign-off run of the 2.0 layout gives these function figures:

=================================  =============================  =============================
figure                             1.2                            2.0
=================================  =============================  =============================
bench runs, RTL and both netlists  10 of 10                       10 of 10
line coverage                      100% (659 of 659)              100% (the same count)
branch coverage                    97.8% (225 of 230)             97.8%
mutants caught, all                30 of 30                       30 of 30
mutants caught, control logic      19 of 20                       19 of 20, the same survivor
=================================  =============================  =============================

The survivor is 1.1's inverted bit 2 of ``words_left_q`` (section
Results). Both long workload runs pass on the 2.0 RTL, bit exact with the
flags (section Long workload runs).

SRAM clock bench
~~~~~~~~~~~~~~~~

An SRAM that is clocked in a cycle without ``ce_in`` reads and writes
nothing, so a gate that stays open shows at no port. On the first 2.0
pass the sign-off mutant check drew such a mutant, the core reset
inverted in the enable of one SRAM gate (``enable | ~rst``), which runs
that SRAM's clock in every idle cycle outside reset. The locked bench did
not catch it, so we added a bench for the SRAM clocks:

- The SRAM model (``model/fakeram7_64x256.sv``) counts the clock edges at
  which ``ce_in`` is not high. Given ``+sram_idle_edges=N``, it stops with
  an error at edge N+1.
- ``tests/sram_clock_tb.sv`` holds the core in reset for 20 cycles, idles
  the block for 1,000 cycles, resets the core again for 20 cycles and
  idles it for 1,000 more with ``freeze`` pulsed. It starts no run, so
  every SRAM clock edge is an idle one, and it passes when ``tap_req`` and
  ``irq`` end low.
- The sign-off configuration runs it as an ``[[extra_bench]]`` with
  ``+sram_idle_edges=100``. A core reset forces every gate open for about
  38 cycles.

It catches the mutant that survived the locked bench. We ran it in
Verilator on the 2.0 RTL and on a hand copy of ``cde_sram`` with the same
change:

=========================================  ===================================================
design                                     what the bench printed
=========================================  ===================================================
2.0 RTL                                    ``BENCH PASS``, with 74 idle edges at each of the
                                           eight SRAMs (counted by a copy of the model that
                                           prints its count)
``cde_sram`` with ``enable | ~rst``        ``u_capture.g_sram[0].u_sram.u_macro: 101 clock
                                           edges without an access, more than 100``, then
                                           ``$stop``, exit 1
=========================================  ===================================================

From the project root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module sram_clock_tb \
        -Mdir build/tb/sram_clock tests/sram_clock_tb.sv rtl/*.sv model/fakeram7_64x256.sv \
        model/ICGx1_ASAP7_75t_R.sv
    build/tb/sram_clock/Vsram_clock_tb +sram_idle_edges=100

Checks of the 2.0 layout
~~~~~~~~~~~~~~~~~~~~~~~~

All the checks of section Checks of the layout pass on the 2.0 layout:

========================  ====================================================================
target                    result on 2.0
========================  ====================================================================
check-floorplan-final     0 failures
check-scan                ``SCAN PASS 16 chains of 654 to 655 flops``
check-x                   no unknown control output after reset, on the RTL and on the routed
                          netlist
check-vt                  SLVT 3.7% (2,117 of 57,110 cells)
check-clocks              ``gating registers 9748 of 10576 behind a clock gate, SRAM clock
                          pins 8 of 8``, and ``core_clk`` insertion at SS 219.8 to 322.7 ps,
                          mean 294.8 ps
check-spares              43 groups, 602 cells, 0 used
check-freeze              worst +50.0 ps at SS, 3 stages, ``SRAM clock gates held: 8 of 8``
check-capture             setup +991.7 ps at SS, setup +994.3 ps and hold +7.5 ps at FF
check-views               pass
workload-sustained        1,024 kept, ``SATURATED`` 000, 256 cycles a frame, bit exact
workload-largest          32,768 kept, ``SATURATED`` 111, bit exact
========================  ====================================================================

Weaknesses
~~~~~~~~~~

- The SRAM clock bench is an extra bench, and extra benches do not count
  at a release. A release run therefore does not hold the SRAM gates to
  their idle clock.
- The idle-edge count is a bound, not an exact count. The 2.0 RTL gives
  74 edges at each SRAM against the 100 allowed, so a fault that adds up
  to 26 idle edges, such as a gate held open a few cycles longer after a
  reset, passes.
- The locked bench does not give ``+sram_idle_edges``, so idle edges in
  the middle of a run are not counted.
- The SRAM contents after a shift are not defined, and no check looks at
  them.

The two new items of ``check-clocks`` and ``check-freeze`` each failed once
on a bad input, the 1.2 layout, whose SRAM clocks have no gate (``make
check-clocks CLOCK_DB=build/eco/13_final.odb ...`` and ``make check-freeze
TIMING_DB=build/eco/13_final.odb ...`` at release 1.2's build):
``clock_report FAIL: 0 of 8 SRAM clock pins are behind a clock gate`` and
``freeze_paths failure: freeze reaches the clock gate of 0 of 8 SRAMs``.

Release 1.2
-----------

At release 1.2's commit ``0fccfb8``, the 1.2 sources are the committed
RTL, model, bench and cases with ``eco/release_1_2.patch`` applied to a
copy (``make eco-tree`` there, in ``build/eco/tree``, with its own design
description). On main, the RTL, model, bench and cases are these sources
(section Release 2.0). The patched model computes the flags as the
specification gives them, each case record carries them in word 56
(``F_SATURATED``), and the bench compares ``STATUS`` bits 10:8 with them
after every run, in every case, and ``ID`` with version 2. A new run
covers the change:

=================  ==================================================================  ===================
run                covers                                                              finding or case
=================  ==================================================================  ===================
``saturation``     14 sessions: no component clipped; one component of one window      E-1 to E-4
                   index of one lane at ``A >>> sh`` equal to 131,071 and 131,072,
                   and to -131,072 and -131,073, at ``SHIFT`` 1 to 3 in each lane
                   (two bounds at ``SHIFT`` 0); every lane clipped; flags set in one
                   run, kept by a refused start and by a start while busy, and
                   cleared by the next accepted start; freeze toggled through the
                   fit phase, with the final flags of the same run without freeze;
                   a core reset during the fit
=================  ==================================================================  ===================

The sign-off command's function checks on the 1.2 configuration
(``signoff/primula_cde_eco.toml`` at commit ``0fccfb8``), in its sign-off
run of commit ``577f98b`` (``runs/release_1_2.rst``): all ten runs pass,
lines 100% (659 of 659) and branches 97.8% (225 of 230), mutants 30 of 30
caught (one more proved equivalent) and 19 of 20 in control logic, with
the same survivor as in 1.1 (section Results above). Every figure is at or
above 1.1's. Gate simulation passed all ten runs on the synthesized and
the routed 1.2 netlist. Both long workload runs pass on the 1.2 sources
and check the flags: ``SATURATED`` 000 in the sustained run and 111 in the
largest run, whose shift of 13 against accumulators up to 2^30 clips every
lane.

Mutations of the flag logic were made by hand in copies of the patched
RTL, while the saturation case was written, and each was run with the
bench; every one failed it but two, which survive and are listed as
misses:

- The flag set not gated by the hold: at a hold edge the fit does not
  advance and the clip inputs hold still, so the flag takes the same
  value one edge later, and the final flags are the same in every case
  that was run.
- The lane select taken from copy 0 of the fit's select register in
  place of copy 15: both copies hold the same value at every edge at
  which the set enable is on, so the mutant is equivalent.

Weaknesses of these tests: ``SHIFT`` 0 is tested at two bounds only;
few of the other cases set a flag, so the flags are mostly seen clear
there; the checks in the middle of the fit depend on the bench's polling
time; and the freeze pulses through the fit are drawn at random, so that
not every hold edge of the fit is met.

The checks of the layout above ran on the 1.2 layout as well (``make
signoff-eco`` at commit ``0fccfb8``, ``build/checks/eco``): scan shift
through the 16 chains with the three flags, unknown outputs after reset on
the patched RTL and the routed 1.2 netlist, the SLVT share, the clock
report, freeze and capture timing, the spare groups with the 55 used, the
views and the floorplan check, all passing (``runs/release_1_2.rst``).
